# ============================================================================
# scan_swap.tcl : Flip-flops replaced by their scan twins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]

# A rising-edge flop DFFHQNxN becomes SDFHxN, a falling-edge DFFLQNxN
# becomes SDFLxN; both keep D, CLK and QN, so the chains invert. Flops with
# a true output have no scan twin and stop the flow.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "No net scan_en"
}
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF[HL]Qx} $master_name] || [regexp {^DFFASR} $master_name]} {
    error "Flop [$inst getName] ($master_name) has no scan twin"
  }
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $master_name -> edge drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "No scan twin for $master_name"
  }
  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped swapped"

# Clock gates that synthesis inferred have their test enable tied low; in
# shift their registers would get no clock, so every gate takes scan_en.
set rewired 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_pin [$inst findITerm SE]
  set test_net [$test_pin getNet]
  if {$test_net eq $scan_enable} {
    continue
  }
  if {$test_net ne "NULL"} {
    $test_pin disconnect
  }
  $test_pin connect $scan_enable
  incr rewired
}
puts "Clock gates: $rewired test enables moved to scan_en"

# Tie cells left with no load go
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    }
  }
  if {$loads == 0} {
    puts "Removed unloaded tie cell [$inst getName]"
    odb::dbInst_destroy $inst
  }
}
global_connect

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
