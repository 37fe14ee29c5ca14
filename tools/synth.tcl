# ==============================================================================
# synth.tcl : Synthesis of helvellyn_isu at the slow corner
# ==============================================================================

# Command line words
lassign $argv out strands threads slvt_limit
set rtl_files [lrange $argv 4 end]
set top helvellyn_isu

set_thread_count $threads

# ------------------------------------------------------------------------------
# Libraries: SS, 0.63 V, 100 C
# ------------------------------------------------------------------------------

# The standard cells give the units (ps, fF), so the SRAM's Liberty, in ns and
# pF, is read last. Logic is LVT and SLVT, as in layout; the RVT buffers are
# read only for the driving cell of the ports.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty -dont_use *_ASAP7_75t_R $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef [list \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef]

# ------------------------------------------------------------------------------
# Cells
# ------------------------------------------------------------------------------

# DFFHQx4 has no scan twin. Falling-edge and asynchronous flops, latches and
# scan flops are left out too; the scan step swaps in scan flops later. The
# thin cells (xp) are barred as in the platform.
set clock_gate_cell ICGx1_ASAP7_75t_L
set_dont_use [list DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* \
  SDF*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* ICG*_ASAP7_75t_*]
unset_dont_use [list $clock_gate_cell ICGx2_ASAP7_75t_L]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Strands per lane: rtl keeps the default of the top
if {$strands eq "rtl"} {
  read_rtl -top $top $rtl_files
} else {
  read_rtl -top $top -parameter STRANDS=$strands $rtl_files
}

# The lanes' select and lookup keep their borders, built in place, so that
# their ports stay nets of the netlist that a change to the lookup or the
# select's requests can be joined to. The late change's pass bound keeps its
# own, so that its cells can be taken into the frozen netlist as they are.
set kept_modules {isu_lane_oldest isu_lane_lookup}
if {[lsearch -glob $rtl_files */isu_lane_pass_bound.sv] >= 0} {
  lappend kept_modules isu_lane_pass_bound
}
set_keep_hierarchy -in_place $kept_modules

# Registers pair by name with the RTL for the equivalence and sign-off checks.
# The revision lets synthesis drop registers that are constant from reset and
# join those that are equal, which its region densities need (record 17).
if {[info exists ::env(SYNTH_REGISTERS)] && $::env(SYNTH_REGISTERS) eq "free"} {
  set_register_policy free
} else {
  set_register_policy keep
  set_keep_registers
}
set_design_rules -same_polarity
set_reset_inputs {rst_n axi_rst_n}

# Enables of register groups become library clock gates, beside the gates
# that the RTL places.
set_clock_gating -cells $clock_gate_cell

read_sdc -read_dir /opt/signoff constraints/func.sdc

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Release 1.0's levels build at the default effort, the revision at the
# effort that its make rule names
set effort medium
if {[info exists ::env(SYNTH_EFFORT)]} {
  set effort $::env(SYNTH_EFFORT)
}
synthesize -effort $effort -stages $out/stages
write_hints $out/hints
write_netlist $out/$top.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results > $out/results.txt
report_cell_usage > $out/cell_usage.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
write_register_record $out/registers.tsv

# Cells by kind and threshold voltage
set kinds [dict create]
set flavours [dict create]
set total 0
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  switch -glob -- $name {
    DFF*    { set kind flop }
    ICG*    { set kind clock_gate }
    BUF* -
    INV*    { set kind buffer }
    TIE*    { set kind tie }
    fake*   { set kind macro }
    default { set kind logic }
  }
  dict incr kinds $kind
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  incr total
}
set summary [open $out/summary.txt w]
puts $summary [format "%-12s %7d" cells $total]
foreach kind {flop clock_gate logic buffer tie macro} {
  set count [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
  puts $summary [format "%-12s %7d" $kind $count]
}
foreach flavour {L SL R} {
  set count [expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}]
  puts $summary [format "%-12s %7d  %5.1f%% of cells" ${flavour}VT $count [expr {100.0 * $count / $total}]]
}
puts $summary [format "%-12s %9.1f ps" worst_slack [worst_slack -max]]
puts $summary [format "%-12s %9.1f ps" total_slack [total_negative_slack -max]]
close $summary

# The specification allows SLVT on at most slvt_limit percent of the cells.
set slvt_share [expr {100.0 * ([dict exists $flavours SL] ? [dict get $flavours SL] : 0) / $total}]
if {$slvt_share > $slvt_limit} {
  error [format "SLVT on %.1f%% of the cells, over the limit of %s%%" $slvt_share $slvt_limit]
}

