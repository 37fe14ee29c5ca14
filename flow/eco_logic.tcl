# ============================================================================
# eco_logic.tcl : Late change joined to the frozen netlist
# ============================================================================

# Sourced with the block loaded and $eco_lanes read from the data that
# eco_patch.py writes; with eco_scan_flops set, new flops are scan flops.
# Each lane gets its pass bound's cells, joined to the nets at the ports of
# its frozen select and lookup, and one AND gate before each request of the
# select and of the lookup. Cells keep the names of a flat netlist, so that
# the registers pair with the RTL's by name.

set eco_block  [ord::get_db_block]
set eco_db     [ord::get_db]
set eco_and    [$eco_db findMaster AND2x2_ASAP7_75t_L]
set eco_inv    [$eco_db findMaster INVx1_ASAP7_75t_L]
set eco_nor    [$eco_db findMaster NOR2x1_ASAP7_75t_L]
set eco_cells  {}

# Names as the database holds them, brackets escaped
proc eco_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# A pin joined to a net, also to one that dont_touch keeps
proc eco_connect {iterm net} {
  set touch [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $touch
}

proc eco_new_net {name} {
  set net [$::eco_block findNet [eco_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::eco_block [eco_name $name]]
  }
  return $net
}

proc eco_new_cell {master name} {
  set inst [odb::dbInst_create $::eco_block $master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco: cell $name not made"
  }
  lappend ::eco_cells $inst
  return $inst
}

proc eco_register {name} {
  set inst [$::eco_block findInst [eco_name $name]]
  if {$inst eq "NULL" || ![[$inst getMaster] isSequential]} {
    error "eco: no register $name"
  }
  return $inst
}

# Register among the new cells whose name starts with a prefix
proc eco_new_register {prefix} {
  set found {}
  foreach inst $::eco_cells {
    if {[string first [eco_name $prefix] [$inst getName]] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] new registers named $prefix..."
  }
  return [lindex $found 0]
}

proc eco_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets of a register's output tree through buffers and inverters, each with
# its polarity against the register's stored value (QN is inverted)
proc eco_tree {net inverted} {
  set nets [list [list $net $inverted]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV)} [[$inst getMaster] getName] -> kind]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets {*}[eco_tree $output [expr {$inverted ^ ($kind eq "INV")}]]
      }
    }
  }
  return $nets
}

# Net nearest to a point that carries a register's value, or with
# complement set its complement: one of that polarity from its tree, else an
# inverter behind the nearest one of the other
proc eco_true_net {register x y name {complement 0}} {
  set best ""
  set best_distance 1e18
  foreach entry [eco_tree [[$register findITerm QN] getNet] 1] {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      lassign [eco_centre [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y) + ($inverted != $complement ? 20000 : 0)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $entry
      }
    }
  }
  lassign $best net inverted
  if {$inverted == $complement} {
    return $net
  }
  set inverter [eco_new_cell $::eco_inv ${name}_inverter]
  set output [eco_new_net ${name}_true]
  eco_connect [$inverter findITerm A] $net
  [$inverter findITerm Y] connect $output
  return $output
}

proc eco_find_net {name} {
  set net [$::eco_block findNet [eco_name $name]]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}

# The pins of a net's loads inside a kept module move to another net
proc eco_move_loads {from to module} {
  set moved 0
  set touch [$from isDoNotTouch]
  $from setDoNotTouch 0
  foreach iterm [$from getITerms] {
    if {![$iterm isOutputSignal] && [string first [eco_name $module/] [[$iterm getInst] getName]] == 0} {
      $iterm disconnect
      eco_connect $iterm $to
      incr moved
    }
  }
  $from setDoNotTouch $touch
  if {$moved == 0} {
    error "eco: no pin of $module on [$from getName]"
  }
}

# ----------------------------------------------------------------------------
# Each lane
# ----------------------------------------------------------------------------

set eco_reset_register [eco_register {u_core_reset_sync.u_sync.second_stage$_DFF_P_}]

foreach lane $eco_lanes {
  set path    [dict get $lane path]
  set strands [llength [dict get $lane select_request]]
  regexp {g_cluster\[(\d+)\]} $path -> cluster
  set age_register [eco_register "$path.older_pair\$_DFF_P_"]
  lassign [eco_centre $age_register] lane_x lane_y

  # Nets for the pass bound's ports
  set port_nets [dict create]
  dict set port_nets lane_clk 0 [[$age_register findITerm CLK] getNet]
  # The core reset is the complement of its synchronizer's second stage
  dict set port_nets reset 0 [eco_true_net $eco_reset_register $lane_x $lane_y $path.eco_reset 1]
  dict set port_nets flush 0 [eco_true_net [eco_register "u_flush.flush_cluster\[$cluster\]\$_SDFF_PP0_"] \
    $lane_x $lane_y $path.eco_flush]
  set older_next [[$age_register findITerm D] getNet]
  set older_true [eco_true_net $age_register $lane_x $lane_y $path.eco_older]
  set older_next_inverted ""
  for {set s 0} {$s < $strands} {incr s} {
    dict set port_nets grant $s [eco_find_net [lindex [dict get $lane select_grant] $s]]
    dict set port_nets head_waiting $s [eco_find_net [lindex [dict get $lane lookup_waiting] $s]]
    set head_register [eco_register "$path.g_strand\[$s\].u_strand.head_valid\$_SDFF_PP0_"]
    dict set port_nets head_valid $s [eco_true_net $head_register $lane_x $lane_y $path.eco_head_valid_$s]
    dict set port_nets block_mask $s [eco_new_net "$path.u_pass_bound.block_mask\[$s\]"]
    dict set port_nets lookup_allow $s [eco_new_net "$path.u_pass_bound.lookup_allow\[$s\]"]
    for {set t 0} {$t < $strands} {incr t} {
      set bit [expr {$s * $strands + $t}]
      if {$s < $t} {
        dict set port_nets older $bit $older_true
        dict set port_nets older_next $bit $older_next
      } elseif {$s > $t} {
        dict set port_nets older $bit [[$age_register findITerm QN] getNet]
        if {$older_next_inverted eq ""} {
          set inverter [eco_new_cell $eco_inv $path.eco_older_next_inverter]
          set older_next_inverted [eco_new_net $path.eco_older_next_inverted]
          eco_connect [$inverter findITerm A] $older_next
          [$inverter findITerm Y] connect $older_next_inverted
        }
        dict set port_nets older_next $bit $older_next_inverted
      }
    }
  }
  if {$strands != 2} {
    error "eco: the age register of $path holds one pair, for two strands"
  }
  # The refill flag is built again beside the pass bound from its register
  # and the flush, since repair may rebuild the frozen one's net away
  set refill_register [eco_register "$path.refill_valid\$_SDFF_PP0_"]
  set refill_gate [eco_new_cell $eco_nor $path.eco_refill_gate]
  set refill_arrived [eco_new_net $path.eco_refill_arrived]
  eco_connect [$refill_gate findITerm A] [[$refill_register findITerm QN] getNet]
  eco_connect [$refill_gate findITerm B] [dict get $port_nets flush 0]
  [$refill_gate findITerm Y] connect $refill_arrived
  dict set port_nets refill_arrived 0 $refill_arrived

  # Cells of the pass bound
  foreach cell [dict get $lane bound_cells] {
    lassign $cell name master_name joints
    if {[info exists eco_scan_flops] && $eco_scan_flops} {
      regsub {^DFF([HL])QNx(\d)_} $master_name {SDF\1x\2_} master_name
    }
    set master [$eco_db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [eco_new_cell $master "$path.u_pass_bound.$name"]
    foreach joint $joints {
      set pin [lindex $joint 0]
      switch [lindex $joint 1] {
        port {
          lassign $joint pin kind port bit
          if {![dict exists $port_nets $port $bit]} {
            error "eco: no net for port $port\[$bit\] of $path.u_pass_bound"
          }
          set net [dict get $port_nets $port $bit]
        }
        net {
          set net [eco_new_net "$path.u_pass_bound.[lindex $joint 2]"]
        }
        default {
          error "eco: pin $pin of $name is joined to [lrange $joint 1 end]"
        }
      }
      eco_connect [$inst findITerm $pin] $net
    }
  }

  # One AND gate before each request: of the select with the mask
  # register's inverted output, of the lookup with its turn term
  for {set s 0} {$s < $strands} {incr s} {
    set mask_register [eco_new_register "$path.u_pass_bound.block_mask\[$s\]"]
    set request [eco_find_net [lindex [dict get $lane select_request] $s]]
    set masked [eco_new_net $path.eco_select_request_$s]
    eco_move_loads $request $masked $path.u_select
    set gate [eco_new_cell $eco_and $path.eco_select_gate_$s]
    eco_connect [$gate findITerm A] $request
    [$gate findITerm B] connect [[$mask_register findITerm QN] getNet]
    [$gate findITerm Y] connect $masked

    set waiting [dict get $port_nets head_waiting $s]
    set allowed [eco_new_net $path.eco_lookup_request_$s]
    eco_move_loads $waiting $allowed $path.u_lookup
    set gate [eco_new_cell $eco_and $path.eco_lookup_gate_$s]
    eco_connect [$gate findITerm A] $waiting
    [$gate findITerm B] connect [dict get $port_nets lookup_allow $s]
    [$gate findITerm Y] connect $allowed
  }
}
# New cells whose outputs reach nothing go: the pass bound's output buffers
# or inverters, now that the gates take the mask register's own output
set swept 1
while {$swept} {
  set swept 0
  set kept {}
  foreach inst $eco_cells {
    set loads 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend outputs $net
        incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $inst
      foreach net $outputs {
        odb::dbNet_destroy $net
      }
      set swept 1
    } else {
      lappend kept $inst
    }
  }
  set eco_cells $kept
}
puts "Late change: [llength $eco_cells] cells in [llength $eco_lanes] lanes"
