# ============================================================================
# check_floorplan.tcl : Floorplan, pin and layer targets of a layout
# ============================================================================

# Targets of the specification
set target_aspect          2.0
set aspect_tolerance       0.005
set target_utilization     0.50
set utilization_tolerance  0.01
set keepout_share_range    {0.05 0.07}
set keepout_south_range    {4.0 6.0}
set keepout_layers         {M1 M2 M3 M4}
set region_density_limit   0.60
set strip_density_limit    0.45
set sram_master            fakeregfile_64x64
set sram_orientations      {R0 MY}
set signal_top_layer       M7
set supply_pin_layer       M9
set pin_spacing_tracks     2
set south_pin_layer_count  2
set edge_distance          0.5

set failures 0
set passes   0

# The density stage judges the region densities of the placed design alone;
# the placed stage judges everything else
set density_items {density_cluster0_lanes density_cluster1_lanes density_centre density_south_band
                   density_north_west density_north_centre density_north_east}

proc result {item ok detail} {
  global failures passes env density_items
  if {($env(CHECK_STAGE) eq "density") != ($item in $density_items)} {
    return
  }
  if {$ok} {
    incr passes
    puts [format "PASS %-28s %s" $item $detail]
  } else {
    incr failures
    puts [format "FAIL %-28s %s" $item $detail]
  }
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  if {$w <= 1e-6 || $h <= 1e-6} {
    return 0.0
  }
  return [expr {$w * $h}]
}

proc box_um {box} {
  global dbu
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
               [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

proc run_checks {} {
  global env dbu
  global target_aspect aspect_tolerance target_utilization utilization_tolerance
  global keepout_share_range keepout_south_range keepout_layers region_density_limit
  global strip_density_limit sram_master sram_orientations signal_top_layer
  global supply_pin_layer pin_spacing_tracks south_pin_layer_count edge_distance

  set stage $env(CHECK_STAGE)
  if {$stage ni {floorplan placed density}} {
    error "CHECK_STAGE is $stage, not floorplan, placed or density"
  }
  source $env(FLOW_SETTINGS)
  foreach lef [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                    {*}[lmap flavor $vt_flavors {string cat $platform_dir/lef/asap7sc7p5t_28_ ${flavor} _1x_220121a.lef}] \
                    $platform_dir/lef/${sram_master}.lef] {
    if {![file readable $lef]} {
      error "No LEF $lef"
    }
    read_lef $lef
  }
  if {![file readable $env(CHECK_DEF)]} {
    error "No DEF $env(CHECK_DEF)"
  }
  read_def $env(CHECK_DEF)

  set block [ord::get_db_block]
  set tech  [ord::get_db_tech]
  set dbu   [$block getDbUnitsPerMicron]
  set die   [box_um [$block getDieArea]]
  set core  [box_um [$block getCoreArea]]
  lassign $die die_x0 die_y0 die_x1 die_y1
  lassign $core core_x0 core_y0 core_x1 core_y1
  set die_area  [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
  set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

  # --------------------------------------------------------------------------
  # Outline and utilization
  # --------------------------------------------------------------------------

  set aspect [expr {($die_x1 - $die_x0) / ($die_y1 - $die_y0)}]
  result outline_aspect [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] \
    [format "die %.3f x %.3f um, width over height %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect]

  set cell_area 0.0
  set macro_area 0.0
  set physical_area 0.0
  set macros {}
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      lappend macros $inst
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
      set physical_area [expr {$physical_area + $area}]
      lappend cells $inst
    } else {
      set cell_area [expr {$cell_area + $area}]
      lappend cells $inst
    }
  }
  set utilization [expr {($cell_area + $macro_area) / $core_area}]
  set utilization_detail [format "cells %.1f um2, macros %.1f um2, core %.1f um2: %.2f%% (taps %.1f um2 apart)" \
    $cell_area $macro_area $core_area [expr {100 * $utilization}] $physical_area]
  if {$stage eq "floorplan" && [info exists env(OUTLINE_KEPT)]} {
    # A level that keeps another level's outline takes its utilization from
    # that outline; the outline itself is judged by its frozen check
    puts "INFO start_utilization            $utilization_detail, outline kept from $env(OUTLINE_KEPT)"
  } elseif {$stage eq "floorplan"} {
    result start_utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] $utilization_detail
  } else {
    puts "INFO utilization                  $utilization_detail"
  }

  # --------------------------------------------------------------------------
  # Keep-out: the hard placement blockage with routing blockages on M1 to M4
  # --------------------------------------------------------------------------

  set obstructions [dict create]
  foreach obstruction [$block getObstructions] {
    dict lappend obstructions [[[$obstruction getBBox] getTechLayer] getName] [box_um [$obstruction getBBox]]
  }
  set keepouts {}
  set hard_blockages {}
  set partial_blockages {}
  foreach blockage [$block getBlockages] {
    set box [box_um [$blockage getBBox]]
    if {[$blockage getMaxDensity] > 0 || [$blockage isSoft]} {
      lappend partial_blockages $box
      continue
    }
    lappend hard_blockages $box
    set covered 1
    foreach layer_name $keepout_layers {
      if {![dict exists $obstructions $layer_name] || $box ni [dict get $obstructions $layer_name]} {
        set covered 0
      }
    }
    if {$covered} {
      lappend keepouts $box
    }
  }
  result keepout_found [expr {[llength $keepouts] == 1}] \
    "[llength $keepouts] placement blockages with routing blockages on [join $keepout_layers {, }]"
  if {[llength $keepouts] != 1} {
    error "No single keep-out to check against"
  }
  set keepout [lindex $keepouts 0]
  lassign $keepout keepout_x0 keepout_y0 keepout_x1 keepout_y1
  set keepout_share [expr {[overlap $keepout $die] / $die_area}]
  result keepout_size [expr {$keepout_share >= [lindex $keepout_share_range 0] && $keepout_share <= [lindex $keepout_share_range 1]}] \
    [format "%.2f x %.2f um, %.2f%% of the outline" [expr {$keepout_x1 - $keepout_x0}] [expr {$keepout_y1 - $keepout_y0}] [expr {100 * $keepout_share}]]
  set keepout_south [expr {$keepout_y0 - $die_y0}]
  result keepout_south [expr {$keepout_south >= [lindex $keepout_south_range 0] && $keepout_south <= [lindex $keepout_south_range 1]}] \
    [format "south side %.3f um above the south edge" $keepout_south]

  # Nothing placed, no row and no supply or signal shape on M1 to M4 inside
  set inside {}
  foreach inst [concat $macros $cells] {
    if {[$inst isPlaced] && [overlap [box_um [$inst getBBox]] $keepout] > 0} {
      lappend inside [$inst getName]
    }
  }
  result keepout_cells [expr {[llength $inside] == 0}] "[llength $inside] instances inside [lrange $inside 0 4]"
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlap [box_um [$row getBBox]] $keepout] > 0} {
      incr rows_inside
    }
  }
  result keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows inside"
  set shapes_inside 0
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        set layer [$wire getTechLayer]
        if {$layer eq "NULL" || [$layer getName] ni $keepout_layers} {
          continue
        }
        if {[overlap [box_um $wire] $keepout] > 0} {
          incr shapes_inside
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in $keepout_layers && [overlap [box_um $box] $keepout] > 0} {
          incr shapes_inside
        }
      }
    }
  }
  set segments [routed_segments $env(CHECK_DEF)]
  set routed_inside [routed_shapes_inside $segments $keepout $keepout_layers $dbu]
  result keepout_shapes [expr {$shapes_inside == 0 && $routed_inside == 0}] \
    "$shapes_inside supply or pin shapes and $routed_inside routed segments on [join $keepout_layers {, }] inside"

  # --------------------------------------------------------------------------
  # SRAM columns
  # --------------------------------------------------------------------------

  set lanes [dict create]
  set macro_faults {}
  foreach inst $macros {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $sram_master} {
      lappend macro_faults "$name is no $sram_master"
      continue
    }
    if {![regexp {g_cluster\W*(\d+)\W.*u_cluster\W.*g_lane\W*(\d+)\W.*u_lane\W.*u_(tag|payload)_sram\W} $name -> cluster lane kind]} {
      error "SRAM $name: no cluster, lane and kind in its name"
    }
    dict set lanes [expr {$cluster * 4 + $lane % 4}] $kind $inst
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend macro_faults "$name is [$inst getPlacementStatus]"
    }
    if {[$inst getOrient] ni $sram_orientations} {
      lappend macro_faults "$name turned [$inst getOrient]"
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    if {$x0 < $core_x0 - 1e-6 || $y0 < $core_y0 - 1e-6 || $x1 > $core_x1 + 1e-6 || $y1 > $core_y1 + 1e-6} {
      lappend macro_faults "$name outside the core"
    }
    foreach other $macros {
      if {$other ne $inst && [overlap [box_um [$inst getBBox]] [box_um [$other getBBox]]] > 0} {
        lappend macro_faults "$name overlaps [$other getName]"
      }
    }

    # Signal pins on their layer's tracks
    set grid [$block findTrackGrid [$tech findLayer M4]]
    set track_ys [$grid getGridY]
    set track_set [dict create]
    foreach track_y $track_ys {
      dict set track_set $track_y 1
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set box [$iterm getBBox]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {![dict exists $track_set $centre_y]} {
        lappend macro_faults "$name/[[$iterm getMTerm] getName] off the M4 tracks"
        break
      }
    }
  }
  result sram_count [expr {[llength $macros] == 16 && [dict size $lanes] == 8}] \
    "[llength $macros] macros over [dict size $lanes] lanes"
  result sram_placement [expr {[llength $macro_faults] == 0}] "[llength $macro_faults] faults [lrange $macro_faults 0 3]"

  # A lane's two SRAMs in one column; pins facing the cluster's heads; each
  # pair's columns on its outer side, the outer lane farther out
  set column_faults {}
  set cluster_boxes [dict create]
  dict for {lane kinds} $lanes {
    if {![dict exists $kinds tag] || ![dict exists $kinds payload]} {
      lappend column_faults "lane $lane lacks an SRAM"
      continue
    }
    set tag     [box_um [[dict get $kinds tag] getBBox]]
    set payload [box_um [[dict get $kinds payload] getBBox]]
    if {abs([lindex $tag 0] - [lindex $payload 0]) > 1e-6 || [[dict get $kinds tag] getOrient] ne [[dict get $kinds payload] getOrient]} {
      lappend column_faults "lane $lane not in one column"
    }
    set cluster [expr {$lane / 4}]
    set column [list [lindex $payload 0] [expr {min([lindex $payload 1], [lindex $tag 1])}] \
                     [lindex $payload 2] [expr {max([lindex $payload 3], [lindex $tag 3])}]]
    dict set cluster_boxes $cluster $lane $column
    if {$cluster == 0 && [lindex $column 2] > $keepout_x0 + 1e-6} {
      lappend column_faults "lane $lane east of the keep-out's west side"
    }
    if {$cluster == 1 && [lindex $column 0] < $keepout_x1 - 1e-6} {
      lappend column_faults "lane $lane west of the keep-out's east side"
    }
  }
  dict for {cluster columns} $cluster_boxes {
    set xs {}
    dict for {lane column} $columns {
      lappend xs [lindex $column 0] [lindex $column 2]
    }
    set heads_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    dict for {lane column} $columns {
      set centre [expr {([lindex $column 0] + [lindex $column 2]) / 2.0}]
      set west_pair [expr {$lane % 4 < 2}]
      if {$west_pair != ($centre < $heads_x)} {
        lappend column_faults "lane $lane column on the wrong side of its cluster"
      }
      foreach kind {tag payload} {
        if {([[dict get $lanes $lane $kind] getOrient] eq "MY") != ($centre < $heads_x)} {
          lappend column_faults "lane $lane $kind SRAM pins face away from the heads"
        }
      }
    }
    foreach {outer inner} {0 1 3 2} {
      set outer_column [dict get $columns [expr {$cluster * 4 + $outer}]]
      set inner_column [dict get $columns [expr {$cluster * 4 + $inner}]]
      set outer_distance [expr {abs(([lindex $outer_column 0] + [lindex $outer_column 2]) / 2.0 - $heads_x)}]
      set inner_distance [expr {abs(([lindex $inner_column 0] + [lindex $inner_column 2]) / 2.0 - $heads_x)}]
      if {$outer_distance <= $inner_distance} {
        lappend column_faults "lane [expr {$cluster * 4 + $outer}] not outside lane [expr {$cluster * 4 + $inner}]"
      }
    }
  }
  result sram_columns [expr {[llength $column_faults] == 0}] "[llength $column_faults] faults [lrange $column_faults 0 3]"

  # --------------------------------------------------------------------------
  # Pins: sides, lane slices, spacing, layers
  # --------------------------------------------------------------------------

  set lane_width [dict create iss_valid 1 iss_uop 128 res_valid 1 res_tag 8 res_data 64 wake_valid 1 wake_tag 8]
  set slot_width [dict create fwd_tag 8 fwd_data 64 fwd_mask 4]
  set side_faults {}
  set layer_faults {}
  set lane_xs [dict create]
  set edge_pins [dict create]
  set south_layers [dict create]
  set supply_pin_layers [dict create]
  set die_centre_x [expr {($die_x0 + $die_x1) / 2.0}]
  set die_centre_y [expr {($die_y0 + $die_y1) / 2.0}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {[$bterm getSigType] in {POWER GROUND}} {
      foreach bpin $bpins {
        foreach box [$bpin getBoxes] {
          dict set supply_pin_layers [[$box getTechLayer] getName] 1
        }
      }
      continue
    }
    if {[llength $bpins] != 1 || [llength [[lindex $bpins 0] getBoxes]] != 1} {
      lappend side_faults "$name has [llength $bpins] pins"
      continue
    }
    set shape [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$shape getTechLayer] getName]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      lappend side_faults "$name unplaced"
      continue
    }
    if {[[$shape getTechLayer] getRoutingLevel] > [[$tech findLayer $signal_top_layer] getRoutingLevel]} {
      lappend layer_faults "$name on $layer"
    }
    lassign [box_um $shape] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    if {$y1 >= $die_y1 - $edge_distance} {
      set side north
      set along $x
    } elseif {$y0 <= $die_y0 + $edge_distance} {
      set side south
      set along $x
      dict set south_layers $layer 1
    } elseif {$x0 <= $die_x0 + $edge_distance} {
      set side west
      set along $y
    } elseif {$x1 >= $die_x1 - $edge_distance} {
      set side east
      set along $y
    } else {
      set side inside
      set along 0
    }
    dict lappend edge_pins "$side $layer" [list $along $name]

    # Expected side, and the lane whose slice holds the pin
    set lane ""
    set bus $name
    set bit 0
    regexp {^(\w+)\[(\d+)\]$} $name -> bus bit
    if {[dict exists $lane_width $bus]} {
      set expected south
      set lane [expr {$bit / [dict get $lane_width $bus]}]
    } elseif {[dict exists $slot_width $bus]} {
      set expected south
      set lane [expr {($bit / [dict get $slot_width $bus] + 4) % 8}]
    } elseif {[string match disp_* $bus] || [string match cred_* $bus] || $bus eq "clk"} {
      set expected north
    } elseif {[string match s_axi_* $bus] || [string match scan_* $bus] || $bus in {flush axi_clk rst_n axi_rst_n}} {
      set expected west
      if {$y < $die_centre_y} {
        lappend side_faults "$name in the south half of the west edge"
      }
    } else {
      error "Port $name: no expected side"
    }
    if {$side ne $expected} {
      lappend side_faults "$name on the $side side, not $expected"
    }
    if {$bus eq "clk" && abs($x - $die_centre_x) > 0.02 * ($die_x1 - $die_x0)} {
      lappend side_faults [format "clk %.1f um from the north centre" [expr {$x - $die_centre_x}]]
    }
    if {$lane ne ""} {
      dict lappend lane_xs $lane $x
      if {$lane < 4 && $x > $keepout_x0} {
        lappend side_faults "$name under cluster 1"
      }
      if {$lane >= 4 && $x < $keepout_x1} {
        lappend side_faults "$name under cluster 0"
      }
    }
  }

  # Lane slices in order, west to east
  set previous_max -1e9
  for {set lane 0} {$lane < 8} {incr lane} {
    if {![dict exists $lane_xs $lane]} {
      lappend side_faults "lane $lane has no pins"
      continue
    }
    set xs [dict get $lane_xs $lane]
    if {[tcl::mathfunc::min {*}$xs] < $previous_max} {
      lappend side_faults "lane $lane pins overlap the slice of lane [expr {$lane - 1}]"
    }
    set previous_max [tcl::mathfunc::max {*}$xs]
  }
  result pin_sides [expr {[llength $side_faults] == 0}] "[llength $side_faults] faults [lrange $side_faults 0 3]"
  result south_pin_layers [expr {[dict size $south_layers] == $south_pin_layer_count}] \
    "south pins on [join [lsort [dict keys $south_layers]] {, }]"

  # Spacing: neighbours on one edge and layer at least two tracks apart
  set spacing_faults {}
  set least_gap 1e9
  dict for {key pins} $edge_pins {
    lassign $key side layer
    set pitch [expr {[[$tech findLayer $layer] getPitch] / double($dbu)}]
    set pins [lsort -real -index 0 $pins]
    for {set index 1} {$index < [llength $pins]} {incr index} {
      set gap [expr {[lindex $pins $index 0] - [lindex $pins [expr {$index - 1}] 0]}]
      set least_gap [expr {min($least_gap, $gap / $pitch)}]
      if {$gap < $pin_spacing_tracks * $pitch - 1e-6} {
        lappend spacing_faults "[lindex $pins $index 1] [format %.3f $gap] um from its neighbour on $layer"
      }
    }
  }
  result pin_spacing [expr {[llength $spacing_faults] == 0}] \
    [format "%d faults, least gap %.1f tracks %s" [llength $spacing_faults] $least_gap [lrange $spacing_faults 0 2]]

  # Pins clear of the supply wires on their layer
  set pin_shorts 0
  set supply_boxes [dict create]
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire getTechLayer] ne "NULL"} {
          dict lappend supply_boxes [[$wire getTechLayer] getName] [box_um $wire]
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {![dict exists $supply_boxes $layer]} {
          continue
        }
        foreach supply [dict get $supply_boxes $layer] {
          if {[overlap [box_um $box] $supply] > 0} {
            incr pin_shorts
          }
        }
      }
    }
  }
  result pin_supply_clearance [expr {$pin_shorts == 0}] "$pin_shorts pins on supply wires"

  # --------------------------------------------------------------------------
  # Routing layers
  # --------------------------------------------------------------------------

  set top_signal_setting [lindex [split $signal_layers -] 1]
  result route_layer_settings [expr {$top_signal_setting eq $signal_top_layer && $route_top_layer eq $signal_top_layer}] \
    "flow settings: signals $signal_layers, routing up to $route_top_layer"
  result signal_pin_layers [expr {[llength $layer_faults] == 0}] "[llength $layer_faults] pins above $signal_top_layer [lrange $layer_faults 0 3]"
  result supply_pin_layers [expr {[dict keys $supply_pin_layers] eq [list $supply_pin_layer]}] \
    "supply pins on [join [dict keys $supply_pin_layers] {, }]"
  set high_layers [routed_layers_above $segments $signal_top_layer $tech]
  result signal_wire_layers [expr {[llength $high_layers] == 0}] "signal wiring above $signal_top_layer: [llength $high_layers] segments"

  # --------------------------------------------------------------------------
  # Region densities, once the cells are placed
  # --------------------------------------------------------------------------

  if {$stage eq "floorplan"} {
    return
  }
  set unplaced 0
  foreach inst $cells {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  result cells_placed [expr {$unplaced == 0}] "$unplaced cells unplaced"

  set columns_y0 1e9
  set columns_y1 -1e9
  set cluster_extent [dict create]
  dict for {cluster columns} $cluster_boxes {
    set xs {}
    dict for {lane column} $columns {
      lappend xs [lindex $column 0] [lindex $column 2]
      set columns_y0 [expr {min($columns_y0, [lindex $column 1])}]
      set columns_y1 [expr {max($columns_y1, [lindex $column 3])}]
    }
    dict set cluster_extent $cluster [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
  lassign [dict get $cluster_extent 0] cluster0_x0 cluster0_x1
  lassign [dict get $cluster_extent 1] cluster1_x0 cluster1_x1
  set regions [dict create \
    cluster0_lanes [list $cluster0_x0 $columns_y0 $cluster0_x1 $columns_y1] \
    cluster1_lanes [list $cluster1_x0 $columns_y0 $cluster1_x1 $columns_y1] \
    centre         [list $cluster0_x1 $keepout_y1 $cluster1_x0 $columns_y1] \
    south_band     [list $core_x0 $core_y0 $core_x1 $columns_y0] \
    north_west     [list $core_x0 $columns_y1 $cluster0_x1 $core_y1] \
    north_centre   [list $cluster0_x1 $columns_y1 $cluster1_x0 $core_y1] \
    north_east     [list $cluster1_x0 $columns_y1 $core_x1 $core_y1]]

  # Late-change strips: beside the pin side of each inner column
  dict for {cluster columns} $cluster_boxes {
    foreach {lane direction} {1 1 2 -1} {
      set column [dict get $columns [expr {$cluster * 4 + $lane}]]
      if {$direction > 0} {
        set x0 [expr {[lindex $column 2] + $column_halo}]
        set x1 [expr {$x0 + 2 * $strip_width}]
      } else {
        set x1 [expr {[lindex $column 0] - $column_halo}]
        set x0 [expr {$x1 - 2 * $strip_width}]
      }
      dict set regions strip_lanes_[expr {$cluster * 4 + 2 * ($lane / 2)}]_[expr {$cluster * 4 + 2 * ($lane / 2) + 1}] \
        [list $x0 [lindex $column 1] $x1 [lindex $column 3]]
    }
  }

  set row_boxes [lmap row [$block getRows] {box_um [$row getBBox]}]
  set cell_boxes {}
  foreach inst $cells {
    lappend cell_boxes [box_um [$inst getBBox]]
  }
  dict for {region box} $regions {
    set free 0.0
    foreach row $row_boxes {
      set free [expr {$free + [overlap $row $box]}]
    }
    foreach blockage $hard_blockages {
      set free [expr {$free - [overlap $blockage $box]}]
    }
    set used 0.0
    foreach cell $cell_boxes {
      set used [expr {$used + [overlap $cell $box]}]
    }
    if {$free <= 0} {
      error "Region $region has no rows"
    }
    set density [expr {$used / $free}]
    set limit [expr {[string match strip_* $region] ? $strip_density_limit : $region_density_limit}]
    result "density_$region" [expr {$density <= $limit}] \
      [format "%.1f%% of %.0f um2 (limit %.0f%%)" [expr {100 * $density}] $free [expr {100 * $limit}]]
  }
}

# Signal wiring in the DEF's NETS section: segments on the given layers
# that cross a box, and segments above a layer
proc routed_segments {def_file} {
  set channel [open $def_file]
  set segments {}
  set in_nets 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^NETS } $line]} {
      set in_nets 1
      continue
    }
    if {[regexp {^END NETS} $line]} {
      break
    }
    if {!$in_nets} {
      continue
    }
    if {[regexp {(?:ROUTED|FIXED|COVER|NEW)\s+(\w+)\s+(.*)$} $line -> layer rest]} {
      set points [regexp -all -inline {\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)} $rest]
      set previous {}
      foreach {match x y} $points {
        if {$x eq "*"} { set x [lindex $previous 0] }
        if {$y eq "*"} { set y [lindex $previous 1] }
        if {$previous eq ""} {
          lappend segments [list $layer $x $y $x $y]
        } else {
          lappend segments [list $layer {*}$previous $x $y]
        }
        set previous [list $x $y]
      }
    }
  }
  close $channel
  return $segments
}

proc routed_shapes_inside {segments box layers dbu} {
  set count 0
  foreach segment $segments {
    lassign $segment layer x0 y0 x1 y1
    if {$layer ni $layers} {
      continue
    }
    set segment_box [list [expr {min($x0, $x1) / double($dbu)}] [expr {min($y0, $y1) / double($dbu)}] \
                          [expr {max($x0, $x1) / double($dbu)}] [expr {max($y0, $y1) / double($dbu)}]]
    lassign $segment_box sx0 sy0 sx1 sy1
    lassign $box bx0 by0 bx1 by1
    if {$sx1 > $bx0 && $sx0 < $bx1 && $sy1 > $by0 && $sy0 < $by1} {
      incr count
    }
  }
  return $count
}

proc routed_layers_above {segments top_layer tech} {
  set top_level [[$tech findLayer $top_layer] getRoutingLevel]
  set high {}
  foreach segment $segments {
    set layer [$tech findLayer [lindex $segment 0]]
    if {$layer eq "NULL"} {
      error "Unknown layer [lindex $segment 0] in the DEF's nets"
    }
    if {[$layer getRoutingLevel] > $top_level} {
      lappend high $segment
    }
  }
  return $high
}

if {[catch run_checks message]} {
  puts "FAIL check_error                  $message"
  incr failures
}
if {$passes + $failures < ($env(CHECK_STAGE) eq "density" ? [llength $density_items] : 1)} {
  puts "FAIL check_error                  not every item was judged"
  incr failures
}
puts "floorplan check: $passes passed, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
