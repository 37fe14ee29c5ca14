# ============================================================================
# report_paths.tcl : Worst paths of one corner on sign-off's parasitics
# ============================================================================

# One corner is loaded, as sign-off times it, with that corner's SPEF.
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
foreach flavor {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_*.lib]
}
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# All paths, then the worst of each class by its endpoints or ports
report_checks -path_delay $::env(CHECK) -group_path_count $::env(COUNT) -endpoint_path_count 1 \
  -format full_clock_expanded -digits 1
set classes [list \
  loop  [list -to [get_pins -quiet {*u_lane.read_valid*/D *u_lane.read_strand*/D *u_strand.head_ready*/D *u_strand.next_ready*/D}]] \
  sram  [list -to [get_pins -quiet {*u_macro/*}]] \
  cross [list -from [get_pins -quiet {*u_cluster.remote_tag_out*/CLK}]] \
  queue [list -to [get_pins -quiet {g_queue*/D}]] \
  inputs [list -from [all_inputs]] \
  outputs [list -to [all_outputs]]]
foreach {name options} $classes {
  if {![llength [lindex $options 1]]} {
    error "class $name matches no pin"
  }
  puts "CLASS $name"
  report_checks -path_delay $::env(CHECK) {*}$options -group_path_count 3 -endpoint_path_count 1 \
    -format full_clock_expanded -digits 1
}
