# ============================================================================
# macros.tcl : Lane SRAM columns, pin channels and late-change strips
# ============================================================================

# Every SRAM is found by its master; its lane comes from its instance name
# (the cluster's generate index and the lane's index within the cluster)
set lane_macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {g_cluster\W*(\d+)\W.*u_cluster\W.*g_lane\W*(\d+)\W.*u_lane\W.*u_(tag|payload)_sram\W} $name -> cluster lane kind]} {
    error "SRAM $name: no cluster, lane and kind in its name"
  }
  set lane [expr {$cluster * 4 + $lane % 4}]
  if {[dict exists $lane_macros $lane $kind]} {
    error "SRAM $name: lane $lane has two $kind SRAMs"
  }
  dict set lane_macros $lane $kind $inst
}
if {[dict size $lane_macros] != 8} {
  error "SRAMs found for [dict size $lane_macros] lanes, not 8"
}

set sram_master_object [[ord::get_db] findMaster $sram_master]
set sram_width  [expr {[$sram_master_object getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_object getHeight] / double($dbu)}]

# ----------------------------------------------------------------------------
# Column positions
# ----------------------------------------------------------------------------

# Within each cluster the first lane pair's columns stand on its west side
# and the second pair's on its east side, the outer lane of a pair farthest
# out; all pins face the cluster's heads between them. The outer column's
# pins cross the inner column over a channel that holds no cells.
set cluster_x0 [list $core_x0 $keepout_x1]
set cluster_x1 [list $keepout_x0 $core_x1]

set column_x [dict create]
for {set cluster 0} {$cluster < 2} {incr cluster} {
  set x0 [lindex $cluster_x0 $cluster]
  set x1 [lindex $cluster_x1 $cluster]
  set lane [expr {$cluster * 4}]
  dict set column_x [expr {$lane + 0}] [list [snap_up $x0 $macro_grid_x] MY]
  dict set column_x [expr {$lane + 1}] [list [snap_up [expr {$x0 + $sram_width + $pin_channel}] $macro_grid_x] MY]
  dict set column_x [expr {$lane + 2}] [list [snap_down [expr {$x1 - 2 * $sram_width - $pin_channel}] $macro_grid_x] R0]
  dict set column_x [expr {$lane + 3}] [list [snap_down [expr {$x1 - $sram_width}] $macro_grid_x] R0]
}

# Payload SRAM at the south (toward the issue register), tag SRAM above it
set payload_y [snap_up [expr {$core_y0 + $south_band}] $macro_grid_y]
set tag_y     [snap_up [expr {$payload_y + $sram_height}] $macro_grid_y]
set column_y1 [expr {$tag_y + $sram_height}]

dict for {lane column} $column_x {
  lassign $column x orient
  place_macro -macro_name [[dict get $lane_macros $lane payload] getName] -location [list $x $payload_y] -orientation $orient -exact
  place_macro -macro_name [[dict get $lane_macros $lane tag] getName] -location [list $x $tag_y] -orientation $orient -exact
  puts [format "Lane %d: column at x %.3f, %s" $lane $x $orient]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Pin channels and late-change strips
# ----------------------------------------------------------------------------

for {set cluster 0} {$cluster < 2} {incr cluster} {
  set lane [expr {$cluster * 4}]

  # West pair: channel east of the outer column, strips east of the inner one
  set outer_x [lindex [dict get $column_x $lane] 0]
  set inner_x [lindex [dict get $column_x [expr {$lane + 1}]] 0]
  create_blockage -region [list [expr {$outer_x + $sram_width}] $payload_y $inner_x $column_y1]
  set strip_x [expr {$inner_x + $sram_width + $column_halo}]
  create_blockage -region [list $strip_x $payload_y [expr {$strip_x + $strip_width}] $column_y1] -max_density $strip_density
  create_blockage -region [list [expr {$strip_x + $strip_width}] $payload_y [expr {$strip_x + 2 * $strip_width}] $column_y1] -max_density $strip_density

  # East pair: channel west of the outer column, strips west of the inner one
  set inner_x [lindex [dict get $column_x [expr {$lane + 2}]] 0]
  set outer_x [lindex [dict get $column_x [expr {$lane + 3}]] 0]
  create_blockage -region [list [expr {$inner_x + $sram_width}] $payload_y $outer_x $column_y1]
  set strip_x [expr {$inner_x - $column_halo}]
  create_blockage -region [list [expr {$strip_x - $strip_width}] $payload_y $strip_x $column_y1] -max_density $strip_density
  create_blockage -region [list [expr {$strip_x - 2 * $strip_width}] $payload_y [expr {$strip_x - $strip_width}] $column_y1] -max_density $strip_density
}
