# ============================================================================
# setup.tcl : Libraries, design and constraints for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

# Libraries at the slow corner for setup and the fast one for hold; the SRAM
# has a typical view only, which serves both
define_corners $lib_corner_slow $lib_corner_fast
foreach corner [list $lib_corner_slow $lib_corner_fast] {
  foreach flavor $vt_flavors {
    foreach group {AO INVBUF OA SIMPLE} {
      foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
        read_liberty -corner $corner $file
      }
    }
    read_liberty -corner $corner [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_*.lib]
  }
  foreach file [glob $platform_dir/lib/NLDM/${driver_library}_${corner}_nldm_*.lib*] {
    read_liberty -corner $corner $file
  }
  read_liberty -corner $corner $platform_dir/lib/NLDM/${sram_master}.lib
}

# Design: the netlist at the first stage, else the previous stage's database
if {[file extension $::env(STAGE_INPUT)] eq ".odb"} {
  read_db $::env(STAGE_INPUT)
} else {
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavor $vt_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/${sram_master}.lef
  read_verilog $::env(STAGE_INPUT)
  link_design $design_top
}

# Port budgets count from the tree's mean arrival once a stage sets
# clock_tree_built before this file
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
read_sdc $::env(SDC_FILE)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
