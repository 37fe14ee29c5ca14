# ============================================================================
# place.tcl : Electrical and timing repair, legal placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement

# ----------------------------------------------------------------------------
# Reports: area, timing at the slow corner, congestion
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -allow_congestion -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
