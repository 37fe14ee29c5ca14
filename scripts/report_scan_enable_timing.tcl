# ============================================================================
# report_scan_enable_timing.tcl : Shift-mode timing of scan_en per corner
# ============================================================================

# Reads the routed database with the shift-mode constraints named by
# SDC_FILE. Every load of the scan-enable tree (the scan enable of a scan
# flop, the test enable of a clock gate) must be a timed endpoint with
# positive setup and hold slack at both corners. The window at the block's
# pin is then found with scan_en timed from the clk edge at that pin.
set ::clock_tree_built 1
source $::env(FLOW_SETUP)

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set failures 0
set checks 0
proc result {name passed text} {
  global failures checks
  incr checks
  puts [format "%s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# Worst slack of the paths from scan_en, or an empty string when none is
# timed
proc worst_slack {corner delay_type} {
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay_type \
    -corner $corner -group_path_count 1 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {![llength $paths]} {
    return ""
  }
  return [expr {[get_property [lindex $paths 0] slack]}]
}

# ----------------------------------------------------------------------------
# Loads of the tree: the pins that the port's net reaches through buffers
# ----------------------------------------------------------------------------

set loads {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      lappend nets [[$inst findITerm Y] getNet]
    } else {
      lappend loads "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set load_masters [dict create]
foreach load $loads {
  dict incr load_masters [get_property [get_cells [file dirname $load]] ref_name]
}
puts "INFO loads                        [llength $loads] pins: [join [lmap {master count} $load_masters {string cat "$count $master"}] {, }]"

# ----------------------------------------------------------------------------
# Slack from the shift-mode constraints, per corner
# ----------------------------------------------------------------------------

foreach corner [list $lib_corner_slow $lib_corner_fast] {
  foreach {delay_type check} {max setup min hold} {
    set slack [worst_slack $corner $delay_type]
    if {$slack eq ""} {
      result ${check}_$corner 0 "no timed path from scan_en"
      continue
    }
    result ${check}_$corner [expr {$slack >= 0.0}] [format "worst slack %.1f ps of the paths from scan_en" $slack]
  }
}

# Worst paths, for the log
foreach corner [list $lib_corner_slow $lib_corner_fast] {
  foreach delay_type {max min} {
    report_checks -from [get_ports scan_en] -path_delay $delay_type -corner $corner -fields {fanout cap slew}
  }
}

# Every load is an endpoint of a path from scan_en. A load under case
# analysis or behind a disabled arc has no slack at either corner.
set untimed {}
foreach load $loads {
  set paths [find_timing_paths -from [get_ports scan_en] -to [get_pins $load] -path_delay min \
    -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    lappend untimed $load
  }
}
result loads_timed [expr {[llength $loads] > 0 && ![llength $untimed]}] \
  "[expr {[llength $loads] - [llength $untimed]}] of [llength $loads] loads timed from scan_en[expr {[llength $untimed] ? ", first untimed [lindex $untimed 0]" : ""}]"

# ----------------------------------------------------------------------------
# Window at the pin, against the rising edge of clk at its port
# ----------------------------------------------------------------------------

# With the input delay at 0 from the port's clock edge, the setup time at
# the pin is the period less the setup slack, and the hold time is the hold
# slack negated. Both include the uncertainty and derates of the mode.
if {!$failures} {
  set period [expr {[get_property [get_clocks clk] period]}]
  set_input_delay -clock clk 0 [get_ports scan_en]
  foreach corner [list $lib_corner_slow $lib_corner_fast] {
    set setup_time [expr {$period - [worst_slack $corner max]}]
    set hold_time  [expr {-[worst_slack $corner min]}]
    puts [format "INFO window_%-21s setup %.1f ps, hold %.1f ps against the rising edge of clk at its pin" \
      $corner $setup_time $hold_time]
  }
}

puts "scan-enable timing check: [expr {$checks - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
