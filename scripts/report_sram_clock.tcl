# ============================================================================
# report_sram_clock.tcl : Clock arrival at the SRAMs and at the registers
#                         they exchange data with, one corner a session
# ============================================================================

# One corner's Liberty is loaded, as flow/views.tcl and sign-off load it,
# with the parasitics given in SPEF_FILE (sign-off's extraction of the run
# that judged the layout), or, where SPEF_FILE is empty, the flow's own
# extraction with the platform's rules, as scripts/check_clocks.tcl
# extracts. The SRAM has a typical view only, so its own delays and checks
# are the same at every corner; the constraints give it twice the derate of
# the cells.
#
# Arrivals are those of the clock's rising edge at a clock pin, midway
# between the early (derated 0.95) and the late (1.05) arrival, as the
# flow's clock checks count them. For each SRAM the script reports
#   clock  the SRAM's rclk and wclk pins
#   lane   the registers on the lane clock gate's tree that feeds the SRAM
#   wdata, waddr, wen, raddr, ren
#          the registers whose paths end at those SRAM pins
#   rdata  the registers that capture the SRAM's read data
# with the least, mean and greatest arrival, and the worst hold and setup
# slack of the paths into those pins, or out of rdata_out.
#
# Two clock structures are known, and any other is an error:
#   shared  release 1.0: rclk and wclk on one net, fed from the lane clock
#           gate through two buffers (sram_clock_trunk_N, sram_clock_leaf_N)
#   gated   the low-power revision: each pin driven alone by its port's own
#           clock gate (u_read_clock_gate or u_write_clock_gate in the SRAM
#           wrapper), whose clock input hangs on the lane clock gate's tree,
#           directly or through clock buffers
# All SRAMs must have the same structure. For each pin the clock file gives
# its arrival and clock slew (the greater of the rising and falling late
# slews, as sign-off's clock slew check counts them) and, in the gated
# structure, its gate, the gate's cell and the arrival at the gate's clock
# input.
#
# Outputs in REPORT_DIR: VARIANT_CORNER_groups.csv, VARIANT_CORNER_clock.csv
# and VARIANT_CORNER.txt (the same in fixed columns, with the arithmetic
# of an SRAM clock at the registers' mean).

foreach name {PLATFORM_DIR CORNER VARIANT STAGE_INPUT SDC_FILE SPEF_FILE REPORT_DIR THREADS} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set platform_dir $::env(PLATFORM_DIR)
set corner       $::env(CORNER)
set variant      $::env(VARIANT)
set report_dir   $::env(REPORT_DIR)
set sram_master  fakeregfile_64x64
set clock_name   clk
set sram_count   16

set_thread_count $::env(THREADS)
file mkdir $report_dir

foreach file [list $::env(STAGE_INPUT) $::env(SDC_FILE) $::env(SPEF_FILE)] {
  if {$file ne "" && ![file readable $file]} {
    error "cannot read $file"
  }
}

# ----------------------------------------------------------------------------
# Libraries of one corner, the layout, constraints and parasitics
# ----------------------------------------------------------------------------

foreach flavor {L SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_*.lib]
}
# The constraints name an RVT buffer as the neighbours' driver
foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${corner}_nldm_*.lib*] {
  read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/${sram_master}.lib

read_db $::env(STAGE_INPUT)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics $::env(SPEF_FILE)
} else {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
  set parasitics "the flow's extraction (rcx_patterns.rules)"
}

# Every driver of a net with a load has parasitics; ports and outputs that
# drive nothing have none
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "cannot read report_parasitic_annotation: $annotation"
}
set bare_drivers 0
set loaded_bare {}
if {![regexp {Found \d+ unannotated drivers\.\n(.*)Found \d+ partially unannotated drivers} $annotation -> listed]} {
  error "cannot read report_parasitic_annotation: $annotation"
}
foreach line [split $listed \n] {
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  incr bare_drivers
  set object [get_pins -quiet $name]
  if {![llength $object]} {
    set object [get_ports -quiet $name]
  }
  if {![llength $object]} {
    error "unannotated driver $name is neither pin nor port"
  }
  set net [get_nets -quiet -of_objects $object]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded_bare $name
  }
}
if {[llength $loaded_bare]} {
  error "[llength $loaded_bare] drivers of loaded nets have no parasitics from $parasitics: [lrange $loaded_bare 0 9]"
}
puts "INFO parasitics: every loaded net annotated; $bare_drivers drivers of nets without a load have none"

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge at a pin, in ps
set arrival_cache [dict create]
proc clock_arrival {pin_name} {
  global arrival_cache clock_name
  if {[dict exists $arrival_cache $pin_name]} {
    return [dict get $arrival_cache $pin_name]
  }
  set pin [get_pins $pin_name]
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock_name] $text -> early late]} {
    error "no rising $clock_name arrival at $pin_name: $text"
  }
  dict set arrival_cache $pin_name [list $early $late]
  return [list $early $late]
}

proc midway {pin_name} {
  lassign [clock_arrival $pin_name] early late
  return [expr {($early + $late) / 2.0}]
}

# Cell name without the library's part
proc short_cell {master} {
  return [string map {_ASAP7_75t_ _} $master]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc centre {box} {
  global dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Instance names in the database escape the brackets that the timer's names
# hold plainly
proc sta_name {name} {
  return [string map {\\ {}} $name]
}

proc ps {seconds} {
  return [format %.2f [sta::time_sta_ui $seconds]]
}

# Late clock slew at a pin, the greater of rise and fall, in ps
proc clock_slew {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  return [sta::time_sta_ui [expr {max([$vertex slew rise max], [$vertex slew fall max])}]]
}

# Register clock pins by instance, the SRAMs apart
set register_clock [dict create]
set macro_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set instance [get_full_name [$pin instance]]
  if {[get_property [$pin instance] ref_name] eq $sram_master} {
    lappend macro_clock_pins [get_full_name $pin]
    continue
  }
  dict set register_clock $instance [get_full_name $pin]
}

# Registers (by clock pin) and ports among the start or end points of a cone
proc cone_registers {points} {
  global register_clock
  set registers {}
  set ports {}
  foreach point $points {
    if {[$point is_top_level_port]} {
      lappend ports [get_full_name $point]
      continue
    }
    set instance [get_full_name [$point instance]]
    if {[dict exists $register_clock $instance]} {
      lappend registers [dict get $register_clock $instance]
    }
  }
  return [list [lsort -unique $registers] [lsort -unique $ports]]
}

# Clock pin of the register or SRAM that a path starts or ends at
proc clock_pin_of {pin} {
  global register_clock
  set instance [get_full_name [$pin instance]]
  if {[dict exists $register_clock $instance]} {
    return [dict get $register_clock $instance]
  }
  set port [get_property $pin lib_pin_name]
  return $instance/[expr {[string match w* $port] ? "wclk" : "rclk"}]
}

# Worst path of a kind over the path groups: slack, the clock arrivals it
# used at launch and capture, CRPR, the midway arrivals at the launch and
# capture clock pins, start and end
proc worst_path {kind args} {
  set worst ""
  foreach end [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    if {$worst eq "" || [$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    return {}
  }
  set start [get_property $worst startpoint]
  if {[$start is_top_level_port]} {
    set launch port
    set launch_mid port
  } else {
    set launch_pin [clock_pin_of $start]
    lassign [clock_arrival $launch_pin] early late
    set launch [format %.2f [expr {$kind eq "min" ? $early : $late}]]
    set launch_mid [format %.2f [midway $launch_pin]]
  }
  set capture_mid [format %.2f [midway [clock_pin_of [$worst pin]]]]
  return [list [ps [$worst slack]] $launch [ps [$worst target_clk_delay]] [ps [$worst check_crpr]] \
    $launch_mid $capture_mid [get_full_name $start] [get_full_name [$worst pin]]]
}

# Hold buffers that repair put into a cone (named hold and a number)
proc hold_cells {pins} {
  set count 0
  foreach instance [sta::get_fanin -to $pins -flat -only_cells] {
    if {[regexp {^hold\d+$} [get_full_name $instance]]} {
      incr count
    }
  }
  return $count
}

# Walk a clock net back through buffers to the first cell that is no buffer
proc is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "net [$net getName] has no driver"
}

# Stages from a net back through buffers to the first cell that is no
# buffer, nearest first: instance, master, output centre, midway arrival at
# the output, the net it drives
proc clock_stages {net} {
  set stages {}
  while 1 {
    set driver [driver_of $net]
    set driver_inst [$driver getInst]
    set driver_name [sta_name [$driver_inst getName]]
    lappend stages [list $driver_name [[$driver_inst getMaster] getName] \
      [centre [$driver getBBox]] [midway "$driver_name/[[$driver getMTerm] getName]"] $net]
    if {![is_buffer $driver_inst]} {
      return $stages
    }
    set net [[$driver_inst findITerm A] getNet]
  }
}

# The lane clock gate that ends a list of stages, which must be the SRAM's
# own lane's
proc lane_gate_check {sram lane stages} {
  set gate [lindex $stages end 0]
  if {[string first "$lane.u_lane_gate." $gate] != 0} {
    error "SRAM $sram: clock from $gate, not from the lane clock gate $lane.u_lane_gate.*"
  }
}

# The gated structure: the pin's own clock gate, which must drive the pin
# alone and hang on the lane clock gate's tree. Returns the gate, its cell,
# the midway arrival at its clock input, the clock buffers between the lane
# gate and it, and the stages from it back to the lane gate.
proc port_gate {sram wrapper lane iterm gate_block} {
  set pin [[$iterm getMTerm] getName]
  set net [$iterm getNet]
  set driver [driver_of $net]
  set gate_inst [$driver getInst]
  set gate [sta_name [$gate_inst getName]]
  set master [[$gate_inst getMaster] getName]
  if {[string first "$wrapper.$gate_block." $gate] != 0 || ![string match ICG* $master]
      || [[$driver getMTerm] getName] ne "GCLK"} {
    error "SRAM $sram: $pin driven by $gate/[[$driver getMTerm] getName] ($master), not by a clock gate $wrapper.$gate_block.*"
  }
  set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
  if {$loads != 1} {
    error "SRAM $sram: the clock gate $gate of $pin drives $loads pins, not the pin alone"
  }
  set clock_input [$gate_inst findITerm CLK]
  if {$clock_input eq "NULL" || [$clock_input getNet] eq "NULL"} {
    error "SRAM $sram: the clock gate $gate of $pin has no clock input"
  }
  set stages [clock_stages [$clock_input getNet]]
  lane_gate_check $sram $lane $stages
  return [list $gate $master [midway $gate/CLK] [expr {[llength $stages] - 1}] $stages]
}

# Register clock pins on the tree below a net, through buffers
proc tree_registers {net} {
  global register_clock
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend found {*}[tree_registers [[$inst findITerm Y] getNet]]
      continue
    }
    set inst_name [sta_name [$inst getName]]
    set pin_name "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $register_clock $inst_name] && [dict get $register_clock $inst_name] eq $pin_name} {
      lappend found $pin_name
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# The clock's register mean, SRAMs left out
# ----------------------------------------------------------------------------

set clock_times {}
foreach pin [all_registers -rise_clock $clock_name -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {$name in $macro_clock_pins} {
    continue
  }
  lappend clock_times [midway $name]
}
set clock_mean [mean $clock_times]
set clock_min  [tcl::mathfunc::min {*}$clock_times]
set clock_max  [tcl::mathfunc::max {*}$clock_times]
puts [format "INFO %s %s registers of %s: %d, %.1f to %.1f ps, mean %.1f ps" \
  $variant $corner $clock_name [llength $clock_times] $clock_min $clock_max $clock_mean]

# ----------------------------------------------------------------------------
# Each SRAM
# ----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
if {[llength $srams] != $sram_count} {
  error "[llength $srams] $sram_master instances, not $sram_count"
}

set groups {
  wdata {wdata_in[*]} to
  waddr {waddr_in[*]} to
  wen   {wen_in}      to
  raddr {raddr_in[*]} to
  ren   {ren_in}      to
  rdata {rdata_out[*]} through
}

set group_rows {}
set clock_rows {}
set text_rows {}
set structures {}
set slews {}
foreach inst $srams {
  set sram [sta_name [$inst getName]]
  if {[regexp {g_cluster\[(\d)\]\.u_cluster\.g_lane\[(\d)\]\.u_lane\.u_(tag|payload)_sram} $sram -> cluster lane kind]} {
    set label "c${cluster}l${lane}_$kind"
  } else {
    error "SRAM $sram is not a lane's tag or payload SRAM"
  }

  # Clock pins and the path from the lane clock gate
  set wclk [$inst findITerm wclk]
  set rclk [$inst findITerm rclk]
  set pin_centre [centre [$rclk getBBox]]
  set sram_centre [centre [$inst getBBox]]
  lassign [clock_arrival $sram/wclk] wclk_early wclk_late
  lassign [clock_arrival $sram/rclk] rclk_early rclk_late
  set wclk_mid [expr {($wclk_early + $wclk_late) / 2.0}]
  set rclk_mid [expr {($rclk_early + $rclk_late) / 2.0}]
  set rclk_slew [clock_slew $sram/rclk]
  set wclk_slew [clock_slew $sram/wclk]
  set lane_path "g_cluster\[$cluster\].u_cluster.g_lane\[$lane\].u_lane"

  if {[$wclk getNet] eq [$rclk getNet]} {
    # Shared: a gate and two buffers
    set structure shared
    set stages [clock_stages [$wclk getNet]]
    if {[llength $stages] != 3} {
      error "SRAM $sram: [llength $stages] stages from the clock gate, not a gate and two buffers: $stages"
    }
    lane_gate_check $sram $lane_path $stages
    lassign [lindex $stages 2] gate gate_master gate_centre gate_time gate_net
    lassign [lindex $stages 1] trunk trunk_master trunk_centre trunk_time
    lassign [lindex $stages 0] leaf leaf_master leaf_centre leaf_time
    set port_gates [lrepeat 8 {}]
  } else {
    # Gated: each pin on its own gate, both gates on the same lane gate's tree
    set structure gated
    if {![regexp {^(.*)\.u_macro$} $sram -> wrapper]} {
      error "SRAM $sram: rclk and wclk on different nets, and no wrapper (u_macro) to find their gates in"
    }
    lassign [port_gate $sram $wrapper $lane_path $rclk u_read_clock_gate] rclk_gate rclk_gate_master rclk_gate_time rclk_buffers rclk_stages
    lassign [port_gate $sram $wrapper $lane_path $wclk u_write_clock_gate] wclk_gate wclk_gate_master wclk_gate_time wclk_buffers wclk_stages
    if {[lindex $rclk_stages end 0] ne [lindex $wclk_stages end 0]} {
      error "SRAM $sram: rclk gate on [lindex $rclk_stages end 0], wclk gate on [lindex $wclk_stages end 0]"
    }
    lassign [lindex $rclk_stages end] gate gate_master gate_centre gate_time gate_net
    set port_gates [list $rclk_gate $rclk_gate_master [format %.2f $rclk_gate_time] $rclk_buffers \
      $wclk_gate $wclk_gate_master [format %.2f $wclk_gate_time] $wclk_buffers]
  }
  lappend structures $structure

  set lane_pins [tree_registers $gate_net]
  if {![llength $lane_pins]} {
    error "SRAM $sram: no register on the tree of $gate"
  }
  set lane_times [lmap pin $lane_pins {midway $pin}]
  set lane_mean [mean $lane_times]

  # The buffer pair's columns stay empty in the gated structure
  if {$structure eq "shared"} {
    set buffer_pair [list \
      $trunk {*}[lmap v $trunk_centre {format %.3f $v}] [format %.2f $trunk_time] \
      $leaf {*}[lmap v $leaf_centre {format %.3f $v}] [format %.2f $leaf_time]]
    set buffer_wires [list [format %.3f [distance $gate_centre $trunk_centre]] \
      [format %.3f [distance $trunk_centre $leaf_centre]] [format %.3f [distance $leaf_centre $pin_centre]]]
  } else {
    set buffer_pair [lrepeat 8 {}]
    set buffer_wires [lrepeat 3 {}]
  }
  lappend slews [list $rclk_slew $sram/rclk] [list $wclk_slew $sram/wclk]

  lappend clock_rows [join [list $variant $corner $sram $kind \
    {*}[lmap v $sram_centre {format %.3f $v}] {*}[lmap v $pin_centre {format %.3f $v}] \
    $gate {*}[lmap v $gate_centre {format %.3f $v}] [format %.2f $gate_time] \
    {*}$buffer_pair \
    [format %.2f $wclk_early] [format %.2f $wclk_late] [format %.2f $wclk_mid] [format %.2f $rclk_mid] \
    {*}$buffer_wires \
    [llength $lane_pins] [format %.2f [tcl::mathfunc::min {*}$lane_times]] [format %.2f $lane_mean] \
    [format %.2f [tcl::mathfunc::max {*}$lane_times]] [format %.2f [expr {$wclk_mid - $lane_mean}]] \
    [format %.2f $clock_mean] [format %.2f [expr {$wclk_mid - $clock_mean}]] \
    $structure [format %.2f $rclk_early] [format %.2f $rclk_late] [format %.2f $rclk_slew] [format %.2f $wclk_slew] \
    {*}$port_gates] ,]

  lappend group_rows [join [list $variant $corner $sram $kind clock 2 0 0 \
    [format %.2f [expr {min($wclk_mid, $rclk_mid)}]] [format %.2f [expr {($wclk_mid + $rclk_mid) / 2.0}]] \
    [format %.2f [expr {max($wclk_mid, $rclk_mid)}]] \
    [format %.2f [expr {min($wclk_early, $rclk_early)}]] [format %.2f [expr {max($wclk_late, $rclk_late)}]] \
    {*}[lrepeat 17 {}]] ,]
  lappend group_rows [join [list $variant $corner $sram $kind lane [llength $lane_pins] [llength $lane_pins] 0 \
    [format %.2f [tcl::mathfunc::min {*}$lane_times]] [format %.2f $lane_mean] \
    [format %.2f [tcl::mathfunc::max {*}$lane_times]] {*}[lrepeat 19 {}]] ,]

  if {$structure eq "shared"} {
    set text_line [format "%-12s %7.1f %7.1f %7.1f %+6.1f %6.1f" $label $gate_time $wclk_mid $lane_mean \
      [expr {$wclk_mid - $lane_mean}] [distance $trunk_centre $leaf_centre]]
  } else {
    set text_line [format "%-12s %7.1f | %7.1f %7.1f %+6.1f %5.1f %d %-12s | %7.1f %7.1f %+6.1f %5.1f %d %-12s | %7.1f" \
      $label $gate_time \
      $rclk_gate_time $rclk_mid [expr {$rclk_mid - $lane_mean}] $rclk_slew $rclk_buffers [short_cell $rclk_gate_master] \
      $wclk_gate_time $wclk_mid [expr {$wclk_mid - $lane_mean}] $wclk_slew $wclk_buffers [short_cell $wclk_gate_master] \
      $lane_mean]
  }
  set summary [dict create]

  foreach {group pattern side} $groups {
    set pins [get_pins $sram/$pattern]
    if {![llength $pins]} {
      error "SRAM $sram: no pin $pattern"
    }
    if {$side eq "to"} {
      set points [sta::get_fanin -to $pins -startpoints_only -flat]
      set options [list -to $pins]
    } else {
      set points [sta::get_fanout -from $pins -endpoints_only -flat]
      set options [list -through $pins]
    }
    lassign [cone_registers $points] registers ports
    if {![llength $registers]} {
      error "SRAM $sram: no register on $group"
    }
    set times [lmap pin $registers {midway $pin}]
    set earlies [lmap pin $registers {lindex [clock_arrival $pin] 0}]
    set lates [lmap pin $registers {lindex [clock_arrival $pin] 1}]
    set hold [worst_path min {*}$options]
    set setup [worst_path max {*}$options]
    set repair_cells [expr {$side eq "to" ? [hold_cells $pins] : ""}]
    if {![llength $hold] || ![llength $setup]} {
      error "SRAM $sram: no constrained path on $group"
    }
    set group_mean [mean $times]
    lappend group_rows [join [list $variant $corner $sram $kind $group [llength $pins] [llength $registers] \
      [llength $ports] [format %.2f [tcl::mathfunc::min {*}$times]] [format %.2f $group_mean] \
      [format %.2f [tcl::mathfunc::max {*}$times]] [format %.2f [tcl::mathfunc::min {*}$earlies]] \
      [format %.2f [tcl::mathfunc::max {*}$lates]] $repair_cells {*}$hold {*}$setup] ,]
    dict set summary $group [list [tcl::mathfunc::min {*}$times] $group_mean [tcl::mathfunc::max {*}$times] \
      [lindex $hold 0] [lindex $setup 0]]
  }
  lappend text_rows [list $label $text_line $summary $wclk_mid $rclk_mid]
}

set structures [lsort -unique $structures]
if {[llength $structures] != 1} {
  error "SRAMs of more than one clock structure: $structures"
}
set structure [lindex $structures 0]
lassign [lindex [lsort -real -decreasing -index 0 $slews] 0] slew_max slew_pin
puts [format "INFO %s %s SRAM clock: %s structure; greatest pin slew %.1f ps at %s" \
  $variant $corner $structure $slew_max $slew_pin]

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

set stem $report_dir/${variant}_$corner
set heading "# Generated by scripts/report_sram_clock.tcl (make report-sram-clock) from $::env(STAGE_INPUT) and $parasitics, corner $corner"

set handle [open $stem\_groups.csv w]
puts $handle $heading
puts $handle "variant,corner,sram,kind,group,pins,registers,ports,arrival_min_ps,arrival_mean_ps,arrival_max_ps,early_min_ps,late_max_ps,hold_cells,hold_ps,hold_launch_ps,hold_capture_ps,hold_crpr_ps,hold_launch_mid_ps,hold_capture_mid_ps,hold_start,hold_end,setup_ps,setup_launch_ps,setup_capture_ps,setup_crpr_ps,setup_launch_mid_ps,setup_capture_mid_ps,setup_start,setup_end"
puts $handle [join $group_rows \n]
close $handle

set handle [open $stem\_clock.csv w]
puts $handle $heading
puts $handle "variant,corner,sram,kind,sram_x_um,sram_y_um,clock_pin_x_um,clock_pin_y_um,gate,gate_x_um,gate_y_um,gate_arrival_ps,trunk,trunk_x_um,trunk_y_um,trunk_arrival_ps,leaf,leaf_x_um,leaf_y_um,leaf_arrival_ps,wclk_early_ps,wclk_late_ps,wclk_arrival_ps,rclk_arrival_ps,gate_to_trunk_um,trunk_to_leaf_um,leaf_to_pin_um,lane_registers,lane_min_ps,lane_mean_ps,lane_max_ps,sram_minus_lane_mean_ps,clock_mean_ps,sram_minus_clock_mean_ps,clock_structure,rclk_early_ps,rclk_late_ps,rclk_slew_ps,wclk_slew_ps,rclk_gate,rclk_gate_cell,rclk_gate_input_ps,rclk_gate_buffers,wclk_gate,wclk_gate_cell,wclk_gate_input_ps,wclk_gate_buffers"
puts $handle [join $clock_rows \n]
close $handle

set handle [open $stem.txt w]
puts $handle $heading
puts $handle [format "Registers of %s: %d, %.1f to %.1f ps, mean %.1f ps (midway between early and late arrival)" \
  $clock_name [llength $clock_times] $clock_min $clock_max $clock_mean]
puts $handle ""
if {$structure eq "shared"} {
  puts $handle "Clock of each SRAM, ps (gate: lane clock gate output; lane: mean of the registers on that gate's tree; wire: trunk to leaf buffer, um)"
  puts $handle [format "%-12s %7s %7s %7s %6s %6s" sram gate sram lane offset wire]
} else {
  puts $handle "Clock of each SRAM, ps (gate: lane clock gate output; lane: mean of the registers on that gate's tree; for rclk"
  puts $handle "and wclk, gate: the pin's own clock gate's clock input, then the pin, the pin less lane, the pin's late slew,"
  puts $handle "b: clock buffers between the lane gate and the pin's gate, and the pin's gate cell)"
  puts $handle [format "%-12s %7s | %7s %7s %6s %5s %s %-12s | %7s %7s %6s %5s %s %-12s | %7s" sram gate \
    "r gate" rclk offset slew b cell "w gate" wclk offset slew b cell lane]
}
foreach row $text_rows {
  puts $handle [lindex $row 1]
}
if {$structure eq "gated"} {
  puts $handle [format "Greatest SRAM clock pin slew: %.1f ps at %s" $slew_max $slew_pin]
}
puts $handle ""
puts $handle "Registers by SRAM pin group: least, mean and greatest arrival; worst hold and setup slack, ps"
set line [format "%-12s" sram]
foreach {group pattern side} $groups {
  append line [format " | %-5s %5s %5s %5s %6s %6s" $group min mean max hold setup]
}
puts $handle $line
foreach row $text_rows {
  lassign $row label text_line summary
  set line [format "%-12s" $label]
  foreach {group pattern side} $groups {
    lassign [dict get $summary $group] low middle high hold setup
    append line [format " | %5s %5.1f %5.1f %5.1f %6.1f %6.1f" "" $low $middle $high $hold $setup]
  }
  puts $handle $line
}
puts $handle ""
puts $handle "Arithmetic, not timed: slack if the SRAM clock came at the mean arrival of the group's registers"
puts $handle "(shift = SRAM clock pin arrival less that mean; paths into the SRAM lose it on setup and gain it on hold,"
puts $handle "read data paths gain it on setup and lose it on hold; CRPR and slew changes are left out)"
puts $handle [format "%-12s %7s %8s %8s | %7s %8s %8s | %7s %8s %8s" sram wd_shift wd_hold wd_setup \
  ra_shift ra_hold ra_setup rd_shift rd_hold rd_setup]
foreach row $text_rows {
  lassign $row label text_line summary wclk_mid rclk_mid
  set line [format "%-12s" $label]
  foreach {group clock_time sign} [list wdata $wclk_mid 1 raddr $rclk_mid 1 rdata $rclk_mid -1] {
    lassign [dict get $summary $group] low middle high hold setup
    set shift [expr {$clock_time - $middle}]
    append line [format " %7.1f %8.1f %8.1f" $shift [expr {$hold + $sign * $shift}] [expr {$setup - $sign * $shift}]]
    if {$group ne "rdata"} {
      append line " |"
    }
  }
  puts $handle $line
}
close $handle

puts "INFO wrote $stem\_groups.csv, $stem\_clock.csv and $stem.txt"
