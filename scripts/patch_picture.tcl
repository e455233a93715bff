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

# USED SPARES AND TOUCHED NETS
# Selection works only with the viewer running, so this script runs under -gui on the offscreen
# platform. The spares that the patch names are highlighted in the first colour and the nets that
# it touched in the second.
set channel [open $::env(PICTURE_PATCH)]
set spares {}
foreach line [split [read $channel] "\n"] {
  regsub {#.*} $line "" line
  foreach word [regexp -all -inline {\S+} $line] {
    if {[regexp {^(spare_x\d+y\d+_[a-z0-9]+)} $word -> name] && $name ni $spares} {
      lappend spares $name
    }
  }
}
close $channel
foreach name $spares {
  select -type Inst -name $name -highlight 0
}
set channel [open $::env(PICTURE_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel
foreach name $nets {
  if {![string match "spare_*_tie_*" $name]} {
    select -type Net -name $name -highlight 1
  }
}
puts "highlighted [llength $spares] spares and the touched nets of [llength $nets]"

# PICTURE
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 720}]
save_image -area $::env(PICTURE_AREA) -width $width \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
  error "no image written to $::env(PICTURE_PNG)"
}
