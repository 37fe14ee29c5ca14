# ============================================================================
# check_clocks.tcl : Clock insertion delay and skew per clock and corner
# ============================================================================

# Limits: skew of each clock's registers, and the difference of the two
# clocks' mean arrivals, at every corner
set skew_limit        60.0
set interclock_limit  30.0
set port_fanout_limit 4
set clock_names       {clk axi_clk}

set ::clock_tree_built 1
if {![file readable $::env(STAGE_INPUT)]} {
  error "No database $::env(STAGE_INPUT)"
}
source $::env(FLOW_SETUP)

set block [ord::get_db_block]
set failures 0

proc result {item ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%s %-34s %s" [expr {$ok ? "PASS" : "FAIL"}] $item $detail]
}

if {[llength [$block getRows]] == 0 || [llength [$block getInsts]] == 0} {
  error "The database holds no placed design"
}

# Extracted wires on a routed layout, estimates before
if {[design_is_routed]} {
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics -for_timing
} else {
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# A tree stands: each clock port drives a root buffer, not the registers
# ----------------------------------------------------------------------------

foreach clock $clock_names {
  set net [[$block findBTerm $clock] getNet]
  set fanout [llength [$net getITerms]]
  result "tree_$clock" [expr {$fanout >= 1 && $fanout <= $port_fanout_limit}] "port net drives $fanout pins"
}

# ----------------------------------------------------------------------------
# Arrivals: mean of early and late at each rising-edge register clock pin
# ----------------------------------------------------------------------------

# Macros by their masters, which the layout marks as blocks
set macro_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_masters [$master getName]
    }
  }
}

set means [dict create]
foreach corner [lmap scene [sta::scenes] {$scene name}] {
  foreach clock $clock_names {
    set register_times {}
    set macro_times {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
      if {![regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
        continue
      }
      set time [expr {($early + $late) / 2.0}]
      if {[get_property [get_property $pin instance] ref_name] in $macro_masters} {
        lappend macro_times $time
      } else {
        lappend register_times $time
      }
    }
    if {![llength $register_times]} {
      result "latency_${clock}_$corner" 0 "no register of $clock has an arrival"
      continue
    }
    set low  [tcl::mathfunc::min {*}$register_times]
    set high [tcl::mathfunc::max {*}$register_times]
    set mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
    dict set means $corner $clock $mean
    puts [format "INFO latency_%-26s %d registers: %.1f to %.1f ps, mean %.1f ps" \
      ${clock}_$corner [llength $register_times] $low $high $mean]
    result "skew_${clock}_$corner" [expr {$high - $low <= $skew_limit}] \
      [format "%.1f ps (limit %.1f)" [expr {$high - $low}] $skew_limit]
    if {[llength $macro_times]} {
      puts [format "INFO macros_%-27s %d clock pins: %.1f to %.1f ps, %+.1f to %+.1f ps from the register mean" \
        ${clock}_$corner [llength $macro_times] [tcl::mathfunc::min {*}$macro_times] \
        [tcl::mathfunc::max {*}$macro_times] [expr {[tcl::mathfunc::min {*}$macro_times] - $mean}] \
        [expr {[tcl::mathfunc::max {*}$macro_times] - $mean}]]
    }
  }
}

# ----------------------------------------------------------------------------
# Inter-clock skew at every corner
# ----------------------------------------------------------------------------

dict for {corner clocks} $means {
  if {![dict exists $clocks clk] || ![dict exists $clocks axi_clk]} {
    result "interclock_$corner" 0 "a clock has no arrivals"
    continue
  }
  set difference [expr {[dict get $clocks axi_clk] - [dict get $clocks clk]}]
  result "interclock_$corner" [expr {abs($difference) <= $interclock_limit}] \
    [format "axi_clk mean minus clk mean %+.1f ps (limit %.1f)" $difference $interclock_limit]
}

puts "check: $failures failed"
exit [expr {$failures > 0}]
