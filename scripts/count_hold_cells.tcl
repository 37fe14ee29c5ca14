# ============================================================================
# count_hold_cells.tcl : Hold cells of a layout counted by class
# ============================================================================

# Hold cells are the instances named hold<n> that repair_timing -hold puts
# in. A chain of them starts behind one driver that is no hold cell and fans
# out, through further hold cells, to loads that are no hold cells. A load
# on a logic gate or on a buffer of another name stands for those timing
# endpoints of its fanout (sta::get_fanout) whose worst hold path at the
# fast corner passes through it; where none does, for the end of the worst
# hold path through it. (In release 1.0 one such inverter fans out to
# 2,459 endpoints, and the worst hold path of one of them passes it.)
#
# Each pair of a chain and an endpoint below it takes one class, the first
# that fits, in this order of priority:
#   sram_input      the endpoint is an input pin of an SRAM
#   port            the chain starts at an input port, or at a port buffer
#                   on one, or the worst hold path through it does; or the
#                   endpoint is an output port, or a port buffer on one
#   clock_crossing  the launch and the capture register have different
#                   clock roots (clk and axi_clk)
#   scan_link       the endpoint is a scan flop's SI pin or a lockup
#                   latch's D pin
#   register_pair   any other data pin of a register or clock gate
# A hold cell counts once, in the first class among the pairs of its own
# endpoints; it is mixed where those pairs fall in more than one class. The
# endpoints of a class are the distinct endpoints of its pairs, so a mixed
# cell's other endpoints count in their own classes.
#
# Launch register: the chain's driver where that is a register or an SRAM;
# where it is a logic gate, the start of the worst hold path through the
# chain's first hold cell to the endpoint (find_timing_paths at the fast
# corner).
#
# Per class, over the pairs with a register at both ends, at most 2,000 a
# class (evenly spread over the pairs sorted by endpoint name):
#   skew         capture minus launch arrival of the clock's rising edge at
#                the clock pins at the fast corner, midway between early and
#                late (report_arrival -scene FF, as scripts/check_clocks.tcl)
#   common path  clock tree cells (buffers, inverters, clock gates) that the
#                two clock pins' paths back to the clock port share
# A port pair has no register at one end, so the port class has neither
# (na); so have the SRAM pairs that start at a port.
#
# Environment: STAGE_INPUT (a .odb), PLATFORM_DIR, SDC_FILE, REPORT_DIR;
# SPEF_FILE (optional: read for every corner instead of the placement
# estimate).
#
# Output: INFO lines, and REPORT_DIR/hold_classes.csv. A missing input, a
# layout without hold cells, a hold cell or endpoint that fits no class and
# a timer query without an answer end the script with an error.

set script_dir      [file dirname [file normalize [info script]]]
set sample_limit    2000
set class_order     {sram_input port clock_crossing scan_link register_pair}

foreach name {STAGE_INPUT PLATFORM_DIR SDC_FILE REPORT_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set spef_file [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]
foreach file [list $::env(STAGE_INPUT) $::env(SDC_FILE) $spef_file] {
  if {$file ne "" && ![file readable $file]} {
    error "cannot read $file"
  }
}
if {[file extension $::env(STAGE_INPUT)] ne ".odb"} {
  error "STAGE_INPUT $::env(STAGE_INPUT) is no .odb database"
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
set start_time [clock seconds]

# ----------------------------------------------------------------------------
# Libraries of both corners, layout, constraints with propagated clocks, and
# parasitics
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join $script_dir .. flow setup.tcl]
set_thread_count 4

set fast $lib_corner_fast
if {$fast ni [lmap scene [sta::scenes] {$scene name}]} {
  error "no scene $fast among [lmap scene [sta::scenes] {$scene name}]"
}

if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics $spef_file
} else {
  estimate_parasitics -placement
  set parasitics "estimate_parasitics -placement"
}

set block [ord::get_db_block]

# Clock of each clock port
set port_clock [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set port_clock [get_full_name $source] [get_name $clock]
  }
}

# ----------------------------------------------------------------------------
# Cells and pins
# ----------------------------------------------------------------------------

proc is_hold {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

# sram, scan_flop, lockup, register (other registers and clock gates), logic
proc cell_kind {inst} {
  global sram_master
  set master [[$inst getMaster] getName]
  if {$master eq $sram_master} {
    return sram
  }
  if {[regexp {^SDF[HL]} $master]} {
    return scan_flop
  }
  if {[regexp {^DLLx1_} $master] && [string match scan_lockup_* [$inst getName]]} {
    return lockup
  }
  if {[regexp {^(DFF|DHL|DLL|ICG|ASYNC)} $master]} {
    return register
  }
  return logic
}

# Clock pin of a register, or the SRAM clock of a data pin
proc clock_iterm {inst pin_name} {
  if {[cell_kind $inst] eq "sram"} {
    set pin_name [expr {[string match w* $pin_name] ? "wclk" : "rclk"}]
  } else {
    set pin_name CLK
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no clock pin $pin_name"
  }
  return $iterm
}

# {port BTERM} or {pin ITERM}
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list pin $iterm]
    }
  }
  error "net [$net getName] has no driver"
}

# The port behind or in front of a port buffer, or empty
proc buffered_port {inst io_type} {
  if {![string match port_buffer* [$inst getName]]} {
    return ""
  }
  set pin [expr {$io_type eq "INPUT" ? "A" : "Y"}]
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq $io_type} {
      return [$bterm getName]
    }
  }
  return ""
}

proc hold_pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    error "hold cell [$inst getName] ([[$inst getMaster] getName]) has no pin $name"
  }
  return $iterm
}

# ----------------------------------------------------------------------------
# Endpoints: name -> {kind capture_clock_iterm}; kind sram, port, scan, data
# ----------------------------------------------------------------------------

set endpoints [dict create]

proc add_endpoint {name kind clock_iterm} {
  global endpoints
  dict set endpoints $name [list $kind $clock_iterm]
  return $name
}

# A load pin on a register, SRAM or port buffer, or empty on a logic gate
proc register_endpoint {inst pin_name full_name} {
  set kind [cell_kind $inst]
  switch $kind {
    sram {
      return [add_endpoint $full_name sram [clock_iterm $inst $pin_name]]
    }
    scan_flop - lockup - register {
      if {$pin_name eq "CLK" || $pin_name eq "GCLK"} {
        error "a hold chain reaches the clock pin $full_name"
      }
      set scan_pin [expr {$kind eq "scan_flop" ? "SI" : "D"}]
      set type [expr {$kind ne "register" && $pin_name eq $scan_pin ? "scan" : "data"}]
      return [add_endpoint $full_name $type [clock_iterm $inst $pin_name]]
    }
  }
  set port [buffered_port $inst OUTPUT]
  if {$port ne ""} {
    return [add_endpoint $port port ""]
  }
  return ""
}

# Timing endpoints in the fanout of a load pin on a logic gate
set fanout_cache  [dict create]
set endpoint_pins [dict create]
proc fanout_endpoints {iterm} {
  global fanout_cache endpoint_pins
  set pin [sta::db_to_sta_pin $iterm]
  set key [get_full_name $pin]
  if {[dict exists $fanout_cache $key]} {
    return [dict get $fanout_cache $key]
  }
  set found {}
  foreach point [sta::get_fanout -from $pin -endpoints_only -flat] {
    set name [get_full_name $point]
    if {[$point is_top_level_port]} {
      lappend found [add_endpoint $name port ""]
    } else {
      set inst [sta::sta_to_db_inst [$point instance]]
      set endpoint [register_endpoint $inst [get_property $point lib_pin_name] $name]
      if {$endpoint eq ""} {
        error "the fanout of $key ends at $name, on no register, SRAM or port"
      }
      lappend found $endpoint
    }
    dict set endpoint_pins $name $point
  }
  if {![llength $found]} {
    error "the fanout of $key reaches no endpoint"
  }
  set found [lsort -unique $found]
  dict set fanout_cache $key [list $pin $found]
  return [list $pin $found]
}

# Endpoints that a load pin on a logic gate stands for, set by the pass
# over the worst hold paths below
set logic_kept [dict create]
proc logic_endpoints {iterm} {
  global logic_kept
  set key [get_full_name [sta::db_to_sta_pin $iterm]]
  if {![dict exists $logic_kept $key]} {
    error "load pin $key on a logic gate was not resolved"
  }
  return [dict get $logic_kept $key]
}

# Endpoints below a hold cell, through the hold cells it drives
set below_cache [dict create]
proc below {inst} {
  global below_cache
  set name [$inst getName]
  if {[dict exists $below_cache $name]} {
    return [dict get $below_cache $name]
  }
  set output [hold_pin $inst Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    error "hold cell $name drives no net"
  }
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [add_endpoint [$bterm getName] port ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[is_hold $load]} {
      lappend found {*}[below $load]
      continue
    }
    set pin [sta::db_to_sta_pin $iterm]
    set endpoint [register_endpoint $load [[$iterm getMTerm] getName] [get_full_name $pin]]
    if {$endpoint ne ""} {
      lappend found $endpoint
    } else {
      lappend found {*}[logic_endpoints $iterm]
    }
  }
  if {![llength $found]} {
    error "hold cell $name reaches no load"
  }
  set found [lsort -unique $found]
  dict set below_cache $name $found
  return $found
}

# First hold cell of the chain that a hold cell is in
set root_cache [dict create]
proc chain_root {inst} {
  global root_cache
  set name [$inst getName]
  if {[dict exists $root_cache $name]} {
    return [dict get $root_cache $name]
  }
  set net [[hold_pin $inst A] getNet]
  if {$net eq "NULL"} {
    error "hold cell $name has no input net"
  }
  lassign [driver_of $net] type driver
  if {$type eq "pin" && [is_hold [$driver getInst]]} {
    set root [chain_root [$driver getInst]]
  } else {
    set root $inst
  }
  dict set root_cache $name $root
  return $root
}

# ----------------------------------------------------------------------------
# Clock paths, roots and arrivals
# ----------------------------------------------------------------------------

# {port cell ... cell}: from the clock port down to the driver of a net
set clock_path_cache [dict create]
proc clock_path {net} {
  global clock_path_cache
  set key [$net getName]
  if {[dict exists $clock_path_cache $key]} {
    return [dict get $clock_path_cache $key]
  }
  lassign [driver_of $net] type driver
  if {$type eq "port"} {
    set path [list [$driver getName]]
  } else {
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set input CLK
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set input A
    } else {
      error "clock net [$net getName] is driven by [$inst getName] ($master)"
    }
    set path [concat [clock_path [[$inst findITerm $input] getNet]] [list [$inst getName]]]
  }
  dict set clock_path_cache $key $path
  return $path
}

proc clock_path_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no net"
  }
  return [clock_path $net]
}

proc clock_root {iterm} {
  return [lindex [clock_path_of $iterm] 0]
}

# Arrival of the clock's rising edge at a clock pin at the fast corner, ps,
# midway between early and late
set arrival_cache [dict create]
proc clock_arrival {iterm} {
  global arrival_cache fast port_clock
  set pin [sta::db_to_sta_pin $iterm]
  set name [get_full_name $pin]
  if {[dict exists $arrival_cache $name]} {
    return [dict get $arrival_cache $name]
  }
  set root [clock_root $iterm]
  if {![dict exists $port_clock $root]} {
    error "clock pin $name: its root $root carries no clock"
  }
  set clock [dict get $port_clock $root]
  with_output_to_variable text {report_arrival -scene $fast -digits 3 $pin}
  set number {-?[0-9]+\.[0-9]+}
  if {[regexp "\\($clock \\^\\) r ($number):($number)" $text -> early late]
      || [regexp "\\($clock \\^\\) r \[-:\]+ f ($number):($number)" $text -> early late]} {
    set time [expr {($early + $late) / 2.0}]
  } else {
    error "no arrival of the rising edge of $clock at $name: $text"
  }
  dict set arrival_cache $name $time
  return $time
}

# ----------------------------------------------------------------------------
# Hold cells, their chains and endpoints
# ----------------------------------------------------------------------------

set hold_insts {}
foreach inst [$block getInsts] {
  if {[is_hold $inst]} {
    lappend hold_insts $inst
  }
}
if {![llength $hold_insts]} {
  error "$::env(STAGE_INPUT) holds no hold cell (no instance named hold<n>)"
}
puts "INFO layout $::env(STAGE_INPUT), parasitics $parasitics, corner $fast"

# Loads on logic gates: the fanout endpoints whose worst hold path passes
# through the load pin; where none does, the end of the worst hold path
# through it
foreach inst $hold_insts {
  set output [hold_pin $inst Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {$iterm eq $output || ![$iterm isInputSignal] || [is_hold [$iterm getInst]]} {
      continue
    }
    set load [$iterm getInst]
    set pin [sta::db_to_sta_pin $iterm]
    if {[register_endpoint $load [[$iterm getMTerm] getName] [get_full_name $pin]] eq ""} {
      fanout_endpoints $iterm
    }
  }
}
set worst_points [dict create]
if {[dict size $endpoint_pins]} {
  foreach end [find_timing_paths -path_delay min -to [dict values $endpoint_pins] -scenes $fast \
                 -group_path_count [expr {[dict size $endpoint_pins] + 10}] -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    dict set worst_points [get_full_name [$end pin]] \
      [lmap point [get_property $end points] {get_full_name [get_property $point pin]}]
  }
}
set reachable 0
set fallbacks 0
dict for {key entry} $fanout_cache {
  lassign $entry pin candidates
  incr reachable [llength $candidates]
  set kept {}
  foreach endpoint $candidates {
    if {[dict exists $worst_points $endpoint] && $key in [dict get $worst_points $endpoint]} {
      lappend kept $endpoint
    }
  }
  if {![llength $kept]} {
    incr fallbacks
    set worst ""
    foreach end [find_timing_paths -path_delay min -through $pin -scenes $fast \
                   -group_path_count 1 -endpoint_path_count 1] {
      if {![$end is_unconstrained] && ($worst eq "" || [$end slack] < [$worst slack])} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      error "no hold path through $key"
    }
    set endpoint [get_full_name [$worst pin]]
    if {$endpoint ni $candidates} {
      error "the worst hold path through $key ends at $endpoint, outside its fanout"
    }
    set kept [list $endpoint]
  }
  dict set logic_kept $key $kept
}
puts "INFO loads on logic gates [dict size $fanout_cache]: fanout endpoints $reachable, kept [tcl::mathop::+ 0 {*}[lmap {k v} $logic_kept {llength $v}]], worst hold path through the load alone $fallbacks"

set roots [dict create]
foreach inst $hold_insts {
  set root [chain_root $inst]
  dict set roots [$root getName] $root
  below $inst
}
puts "INFO chains [dict size $roots]"

# Launch of each chain: port, a register's clock pin, or logic (timed)
set timed_chains 0
set pair_launch [dict create]
set chain_launch [dict create]
dict for {root_name root} $roots {
  lassign [driver_of [[hold_pin $root A] getNet]] type driver
  if {$type eq "port"} {
    dict set chain_launch $root_name [list port [$driver getName]]
    continue
  }
  set inst [$driver getInst]
  set port [buffered_port $inst INPUT]
  if {$port ne ""} {
    dict set chain_launch $root_name [list port $port]
    continue
  }
  if {[cell_kind $inst] ne "logic"} {
    dict set chain_launch $root_name [list register [clock_iterm $inst [[$driver getMTerm] getName]]]
    continue
  }
  dict set chain_launch $root_name [list logic [$inst getName]]
  incr timed_chains

  # Worst hold path through the first hold cell to each endpoint below it
  set below_root [dict get $below_cache $root_name]
  set through [sta::db_to_sta_pin [hold_pin $root A]]
  set starts [dict create]
  foreach end [find_timing_paths -path_delay min -through $through -scenes $fast \
                 -group_path_count [expr {[llength $below_root] + 10}] -endpoint_path_count 1] {
    if {[$end is_unconstrained]} {
      continue
    }
    dict set starts [get_full_name [$end pin]] [get_property $end startpoint]
  }
  foreach endpoint $below_root {
    if {![dict exists $starts $endpoint]} {
      error "no hold path through $root_name/A to $endpoint"
    }
    set start [dict get $starts $endpoint]
    if {[$start is_top_level_port]} {
      dict set pair_launch $root_name,$endpoint [list port [get_full_name $start]]
    } else {
      set start_inst [sta::sta_to_db_inst [$start instance]]
      if {[cell_kind $start_inst] eq "logic"} {
        error "the hold path through $root_name/A to $endpoint starts at [get_full_name $start], on no register"
      }
      dict set pair_launch $root_name,$endpoint \
        [list register [clock_iterm $start_inst [get_property $start lib_pin_name]]]
    }
  }
}
puts "INFO chains behind a logic gate, launch taken from the worst hold path: $timed_chains"

# Class of each pair of a chain and an endpoint below it
set pair_class [dict create]
dict for {root_name root} $roots {
  set chain [dict get $chain_launch $root_name]
  foreach endpoint [dict get $below_cache $root_name] {
    if {[lindex $chain 0] ne "logic"} {
      dict set pair_launch $root_name,$endpoint $chain
    }
    lassign [dict get $pair_launch $root_name,$endpoint] launch_kind launch
    lassign [dict get $endpoints $endpoint] kind capture
    if {$kind eq "sram"} {
      set class sram_input
    } elseif {$kind eq "port" || $launch_kind eq "port"} {
      set class port
    } elseif {[clock_root $launch] ne [clock_root $capture]} {
      set class clock_crossing
    } elseif {$kind eq "scan"} {
      set class scan_link
    } elseif {$kind eq "data"} {
      set class register_pair
    } else {
      error "pair $root_name to $endpoint fits no class"
    }
    dict set pair_class $root_name,$endpoint $class
  }
}

# Class of each hold cell: the first among its own pairs
set cell_count [dict create]
set mixed_count [dict create]
set mixed_kinds [dict create]
foreach class $class_order {
  dict set cell_count $class 0
  dict set mixed_count $class 0
}
foreach inst $hold_insts {
  set name [$inst getName]
  set root_name [[chain_root $inst] getName]
  set classes {}
  foreach endpoint [dict get $below_cache $name] {
    lappend classes [dict get $pair_class $root_name,$endpoint]
  }
  set classes [lsort -unique $classes]
  set class ""
  foreach candidate $class_order {
    if {$candidate in $classes} {
      set class $candidate
      break
    }
  }
  if {$class eq ""} {
    error "hold cell $name is unclassified"
  }
  dict incr cell_count $class
  if {[llength $classes] > 1} {
    dict incr mixed_count $class
    set kinds {}
    foreach candidate $class_order {
      if {$candidate in $classes} {
        lappend kinds $candidate
      }
    }
    dict incr mixed_kinds [join $kinds +]
  }
}

# ----------------------------------------------------------------------------
# Skew and common clock path per class
# ----------------------------------------------------------------------------

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {chain endpoint} of a pair key; chain names hold no comma
proc pair_parts {pair} {
  set at [string first , $pair]
  return [list [string range $pair 0 [expr {$at - 1}]] [string range $pair [expr {$at + 1}] end]]
}

proc common_length {launch capture} {
  set a [clock_path_of $launch]
  set b [clock_path_of $capture]
  if {[lindex $a 0] ne [lindex $b 0]} {
    return 0
  }
  set shared 0
  foreach x [lrange $a 1 end] y [lrange $b 1 end] {
    if {$x eq "" || $x ne $y} {
      break
    }
    incr shared
  }
  return $shared
}

set class_pairs [dict create]
dict for {pair class} $pair_class {
  dict lappend class_pairs $class $pair
}

set csv_rows {}
set total 0
set mixed_total 0
foreach class $class_order {
  set cells [dict get $cell_count $class]
  incr total $cells
  incr mixed_total [dict get $mixed_count $class]
  set pairs [expr {[dict exists $class_pairs $class] ? [dict get $class_pairs $class] : {}}]
  set endpoint_names [lsort -unique [lmap pair $pairs {lindex [pair_parts $pair] 1}]]

  # Pairs with a register at both ends, sorted by endpoint, then chain
  set timed {}
  foreach pair $pairs {
    lassign [pair_parts $pair] root_name endpoint
    lassign [dict get $pair_launch $pair] launch_kind launch
    set capture [lindex [dict get $endpoints $endpoint] 1]
    if {$launch_kind eq "register" && $capture ne ""} {
      lappend timed [list $endpoint $root_name $launch $capture]
    }
  }
  set timed [lsort -index 0 [lsort -index 1 $timed]]
  set count [llength $timed]
  if {$count > $sample_limit} {
    set sample {}
    for {set i 0} {$i < $sample_limit} {incr i} {
      lappend sample [lindex $timed [expr {$i * $count / $sample_limit}]]
    }
  } else {
    set sample $timed
  }

  set skews {}
  set commons {}
  foreach item $sample {
    lassign $item endpoint root_name launch capture
    lappend skews [expr {[clock_arrival $capture] - [clock_arrival $launch]}]
    lappend commons [common_length $launch $capture]
  }
  if {$cells > 0 && $class ne "port" && ![llength $skews]} {
    error "class $class has $cells hold cells but no endpoint with a register at both ends"
  }
  if {[llength $skews]} {
    set skew_mean [format %.2f [mean $skews]]
    set skew_min  [format %.2f [tcl::mathfunc::min {*}$skews]]
    set skew_max  [format %.2f [tcl::mathfunc::max {*}$skews]]
    set common    [format %.2f [mean $commons]]
  } else {
    lassign {na na na na} skew_mean skew_min skew_max common
  }
  puts [format "INFO class %s cells %d endpoints %d skew_mean_ps %s skew_max_ps %s common_path_mean %s" \
    $class $cells [llength $endpoint_names] $skew_mean $skew_max $common]
  puts [format "INFO class %s chain-endpoint pairs %d, with a register at both ends %d, skew sampled over %d, mixed cells %d, skew_min_ps %s" \
    $class [llength $pairs] $count [llength $sample] [dict get $mixed_count $class] $skew_min]
  lappend csv_rows [join [list $class $cells [dict get $mixed_count $class] [llength $endpoint_names] \
    [llength $pairs] $count [llength $sample] $skew_mean $skew_min $skew_max $common] ,]
}

if {$total != [llength $hold_insts]} {
  error "classes hold $total cells of [llength $hold_insts]"
}
dict for {kinds count} $mixed_kinds {
  puts "INFO mixed $kinds cells $count"
}
puts "INFO mixed hold cells $mixed_total"
puts "INFO total hold cells $total"

set handle [open $report_dir/hold_classes.csv w]
puts $handle "# Generated by scripts/count_hold_cells.tcl (make hold-classes) from $::env(STAGE_INPUT), parasitics $parasitics, corner $fast, skew over at most $sample_limit pairs a class"
puts $handle "class,cells,mixed_cells,endpoints,pairs,timed_pairs,skew_sampled,skew_mean_ps,skew_min_ps,skew_max_ps,common_path_mean"
puts $handle [join $csv_rows \n]
puts $handle [join [list total $total $mixed_total {} {} {} {} {} {} {} {}] ,]
close $handle
puts "INFO wrote $report_dir/hold_classes.csv in [expr {[clock seconds] - $start_time}] s"
