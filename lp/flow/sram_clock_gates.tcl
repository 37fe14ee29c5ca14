# ============================================================================
# sram_clock_gates.tcl : SRAM clock gates, placed and checked
# ============================================================================

# Cell that drives a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Sink pins of a clock net, through buffers and inverters
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[clock_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Clock gate that drives an SRAM clock pin, through buffers and inverters
proc pin_gate {iterm} {
  set net [$iterm getNet]
  while {1} {
    if {$net eq "NULL"} {
      return ""
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      return $inst
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Every SRAM's rclk and wclk, each with the gate of its own port
proc sram_clock_pins {block} {
  global sram_master sram_gate_names
  set pins {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} {
      continue
    }
    set wrapper [regsub {\.u_macro$} [$inst getName] ""]
    dict for {pin_name gate_name} $sram_gate_names {
      lappend pins [list [$inst findITerm $pin_name] "$wrapper.$gate_name."]
    }
  }
  if {[llength $pins] != 32} {
    error "SRAM clock pins found: [llength $pins], not 32"
  }
  return $pins
}

# ----------------------------------------------------------------------------
# Check: each SRAM clock pin driven through its own gate, and nothing else
# on that gate
# ----------------------------------------------------------------------------

proc check_sram_clock_gates {block} {
  set failures 0
  foreach entry [sram_clock_pins $block] {
    lassign $entry iterm prefix
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set gate [pin_gate $iterm]
    if {$gate eq ""} {
      puts "FAIL sram_clock_gate $pin: no clock gate drives it"
      incr failures
      continue
    }
    if {[string first $prefix [$gate getName]] != 0} {
      puts "FAIL sram_clock_gate $pin: driven by [$gate getName], not by ${prefix}*"
      incr failures
      continue
    }
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks] != 1 || [lindex $sinks 0] ne $iterm} {
      set names [lmap sink $sinks {string cat [[$sink getInst] getName] / [[$sink getMTerm] getName]}]
      puts "FAIL sram_clock_gate $pin: its gate [$gate getName] drives [llength $sinks] pins: $names"
      incr failures
      continue
    }
    puts "PASS sram_clock_gate $pin: [$gate getName] ([[$gate getMaster] getName])"
  }
  if {$failures} {
    error "$failures SRAM clock pins are not driven through their own gate"
  }
  puts "SRAM clock gates: 32 pins, each on its own gate"
}

# ----------------------------------------------------------------------------
# Placement: each gate at its pin, legalized by the next detailed placement
# ----------------------------------------------------------------------------

proc place_sram_clock_gates {block} {
  foreach entry [sram_clock_pins $block] {
    lassign $entry iterm prefix
    set gate [pin_gate $iterm]
    if {$gate eq "" || [string first $prefix [$gate getName]] != 0} {
      error "SRAM pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no gate of its own"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
  }
}
