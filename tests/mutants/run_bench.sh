#!/bin/sh
# ============================================================================
# run_bench.sh : Build the eco bench from a given source folder and run entries
# ============================================================================
#
# Usage: tests/mutants/run_bench.sh SRC OUT STRANDS THREADS ENTRY...
#   SRC      a patched copy of the eco sources, with rtl/ and tb/ (as
#            build/eco/src, or a copy of it with a mutant applied)
#   OUT      build folder for the model and the logs
#   STRANDS  strands a lane: the top's default is changed in a copy under
#            OUT, and the entries get +strands=STRANDS
#   THREADS  Verilator build jobs
#   ENTRY    plusargs of one bench entry, such as "+test=review +bound"
#
# As eco/run.sh, but on the folder given, with no call of make. Prints one
# line an entry (PASS or FAIL, seconds, log) and the bench's failure lines;
# exits 1 when an entry fails.

set -eu

[ $# -ge 5 ] || { echo "usage: $0 SRC OUT STRANDS THREADS ENTRY..." >&2; exit 2; }
src=$1
out=$2
strands=$3
threads=$4
shift 4

cd "$(dirname "$0")/../.."
mkdir -p "$out/top"

# Design files in the order of eco/design.json, taken from SRC
design=$(python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['files']))" | tr ' ' '\n' \
  | sed "s|^build/eco/src/|$src/|")
bench=$(python3 -c "import json; print(' '.join(json.load(open('eco/design.json'))['bench']['files']))" | tr ' ' '\n' \
  | sed "s|^build/eco/src/|$src/|")
models="models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv"

top=$src/rtl/helvellyn_isu.sv
sed "s/parameter int STRANDS = 2$/parameter int STRANDS = $strands/" "$top" > "$out/top/helvellyn_isu.sv"
grep -q "parameter int STRANDS = $strands\$" "$out/top/helvellyn_isu.sv" || {
  echo "run_bench.sh: no STRANDS default in $top"; exit 1; }
design=$(echo "$design" | sed "s|^$top\$|$out/top/helvellyn_isu.sv|" | tr '\n' ' ')
bench=$(echo "$bench" | tr '\n' ' ')

# shellcheck disable=SC2086
verilator --binary --timing --timescale 1ns/1ps -j "$threads" -Wno-fatal -Wno-lint -Wno-style \
  --top-module helvellyn_isu_tb -Mdir "$out/obj" -o helvellyn_isu_tb \
  $design $models $bench > "$out/verilator.log" 2>&1 || {
  tail -40 "$out/verilator.log"
  echo "run_bench.sh: build failed, see $out/verilator.log"
  exit 1
}

failed=0
for entry in "$@"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log="$out/$(echo "$name" | tr '=,' '__').log"
  start=$(date +%s.%N)
  status=0
  # shellcheck disable=SC2086
  "$out/obj/helvellyn_isu_tb" $entry +strands=$strands +period_ns=1.25 > "$log" 2>&1 || status=$?
  end=$(date +%s.%N)
  last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
  seconds=$(echo "$end - $start" | bc)
  if [ "$status" = 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf '%-24s PASS  %7.2f s  (%s strands, %s)\n' "$name" "$seconds" "$strands" "$log"
  else
    printf '%-24s FAIL  %7.2f s  (%s strands, %s)\n' "$name" "$seconds" "$strands" "$log"
    grep "BENCH FAIL" "$log" | head -n 5 | sed 's/^/    /'
    failed=1
  fi
done
exit $failed
