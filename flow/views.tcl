# ============================================================================
# views.tcl : Hand-off views of the routed block
# ============================================================================

# VIEW_KIND picks the view. Timing models are written one corner a session,
# because with several corners loaded the fast model takes the slow clock to
# output and hides hold misses at the level above. The constraints are read
# without their driving cells, which the model would otherwise count into
# every arc.

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $thread_count

set view_kind $::env(VIEW_KIND)
set view_dir  $::env(VIEW_DIR)
file mkdir $view_dir

# Libraries of one corner
set corner [expr {[info exists ::env(VIEW_CORNER)] ? $::env(VIEW_CORNER) : $lib_corner_slow}]
foreach flavor $vt_flavors {
  foreach group {AO INVBUF OA SIMPLE} {
    foreach file [glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_*.lib*] {
      read_liberty $file
    }
  }
  read_liberty [glob $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavor}VT_${corner}_nldm_*.lib]
}
read_liberty $platform_dir/lib/NLDM/${sram_master}.lib

read_db $::env(VIEW_INPUT)

# Layout views
if {$view_kind eq "layout"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/${design_top}.lef
  write_verilog $view_dir/${design_top}.v
  set_extraction_rules_file $platform_dir/rcx_patterns.rules
  extract_parasitics
  write_spef $view_dir/${design_top}.spef
  exit
}

# Timing model of one corner, from the extracted parasitics
if {$view_kind eq "timing"} {
  set constraints [open $::env(SDC_FILE)]
  set text [read $constraints]
  close $constraints
  set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*set_driving_cell}]
  set view_sdc $view_dir/${design_top}_$corner.sdc
  set handle [open $view_sdc w]
  puts $handle [join $lines "\n"]
  close $handle

  set ::clock_tree_built 1
  read_sdc $view_sdc
  set_propagated_clock [all_clocks]
  read_spef $view_dir/${design_top}.spef
  write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $view_dir/${design_top}_$corner.lib
  exit
}

error "VIEW_KIND is $view_kind, not layout or timing"
