# ============================================================================
# scan_stitch.tcl : Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Clock port that drives a net, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_root_cache
  if {[info exists clock_root_cache($net)]} {
    return $clock_root_cache($net)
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
        set root [clock_root [[$inst findITerm CLK] getNet]]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set root [clock_root [[$inst findITerm A] getNet]]
      } else {
        error "Clock net [$net getName] is driven by [$inst getName] ($master_name)"
      }
    }
  }
  if {$root eq ""} {
    error "Clock net [$net getName] has no driver"
  }
  set clock_root_cache($net) $root
  return $root
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net on an output pin, made if the pin has none
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# ----------------------------------------------------------------------------
# Scan flops, their clock domains and places
# ----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [[$inst findITerm CLK] getNet]]
  lassign [inst_centre $inst] x y
  lappend flops [list $inst $domain $x $y]
}

# A synchronizer's second stage follows its first stage in the chain, so the
# first stage feeds its own second stage and nothing else; the second stages
# are taken out here and put back behind their first stages
set second_stages [dict create]
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {[string match *first_stage* $name]} {
    dict set second_stages $name [string map {first_stage second_stage} $name]
  }
}
set second_names [dict values $second_stages]
set second_flops [dict create]
set band_flops {}
foreach flop $flops {
  set name [[lindex $flop 0] getName]
  if {$name in $second_names} {
    dict set second_flops $name $flop
  } else {
    lappend band_flops $flop
  }
}
dict for {first second} $second_stages {
  if {![dict exists $second_flops $second]} {
    error "No scan flop $second behind $first"
  }
}
set flop_count [llength $flops]
set flops $band_flops
set band_count [llength $flops]
if {$band_count < $scan_chain_count} {
  error "Only $band_count scan flops"
}

# ----------------------------------------------------------------------------
# Chains: equal bands by height, each run east along its lower half and
# back west along its upper half, so both ends lie near the west edge
# ----------------------------------------------------------------------------

set flops [lsort -integer -index 3 $flops]
set chains {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set first [expr {$chain * $band_count / $scan_chain_count}]
  set last  [expr {($chain + 1) * $band_count / $scan_chain_count - 1}]
  set band  [lrange $flops $first $last]
  set half  [expr {[llength $band] / 2}]
  set order {}
  foreach flop [concat [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
                       [lsort -integer -decreasing -index 2 [lrange $band $half end]]] {
    lappend order $flop
    set name [[lindex $flop 0] getName]
    if {[dict exists $second_stages $name]} {
      lappend order [dict get $second_flops [dict get $second_stages $name]]
    }
  }
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching, with a lockup latch where a chain changes clock
# ----------------------------------------------------------------------------

set lockup_master [$db findMaster $scan_lockup_master]
set port_buffer_master [$db findMaster $port_buffer]
set lockup_count 0
set chain_file [open $::env(STAGE_OUTPUT).chains w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # The scan input reached no cell before, so it gets its port buffer here
  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$scan_in_port getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_port connect $port_net
  }
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_scan_in_$chain"]
  set previous_net [odb::dbNet_create $block "port_net_scan_in_$chain"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $previous_net
  set box [$scan_in_port getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  set previous_inst ""
  set previous_domain [lindex $order 0 1]
  set chain_lockups 0
  foreach flop $order {
    lassign $flop inst domain x y
    set scan_input [$inst findITerm SI]
    if {$domain ne $previous_domain} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$chain_lockups"]
      [$lockup findITerm D] connect $previous_net
      [$lockup findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [output_net $lockup Q]
      lassign [inst_centre $previous_inst] lockup_x lockup_y
      $lockup setLocation $lockup_x $lockup_y
      $lockup setPlacementStatus PLACED
      incr chain_lockups
      incr lockup_count
      puts $chain_file "lockup [$lockup getName]"
    }
    $scan_input disconnect
    $scan_input connect $previous_net
    set previous_net [output_net $inst QN]
    set previous_inst $inst
    set previous_domain $domain
    puts $chain_file "flop $chain [$inst getName] $domain"
  }

  # The port kept its tie from the RTL behind its port buffer: the buffer
  # now takes the chain, and the tie's cells are swept below
  set scan_out_port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$scan_out_port getNet]
  set driver ""
  if {$port_net ne "NULL"} {
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
  }
  if {$driver eq "" || ![string match port_buffer* [$driver getName]]} {
    error "scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$driver findITerm A]
  $driver setDoNotTouch 0
  $buffer_input disconnect
  $buffer_input connect $previous_net
  $driver setDoNotTouch 1
  puts [format "Chain %2d: %d flops, %d lockup latches" $chain [llength $order] $chain_lockups]
}
close $chain_file
puts "Scan chains: $scan_chain_count, $flop_count flops, $lockup_count lockup latches"

# Ties and synthesis buffers that drove only the scan outputs: a cell whose
# output reaches nothing goes, and then the cell before it
set swept 0
set sweeping 1
while {$sweeping} {
  set sweeping 0
  foreach inst [$block getInsts] {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]} {
      continue
    }
    set output_net ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set output_net [$iterm getNet]
      }
    }
    if {$output_net eq "NULL" || ($output_net ne "" && [llength [$output_net getITerms]] == 1 && [llength [$output_net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$output_net ne "NULL"} {
        odb::dbNet_destroy $output_net
      }
      incr swept
      set sweeping 1
    }
  }
}
puts "Cells swept behind the scan outputs: $swept"

# ----------------------------------------------------------------------------
# Legal places before the scan-enable tree
# ----------------------------------------------------------------------------

# The late-change strips shaped global placement only: partial blockages
# over the taps beside the SRAM columns fail the placement check
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

global_connect

# Global placement leaves some cells over the keep-out and the SRAM halos,
# and legalization moves them by up to 20 um, so the tree's leaves are
# grouped on the legal places.
detailed_placement

# ----------------------------------------------------------------------------
# Scan-enable tree, by the chains' bands
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] scan_enable.tcl]

# scan_en reaches the SE pin of every scan flop and the test enable of every
# clock gate, about 15,000 pins. Each chain's band is split into halves, west
# and east; a buffer at the centre of each half drives one segment buffer in
# each of its scan_enable_segments / 2 equal parts of the core's width, and
# each segment buffer drives leaf buffers of at most scan_enable_leaf_fanout
# neighbouring loads. A column buffer on each side drives that side's 16 half
# buffers, and a root between the columns, above the keep-out, drives both.
# No net then crosses the keep-out but the root's, on the upper layers. With
# a buffer per band at its centre, the bands beside the keep-out had it
# moved off the keep-out and their nets routed round it (380 um of wire,
# 300 ps of slew at SS, run 10).
# The tree is kept by dont_touch: repair sized it against estimated wires
# before, and routing then left a long branch over the slew limit (run 07).
# The port buffer's net is kept too, so that the clock gates on it wait
# unbuffered for their leaves.
set port_net [[$block findBTerm scan_en] getNet]
set scan_enable_net ""
foreach iterm [$port_net getITerms] {
  if {[string match port_buffer* [[$iterm getInst] getName]]} {
    set scan_enable_net [[[$iterm getInst] findITerm Y] getNet]
  }
}
if {$scan_enable_net eq ""} {
  error "scan_en has no port buffer"
}

# Buffers and inverter pairs that placement put on scan_en go, and their
# loads return to the port buffer's net
proc unbuffered_loads {net inverted} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master_name match kind] && ![$inst isDoNotTouch]} {
      set output_net [[$inst findITerm Y] getNet]
      lappend loads {*}[unbuffered_loads $output_net [expr {$inverted ^ ($kind eq "INV")}]]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
    } elseif {$inverted} {
      error "scan_en reaches [$inst getName] inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}
set removed_buffers [llength [$block getInsts]]
set scan_enable_pins [unbuffered_loads $scan_enable_net 0]
set removed_buffers [expr {$removed_buffers - [llength [$block getInsts]]}]
foreach iterm $scan_enable_pins {
  if {[$iterm getNet] ne $scan_enable_net} {
    $iterm disconnect
    $iterm connect $scan_enable_net
  }
}
puts "scan_en: [llength $scan_enable_pins] pins, $removed_buffers buffers of placement removed"

# Flops by their chain's band. The clock gates stay on the port buffer's net
# until the clock tree has placed them (cts.tcl), which moves them by up to
# tens of microns.
set flop_chain [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  foreach flop [lindex $chains $chain] {
    dict set flop_chain [[lindex $flop 0] getName] $chain
  }
}
set band_loads [dict create]
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || ![dict exists $flop_chain [$inst getName]]} {
    continue
  }
  lassign [inst_centre $inst] x y
  dict lappend band_loads [dict get $flop_chain [$inst getName]] [list $iterm $x $y]
}

set core_box   [$block getCoreArea]
set core_left  [$core_box xMin]
set core_width [expr {[$core_box xMax] - [$core_box xMin]}]
set column_halves [dict create]
set tree_counts [dict create leaf 0 segment 0 half 0 column 0]
dict for {band loads} $band_loads {
  set segment_leaves [dict create]
  foreach group [leaf_groups $loads $scan_enable_leaf_fanout [expr {round($scan_enable_leaf_span * $dbu)}]] {
    set leaf [dict get $tree_counts leaf]
    set leaf_input [tree_buffer $scan_enable_leaf_buffer scan_enable_leaf_$leaf scan_enable_leaf_net_$leaf $group]
    dict incr tree_counts leaf
    set segment [expr {min($scan_enable_segments - 1, int(([lindex $leaf_input 1] - $core_left) * $scan_enable_segments / $core_width))}]
    dict lappend segment_leaves $segment $leaf_input
  }
  set half_segments [dict create]
  dict for {segment leaves} $segment_leaves {
    set half [expr {2 * $segment / $scan_enable_segments}]
    dict lappend half_segments $half [tree_buffer $scan_enable_segment_buffer scan_enable_segment_${band}_$segment \
      scan_enable_segment_net_${band}_$segment $leaves]
    dict incr tree_counts segment
  }
  dict for {half segments} $half_segments {
    dict lappend column_halves $half [tree_buffer $scan_enable_half_buffer scan_enable_half_${band}_$half \
      scan_enable_half_net_${band}_$half $segments]
    dict incr tree_counts half
  }
}
set column_inputs {}
dict for {column halves} $column_halves {
  lappend column_inputs [tree_buffer $scan_enable_column_buffer scan_enable_column_$column \
    scan_enable_column_net_$column $halves]
  dict incr tree_counts column
}
lassign [tree_buffer $scan_enable_root_buffer scan_enable_root scan_enable_root_net $column_inputs] root_input
$root_input connect $scan_enable_net
foreach inst [$block getInsts] {
  if {[string match scan_enable_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
$scan_enable_net setDoNotTouch 1
puts [format "Scan-enable tree: root, %d column, %d half, %d segment and %d leaf buffers; %d clock gates wait for the clock tree" \
  [dict get $tree_counts column] [dict get $tree_counts half] [dict get $tree_counts segment] [dict get $tree_counts leaf] \
  [expr {[llength [$scan_enable_net getITerms]] - 2}]]

# Tree buffers legalized beside the placed flops
detailed_placement
check_placement

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
