# ============================================================================
# scan_enable.tcl : Buffer of the scan-enable tree, at its loads' centre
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

