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

# SPARE CELLS
# Selection works only with the viewer running, so this script runs under
# -gui on the offscreen platform.
set spares [select -type Inst -name "spare_x*" -highlight 0]
if {$spares == 0} {
  error "no spare_x* instance in $::env(PICTURE_DEF)"
}
puts "spare instances highlighted: $spares"

# PICTURE
# The running viewer writes no image unless the area is given.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
  [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 720}]
save_image -area $area -width $width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no image written to $::env(PICTURE_PNG)"
}
