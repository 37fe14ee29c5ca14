# ============================================================================
# eco.tcl : Late change placed and routed on the routed frozen block
# ============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set block [ord::get_db_block]
set db    [ord::get_db]

# Places and masters of the frozen cells, and the frozen nets, to find what
# the change touches
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [list [$inst getMaster] [$inst getLocation]]
}
set frozen_nets [dict create]
foreach net [$block getNets] {
  dict set frozen_nets [$net getName] 1
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# New logic, with scan flops in place of plain ones
# ----------------------------------------------------------------------------

source $::env(ECO_PATCH)
set eco_scan_flops 1
source [file join [file dirname [info script]] eco_logic.tcl]

# ----------------------------------------------------------------------------
# Places: each new cell at the centre of the placed cells it meets, the new
# cells that meet only new ones after them
# ----------------------------------------------------------------------------

proc pin_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set unplaced $eco_cells
for {set round 0} {$round < 8 && [llength $unplaced]} {incr round} {
  set still {}
  foreach inst $unplaced {
    set x_sum 0.0
    set y_sum 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst ne $inst && [$other_inst isPlaced]} {
          lassign [pin_centre $other] x y
          set x_sum [expr {$x_sum + $x}]
          set y_sum [expr {$y_sum + $y}]
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend still $inst
      continue
    }
    $inst setLocation [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  error "[llength $unplaced] new cells meet no placed cell"
}

# The pass bounds' cells go into the nearest late-change strip: beside the
# pin side of each cluster's two inner SRAM columns (lanes 1 and 2), as
# macros.tcl leaves them. The AND gates stay at the select and lookup they
# feed, on the wake-up and select loop.
set dbu [$block getDbUnitsPerMicron]
set strips {}
foreach cluster {0 1} {
  foreach {lane side} {1 1 2 -1} {
    set tag  [$block findInst "g_cluster\\\[$cluster\\\].u_cluster.g_lane\\\[$lane\\\].u_lane.u_tag_sram.u_macro"]
    set load [$block findInst "g_cluster\\\[$cluster\\\].u_cluster.g_lane\\\[$lane\\\].u_lane.u_payload_sram.u_macro"]
    if {$tag eq "NULL" || $load eq "NULL"} {
      error "no SRAMs of lane $lane in cluster $cluster"
    }
    set y0 [[$load getBBox] yMin]
    set y1 [[$tag getBBox] yMax]
    set halo [expr {round($column_halo * $dbu)}]
    set width [expr {round(2 * $strip_width * $dbu)}]
    if {$side > 0} {
      set x0 [expr {[[$load getBBox] xMax] + $halo}]
      lappend strips [list $x0 $y0 [expr {$x0 + $width}] $y1]
    } else {
      set x1 [expr {[[$load getBBox] xMin] - $halo}]
      lappend strips [list [expr {$x1 - $width}] $y0 $x1 $y1]
    }
  }
}
# The mask registers and the gates of their next state, up to three levels
# back, stay at the centre of their pins too: the next state starts from the
# age register's input and the grants beside the heads, and in the strip its
# wires missed setup by 26 ps at SS.
set near_heads [dict create]
foreach inst $eco_cells {
  if {[string match *u_pass_bound.block_mask* [$inst getName]]} {
    set level [list $inst]
    for {set depth 0} {$depth < 4} {incr depth} {
      set next_level {}
      foreach cell $level {
        dict set near_heads $cell 1
        foreach iterm [$cell getITerms] {
          set net [$iterm getNet]
          if {[$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
            continue
          }
          foreach driver [$net getITerms] {
            set driver_inst [$driver getInst]
            if {[$driver isOutputSignal] && $driver_inst in $eco_cells} {
              lappend next_level $driver_inst
            }
          }
        }
      }
      set level $next_level
    }
  }
}
foreach inst $eco_cells {
  if {[string match *eco_*_gate_* [$inst getName]] || [dict exists $near_heads $inst]} {
    continue
  }
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e18
  foreach strip $strips {
    lassign $strip x0 y0 x1 y1
    set strip_x [expr {min(max($x, $x0), $x1 - [[$inst getMaster] getWidth])}]
    set strip_y [expr {min(max($y, $y0), $y1)}]
    set distance [expr {abs($strip_x - $x) + abs($strip_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [list $strip_x $strip_y]
    }
  }
  $inst setLocation {*}$best
}

# ----------------------------------------------------------------------------
# Scan: each new flop on the nearest scan-enable leaf, and into the chain of
# the nearest frozen flop of its clock, the shortest such chain first
# ----------------------------------------------------------------------------

set chain_of [dict create]
set chain_added [dict create]
set chain_file [open $::env(CHAIN_LIST)]
while {[gets $chain_file line] >= 0} {
  # Split by spaces, since the names hold backslashes that a list would read
  set fields [split $line " "]
  if {[lindex $fields 0] eq "flop"} {
    dict set chain_of [lindex $fields 2] [lindex $fields 1]
    dict set chain_added [lindex $fields 1] 0
  }
}
close $chain_file

set new_flops {}
foreach inst $eco_cells {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend new_flops $inst
  }
}

# Clock: the leaf of the lane clock's tree that drives the nearest frozen
# flop. The lane clock's nets are those below its lane's clock gate.
proc clock_tree_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets {*}[clock_tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $nets
}
set flop_lane_nets [dict create]
foreach flop $new_flops {
  regexp {^(.*u_lane)\.u_pass_bound\.} [$flop getName] -> lane_path
  set gate [$block findInst "$lane_path.u_lane_gate.u_icg"]
  if {$gate eq "NULL"} {
    error "no lane clock gate for [$flop getName]"
  }
  set lane_nets [clock_tree_nets [[$gate findITerm GCLK] getNet]]
  dict set flop_lane_nets [$flop getName] $lane_nets
  lassign [pin_centre [$flop findITerm CLK]] x y
  set best ""
  set best_distance 1e18
  foreach net $lane_nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] || ![[$inst getMaster] isSequential] || ![dict exists $frozen_cells [$inst getName]]} {
        continue
      }
      lassign [pin_centre $iterm] sink_x sink_y
      set distance [expr {abs($sink_x - $x) + abs($sink_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $net
      }
    }
  }
  [$flop findITerm CLK] disconnect
  eco_connect [$flop findITerm CLK] $best
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[dict exists $chain_of [$inst getName]]} {
    lappend scan_flops [list $inst {*}[pin_centre [$inst findITerm CLK]]]
  }
}

# Scan-enable leaves by their driver's place and load count
set leaves {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_leaf* [$inst getName]]} {
    lappend leaves [list [[$inst findITerm Y] getNet] {*}[$inst getLocation]]
  }
}

set chain_list [open $::env(STAGE_OUTPUT).chain_insertions w]
foreach flop $new_flops {
  lassign [pin_centre [$flop findITerm CLK]] x y

  # Scan enable: the nearest leaf
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  eco_connect [$flop findITerm SE] $best

  # Chain: among the frozen flops within 40 um on the lane clock's tree,
  # the one whose chain has grown least, then the nearest
  set lane_nets [dict get $flop_lane_nets [$flop getName]]
  set best ""
  set best_key {}
  foreach candidate $scan_flops {
    lassign $candidate inst candidate_x candidate_y
    set distance [expr {abs($candidate_x - $x) + abs($candidate_y - $y)}]
    if {$distance > 40000 || [[$inst findITerm CLK] getNet] ni $lane_nets} {
      continue
    }
    set chain [dict get $chain_of [$inst getName]]
    set key [list [dict get $chain_added $chain] $distance]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0] \
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $inst
      set best_key $key
    }
  }
  if {$best eq ""} {
    error "no frozen scan flop on the lane clock of [$flop getName] within 40 um of ($x $y)"
  }
  set chain [dict get $chain_of [$best getName]]

  # The flop goes in behind the chosen one: it takes that flop's output as
  # its scan input, and the next stage of the chain takes the new output
  # The chain's next stage may stand behind hold delay cells; the new flop
  # then takes the first of them, which keeps the delay in front of the
  # next stage
  set previous_net [[$best findITerm QN] getNet]
  set next_stage ""
  foreach iterm [$previous_net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load $iterm
    while 1 {
      set pin [[$load getMTerm] getName]
      set next_inst [$load getInst]
      set master_name [[$next_inst getMaster] getName]
      if {($pin eq "SI" && [string match SDF* $master_name]) \
          || ($pin eq "D" && [string match scan_lockup_* [$next_inst getName]]) \
          || ($pin eq "A" && [string match port_buffer* [$next_inst getName]])} {
        set next_stage $iterm
        break
      }
      set delay_output [$next_inst findITerm Y]
      if {![regexp {^(HB|BUF)} $master_name] || [llength [[$delay_output getNet] getITerms]] != 2} {
        break
      }
      foreach other [[$delay_output getNet] getITerms] {
        if {$other ne $delay_output} {
          set load $other
        }
      }
    }
    if {$next_stage ne ""} {
      break
    }
  }
  if {$next_stage eq ""} {
    error "no chain stage behind [$best getName]"
  }
  set next_inst [$next_stage getInst]
  set touch [$next_inst isDoNotTouch]
  $next_inst setDoNotTouch 0
  set next_touch [[$next_stage getNet] isDoNotTouch]
  [$next_stage getNet] setDoNotTouch 0
  $next_stage disconnect
  $previous_net setDoNotTouch $next_touch
  eco_connect $next_stage [[$flop findITerm QN] getNet]
  $next_inst setDoNotTouch $touch
  eco_connect [$flop findITerm SI] $previous_net
  dict incr chain_added $chain
  dict set chain_of [$flop getName] $chain
  puts $chain_list "after [$best getName] [$flop getName] $chain"
}
close $chain_list
puts "Chains grown: [dict values $chain_added]"

# The chain list of the changed block: the frozen list with each new flop
# behind the flop it follows, as the own chain check reads it. Flops put in
# behind the same frozen flop stand in the reverse order of their insertion.
set inserted [dict create]
set insertions [open $::env(STAGE_OUTPUT).chain_insertions]
while {[gets $insertions line] >= 0} {
  set fields [split $line " "]
  dict lappend inserted [lindex $fields 1] [lindex $fields 2]
}
close $insertions
set frozen_list [open $::env(CHAIN_LIST)]
set changed_list [open $::env(STAGE_OUTPUT).chains w]
while {[gets $frozen_list line] >= 0} {
  puts $changed_list $line
  set fields [split $line " "]
  set name [lindex $fields 2]
  if {[lindex $fields 0] eq "flop" && [dict exists $inserted $name]} {
    foreach new_name [lreverse [dict get $inserted $name]] {
      puts $changed_list [join [list flop [lindex $fields 1] $new_name [lindex $fields 3]] " "]
    }
  }
}
close $frozen_list
close $changed_list

# ----------------------------------------------------------------------------
# Legal places for the new cells alone, the frozen cells locked
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect
check_placement

# ----------------------------------------------------------------------------
# Repair on the change's own cells and nets: the frozen cells and nets are
# held by dont_touch for it, and set free again after. Held free, the hold
# repair, timed on placement estimates, rebuffered frozen SRAM write paths
# that met hold on their routes.
# ----------------------------------------------------------------------------

set held {}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
foreach net [$block getNets] {
  if {[dict exists $frozen_nets [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held $net
  }
}
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $hold_delay_cells
repair_design -slew_margin $repair_slew_margin
foreach object $held {
  $object setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement

# ----------------------------------------------------------------------------
# Routes: every net of a new, resized or moved cell loses its wires, then
# incremental global and detailed routing
# ----------------------------------------------------------------------------

set changed_nets [dict create]
set added 0
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $frozen_cells $name]} {
    incr added
  } elseif {[dict get $frozen_cells $name] ne [list [$inst getMaster] [$inst getLocation]]} {
    incr changed
  } else {
    continue
  }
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
puts "Cells added: $added; frozen cells resized or moved: $changed; nets routed again: [dict size $changed_nets]"
global_route -end_incremental -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

detailed_route -bottom_routing_layer $route_bottom_layer -top_routing_layer $route_top_layer \
  -output_drc $::env(STAGE_OUTPUT).drc.rpt -droute_time_limit $route_time_limit -verbose 1

filler_placement $filler_masters
global_connect
check_placement

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def

# ----------------------------------------------------------------------------
# Reports on extracted parasitics
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $::env(STAGE_OUTPUT).drc.rpt
puts "Router violations: [detailed_route_num_drvs]"
puts "Antenna violations: [check_antennas]"
report_design_area
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
