# ============================================================================
# detailed_route.tcl : Detailed routing with repair on extracted parasitics
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
source [file join [file dirname [info script]] settings.tcl]
source tools/pnr_options.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

# ----------------------------------------------------------------------------
# Repair on extracted parasitics: slew on the long wires to the south pins,
# then setup and hold, with the changed nets routed again
# ----------------------------------------------------------------------------

# Hold repair may take the delay cells, as after the tree
set_extraction_rules_file $platform_dir/rcx_patterns.rules
unset_dont_use $hold_delay_cells
repair_routed_timing -setup_margin $route_setup_margin -hold_margin $route_hold_margin \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules] \
  -design_args [list -slew_margin $route_slew_margin] \
  -hold_args $hold_repair_options
set_dont_use $hold_delay_cells

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $::env(STAGE_OUTPUT).drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
puts "Antenna violations: [check_antennas]"
puts "Wiring faults: [check_wiring]"
report_design_area

# The database and DEF are written first: extraction drops the router's
# patches
write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
