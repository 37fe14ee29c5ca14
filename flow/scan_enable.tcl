# ============================================================================
# scan_enable.tcl : Leaves and buffers of the scan-enable tree
# ============================================================================

# A buffer at the centre of its loads, driving them on a net of its own. The
# loads are triples of pin and centre.
proc tree_buffer {master name net_name loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block $net_name]
  set x_sum 0.0
  set y_sum 0.0
  foreach load $loads {
    lassign $load iterm x y
    $iterm disconnect
    $iterm connect $net
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  [$buffer findITerm Y] connect $net
  set x [expr {round($x_sum / [llength $loads])}]
  set y [expr {round($y_sum / [llength $loads])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return [list [$buffer findITerm A] $x $y]
}


# Loads in groups of at most fanout neighbours: taken in order of x, a group
# ends when it is full or the next load lies more than span away from its
# first one in x or y. A row of loads with a gap, such as the keep-out,
# then never shares a leaf across the gap.
proc leaf_groups {loads fanout span} {
  set groups {}
  set group {}
  foreach load [lsort -integer -index 1 $loads] {
    lassign $load iterm x y
    if {[llength $group]} {
      lassign [lindex $group 0] first_iterm first_x first_y
      if {[llength $group] >= $fanout || $x - $first_x > $span || abs($y - $first_y) > $span} {
        lappend groups $group
        set group {}
      }
    }
    lappend group $load
  }
  if {[llength $group]} {
    lappend groups $group
  }
  return $groups
}
