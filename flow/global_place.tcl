# ============================================================================
# global_place.tcl : Timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# A buffer at each port that meets logic
# ----------------------------------------------------------------------------

# Every port that reaches a cell gets its own buffer, also where synthesis
# left one: timing repair may remove or resize a synthesis buffer, and the
# neighbours' drivers and loads must see one buffer each. The buffers are
# kept by dont_touch. They are added ahead of global placement, so that the
# placer spreads them with the logic: added after it, the 2,926 buffers were
# legalized into the south band and raised its density from about 57% to
# 69% (run 07).
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$net getSigType] eq "CLOCK"} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set clocked 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {[llength [$net getITerms]] == 0 || $clocked} {
    continue
  }
  # The port keeps its own net, whose name is the port's; the cells behind
  # it move to a new inner net, so that no inner net carries a port's name.
  set buffer [odb::dbInst_create $block $port_buffer_master "port_buffer_[llength $port_buffers]"]
  set inner_net [odb::dbNet_create $block "port_net_[llength $port_buffers]"]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner_net
  }
  if {$input} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner_net
  } else {
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  lappend port_buffers [$buffer getName]
}
puts "Port buffers: [llength $port_buffers]"

# ----------------------------------------------------------------------------
# Inputs of the lanes' select and lookup kept as nets
# ----------------------------------------------------------------------------

# A later change joins the requests of the select and the lookup. Repair may
# rebuild logic across a module's border and leave no net that carries a
# request, so the short nets into these modules are kept by dont_touch from
# global placement on, whose timing repair rebuilds logic too. Nets that a
# flop drives are left free, since stitching rewires flop outputs, and so
# are nets with many loads, such as the refill flag, which keep their name
# anyway.
set kept_inputs 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 4} {
    continue
  }
  set inside 0
  set driver_outside 0
  foreach iterm [$net getITerms] {
    set in_module [regexp {\.u_(select|lookup)/} [[$iterm getInst] getName]]
    if {$in_module && ![$iterm isOutputSignal]} {
      set inside 1
    }
    if {!$in_module && [$iterm isOutputSignal] && ![[[$iterm getInst] getMaster] isSequential]} {
      set driver_outside 1
    }
  }
  if {$inside && $driver_outside} {
    $net setDoNotTouch 1
    incr kept_inputs
  }
}
puts "Select and lookup inputs kept: $kept_inputs nets"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
