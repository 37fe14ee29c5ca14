# ============================================================================
# place.tcl : Electrical and timing repair, legal placement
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
# kept by dont_touch.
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
  lappend port_buffers [$buffer getName]
}
puts "Port buffers: [llength $port_buffers]"
detailed_placement -max_displacement $max_displacement
if {[llength $port_buffers]} {
  set_dont_touch [get_cells $port_buffers]
}

estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $max_displacement

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement -max_displacement $max_displacement
check_placement

# ----------------------------------------------------------------------------
# Reports: area, timing at the slow corner, congestion
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -allow_congestion -congestion_report_file $::env(STAGE_OUTPUT).congestion.rpt

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
