#!/bin/sh
# ============================================================================
# prove_lookup_turn_single.sh : The lookup turn's property in a one-clock
#                               model of the lane
# ============================================================================
#
# Usage: tests/mutants/prove_lookup_turn_single.sh [SNAPSHOT]
#   SNAPSHOT  a patched copy of the eco sources with rtl/ (default
#             build/eco/src, written by make eco-src); all work goes to
#             build/mutant_proof_single/.
#
# Environment: BMC_DEPTH (default 30), the clock cycles of the bounded check
# under the dispatch rules; PROVE_SECONDS (default 1800), the time given to
# each question of the unbounded proof; JOBS (default 6), the questions
# solved at a time; SBY_PROOFS=1 also runs SBY's k-induction and PDR on the
# same facts (each then gets PROVE_SECONDS; neither was decided in 1,500 s
# in record 13, so they are left out by default). Every other tool runs on
# one thread, one at a time.
#
# The property is that of tests/mutants/lane_turn_check.sv (CHECK_ALLOW):
# the lookup turn never narrows a waiting head's lookup request, so that a
# lane with the turn acts as the lookup-turn mutant's lane (record 13; that
# two lanes which keep it are equal is step 3 of prove_lookup_turn.sh).
# prove_lookup_turn.sh checks it in a model with two steps a clock cycle,
# where the clock gates are latches; here each clock gate is taken as the
# enable of its flip-flops (tests/mutants/ungate_clock_gates.py), so that a
# step is a cycle and the unbounded proof has half the steps to unroll.
# Two cuts make the model larger than the lane, so that a pass of the
# property holds for the lane too: the payload SRAM's read data and the
# heads' ready bits are free in every cycle (any head may be waiting or
# ready at any time; the ready logic and the tag compares drop out).
#
# Checks, each with one result line:
#   cover_order        a block with both heads valid is reached under the
#                      dispatch rules (the model is not empty): must pass
#   bmc_clean_free     the clean lane with free inputs: must fail
#   bmc_block_mask     the block-mask reset mutant under the dispatch
#                      rules: must fail
#   bmc_clean_order    the clean lane under the dispatch rules for
#                      BMC_DEPTH cycles from reset: must pass
#   bmc_slot_facts     the facts of SLOT_FACTS for 12 cycles: must pass
#   induction_facts    SLOT_FACTS and the property by 1-induction, one
#                      assertion at a time (tests/mutants/aiger_induction.py
#                      on the AIGER model that SBY's own script writes):
#                      the assumptions must leave a step to take, the
#                      initial states must keep every assertion, and no
#                      state that keeps them all may break one in the next
#                      cycle: must pass
#   induction_block_mask
#                      the same on the block-mask mutant's lane: must fail
#                      (the induction check is seen to find a fault)
#   prove_induction    with SBY_PROOFS=1: SBY's k-induction (2 steps)
#   prove_pdr          with SBY_PROOFS=1: SBY's PDR
# The script exits 1 when a check gives another answer than the one it
# must give, or when a tool cannot run; else 2 when a question of the
# induction or an SBY proof is undecided, since an undecided proof is not a
# pass; 0 when the property is proved.

set -u

cd "$(dirname "$0")/../.."
snapshot=${1:-build/eco/src}
bmc_depth=${BMC_DEPTH:-30}
prove_seconds=${PROVE_SECONDS:-1800}
jobs=${JOBS:-6}
sby_proofs=${SBY_PROOFS:-0}

mkdir -p build/mutant_proof_single
out=$(realpath build/mutant_proof_single)
results=$out/results.txt
: > "$results"
status=0

result() {
  echo "$1" | tee -a "$results"
}

[ -d "$snapshot/rtl" ] || { result "sources      FAIL  no rtl/ in $snapshot"; exit 1; }

# ----------------------------------------------------------------------------
# Sources: the clean lane and, renamed, the block-mask mutant's lane
# ----------------------------------------------------------------------------

lane_modules="isu_pkg isu_clock_gate isu_sram_64x64 isu_lane_tag_match isu_lane_oldest isu_lane_lookup isu_lane_strand isu_lane_pass_bound isu_lane"
work=$out/work
rm -rf "$work"
mkdir -p "$work/bm"
for m in $lane_modules; do
  cp "$snapshot/rtl/$m.sv" "$work/"
done
cp models/fakeregfile_64x64.sv models/ICGx2_ASAP7_75t_L.sv tests/mutants/formal_seq.v \
  tests/mutants/formal_seq_stub.sv tests/mutants/lane_turn_check.sv "$work/"
cp "$snapshot/rtl/isu_lane_pass_bound.sv" "$work/bm/"
patch -s --fuzz=0 --no-backup-if-mismatch "$work/bm/isu_lane_pass_bound.sv" tests/cases/mutants/block_mask_reset.patch ||
  { result "sources      FAIL  block_mask_reset.patch does not apply"; exit 1; }
sed -e 's/\bisu_lane_pass_bound\b/isu_lane_pass_bound_bm/' "$work/bm/isu_lane_pass_bound.sv" > "$work/isu_lane_pass_bound_bm.sv"
sed -e 's/\bisu_lane_pass_bound\b/isu_lane_pass_bound_bm/' -e 's/^module isu_lane$/module isu_lane_bm/' \
  "$snapshot/rtl/isu_lane.sv" > "$work/isu_lane_bm.sv"
grep -q '^module isu_lane_bm$' "$work/isu_lane_bm.sv" || { result "sources      FAIL  no module isu_lane in $snapshot/rtl"; exit 1; }

sv_files="$(for m in $lane_modules; do printf '%s.sv ' "$m"; done)isu_lane_pass_bound_bm.sv isu_lane_bm.sv fakeregfile_64x64.sv ICGx2_ASAP7_75t_L.sv formal_seq_stub.sv lane_turn_check.sv"

# model NAME DEFINES: the one-clock model NAME.json of lane_turn_check
model() {
  cat > "$work/$1.ys" <<EOT
# Generated by tests/mutants/prove_lookup_turn_single.sh
read_slang --empty-blackboxes $2 $sv_files --top lane_turn_check
read_verilog -formal -overwrite -DSINGLE_CLOCK formal_seq.v
hierarchy -top lane_turn_check
proc
flatten
select -assert-count 1 c:\$driver\$u_lane.u_payload_sram.u_macro.rdata_out
delete c:\$driver\$u_lane.u_payload_sram.u_macro.rdata_out
select -assert-count 2 c:\$driver\$u_lane.g_strand*.u_strand.head_ready
delete c:\$driver\$u_lane.g_strand*.u_strand.head_ready
memory_map
opt_clean
write_json $1.flat.json
EOT
  (cd "$work" && yosys -q -s "$1.ys" > "$1.yosys.log" 2>&1) || { echo "yosys failed, see $work/$1.yosys.log"; return 1; }
  python3 tests/mutants/ungate_clock_gates.py "$work/$1.flat.json" "$work/$1.json" lane_turn_check > "$work/$1.ungate.log" 2>&1 ||
    { echo "ungating failed, see $work/$1.ungate.log"; return 1; }
}

for m in order:"-D CHECK_ALLOW -D PROGRAM_ORDER" free:"-D CHECK_ALLOW" \
         block_mask:"-D CHECK_ALLOW -D PROGRAM_ORDER -D LANE_MODULE=isu_lane_bm" \
         facts:"-D CHECK_ALLOW -D PROGRAM_ORDER -D SLOT_FACTS" \
         facts_block_mask:"-D CHECK_ALLOW -D PROGRAM_ORDER -D SLOT_FACTS -D LANE_MODULE=isu_lane_bm"; do
  message=$(model "${m%%:*}" "${m#*:}") || { result "model ${m%%:*}  FAIL  $message"; exit 1; }
done
result "PASS  models: $(cat "$work/order.ungate.log")"

# task NAME MODE DEPTH ENGINE MODEL SECONDS: one SBY run; prints the word
# of SBY's last line, UNDECIDED when there is none
task() {
  {
    echo "# Generated by tests/mutants/prove_lookup_turn_single.sh"
    echo "[options]"
    echo "mode $2"
    [ "$3" = - ] || echo "depth $3"
    echo
    echo "[engines]"
    echo "$4"
    echo
    echo "[script]"
    echo "read_json $5.json"
    echo "hierarchy -top lane_turn_check"
    echo "opt_clean"
    echo "prep -top lane_turn_check"
    echo
    echo "[files]"
    echo "$5.json"
  } > "$work/$1.sby"
  start=$(date +%s)
  (cd "$work" && timeout "$6" sby -f "$1.sby" > "$1.out" 2>&1)
  echo "$(( $(date +%s) - start ))" > "$work/$1.seconds"
  word=$(grep -o 'DONE ([A-Z]*' "$work/$1.out" | tail -n 1 | sed 's/DONE (//')
  echo "${word:-UNDECIDED}"
}

# line NAME WORD EXPECTED TEXT
line() {
  detail=$(grep -o 'failed assertion .* step [0-9]*\|reached cover statement .* step [0-9]*' "$work/$1.out" | tail -n 1 \
    | sed 's/ at .*step/, cycle/')
  text=$(printf 'sby %-16s %-9s %5s s  %s%s' "$1" "$2" "$(cat "$work/$1.seconds")" "$4" "${detail:+ ($detail)}")
  if [ "$2" = "$3" ]; then
    result "PASS  $text"
  else
    result "FAIL  $text; $3 needed"
    status=1
  fi
}

word=$(task cover_order cover 30 "smtbmc yices" order 1800)
line cover_order "$word" PASS "dispatch rules: a block with both heads valid is reached"
word=$(task bmc_clean_free bmc 30 "smtbmc yices" free 1800)
line bmc_clean_free "$word" FAIL "clean lane, free inputs: the turn narrows a waiting head's lookup"
word=$(task bmc_block_mask bmc 30 "smtbmc yices" block_mask 1800)
line bmc_block_mask "$word" FAIL "block-mask mutant, dispatch rules: the check finds the fault"
word=$(task bmc_clean_order bmc "$bmc_depth" "abc bmc3" order 7200)
line bmc_clean_order "$word" PASS "clean lane, dispatch rules, $bmc_depth cycles from power-up"
word=$(task bmc_slot_facts bmc 12 "abc bmc3" facts 3600)
line bmc_slot_facts "$word" PASS "the slot facts hold for 12 cycles from power-up"

# aiger NAME: NAME.aag and NAME.map, the AIGER model of NAME.json with
# named assertions (tests/mutants/aiger_model.sh)
aiger() {
  printf 'read_json %s.json\nhierarchy -top lane_turn_check\nopt_clean\nprep -top lane_turn_check\n' "$1" \
    > "$work/$1.front.ys"
  sh tests/mutants/aiger_model.sh "$work" "$1" one
}

# induction NAME MODEL: 1-induction of MODEL's AIGER; prints the tool's
# exit code and leaves its summary line in NAME.summary
induction() {
  message=$(aiger "$2") || { echo "model $message" > "$work/$1.summary"; echo 1; return; }
  start=$(date +%s)
  python3 tests/mutants/aiger_induction.py "$work/$2.aag" "$work/$2.map" 1 "$work/$1" "$jobs" "$prove_seconds" \
    > "$work/$1.out" 2>&1
  code=$?
  echo "$(( $(date +%s) - start ))" > "$work/$1.seconds"
  tail -n 1 "$work/$1.out" > "$work/$1.summary"
  echo "$code"
}

code=$(induction induction_facts facts)
text=$(printf 'ind %-16s exit %s %5s s  %s' induction_facts "$code" "$(cat "$work/induction_facts.seconds" 2>/dev/null)" \
  "clean lane, dispatch rules, unbounded: $(cat "$work/induction_facts.summary")")
case "$code" in
  0) result "PASS  $text" ;;
  2) result "OPEN  $text: not decided, so the property holds only up to the bound above"
     [ "$status" = 1 ] || status=2 ;;
  *) result "FAIL  $text"; status=1 ;;
esac

code=$(induction induction_block_mask facts_block_mask)
first=$(awk -F '\t' '$1 == "FAIL" && $3 == "sat" { print $2 " " $5; exit }' "$work/induction_block_mask/results.tsv" 2>/dev/null)
text=$(printf 'ind %-16s exit %s %5s s  %s' induction_block_mask "$code" \
  "$(cat "$work/induction_block_mask.seconds" 2>/dev/null)" \
  "block-mask mutant, dispatch rules: the induction finds a fault (${first:-no trace}): $(cat "$work/induction_block_mask.summary")")
if [ "$code" = 1 ] && [ -n "$first" ]; then
  result "PASS  $text"
else
  result "FAIL  $text; a trace needed"
  status=1
fi

if [ "$sby_proofs" = 1 ]; then
  for proof in prove_induction:2:"smtbmc yices" prove_pdr:-:"abc pdr"; do
    name=${proof%%:*}
    rest=${proof#*:}
    word=$(task "$name" prove "${rest%%:*}" "${rest#*:}" facts "$prove_seconds")
    text=$(printf 'sby %-16s %-9s %5s s  %s' "$name" "$word" "$(cat "$work/$name.seconds")" \
      "clean lane, dispatch rules, unbounded (slot facts)")
    case "$word" in
      PASS) result "PASS  $text" ;;
      FAIL) result "FAIL  $text"; status=1 ;;
      *) result "OPEN  $text: not decided by this engine"
         [ "$status" = 1 ] || status=2 ;;
    esac
  done
fi

echo "results in $results"
exit $status
