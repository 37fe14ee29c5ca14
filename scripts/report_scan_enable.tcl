# ============================================================================
# report_scan_enable.tcl : Routed slew of the scan-enable tree per corner
# ============================================================================

# The tree is timed without the modes' case analysis on scan_en, which holds
# the net constant and gives it no slew. The routed slew is held to the limit
# less the margin that repair on extracted parasitics keeps for the
# difference between the flow's extraction and sign-off's.
set ::clock_tree_built 1
source $::env(FLOW_SETUP)

set slew_limit  [expr {$::env(SLEW_LIMIT_NS) * 1000.0}]
set slew_margin $route_slew_margin

unset_case_analysis [get_ports scan_en]
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

set block [ord::get_db_block]
set failures 0
proc result {name passed text} {
  global failures
  puts [format "%s %-28s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
  if {!$passed} {
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Tree: the port buffer's net and every net that a tree buffer drives
# ----------------------------------------------------------------------------

set tree_nets {}
set levels [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^scan_enable_(root|column|half|segment|leaf)} $name -> level]} {
    dict incr levels $level
    lappend tree_nets [[$inst findITerm Y] getNet]
  }
}
foreach iterm [[[$block findBTerm scan_en] getNet] getITerms] {
  lappend tree_nets [[[$iterm getInst] findITerm Y] getNet]
}
if {[dict size $levels] != 5} {
  error "scan-enable tree has levels [dict keys $levels], not root, column, half, segment and leaf"
}
puts "INFO tree                         [dict get $levels root] root, [dict get $levels column] column,\
[dict get $levels half] half, [dict get $levels segment] segment and [dict get $levels leaf] leaf buffers,\
[llength $tree_nets] nets"

# ----------------------------------------------------------------------------
# Worst slew at a load per corner, and the largest fanout
# ----------------------------------------------------------------------------

set worst_fanout 0
foreach corner [list $lib_corner_slow $lib_corner_fast] {
  set worst 0.0
  set worst_pin ""
  foreach net $tree_nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      sta::redirect_string_begin
      report_slews -corner $corner [get_pins $pin_name]
      set line [sta::redirect_string_end]
      if {![regexp {\^ [-0-9.]+:([-0-9.]+) v [-0-9.]+:([-0-9.]+)} $line -> rise fall]} {
        error "slew of $pin_name at $corner not read: $line"
      }
      set slew [expr {max($rise, $fall)}]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $pin_name
      }
    }
    set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
  }
  set bound [expr {$slew_limit * (100 - $slew_margin) / 100.0}]
  result slew_$corner [expr {$worst <= $bound}] \
    [format "worst %.1f ps at %s (limit %.0f ps, with %d%% margin %.0f ps)" $worst $worst_pin $slew_limit $slew_margin $bound]
}
puts "INFO fanout                       largest $worst_fanout loads on one net"

puts "scan-enable check: [expr {2 - $failures}] passed, $failures failed"
exit [expr {$failures > 0}]
