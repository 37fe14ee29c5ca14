#!/bin/sh
# ============================================================================
# run.sh : Build the eco bench with Verilator and run its entries
# ============================================================================
#
# Usage: eco/run.sh [--rtl eco|base] [--only NAME] [--starvation] [--bound]
#                   [--strands N] [--period NS]
#   --rtl base    the patched bench on the frozen RTL of rtl/ (default eco,
#                 the patched copy under build/eco/src)
#   --only NAME   run only the entries whose plusargs contain NAME
#   --starvation  also run +test=starvation
#   --bound       also run +test=bound, the pass-bound cases alone
#   --strands N   build the top with N strands a lane (a copy of it under
#                 the build folder); the entries get +strands=N

set -eu

cd "$(dirname "$0")/.."

rtl=eco
period=1.25
only=""
extra=""
strands=""

while [ $# -gt 0 ]; do
  case "$1" in
    --rtl) rtl="$2"; shift ;;
    --only) only="$2"; shift ;;
    --starvation) extra="$extra
+test=starvation" ;;
    --bound) extra="$extra
+test=bound" ;;
    --strands) strands="$2"; shift ;;
    --period) period="$2"; shift ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

case "$rtl" in
  eco) design_json=eco/design.json ;;
  base) design_json=design.json ;;
  *) echo "run.sh: --rtl takes eco or base" >&2; exit 2 ;;
esac

# The patched copy, by content stamp
if grep -q 'eco/eco.mk' Makefile; then
  make -s eco-src
else
  make -s -f Makefile -f eco/eco.mk eco-src
fi

build=build/eco/tb_$rtl${strands:+_s$strands}
mkdir -p "$build"

# Entries of the variant's design, then the ones asked for
entries="$(python3 -c "import json; print('\n'.join(json.load(open('eco/design.json'))['bench']['plusargs']))")$extra"
design=$(python3 -c "import json; print(' '.join(json.load(open('$design_json'))['files']))")
bench=$(python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))")
models="models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv"

# Another strand count: the top's default changed in a copy
plus_strands=""
if [ -n "$strands" ]; then
  top=$(echo "$design" | tr ' ' '\n' | grep '/helvellyn_isu.sv$')
  mkdir -p "$build/top"
  sed "s/parameter int STRANDS = 2$/parameter int STRANDS = $strands/" "$top" > "$build/top/helvellyn_isu.sv"
  grep -q "parameter int STRANDS = $strands\$" "$build/top/helvellyn_isu.sv" || {
    echo "run.sh: no STRANDS default in $top"; exit 1; }
  design=$(echo "$design" | tr ' ' '\n' | sed "s|^$top\$|$build/top/helvellyn_isu.sv|" | tr '\n' ' ')
  plus_strands="+strands=$strands"
fi

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
  --top-module helvellyn_isu_tb -Mdir "$build" -o helvellyn_isu_tb \
  $design $models $bench > "$build/verilator.log" 2>&1 || {
  tail -40 "$build/verilator.log"
  echo "run.sh: build failed, see $build/verilator.log"
  exit 1
}

rm -f "$build/failed"
echo "$entries" | while IFS= read -r entry; do
  [ -n "$entry" ] || continue
  case "$entry" in
    *"$only"*) ;;
    *) continue ;;
  esac
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$build/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$build/helvellyn_isu_tb" $entry $plus_strands +period_ns=$period > "$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-30s PASS  %6.2f s  (%s rtl%s)\n' "$name" "$seconds" "$rtl" "${strands:+, $strands strands}"
  else
    printf '%-30s FAIL  %6.2f s  (%s rtl%s, %s)\n' "$name" "$seconds" "$rtl" "${strands:+, $strands strands}" "$log"
    grep -m 3 "BENCH FAIL" "$log" | sed 's/^/    /'
    echo fail >> "$build/failed"
  fi
done

if [ -f "$build/failed" ]; then
  rm -f "$build/failed"
  exit 1
fi
