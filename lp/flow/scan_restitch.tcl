# ============================================================================
# scan_restitch.tcl : Scan chains stitched again in clock-leaf order
# ============================================================================

# Chains stitched by location before the tree link flops on different clock
# leaves, whose skew at FF the hold repair then makes up with a delay cell
# on nearly every scan input. Once the tree stands, the flops of each leaf
# are linked one after the other, so that only the links between leaves see
# the tree's skew. The chains keep release 1.0's shape: bands by height, each
# run east along its lower half and back west along its upper half, with
# both ends near the west edge.

# Clock port that drives a net, through clock gates, buffers and inverters
proc scan_clock_root {net} {
  global scan_clock_root_cache
  if {[info exists scan_clock_root_cache($net)]} {
    return $scan_clock_root_cache($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    set root [$bterm getName]
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set root [scan_clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set root [scan_clock_root [[$inst findITerm A] getNet]]
      } else {
        error "Clock net [$net getName] is driven by [$inst getName] ($master_name)"
      }
    }
  }
  if {$root eq ""} {
    error "Clock net [$net getName] has no driver"
  }
  set scan_clock_root_cache($net) $root
  return $root
}

proc scan_inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an output pin, made if the pin has none
proc scan_output_net {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Flops of one leaf in a path from the one nearest a point, each followed by
# the nearest flop not yet taken
proc leaf_path {flops x y} {
  set path {}
  while {[llength $flops]} {
    set best 0
    set best_distance 1e18
    set index 0
    foreach flop $flops {
      set distance [expr {abs([lindex $flop 2] - $x) + abs([lindex $flop 3] - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $index
      }
      incr index
    }
    set flop [lindex $flops $best]
    lappend path $flop
    set flops [lreplace $flops $best $best]
    lassign $flop - - x y
  }
  return $path
}

proc restitch_scan_chains {block chain_file_name} {
  global scan_chain_count scan_lockup_master scan_length_spread
  set db [ord::get_db]

  # Scan flops with their leaf net, domain and place
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
      continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    lassign [scan_inst_centre $inst] x y
    lappend flops [list $inst [scan_clock_root $leaf] $x $y [$leaf getName]]
  }
  set flop_count [llength $flops]

  # A synchronizer's second stage follows its first stage, so the first
  # stage feeds its own second stage and no chain ends on it
  set second_of [dict create]
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {[string match *first_stage* $name]} {
      dict set second_of $name [string map {first_stage second_stage} $name]
    }
  }
  set second_names [dict values $second_of]
  set second_flops [dict create]
  set leaves [dict create]
  foreach flop $flops {
    set name [[lindex $flop 0] getName]
    if {$name in $second_names} {
      dict set second_flops $name $flop
    } else {
      dict lappend leaves [lindex $flop 4] $flop
    }
  }
  dict for {first second} $second_of {
    if {![dict exists $second_flops $second]} {
      error "No scan flop $second behind $first"
    }
  }

  # Leaves by the centre of their flops
  set leaf_list {}
  dict for {leaf leaf_flops} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach flop $leaf_flops {
      set sum_x [expr {$sum_x + [lindex $flop 2]}]
      set sum_y [expr {$sum_y + [lindex $flop 3]}]
    }
    set count [llength $leaf_flops]
    lappend leaf_list [list $leaf [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count]
  }

  # Bands by height of equal flop count, cut at leaf borders; within a band
  # the lower half of its leaves runs east and the upper half back west
  set leaf_list [lsort -real -index 2 $leaf_list]
  set band_total [expr {$flop_count - [dict size $second_flops]}]
  set bands {}
  set band {}
  set taken 0
  foreach entry $leaf_list {
    set target [expr {double([llength $bands] + 1) * $band_total / $scan_chain_count}]
    set count [lindex $entry 3]
    if {[llength $bands] < $scan_chain_count - 1 && [llength $band] > 0 && $taken + $count / 2.0 > $target} {
      lappend bands $band
      set band {}
    }
    lappend band $entry
    incr taken $count
  }
  lappend bands $band
  if {[llength $bands] != $scan_chain_count} {
    error "Leaves fill [llength $bands] bands, not $scan_chain_count"
  }

  set chains {}
  foreach band $bands {
    set band_flops 0
    foreach entry $band {
      incr band_flops [lindex $entry 3]
    }
    set lower {}
    set upper {}
    set counted 0
    foreach entry $band {
      if {$counted < $band_flops / 2} {
        lappend lower $entry
      } else {
        lappend upper $entry
      }
      incr counted [lindex $entry 3]
    }
    set ordered [concat [lsort -real -index 1 $lower] [lsort -real -decreasing -index 1 $upper]]
    set order {}
    set x 0
    set y [lindex $ordered 0 2]
    foreach entry $ordered {
      foreach flop [leaf_path [dict get $leaves [lindex $entry 0]] $x $y] {
        lappend order $flop
        lassign $flop - - x y
        set name [[lindex $flop 0] getName]
        if {[dict exists $second_of $name]} {
          lappend order [dict get $second_flops [dict get $second_of $name]]
        }
      }
    }
    lappend chains $order
  }

  # Lengths within the specification's spread
  set lengths [lmap chain $chains {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  if {100.0 * ($longest - $shortest) / $shortest > $scan_length_spread} {
    error "Chain lengths $shortest to $longest spread more than $scan_length_spread%"
  }

  # Old lockup latches out, with their output nets; every scan input they
  # fed is connected again below
  set removed 0
  foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]]} {
      set output [[$inst findITerm Q] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
          if {[[$iterm getMTerm] getName] ne "SI"} {
            error "Lockup latch output [$output getName] reaches [[$iterm getInst] getName]"
          }
          $iterm disconnect
        }
        odb::dbNet_destroy $output
      }
      incr removed
    }
  }

  # Stitching, with a lockup latch where a chain changes clock
  set lockup_master [$db findMaster $scan_lockup_master]
  set lockup_count 0
  set leaf_links 0
  set chain_file [open $chain_file_name w]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set order [lindex $chains $chain]
    set scan_in_buffer [$block findInst port_buffer_scan_in_$chain]
    if {$scan_in_buffer eq "NULL"} {
      error "scan_in\[$chain\] has no port buffer"
    }
    set previous_net [[$scan_in_buffer findITerm Y] getNet]
    set previous_inst ""
    set previous_domain [lindex $order 0 1]
    set previous_leaf ""
    set chain_lockups 0
    foreach flop $order {
      lassign $flop inst domain x y leaf
      if {$domain ne $previous_domain} {
        set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
        [$lockup findITerm D] connect $previous_net
        [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
        set previous_net [scan_output_net $block $lockup Q]
        lassign [scan_inst_centre $previous_inst] lockup_x lockup_y
        $lockup setLocation $lockup_x $lockup_y
        $lockup setPlacementStatus PLACED
        incr chain_lockups
        incr lockup_count
        puts $chain_file "lockup [$lockup getName]"
      }
      if {$leaf ne $previous_leaf} {
        incr leaf_links
      }
      set scan_input [$inst findITerm SI]
      $scan_input disconnect
      $scan_input connect $previous_net
      set previous_net [scan_output_net $block $inst QN]
      set previous_inst $inst
      set previous_domain $domain
      set previous_leaf $leaf
      puts $chain_file "flop $chain [$inst getName] $domain"
    }
    set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
    set driver [net_driver [$scan_out_port getNet]]
    if {$driver eq "" || ![string match port_buffer* [[$driver getInst] getName]]} {
      error "scan_out\[$chain\] has no port buffer"
    }
    set buffer [$driver getInst]
    $buffer setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $previous_net
    $buffer setDoNotTouch 1
    puts [format "Chain %2d: %d flops, %d lockup latches" $chain [llength $order] $chain_lockups]
  }
  close $chain_file
  puts "Scan chains in leaf order: $scan_chain_count, $flop_count flops, [dict size $leaves] leaves,\
    $leaf_links links between leaves, $lockup_count lockup latches ($removed before)"
  puts "Chain lengths: $shortest to $longest flops"
}
