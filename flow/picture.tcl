# ============================================================================
# picture.tcl : Layout picture of a stage's DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavor $vt_flavors {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform_dir/lef/${sram_master}.lef
read_def $::env(PICTURE_DEF)

# Without the viewer's window the display controls have no effect, so the
# picture shows every layer
save_image -width 1600 $::env(PICTURE_FILE)
