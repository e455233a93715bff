source flow/settings.tcl
load_stage 1_floorplan

# SCAN FLOP SWAP
# Each DFFHQNx<n> becomes the SDFHx<n> of its own threshold voltage. Both
# store the inverse of D on QN, so the function is unchanged, and in shift
# every chain link inverts. SI stays open until the chains are stitched by
# location after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net in the netlist"
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_([RL])$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend connections $pin $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops"

# Flops without a scan twin would break the chains.
set left {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match SDFH* $master] && ![string match ICG* $master]} {
    lappend left "[$inst getName] ($master)"
  }
}
if {[llength $left] > 0} {
  error "sequential cells without a scan twin: [join [lrange $left 0 9] {, }]"
}

save_stage 2_scan_swap
