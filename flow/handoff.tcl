source flow/settings.tcl

set handoff_dir [expr {[info exists ::env(HANDOFF_DIR)] ? $::env(HANDOFF_DIR) : "build/handoff"}]
set layout_def [expr {[info exists ::env(HANDOFF_DEF)] ? $::env(HANDOFF_DEF) : "$flow_dir/final/tjd.def"}]
file mkdir $handoff_dir

proc load_layout {corners} {
  global layout_def
  read_kit $corners
  read_def $layout_def
}
