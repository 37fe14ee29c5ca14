# ============================================================================
# scan_stitch.tcl : Scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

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
set lockup_count 0
set chain_file [open $::env(STAGE_OUTPUT).chains w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set scan_in_port [$block findBTerm "scan_in\[$chain\]"]
  set previous_net [$scan_in_port getNet]
  if {$previous_net eq "NULL"} {
    set previous_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in_port connect $previous_net
  }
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

  # The port kept its tie from the RTL: its buffer now takes the chain, or
  # the port itself does where no buffer stands at it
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
  if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
    set buffer_input [$driver findITerm A]
    $buffer_input disconnect
    $buffer_input connect $previous_net
  } else {
    $scan_out_port disconnect
    $scan_out_port connect $previous_net
  }
  puts [format "Chain %2d: %d flops, %d lockup latches" $chain [llength $order] $chain_lockups]
}
close $chain_file
puts "Scan chains: $scan_chain_count, $flop_count flops, $lockup_count lockup latches"

# Tie cells that drove only the scan outputs
foreach inst [$block getInsts] {
  if {![regexp {^TIE} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# The late-change strips shaped global placement only: partial blockages
# over the taps beside the SRAM columns fail the placement check
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

global_connect
detailed_placement
check_placement

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
