source flow/settings.tcl

# LAYOUT
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*.lef]] {
  read_lef $lef
}
foreach macro $macro_masters {
  read_lef $kit_dir/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# PICTURE
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 800}]
set power [expr {[info exists ::env(PICTURE_POWER)] && $::env(PICTURE_POWER)}]
save_image -width $width \
  -display_option [list Nets/Power $power] \
  -display_option [list Nets/Ground $power] \
  $::env(PICTURE_PNG)
