# ==============================================================================
# synth_lane.tcl : Synthesis of one lane (isu_lane) for an equivalence proof
# ==============================================================================

# Words: output folder, strands a lane, threads, then the RTL files. The
# lane is built alone at the slow corner with the cells of tools/synth.tcl;
# registers keep their RTL names and polarity so that eqcheck can pair those
# whose next state is unchanged. No clock gates are inferred: the only ones
# are those that the RTL places.
lassign $argv out strands threads
set rtl_files [lrange $argv 3 end]
set top isu_lane

set_thread_count $threads

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $lib_dir/fakeregfile_64x64.lib

set_dont_use [list DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG*_ASAP7_75t_*]
unset_dont_use [list ICGx2_ASAP7_75t_L]

read_rtl -top $top -parameter STRANDS=$strands $rtl_files

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {reset}

synthesize -period 1250 -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v
report_cell_usage > $out/cell_usage.txt
write_register_record $out/registers.tsv
