# ============================================================================
# eco_repair.tcl : Limit repair on the routed, filled database
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_extraction_rules_file $platform_dir/rcx_patterns.rules

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Limits on extracted parasitics
# ----------------------------------------------------------------------------

proc limit_violations {} {
  extract_parasitics -for_timing
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

set violations [limit_violations]
puts "Limit violations before the repair: $violations"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ----------------------------------------------------------------------------
# Repair of the residue, placement of the changed cells, routes again
# ----------------------------------------------------------------------------

if {$violations > 0} {
  remove_fillers

  # Every cell keeps its place unless the repair adds or resizes it
  set places [dict create]
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getMaster] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin
  foreach inst [$block getInsts] {
    if {[dict exists $places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Nets of added, resized or moved cells lose their wires, so that the
  # incremental routes take them anew
  set changed_nets [dict create]
  set changed_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getMaster] [$inst getLocation]]} {
      continue
    }
    incr changed_cells
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set changed_nets [$net getName] $net
      }
    }
  }
  dict for {name net} $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "Cells added, resized or moved: $changed_cells; nets routed again: [dict size $changed_nets]"
  global_route -end_incremental -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

  detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
    -output_drc $::env(STAGE_OUTPUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

  filler_placement $filler_masters
  global_connect
  check_placement
  puts "Limit violations after the repair: [limit_violations]"
}

# ----------------------------------------------------------------------------
# Final views, written before the last extraction
# ----------------------------------------------------------------------------

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
write_db  $::env(FINAL_OUTPUT).odb
write_def $::env(FINAL_OUTPUT).def
write_verilog -remove_cells $physical_only_masters $::env(FINAL_OUTPUT).v

detailed_route -check_only -output_drc $::env(STAGE_OUTPUT).drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
puts "Antenna violations: [check_antennas]"
puts "Wiring faults: [check_wiring]"
report_design_area

extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
