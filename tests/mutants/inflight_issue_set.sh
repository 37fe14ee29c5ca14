#!/bin/sh
# ============================================================================
# inflight_issue_set.sh : The in-flight set term of each lane, inverted, is
# caught by the bench of both variants
# ============================================================================
#
# Usage: tests/mutants/inflight_issue_set.sh [--tag N] [--variant base|eco]
#
# The sign-off mutants check drew, in isu_inflight.sv, the destination-valid
# bit of lane 6 inverted in the term that sets tag 12 in flight at issue
# (u_inflight.issue_set). This script builds, for each variant, one copy of
# the RTL in which that inversion can be switched on for any lane and tag by
# plusargs, runs the variant's review entry (as the sign-off configuration
# lists it) without a mutant, which must pass, and then with the inversion
# on each of the eight lanes for the tag, each of which must fail. It exits
# 1 when the clean run fails or a mutant survives. The design files are not
# changed; the copies are under build/mutants/inflight.

set -eu

cd "$(dirname "$0")/../.."

tag=12
variants="base eco"

while [ $# -gt 0 ]; do
  case "$1" in
    --tag) tag="$2"; shift ;;
    --variant) variants="$2"; shift ;;
    *) echo "inflight_issue_set.sh: unknown option $1" >&2; exit 2 ;;
  esac
  shift
done

top=build/mutants/inflight
mkdir -p "$top"
status=0

for variant in $variants; do
  case "$variant" in
    base)
      design_json=design.json
      ;;
    eco)
      design_json=eco/design.json
      make -s eco-src
      ;;
    *) echo "inflight_issue_set.sh: --variant takes base or eco" >&2; exit 2 ;;
  esac
  build="$top/$variant"
  rm -rf "$build"
  mkdir -p "$build/rtl"

  # The variant's design files, with isu_inflight.sv replaced by a copy in
  # which the inversion is selected by +mutant_lane and +mutant_tag
  design=""
  for file in $(python3 -c "import json; print(' '.join(json.load(open('$design_json'))['files']))"); do
    case "$file" in
      */isu_inflight.sv)
        python3 - "$file" "$build/rtl/isu_inflight.sv" <<'PY'
import sys
text = open(sys.argv[1]).read()
term = "if (issue_dest_valid[lane] && (issue_dest[lane] == 8'(tag))) begin"
mutated = ("if ((((lane == mutant_lane) && (tag == mutant_tag)) ? !issue_dest_valid[lane] : issue_dest_valid[lane])"
           " && (issue_dest[lane] == 8'(tag))) begin")
ports_end = "  output logic [TAGS-1:0]                 squashed\n);\n"
select = ("\n  // Test copy only: the inverted term, chosen by plusargs\n"
          "  int mutant_lane = -1;\n"
          "  int mutant_tag  = -1;\n\n"
          "  initial begin\n"
          "    void'($value$plusargs(\"mutant_lane=%d\", mutant_lane));\n"
          "    void'($value$plusargs(\"mutant_tag=%d\", mutant_tag));\n"
          "  end\n")
if text.count(term) != 1 or text.count(ports_end) != 1:
    sys.exit("isu_inflight.sv: the issue term or the port list was not found once")
text = text.replace(term, mutated).replace(ports_end, ports_end + select)
open(sys.argv[2], "w").write(text)
PY
        design="$design $build/rtl/isu_inflight.sv"
        ;;
      *) design="$design $file" ;;
    esac
  done
  bench=$(python3 -c "import json; print(' '.join(json.load(open('$design_json'))['bench']['files']))")
  entry=$(python3 -c "import json; print([p for p in json.load(open('$design_json'))['bench']['plusargs'] if p.startswith('+test=review')][0])")

  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module helvellyn_isu_tb -Mdir "$build/obj" -o helvellyn_isu_tb \
    $design models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv $bench > "$build/verilator.log" 2>&1 || {
    tail -20 "$build/verilator.log"
    echo "inflight_issue_set.sh: $variant build failed, see $build/verilator.log"
    exit 1
  }

  # A run passes when its last printed line is BENCH PASS, with no BENCH FAIL
  run_entry() {
    log="$1"
    shift
    # shellcheck disable=SC2086
    timeout 300 "$build/obj/helvellyn_isu_tb" $entry "$@" +period_ns=1.25 > "$log" 2>&1 || return 1
    last=$(grep -v -e '^- ' -e '^FIGURE ' -e '^ *$' "$log" | tail -n 1)
    [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"
  }

  if run_entry "$build/clean.log"; then
    printf '%-4s %-22s no mutant          PASS (must pass)\n' "$variant" "$entry"
  else
    printf '%-4s %-22s no mutant          FAIL (must pass), see %s\n' "$variant" "$entry" "$build/clean.log"
    status=1
    continue
  fi
  for lane in 0 1 2 3 4 5 6 7; do
    log="$build/lane${lane}_tag${tag}.log"
    if run_entry "$log" "+mutant_lane=$lane" "+mutant_tag=$tag"; then
      printf '%-4s %-22s lane %s tag %-4s  SURVIVED\n' "$variant" "$entry" "$lane" "$tag"
      status=1
    else
      first=$(grep -m 1 "BENCH FAIL" "$log" | cut -c1-110 || true)
      printf '%-4s %-22s lane %s tag %-4s  killed: %s\n' "$variant" "$entry" "$lane" "$tag" "${first:-no BENCH PASS}"
    fi
  done
done

exit $status
