# ============================================================================
# global_place.tcl : Global placement of the revision, by region
# ============================================================================

source flow/setup.tcl
source [file join [file dirname [info script]] settings.tcl]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# ----------------------------------------------------------------------------
# A buffer at each port that meets logic
# ----------------------------------------------------------------------------

# As in release 1.0, every port that reaches a cell gets its own buffer,
# kept by dont_touch and placed with the logic; the revision's cell is the
# smaller one that its settings name.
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
# Density caps on the regions that the placer fills past the ceiling
# ----------------------------------------------------------------------------

# The lane logic between the late-change strips of each cluster, the
# north-west and north-east regions above the columns and the south band
# below them are held by partial blockages; the north centre and the centre
# take the cells that these turn away.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_box [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]

set strips {}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == $strip_density} {
    set box [$blockage getBBox]
    lappend strips [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}]
  }
}
set strips [lsort -real -index 0 $strips]
if {[llength $strips] != 8} {
  error "Found [llength $strips] late-change strips, not 8"
}

set column_x0 {}
set column_x1 {}
set columns_y1 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend column_x0 [expr {[$box xMin] / double($dbu)}]
    lappend column_x1 [expr {[$box xMax] / double($dbu)}]
    set columns_y1 [expr {max($columns_y1, [$box yMax] / double($dbu))}]
  }
}
set column_x0 [lsort -real -unique $column_x0]
set column_x1 [lsort -real -unique $column_x1]

# Strips 1 and 2 of a cluster face each other across its lane logic
foreach {west east} {1 2 5 6} {
  set box [list [lindex $strips $west 2] [lindex $strips $west 1] [lindex $strips $east 0] [lindex $strips $east 3]]
  create_blockage -region $box -max_density $lane_density_cap
  puts "Lane logic cap $lane_density_cap%: $box"
}
set box [list [lindex $core_box 0] $columns_y1 [lindex $column_x1 3] [lindex $core_box 3]]
create_blockage -region $box -max_density $north_west_density_cap
puts "North-west cap $north_west_density_cap%: $box"
set box [list [lindex $column_x0 4] $columns_y1 [lindex $core_box 2] [lindex $core_box 3]]
create_blockage -region $box -max_density $north_east_density_cap
puts "North-east cap $north_east_density_cap%: $box"
set columns_y0 [lindex [lindex $strips 0] 1]
set box [list [lindex $core_box 0] [lindex $core_box 1] [lindex $core_box 2] $columns_y0]
create_blockage -region $box -max_density $south_band_density_cap
puts "South band cap $south_band_density_cap%: $box"

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
