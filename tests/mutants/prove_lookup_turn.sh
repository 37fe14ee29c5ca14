#!/bin/sh
# ============================================================================
# prove_lookup_turn.sh : Equivalence proof and bench runs of the lookup-turn
#                        mutant of the pass bound
# ============================================================================
#
# Usage: tests/mutants/prove_lookup_turn.sh [SNAPSHOT]
#   SNAPSHOT  a patched copy of the eco sources with rtl/ and tb/ (default
#             build/eco/src, written by make eco-src); all work goes to
#             build/mutant_proof/.
#
# Environment: PROVE_SECONDS (default 1200), the time given to each
# question of the induction of step 3; THREADS (default 4), the threads of
# eqcheck, of the Verilator builds and the questions of the induction
# solved at a time; STEPS (default "1 2 3 4"), the steps to run (a run of
# some steps alone does not pass); SBY_PROOFS=1 adds SBY's k-induction on
# the older facts of STRENGTHEN to step 3. Every other tool runs on one
# thread, and one tool runs at a time.
#
# Steps, each with one result line:
#   1. Lane-level equivalence, all inputs: isu_lane at two strands with the
#      mutant of tests/cases/mutants/lookup_turn_reset.patch, synthesized
#      (tests/mutants/synth_lane.tcl), against the clean lane's RTL
#      (gatesyn ref), by eqcheck from reset (mode reset, registers free,
#      SRAMs compared at their pins). Controls: the clean lane's own
#      netlist must be proved equal, the block-mask mutant
#      (tests/cases/mutants/block_mask_reset.patch) must be found unequal.
#   2. The same two lanes side by side in simulation on chosen inputs
#      (tests/mutants/lane_pair_tb.sv), with a clean-against-clean control.
#   3. Properties by SBY (tests/mutants/lane_turn_check.sv, lane_miter.sv):
#      whether the lookup turn ever narrows a waiting head's lookup
#      request, with all inputs and under the dispatch rules of a lane, and
#      the step that makes equal lanes of two lanes that both keep it. The
#      unbounded proof under the dispatch rules is a 1-induction of the
#      property with the facts of SLOT_FACTS, one assertion at a time, on
#      the AIGER model that SBY's own steps write
#      (tests/mutants/aiger_model.sh, tests/mutants/aiger_induction.py);
#      the same induction on the block-mask mutant must find a fault.
#   4. The late change's bench, +test=review +bound and +test=bound, at 4
#      strands on the mutant and on the clean copy, and at 2 strands on the
#      mutant (tests/mutants/run_bench.sh).
#
# Exits 1 when the lane-level proof of step 1 is not decided equal, when
# the 4-strand bench does not fail on the mutant where it passes on the
# clean copy, or when a control or check gives another answer than the one
# it must give or cannot run; else 2 when the induction of step 3 is
# undecided (listed as OPEN), since an undecided proof is not a pass.

set -u

cd "$(dirname "$0")/../.."
repo=$(pwd)
snapshot=${1:-build/eco/src}
threads=${THREADS:-4}
prove_seconds=${PROVE_SECONDS:-1200}
steps=" ${STEPS:-1 2 3 4} "

mkdir -p build/mutant_proof
out=$(realpath build/mutant_proof)
results=$out/results.txt
: > "$results"
status=0
[ "$steps" = " 1 2 3 4 " ] || status=1

# Whether step $1 is to run
step() {
  case "$steps" in
    *" $1 "*) return 0 ;;
    *) return 1 ;;
  esac
}

# One result line, to the screen and to results.txt
result() {
  echo "$1" | tee -a "$results"
}

bad() {
  status=1
}

[ -d "$snapshot/rtl" ] && [ -d "$snapshot/tb" ] || {
  result "sources      FAIL  no rtl/ and tb/ in $snapshot"; exit 1; }

# ----------------------------------------------------------------------------
# Sources: the snapshot, clean and with each mutant
# ----------------------------------------------------------------------------

lane_modules="isu_pkg isu_clock_gate isu_sram_64x64 isu_lane_tag_match isu_lane_oldest isu_lane_lookup isu_lane_strand isu_lane_pass_bound isu_lane"
models="$repo/models/fakeregfile_64x64.sv $repo/models/ICGx2_ASAP7_75t_L.sv"

rm -rf "$out/src_clean" "$out/src_mut" "$out/src_bm" "$out/renamed"
for variant in clean mut bm; do
  mkdir -p "$out/src_$variant"
  cp -r "$snapshot/rtl" "$snapshot/tb" "$out/src_$variant/"
done
patch -s --fuzz=0 --no-backup-if-mismatch "$out/src_mut/rtl/isu_lane_pass_bound.sv" \
  tests/cases/mutants/lookup_turn_reset.patch || { result "sources      FAIL  lookup_turn_reset.patch does not apply"; exit 1; }
patch -s --fuzz=0 --no-backup-if-mismatch "$out/src_bm/rtl/isu_lane_pass_bound.sv" \
  tests/cases/mutants/block_mask_reset.patch || { result "sources      FAIL  block_mask_reset.patch does not apply"; exit 1; }

# Renamed lanes for the simulations and the miters: isu_lane_SUFFIX with
# isu_lane_pass_bound_SUFFIX, from the sources of a variant
mkdir -p "$out/renamed"
rename_lane() {
  sed -e "s/\bisu_lane_pass_bound\b/isu_lane_pass_bound_$2/" "$out/src_$1/rtl/isu_lane_pass_bound.sv" \
    > "$out/renamed/isu_lane_pass_bound_$2.sv"
  sed -e "s/\bisu_lane_pass_bound\b/isu_lane_pass_bound_$2/" -e "s/^module isu_lane\$/module isu_lane_$2/" \
    "$out/src_$1/rtl/isu_lane.sv" > "$out/renamed/isu_lane_$2.sv"
  grep -q "^module isu_lane_$2\$" "$out/renamed/isu_lane_$2.sv" || {
    result "sources      FAIL  no module isu_lane in $out/src_$1/rtl/isu_lane.sv"; exit 1; }
}
rename_lane mut mut
rename_lane bm bm
mkdir -p "$out/renamed/control"
sed -e "s/\bisu_lane_pass_bound\b/isu_lane_pass_bound_mut/" "$out/src_clean/rtl/isu_lane_pass_bound.sv" \
  > "$out/renamed/control/isu_lane_pass_bound_mut.sv"
sed -e "s/\bisu_lane_pass_bound\b/isu_lane_pass_bound_mut/" -e "s/^module isu_lane\$/module isu_lane_mut/" \
  "$out/src_clean/rtl/isu_lane.sv" > "$out/renamed/control/isu_lane_mut.sv"

clean_files=$(for m in $lane_modules; do printf '%s ' "$out/src_clean/rtl/$m.sv"; done)

# ----------------------------------------------------------------------------
# 1. Lane-level equivalence by eqcheck, all inputs
# ----------------------------------------------------------------------------

if step 1; then
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=""
lib_list=""
for vt in LVT SLVT; do
  for lib in INVBUF_${vt}_SS_nldm_220122.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz AO_${vt}_SS_nldm_211120.lib.gz \
             OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib; do
    libs="$libs --lib $lib_dir/asap7sc7p5t_$lib"
    lib_list="$lib_list'$lib_dir/asap7sc7p5t_$lib', "
  done
done
libs="$libs --lib $lib_dir/fakeregfile_64x64.lib"
lib_list="$lib_list'$lib_dir/fakeregfile_64x64.lib'"

mkdir -p "$out/ref"
# shellcheck disable=SC2086
gatesyn ref --top isu_lane -G STRANDS=2 $libs --findings "$out/ref/ref.findings" -o "$out/ref/ref.v" \
  $clean_files 2> "$out/ref/ref.log" || { result "reference    FAIL  gatesyn ref, see $out/ref/ref.log"; exit 1; }

# eqcheck NAME VARIANT EXPECTED: the lane of VARIANT synthesized and proved
# against the clean RTL; EXPECTED is the exit code the result must have
# (0 equal, 1 unequal)
eqcheck_lane() {
  name=$1
  variant=$2
  job=$out/eq_$name
  rm -rf "$job"
  mkdir -p "$job/in/syn"
  cp "$out/ref/ref.v" "$out/ref/ref.v.boxes" "$job/in/"
  files=$(for m in $lane_modules; do printf '%s ' "$out/src_$variant/rtl/$m.sv"; done)
  # shellcheck disable=SC2086
  gatesyn tests/mutants/synth_lane.tcl "$job/in/syn" 2 "$threads" $files > "$job/synth.out" 2> "$job/synth.log" || {
    echo "synthesis failed, see $job/synth.log"; return 5; }
  cat > "$job/job.yaml" <<EOF
# Generated by tests/mutants/prove_lookup_turn.sh: lane $variant against the clean lane's RTL
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/syn/isu_lane.v', 'in/ref.v.boxes']
verilog_design1_top: 'isu_lane'
verilog_design2_top: 'isu_lane'
liberty_files: [$lib_list]
mode: reset
golden_x: dont_care
coarse_cells: true
clock: ['clk']
reset: {reset: 1}
reset_cycles: 1
clock_gates: as_enables
constants: {scan_en: 0}
hints: ['in/syn/hints']
threads: $threads
budget_wall_s: 2400
report_json: report.json
log_file: equiv.log
trace_vcd: difference.vcd
EOF
  start=$(date +%s)
  (cd "$job" && timeout 2700 eqcheck --config job.yaml > eqcheck.out 2>&1)
  code=$?
  echo "$(( $(date +%s) - start ))" > "$job/seconds"
  return $code
}

verdict_of() {
  grep -o 'Verdict: [A-Z-]* (exit [0-9])' "$1/equiv.log" 2>/dev/null | tail -n 1
}

for check in control:clean:0 mutant:mut:0 block_mask:bm:1; do
  name=${check%%:*}
  rest=${check#*:}
  variant=${rest%%:*}
  expected=${rest#*:}
  eqcheck_lane "$name" "$variant"
  code=$?
  line=$(printf 'eqcheck %-10s exit %s  %-36s %5s s  (%s)' "$name" "$code" "$(verdict_of "$out/eq_$name")" \
    "$(cat "$out/eq_$name/seconds" 2>/dev/null)" "$out/eq_$name/equiv.log")
  if [ "$code" = "$expected" ]; then
    result "PASS  $line"
  else
    result "FAIL  $line, exit $expected needed"
    bad
  fi
  if [ "$name" = mutant ] && [ "$code" != 0 ]; then
    result "      the lookup-turn mutant is not proved equal to the clean lane for all inputs"
  fi
done
fi

# ----------------------------------------------------------------------------
# 2. The two lanes side by side in simulation
# ----------------------------------------------------------------------------
if step 2; then

# pair NAME STRANDS CASE EXPECTED FOLDER: lane_pair_tb with the lane of
# FOLDER as isu_lane_mut; EXPECTED is DIFFER or SAME
pair() {
  build=$out/pair_$1
  rm -rf "$build"
  # shellcheck disable=SC2086
  verilator --binary --timing --timescale 1ns/1ps -j "$threads" -GSTRANDS="$2" -Wno-fatal -Wno-lint -Wno-style \
    --top-module lane_pair_tb -Mdir "$build" -o lane_pair_tb $clean_files \
    "$5/isu_lane_pass_bound_mut.sv" "$5/isu_lane_mut.sv" $models tests/mutants/lane_pair_tb.sv \
    > "$build.build.log" 2>&1 || { result "FAIL  pair $1: build failed, see $build.build.log"; bad; return; }
  "$build/lane_pair_tb" "+case=$3" > "$build.log" 2>&1
  last=$(grep '^LANE PAIR' "$build.log" | tail -n 1)
  case "$last" in
    "LANE PAIR $4"*) result "PASS  pair $1, $2 strands, case $3: $last" ;;
    *) result "FAIL  pair $1, $2 strands, case $3: ${last:-no result line}, $4 needed ($build.log)"; bad ;;
  esac
}

pair older_entry_s2 2 older_entry DIFFER "$out/renamed"
pair control_s2 2 older_entry SAME "$out/renamed/control"
pair held_older_s4 4 held_older DIFFER "$out/renamed"
pair control_s4 4 held_older SAME "$out/renamed/control"
fi

# ----------------------------------------------------------------------------
# 3. Properties by SBY
# ----------------------------------------------------------------------------
if step 3; then

formal=$out/formal
rm -rf "$formal"
mkdir -p "$formal"
cp $clean_files $models "$out/renamed/isu_lane_mut.sv" "$out/renamed/isu_lane_pass_bound_mut.sv" \
  "$out/renamed/isu_lane_bm.sv" "$out/renamed/isu_lane_pass_bound_bm.sv" \
  tests/mutants/formal_seq.v tests/mutants/formal_seq_stub.sv tests/mutants/lane_turn_check.sv \
  tests/mutants/lane_miter.sv "$formal/"
sv_files="isu_pkg.sv isu_clock_gate.sv isu_sram_64x64.sv isu_lane_tag_match.sv isu_lane_oldest.sv isu_lane_lookup.sv isu_lane_strand.sv isu_lane_pass_bound.sv isu_lane.sv isu_lane_pass_bound_mut.sv isu_lane_mut.sv isu_lane_pass_bound_bm.sv isu_lane_bm.sv fakeregfile_64x64.sv ICGx2_ASAP7_75t_L.sv formal_seq_stub.sv"

# The couplings and equalities of lane_miter.sv name every register and
# latch of the lane but the SRAM models' (Yosys's list)
cat > "$formal/registers.ys" <<EOF
read_slang $(for m in $lane_modules; do printf '%s.sv ' "$m"; done) fakeregfile_64x64.sv ICGx2_ASAP7_75t_L.sv --top isu_lane -G STRANDS=2
hierarchy -top isu_lane
proc
flatten
opt_clean
write_json registers.json
EOF
(cd "$formal" && yosys -q registers.ys > registers.log 2>&1) || echo "yosys failed, see $formal/registers.log" > "$formal/registers.json"
listed=1
python3 - "$formal/registers.json" tests/mutants/lane_miter.sv > "$formal/registers.txt" <<'EOF' || listed=0
import json, re, sys
design = json.load(open(sys.argv[1]))['modules']['isu_lane']
names = {}
for name, net in design['netnames'].items():
    for bit in net['bits']:
        names.setdefault(bit, set()).add(name)
text = open(sys.argv[2]).read()
coupled = set()
for path in re.findall(r'`COUPLE\(([^)]*)\)', text):
    if '[s]' in path:
        coupled.update(path.replace('[s]', '[%d]' % s) for s in range(2))
    else:
        coupled.add(path)
missing = []
count = 0
for cell in design['cells'].values():
    if cell['type'] not in ('$dff', '$sdff', '$dffe', '$sdffe', '$adff', '$dlatch'):
        continue
    count += 1
    held = set()
    for bit in cell['connections']['Q']:
        held |= names.get(bit, set())
    if held & coupled or any(n.startswith(('u_tag_sram.u_macro.', 'u_payload_sram.u_macro.')) for n in held):
        continue
    missing.append(sorted(held)[0] if held else '?')
if missing:
    print('not coupled: ' + ', '.join(missing))
    sys.exit(1)
print('%d registers and latches, all coupled but the SRAM models\' read data' % count)
EOF
if [ "$listed" = 1 ]; then
  result "PASS  register list: $(cat "$formal/registers.txt")"
else
  result "FAIL  register list: $(tail -n 1 "$formal/registers.txt")"
  bad
fi

# sby_task NAME MODE ENGINE DEPTH TOP DEFINES SRAM_CUT SECONDS: one SBY run
# in its own file; prints the status word of SBY's last line
sby_task() {
  file=$formal/$1.sby
  {
    echo "# Generated by tests/mutants/prove_lookup_turn.sh"
    echo "[options]"
    echo "mode $2"
    [ "$4" = - ] || echo "depth $4"
    echo "multiclock on"
    echo
    echo "[engines]"
    echo "$3"
    echo
    echo "[script]"
    echo "read_slang --empty-blackboxes $6 $sv_files $5.sv --top $5"
    echo "read_verilog -formal -overwrite formal_seq.v"
    echo "hierarchy -top $5"
    echo "proc"
    echo "flatten"
    echo "$7"
    echo "opt_clean"
    echo "prep -top $5"
    echo
    echo "[files]"
    for f in $sv_files $5.sv formal_seq.v; do echo "$f"; done
  } > "$file"
  start=$(date +%s)
  (cd "$formal" && timeout "$8" sby -f "$1.sby" > "$1.out" 2>&1)
  echo "$(( $(date +%s) - start ))" > "$formal/$1.seconds"
  word=$(grep -o 'DONE ([A-Z]*' "$formal/$1.out" | tail -n 1 | sed 's/DONE (//')
  echo "${word:-UNDECIDED}"
}

# sby_line NAME WORD EXPECTED TEXT
sby_line() {
  detail=$(grep -o 'failed assertion .* step [0-9]*\|reached cover statement .* step [0-9]*' "$formal/$1.out" | tail -n 1 \
    | sed 's/ at .*step/, step/')
  line=$(printf 'sby %-22s %-9s %5s s  %s%s' "$1" "$2" "$(cat "$formal/$1.seconds")" "$4" "${detail:+ ($detail)}")
  if [ "$2" = "$3" ]; then
    result "PASS  $line"
  else
    result "FAIL  $line; $3 needed"
    bad
  fi
}

single_cut="select -assert-count 1 c:\$driver\$u_lane.u_payload_sram.u_macro.rdata_out
delete c:\$driver\$u_lane.u_payload_sram.u_macro.rdata_out"
miter_cut="setundef -zero
select -assert-count 4 c:\$driver\$u_*.u_*_sram.u_macro.rdata_out
delete c:\$driver\$u_*.u_*_sram.u_macro.rdata_out
connect -set u_mutant.u_tag_sram.u_macro.rdata_out u_clean.u_tag_sram.u_macro.rdata_out
connect -set u_mutant.u_payload_sram.u_macro.rdata_out u_clean.u_payload_sram.u_macro.rdata_out"

word=$(sby_task allow_clean_free bmc "abc bmc3" 60 lane_turn_check "-D CHECK_ALLOW" "$single_cut" 1800)
sby_line allow_clean_free "$word" FAIL "clean lane, all inputs: the turn narrows a waiting head's lookup request"

word=$(sby_task allow_mut_free prove "abc pdr" - lane_turn_check "-D CHECK_ALLOW -D LANE_MODULE=isu_lane_mut" "$single_cut" 1800)
sby_line allow_mut_free "$word" PASS "mutant lane, all inputs, unbounded: the turn never narrows it"

word=$(sby_task compose_free prove "abc pdr" - lane_miter "" "$miter_cut" 1800)
sby_line compose_free "$word" PASS "two lanes that keep it are equal, all inputs, unbounded"

word=$(sby_task allow_clean_order_cover cover "smtbmc yices" 60 lane_turn_check "-D CHECK_ALLOW -D PROGRAM_ORDER" "$single_cut" 1800)
sby_line allow_clean_order_cover "$word" PASS "clean lane, dispatch rules: a block with both heads valid is reached"

word=$(sby_task allow_clean_order_bmc bmc "abc bmc3" 46 lane_turn_check "-D CHECK_ALLOW -D PROGRAM_ORDER" "$single_cut" 1800)
sby_line allow_clean_order_bmc "$word" PASS "clean lane, dispatch rules, 46 steps (23 clock cycles from power-up)"

word=$(sby_task allow_bm_order_bmc bmc "abc bmc3" 46 lane_turn_check "-D CHECK_ALLOW -D PROGRAM_ORDER -D LANE_MODULE=isu_lane_bm" "$single_cut" 1800)
sby_line allow_bm_order_bmc "$word" FAIL "block-mask mutant, dispatch rules: the check finds the fault"

# The property under the dispatch rules, unbounded: the facts of
# SLOT_FACTS and the property by 1-induction, one assertion at a time, on
# the AIGER model of this two-step model (tests/mutants/aiger_model.sh and
# aiger_induction.py); and the same on the block-mask mutant's lane, where
# the induction must find a fault. ind_task NAME DEFINES prints the exit
# code of aiger_induction.py (0 proved, 1 a trace or an error, 2 undecided)
ind_task() {
  {
    echo "# Generated by tests/mutants/prove_lookup_turn.sh"
    echo "read_slang --empty-blackboxes $2 $sv_files lane_turn_check.sv --top lane_turn_check"
    echo "read_verilog -formal -overwrite formal_seq.v"
    echo "hierarchy -top lane_turn_check"
    echo "proc"
    echo "flatten"
    echo "$single_cut"
    echo "opt_clean"
    echo "prep -top lane_turn_check"
  } > "$formal/$1.front.ys"
  sh "$repo/tests/mutants/aiger_model.sh" "$formal" "$1" multi > "$formal/$1.model.out" 2>&1 || { echo 1; return; }
  start=$(date +%s)
  python3 "$repo/tests/mutants/aiger_induction.py" "$formal/$1.aag" "$formal/$1.map" 1 "$formal/$1" "$threads" \
    "$prove_seconds" > "$formal/$1.out" 2>&1
  code=$?
  echo "$(( $(date +%s) - start ))" > "$formal/$1.seconds"
  echo "$code"
}

# ind_line NAME CODE EXPECTED TEXT
ind_line() {
  summary=$(tail -n 1 "$formal/$1.out" 2>/dev/null || cat "$formal/$1.model.out")
  trace=$(awk -F '\t' '$1 == "FAIL" && $3 == "sat" { print $2 " " $5; exit }' "$formal/$1/results.tsv" 2>/dev/null)
  line=$(printf 'ind %-22s exit %s %5s s  %s: %s%s' "$1" "$2" "$(cat "$formal/$1.seconds" 2>/dev/null)" "$4" "$summary" \
    "${trace:+ (first trace: $trace)}")
  if [ "$2" = "$3" ] && { [ "$3" = 0 ] || [ -n "$trace" ]; }; then
    result "PASS  $line"
  elif [ "$2" = 2 ]; then
    result "OPEN  $line: not decided, so the lanes are equal under the dispatch rules only up to the bound above"
    [ "$status" = 1 ] || status=2
  else
    result "FAIL  $line; exit $3 needed"
    bad
  fi
}

code=$(ind_task allow_clean_order_induction "-D CHECK_ALLOW -D PROGRAM_ORDER -D SLOT_FACTS")
ind_line allow_clean_order_induction "$code" 0 "clean lane, dispatch rules, unbounded (slot facts)"

code=$(ind_task allow_bm_order_induction "-D CHECK_ALLOW -D PROGRAM_ORDER -D SLOT_FACTS -D LANE_MODULE=isu_lane_bm")
ind_line allow_bm_order_induction "$code" 1 "block-mask mutant, dispatch rules: the induction finds a fault"

# SBY's own k-induction on the facts of STRENGTHEN (undecided after 9,856 s
# in record 13), only with SBY_PROOFS=1
if [ "${SBY_PROOFS:-0}" = 1 ]; then
word=$(sby_task allow_clean_order_prove prove "smtbmc yices" 3 lane_turn_check "-D CHECK_ALLOW -D PROGRAM_ORDER -D STRENGTHEN" "$single_cut" "$prove_seconds")
line=$(printf 'sby %-22s %-9s %5s s  %s' allow_clean_order_prove "$word" "$(cat "$formal/allow_clean_order_prove.seconds")" \
  "clean lane, dispatch rules, unbounded (induction on strengthened facts)")
case "$word" in
  PASS) result "PASS  $line" ;;
  FAIL) result "FAIL  $line"; bad ;;
  *) result "OPEN  $line: not decided by this engine" ;;
esac
fi
fi

# ----------------------------------------------------------------------------
# 4. The late change's bench
# ----------------------------------------------------------------------------
if step 4; then

bench() {
  tests/mutants/run_bench.sh "$out/src_$1" "$out/bench_$1_s$2" "$2" "$threads" "+test=review +bound" "+test=bound" \
    > "$out/bench_$1_s$2.out" 2>&1
  echo $?
}

# bench_line LABEL STRANDS VARIANT: the result lines of a bench run
bench_line() {
  [ -f "$out/bench_$3_s$2.out" ] || { result "FAIL  bench $1, $2 strands: no output"; bad; return; }
  while IFS= read -r line; do
    case "$line" in
      test=*) result "      bench $1, $2 strands: $line" ;;
      "    "*) result "      $line" ;;
    esac
  done < "$out/bench_$3_s$2.out"
}

mut4=$(bench mut 4)
bench_line mutant 4 mut
clean4=$(bench clean 4)
bench_line clean 4 clean
mut2=$(bench mut 2)
bench_line mutant 2 mut

# The mutant is killed at 4 strands when an entry fails on it and passes on
# the clean copy; entries that fail on both say nothing of the mutant (the
# review run's table walk is written for the built 8 strands a cluster and
# fails rule P2 on the clean copy at 4 strands)
killed=""
for entry in test=review,bound test=bound; do
  m=$(grep "^$entry " "$out/bench_mut_s4.out" | awk '{print $2}')
  c=$(grep "^$entry " "$out/bench_clean_s4.out" | awk '{print $2}')
  [ -n "$m" ] && [ -n "$c" ] || { result "FAIL  bench: no line for $entry at 4 strands"; bad; }
  if [ "$m" = FAIL ] && [ "$c" = PASS ]; then
    killed="$killed $entry"
  fi
done
same=""
for log in test_review_bound.log test_bound.log; do
  grep -v '^- ' "$out/bench_mut_s4/$log" > "$out/bench_mut_s4.$log.body" 2> /dev/null
  grep -v '^- ' "$out/bench_clean_s4/$log" > "$out/bench_clean_s4.$log.body" 2> /dev/null
  if cmp -s "$out/bench_mut_s4.$log.body" "$out/bench_clean_s4.$log.body"; then
    same="$same $log"
  fi
done
if [ -n "$killed" ]; then
  result "PASS  bench at 4 strands kills the mutant:$killed"
else
  result "FAIL  bench at 4 strands does not kill the mutant (mutant exit $mut4, clean exit $clean4; logs identical:${same:- none})"
  bad
fi
if [ "$mut2" = 0 ]; then
  result "PASS  bench at 2 strands passes on the mutant"
else
  result "FAIL  bench at 2 strands fails on the mutant"
  bad
fi
fi

echo "results in $results"
exit $status
