# ============================================================================
# global_route.tcl : Global routing with repair on its parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
source [file join [file dirname [info script]] settings.tcl]
source tools/pnr_options.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Overflow stops the stage, so that detailed routing starts only from a
# route that fits
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

# ----------------------------------------------------------------------------
# Repair on the routes' parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
repair_design -slew_margin $repair_slew_margin
detailed_placement -max_displacement $max_displacement
check_placement

# A whole new route, with the repaired slacks: an incremental one moved
# the nets round its changes onto detours, critical ones among them
global_route -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

set antenna_count [check_antennas]
puts "Antenna violations on the global routes: $antenna_count"
if {$antenna_count > 0} {
  repair_antennas -jumper_only
  check_antennas
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
