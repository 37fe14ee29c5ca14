# ============================================================================
# check_scan_chains.tcl : Scan chains of a layout against their list
# ============================================================================

# Limits of the specification: 16 chains within 10% of each other's length
set chain_count      16
set length_tolerance 0.10

set failures 0

proc result {item ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-28s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

foreach name {CHECK_DB CHAIN_LIST} {
  if {![file readable $::env($name)]} {
    error "No file $::env($name) ($name)"
  }
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# The list: flops in chain order, each lockup latch ahead of its flop
# ----------------------------------------------------------------------------

set chains [dict create]
set pending {}
set file [open $::env(CHAIN_LIST)]
while {[gets $file line] >= 0} {
  # Names keep their backslashes, so the line is split, not read as a list
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    lockup {
      lappend pending [lindex $fields 1]
    }
    flop {
      lassign $fields kind chain name
      foreach lockup $pending {
        dict lappend chains $chain $lockup
      }
      set pending {}
      dict lappend chains $chain $name
    }
    default {
      error "Chain list line not understood: $line"
    }
  }
}
close $file

result chain_count [expr {[dict size $chains] == $chain_count}] "[dict size $chains] chains"

set lengths {}
dict for {chain members} $chains {
  set flops 0
  foreach name $members {
    if {![string match scan_lockup_* $name]} {
      incr flops
    }
  }
  lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
result chain_lengths [expr {$longest - $shortest <= $length_tolerance * $shortest}] \
  "$shortest to $longest flops"

# ----------------------------------------------------------------------------
# Tracing: from each chain's input port through buffers and inverters to the
# next scan input, a lockup latch's data input or the output port
# ----------------------------------------------------------------------------

# Scan sinks reached from a net: {instance name} for SI and lockup D pins,
# {port name} for a scan output port
proc scan_sinks {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*} [$bterm getName]]} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    if {[regexp {^SDF[HL]x} $master_name] && $pin_name eq "SI"} {
      lappend found [list inst [$inst getName]]
    } elseif {[regexp {^DLL} $master_name] && $pin_name eq "D"} {
      lappend found [list inst [$inst getName]]
    } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[scan_sinks [$output getNet]]
        }
      }
    }
  }
  return $found
}

proc scan_output {inst} {
  foreach pin {QN Q} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

dict for {chain members} $chains {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    result "chain_$chain" 0 "no net on scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set fault ""
  foreach name $members {
    set sinks [scan_sinks $net]
    if {$sinks ne [list [list inst $name]]} {
      set fault "[$net getName] reaches {$sinks}, not $name"
      break
    }
    set net [scan_output [$block findInst $name]]
    if {$net eq "NULL"} {
      set fault "$name drives no net"
      break
    }
  }
  if {$fault eq ""} {
    set sinks [scan_sinks $net]
    if {$sinks ne [list [list port "scan_out\[$chain\]"]]} {
      set fault "the last flop reaches {$sinks}, not scan_out\[$chain\]"
    }
  }
  result "chain_$chain" [expr {$fault eq ""}] \
    [expr {$fault eq "" ? "[llength $members] cells in order" : $fault}]
}

puts "check: $failures failed"
exit [expr {$failures > 0}]
