# ============================================================================
# check_cells.tcl : Threshold-voltage share and clock-gated register share
# ============================================================================

# Targets of the specification
set slvt_share_limit      0.28
set gated_share_floor     0.85
set sram_master           fakeregfile_64x64

set failures 0
set passes   0

proc result {item ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts [format "PASS %-24s %s" $item $detail]
  } else {
    incr failures
    puts [format "FAIL %-24s %s" $item $detail]
  }
}

# Physical cells carry no function and are left out of every share
proc is_physical {master} {
  set name [$master getName]
  return [expr {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}
                || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]}]
}

proc is_register {master} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]
}

proc is_clock_gate {master} {
  return [string match ICG* [$master getName]]
}

proc is_repeater {master} {
  return [regexp {^(BUF|INV|CKINV|HB)} [$master getName]]
}

# Driver of a register's clock, followed back through buffers and inverters
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unconnected
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      if {[llength [$net getBTerms]] > 0} {
        return port
      }
      return undriven
    }
    set master [[$driver getInst] getMaster]
    if {[is_clock_gate $master]} {
      return gate
    }
    if {![is_repeater $master]} {
      return [$master getName]
    }
    set iterm ""
    foreach candidate [[$driver getInst] getITerms] {
      if {[$candidate isInputSignal]} {
        set iterm $candidate
        break
      }
    }
    if {$iterm eq ""} {
      return undriven
    }
  }
  return too_deep
}

proc run_checks {} {
  global env slvt_share_limit gated_share_floor sram_master

  set platform_dir $env(PLATFORM_DIR)
  foreach lef [list $platform_dir/lef/asap7_tech_1x_201209.lef \
                    {*}[lmap flavor {R L SL} {string cat $platform_dir/lef/asap7sc7p5t_28_ ${flavor} _1x_220121a.lef}] \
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

  # --------------------------------------------------------------------------
  # Threshold-voltage share of the logic cells
  # --------------------------------------------------------------------------

  set counts [dict create R 0 L 0 SL 0]
  set logic_cells 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    incr logic_cells
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor]} {
      dict incr counts $flavor
    } else {
      lappend unknown [$master getName]
    }
  }
  if {$logic_cells == 0} {
    error "no logic cells in $env(CHECK_DEF)"
  }
  if {[llength $unknown] > 0} {
    error "cells of no known threshold flavor: [lsort -unique $unknown]"
  }
  set slvt_share [expr {[dict get $counts SL] / double($logic_cells)}]
  result slvt_share [expr {$slvt_share <= $slvt_share_limit}] \
    [format "%d of %d cells SLVT: %.2f%% (limit %.0f%%); LVT %d, RVT %d" \
       [dict get $counts SL] $logic_cells [expr {100 * $slvt_share}] [expr {100 * $slvt_share_limit}] \
       [dict get $counts L] [dict get $counts R]]

  # --------------------------------------------------------------------------
  # Registers behind a clock gate
  # --------------------------------------------------------------------------

  set sources [dict create]
  set registers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![is_register $master]} {
      continue
    }
    set clock_pin ""
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getName] eq "CLK"} {
        set clock_pin $iterm
      }
    }
    if {$clock_pin eq ""} {
      error "register [$inst getName] has no CLK pin"
    }
    incr registers
    dict incr sources [clock_source $clock_pin]
  }
  if {$registers == 0} {
    error "no registers in $env(CHECK_DEF)"
  }
  set gated [expr {[dict exists $sources gate] ? [dict get $sources gate] : 0}]
  set gated_share [expr {$gated / double($registers)}]
  set other [dict remove $sources gate port]
  result clock_gated_share [expr {$gated_share >= $gated_share_floor}] \
    [format "%d of %d registers behind a clock gate: %.2f%% (floor %.0f%%)" \
       $gated $registers [expr {100 * $gated_share}] [expr {100 * $gated_share_floor}]]
  result clock_sources [expr {[dict size $other] == 0}] \
    "register clocks from: $sources"
}

if {[catch run_checks message]} {
  puts "FAIL check_error               $message"
  incr failures
}
puts "cell check: $passes passed, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
