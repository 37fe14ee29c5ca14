# ============================================================================
# pins_frozen.tcl : Signal pins placed as in the released layout
# ============================================================================

# The revision is a drop-in for release 1.0, so every signal pin keeps the
# layer, shape and place that it has in the late change's routed layout
# (FROZEN_DEF). The pin placer would choose other places from the revision's
# own netlist.

source flow/setup.tcl
source [file join [file dirname [info script]] settings.tcl]

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]

# Signal pins of the frozen DEF: name, layer, box relative to the place, place
set frozen [dict create]
set channel [open $::env(FROZEN_DEF)]
set in_pins 0
set name ""
while {[gets $channel line] >= 0} {
  if {[regexp {^PINS } $line]} {
    set in_pins 1
    continue
  }
  if {!$in_pins} {
    continue
  }
  if {[regexp {^END PINS} $line]} {
    break
  }
  if {[regexp {^\s*- (\S+) \+ NET} $line -> pin]} {
    set name [expr {[string match {*+ SPECIAL*} $line] ? "" : $pin}]
    set shape {}
  } elseif {$name ne "" && [regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shape $layer $x0 $y0 $x1 $y1
  } elseif {$name ne "" && [regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N" || [llength $shape] != 5} {
      error "Frozen pin $name: [expr {[llength $shape] / 5}] shapes, orientation $orient"
    }
    dict set frozen $name [list {*}$shape $x $y $status]
  }
}
close $channel
if {[dict size $frozen] == 0} {
  error "No signal pins in $::env(FROZEN_DEF)"
}

# Every signal port takes its frozen pin, and no frozen pin is left over
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $frozen $name]} {
    error "Port $name has no pin in the frozen layout"
  }
  lassign [dict get $frozen $name] layer_name x0 y0 x1 y1 x y status
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer_name] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus [dict get {PLACED PLACED FIXED FIRM} $status]
  dict unset frozen $name
  incr placed
}
if {[dict size $frozen]} {
  error "Frozen pins without a port: [dict keys $frozen]"
}
puts "Pins placed as in the frozen layout: $placed"

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
