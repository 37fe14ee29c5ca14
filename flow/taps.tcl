# ============================================================================
# taps.tcl : Well taps and row end caps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $column_halo -halo_width_y $column_halo -row_min_width $row_min_width
global_connect

write_db  $::env(STAGE_OUTPUT).odb
write_def $::env(STAGE_OUTPUT).def
