# ============================================================================
# cts.tcl : Clock trees with gated SRAM clocks, chains in leaf order
# ============================================================================

source flow/setup.tcl
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] sram_clock_gates.tcl]
source [file join [file dirname [info script]] scan_restitch.tcl]

set block [ord::get_db_block]

set_routing_layers -signal $signal_layers -clock $clock_trunk_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock gates at their pins
# ----------------------------------------------------------------------------

# Each SRAM port has its own clock gate, which the tree treats as one of the
# lane tree's sinks. The gate stands at the SRAM's clock pin, so that its
# output wire is short and its input joins the lane tree there.
place_sram_clock_gates $block
detailed_placement
check_sram_clock_gates $block

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

# Buffers only, so that every branch keeps the clock's polarity; LVT, since
# the SLVT share is kept for data paths
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -no_inverters \
  -max_slew $clock_max_slew -max_skew $clock_max_skew \
  -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span \
  -apply_ndr $clock_ndr

# The tree may have buffered a gate's output; each pin must still have its
# own gate and no other load on it
check_sram_clock_gates $block

# ----------------------------------------------------------------------------
# AXI clock delayed to the core clock's mean arrival
# ----------------------------------------------------------------------------

# Mean of early and late arrival at the rising-edge registers of a clock,
# the SRAMs left out
proc mean_latency {clock scene} {
  global sram_master
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] ref_name] eq $sram_master} {
      continue
    }
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {!$count} {
    error "No register of $clock has a clock arrival"
  }
  return [expr {$sum / $count}]
}

# The AXI tree drives a few dozen registers and comes out far earlier than
# the core tree; the two clocks time single-cycle paths against each other,
# so a chain of buffers at the AXI root takes up the difference at the slow
# corner
estimate_parasitics -placement
set core_mean [mean_latency clk $lib_corner_slow]
set axi_mean  [mean_latency axi_clk $lib_corner_slow]
set chain_length 0
set step 0.0
while {$core_mean - $axi_mean > $step / 2.0} {
  if {$chain_length >= $axi_chain_limit} {
    error "axi_clk still [format %.1f [expr {$core_mean - $axi_mean}]] ps ahead of clk after $chain_length chain buffers"
  }
  insert_buffer -buffer_cell $axi_chain_buffer -net [[[$block findBTerm axi_clk] getNet] getName] \
    -buffer_name axi_clk_delay -net_name axi_clk_delayed
  estimate_parasitics -placement
  incr chain_length
  set previous $axi_mean
  set axi_mean [mean_latency axi_clk $lib_corner_slow]
  set step [expr {$axi_mean - $previous}]
}
puts [format "Clock means at %s: clk %.1f ps, axi_clk %.1f ps, after %d chain buffers" \
  $lib_corner_slow $core_mean $axi_mean $chain_length]

# ----------------------------------------------------------------------------
# Scan enables of the clock gates, now that the tree has placed the gates
# ----------------------------------------------------------------------------

# Each gate's test enable joins the scan-enable segment buffer nearest to
# it, in leaves of at most scan_enable_leaf_fanout gates within
# scan_enable_leaf_span of each other.
source flow/scan_enable.tcl

set port_net [[$block findBTerm scan_en] getNet]
set scan_enable_net [[[[lindex [$port_net getITerms] 0] getInst] findITerm Y] getNet]
set segments {}
foreach inst [$block getInsts] {
  if {[string match scan_enable_segment_* [$inst getName]]} {
    lappend segments [list $inst {*}[$inst getLocation]]
  }
}
set segment_gates [dict create]
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isOutputSignal] || [string match scan_enable_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set best 1e18
  foreach segment $segments {
    lassign $segment segment_inst segment_x segment_y
    set distance [expr {abs($x - $segment_x) + abs($y - $segment_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $segment_inst
    }
  }
  dict lappend segment_gates $nearest [list $iterm $x $y]
}

$scan_enable_net setDoNotTouch 0
set gate_leaves 0
dict for {segment gates} $segment_gates {
  set segment_net [[$segment findITerm Y] getNet]
  $segment_net setDoNotTouch 0
  set span [expr {round($scan_enable_leaf_span * [$block getDbUnitsPerMicron])}]
  foreach group [leaf_groups $gates $scan_enable_leaf_fanout $span] {
    set leaf_name scan_enable_leaf_gate_$gate_leaves
    lassign [tree_buffer $scan_enable_leaf_buffer $leaf_name ${leaf_name}_net $group] leaf_input
    $leaf_input connect $segment_net
    set leaf [$block findInst $leaf_name]
    $leaf setDoNotTouch 1
    [[$leaf findITerm Y] getNet] setDoNotTouch 1
    incr gate_leaves
  }
  $segment_net setDoNotTouch 1
}
$scan_enable_net setDoNotTouch 1
puts "Scan enables of clock gates: [dict size $segment_gates] segments, $gate_leaves leaves"

# ----------------------------------------------------------------------------
# Scan chains in clock-leaf order
# ----------------------------------------------------------------------------

restitch_scan_chains $block $::env(STAGE_OUTPUT).chains

detailed_placement
check_placement

# ----------------------------------------------------------------------------
# Constraints again, with port budgets from the tree's mean arrival
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_latency
report_clock_skew
report_clock_skew -hold
report_design_area
report_worst_slack -max
report_tns
report_worst_slack -min

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
