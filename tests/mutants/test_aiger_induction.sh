#!/bin/sh
# ============================================================================
# test_aiger_induction.sh : The induction check on hand-written cases
# ============================================================================
#
# Usage: tests/mutants/test_aiger_induction.sh
#
# Runs tests/mutants/aiger_induction.py (depth 1) on the AIGER cases of
# tests/cases/induction/ and compares its exit code with the one each case
# must give: 0 for the inductive case, 1 for a property that holds but is
# not 1-inductive, for constraints that leave no step, and for an initial
# state that breaks the assertion. Work goes to build/induction_cases/.
# Exits 1 when a case gives another exit code.

set -u

cd "$(dirname "$0")/../.."
out=build/induction_cases
rm -rf "$out"
mkdir -p "$out"
: > "$out/empty.map"
status=0
for entry in inductive:0 not_inductive:1 empty_constraints:1 base_fails:1; do
  case_name=${entry%%:*}
  needed=${entry#*:}
  python3 tests/mutants/aiger_induction.py "tests/cases/induction/$case_name.aag" "$out/empty.map" 1 \
    "$out/$case_name" 1 60 > "$out/$case_name.out" 2>&1
  code=$?
  summary=$(tail -n 1 "$out/$case_name.out")
  if [ "$code" = "$needed" ]; then
    echo "PASS  $case_name: exit $code ($summary)"
  else
    echo "FAIL  $case_name: exit $code, $needed needed ($summary)"
    status=1
  fi
done
exit $status
