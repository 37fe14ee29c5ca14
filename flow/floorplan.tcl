# ============================================================================
# floorplan.tcl : Outline, rows, keep-out, strips, macros and pins
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

# ----------------------------------------------------------------------------
# Outline, fixed at RTL freeze
# ----------------------------------------------------------------------------

# The frozen outline came from the first synthesis of the frozen RTL at 50%
# starting utilization. It is kept whatever the netlist's area, so that the
# late change and later synthesis settings leave it as it is.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set rows  $frozen_rows
set sites $frozen_sites
set core_area [expr {$rows * $row_height * $sites * $site_width}]
puts [format "Outline: cells %.1f um2, macros %.1f um2, %d rows of %d sites, starting utilization %.2f%%" \
  $cell_area $macro_area $rows $sites [expr {100 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan -rows $rows -sites $sites -core_space $core_margin -site asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl
align_tracks

set die       [$block getDieArea]
set die_x0    [expr {[$die xMin] / double($dbu)}]
set die_y0    [expr {[$die yMin] / double($dbu)}]
set die_x1    [expr {[$die xMax] / double($dbu)}]
set die_y1    [expr {[$die yMax] / double($dbu)}]
set core      [$block getCoreArea]
set core_x0   [expr {[$core xMin] / double($dbu)}]
set core_y0   [expr {[$core yMin] / double($dbu)}]
set core_x1   [expr {[$core xMax] / double($dbu)}]
set core_y1   [expr {[$core yMax] / double($dbu)}]
puts [format "Die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] \
  [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]

# ----------------------------------------------------------------------------
# Sensor keep-out
# ----------------------------------------------------------------------------

# A square of keepout_share of the outline, centred between the clusters,
# its edges on the site and row grid of the core
set keepout_side [expr {sqrt($keepout_share * ($die_x1 - $die_x0) * ($die_y1 - $die_y0))}]
set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]
set keepout_x0 [expr {$core_x0 + [snap_down [expr {$die_centre_x - $keepout_side / 2.0 - $core_x0}] $site_width]}]
set keepout_x1 [expr {$core_x0 + [snap_up [expr {$die_centre_x + $keepout_side / 2.0 - $core_x0}] $site_width]}]
set keepout_y0 [expr {$core_y0 + [snap_up [expr {$die_y0 + $keepout_south - $core_y0}] $row_height]}]
set keepout_y1 [expr {$core_y0 + [snap_up [expr {$keepout_y0 + $keepout_side - $core_y0}] $row_height]}]
puts [format "Keep-out %.3f %.3f %.3f %.3f" $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]

create_blockage -region [list $keepout_x0 $keepout_y0 $keepout_x1 $keepout_y1]
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {round($keepout_x0 * $dbu)}] [expr {round($keepout_y0 * $dbu)}] \
    [expr {round($keepout_x1 * $dbu)}] [expr {round($keepout_y1 * $dbu)}]
}

# ----------------------------------------------------------------------------
# Macros, blockages beside them, and the rows they leave
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] macros.tcl]

cut_rows -halo_width_x $column_halo -halo_width_y $column_halo -row_min_width $row_min_width

# Rows that cross the keep-out are split at its sides. So are the rows that
# touch its north and south edges: their rails along the edge would lie in
# the M1 to M4 blockage over the keep-out's width, where no via reaches them.
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_y0 [expr {[$box yMin] / double($dbu)}]
  set row_y1 [expr {[$box yMax] / double($dbu)}]
  set row_x0 [expr {[$box xMin] / double($dbu)}]
  set row_x1 [expr {[$box xMax] / double($dbu)}]
  if {$row_y1 < $keepout_y0 - 1e-6 || $row_y0 > $keepout_y1 + 1e-6} {
    continue
  }
  if {$row_x1 <= $keepout_x0 + 1e-6 || $row_x0 >= $keepout_x1 - 1e-6} {
    continue
  }
  set name   [$row getName]
  set site   [$row getSite]
  set orient [$row getOrient]
  set step   [$row getSpacing]
  odb::dbRow_destroy $row
  set west_sites [expr {int(round(($keepout_x0 - $row_x0) / $site_width))}]
  set east_sites [expr {int(round(($row_x1 - $keepout_x1) / $site_width))}]
  if {$west_sites * $site_width >= $row_min_width} {
    odb::dbRow_create $block ${name}_west $site [expr {round($row_x0 * $dbu)}] [expr {round($row_y0 * $dbu)}] \
      $orient HORIZONTAL $west_sites $step
  }
  if {$east_sites * $site_width >= $row_min_width} {
    odb::dbRow_create $block ${name}_east $site [expr {round($keepout_x1 * $dbu)}] [expr {round($row_y0 * $dbu)}] \
      $orient HORIZONTAL $east_sites $step
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] pins.tcl]

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
