# ============================================================================
# cts_repair.tcl : Setup and hold repair behind the clock trees
# ============================================================================

set ::clock_tree_built 1
source flow/setup.tcl
source [file join [file dirname [info script]] settings.tcl]
source tools/pnr_options.tcl

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# Setup at the slow corner, then hold at the fast one
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $post_tree_setup_margin

# Delay cells give hold delay with one cell where buffers take two or
# three. Only ends that miss the margin are padded.
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $post_tree_hold_margin {*}$hold_repair_options
set_dont_use $hold_delay_cells
detailed_placement -max_displacement $max_displacement
check_placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -format full_clock_expanded
report_checks -path_delay min -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
