# ============================================================================
# finish.tcl : Fill cells, filled database and timing
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Fill in every row
# ----------------------------------------------------------------------------

filler_placement $filler_masters
global_connect
check_placement

# Every row is full when, at each row height, the cells cover as many
# sites as the rows hold
set block [ord::get_db_block]
set row_width  [dict create]
set cell_width [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict incr row_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict incr cell_width [$box yMin] [expr {[$box xMax] - [$box xMin]}]
}
set open_rows 0
dict for {y width} $row_width {
  if {![dict exists $cell_width $y] || [dict get $cell_width $y] != $width} {
    incr open_rows
  }
}
if {$open_rows} {
  error "$open_rows row heights keep gaps after the fill"
}
puts "Rows filled: [dict size $row_width] row heights"

# ----------------------------------------------------------------------------
# Database, written before extraction, which drops the router's patches
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# ----------------------------------------------------------------------------
# Checks and timing on extracted parasitics
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $::env(STAGE_OUTPUT).drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
puts "Antenna violations: [check_antennas]"
puts "Wiring faults: [check_wiring]"
report_design_area

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators
