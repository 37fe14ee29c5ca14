# ============================================================================
# pins.tcl : Port sides, lane slices and pin layers
# ============================================================================

# Ports by name: bus name and bit
proc port_bit {name} {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    return [list $bus $bit]
  }
  return [list $name 0]
}

# Lane width of each per-lane bus, and the lane a forwarding slot sits under
set lane_bus_width [dict create \
  iss_valid 1 iss_uop 128 res_valid 1 res_tag 8 res_data 64 wake_valid 1 wake_tag 8]
set slot_bus_width [dict create fwd_tag 8 fwd_data 64 fwd_mask 4]

set north_ports {}
set west_ports  {}
set lane_ports  [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  lassign [port_bit $name] bus bit
  if {$name eq "clk"} {
    continue
  } elseif {[dict exists $lane_bus_width $bus]} {
    dict lappend lane_ports [expr {$bit / [dict get $lane_bus_width $bus]}] $name
  } elseif {[dict exists $slot_bus_width $bus]} {
    # Slot s carries lane s's result into the other cluster and sits there
    set slot [expr {$bit / [dict get $slot_bus_width $bus]}]
    dict lappend lane_ports [expr {($slot + 4) % 8}] $name
  } elseif {[string match disp_* $bus] || [string match cred_* $bus]} {
    lappend north_ports $name
  } elseif {[string match s_axi_* $bus] || [string match scan_* $bus] || \
            $bus in {flush axi_clk rst_n axi_rst_n}} {
    lappend west_ports $name
  } else {
    error "Port $name: no side for it"
  }
}

# ----------------------------------------------------------------------------
# North edge: clock at the centre, dispatch and credits around it
# ----------------------------------------------------------------------------

set clock_x [expr {$core_x0 + [snap_down [expr {$die_centre_x - $core_x0}] 0.048]}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x $die_y1] -force_to_die_boundary
set_io_pin_constraint -pin_names $north_ports -region [format "top:%.3f-%.3f" \
  [expr {$core_x0 + 0.25 * ($core_x1 - $core_x0)}] [expr {$core_x0 + 0.75 * ($core_x1 - $core_x0)}]]

# ----------------------------------------------------------------------------
# South edge: each lane's issue, result and wake-up pins under its slice of
# its cluster, with the forwarding slot that feeds this cluster
# ----------------------------------------------------------------------------

for {set lane 0} {$lane < 8} {incr lane} {
  set cluster [expr {$lane / 4}]
  set x0 [lindex $cluster_x0 $cluster]
  set x1 [lindex $cluster_x1 $cluster]
  set slice [expr {($x1 - $x0) / 4.0}]
  set lane_x0 [expr {$x0 + ($lane % 4) * $slice}]
  set_io_pin_constraint -pin_names [dict get $lane_ports $lane] \
    -region [format "bottom:%.3f-%.3f" $lane_x0 [expr {$lane_x0 + $slice}]]
}

# ----------------------------------------------------------------------------
# West edge: AXI4-Lite, flush, scan, the AXI clock and resets, north part
# ----------------------------------------------------------------------------

set_io_pin_constraint -pin_names $west_ports -region [format "left:%.3f-%.3f" \
  [expr {$core_y1 - $west_pin_share * ($core_y1 - $core_y0)}] $core_y1]

# The clock pin keeps its neighbours a clock keep-out away
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -min_distance $pin_min_tracks -min_distance_in_tracks -corner_avoidance [expr {2 * $core_margin}] \
  -exclude [format "top:%.3f-%.3f" [expr {$clock_x - $clock_pin_clearance}] [expr {$clock_x + $clock_pin_clearance}]]
