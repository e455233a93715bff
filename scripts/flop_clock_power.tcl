# Splits each register's and clock gate's internal power into the part spent at its clock pin and
# the rest, on a routed layout with the workload's pin activities (openroad, typical corner).
# The whole-instance power is computed with every pin's activity as simulated; the clock-pin part
# with the activities of the register's and gate's other pins set to zero, so that only the
# clock pin's own edges remain. Writes one line per register and gate:
#   instance cell internal_w clock_pin_internal_w
# Environment: POWER_LIBS (list), POWER_ODB, POWER_SPEF, POWER_SDC, POWER_ACTIVITY, POWER_OUT.
foreach name {POWER_LIBS POWER_ODB POWER_SPEF POWER_SDC POWER_ACTIVITY POWER_OUT} {
  if {![info exists ::env($name)]} {
    puts "Error: $name is not set"
    exit 1
  }
}
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $::env(POWER_ODB)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(POWER_SPEF)] 1]
read_spef $::env(POWER_SPEF)
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $::env(POWER_SDC)
namespace eval ::so {}
source $::env(POWER_ACTIVITY)

set scene [sta::cmd_scene]
set sequential {}
foreach inst [sta::network_leaf_instances] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(SDF|DFF|ICG)} $cell]} {
    lappend sequential $inst
  }
}
if {[llength $sequential] == 0} {
  puts "Error: no register or clock gate found"
  exit 1
}

set whole [dict create]
foreach inst $sequential {
  dict set whole $inst [lindex [sta::instance_power $inst $scene] 0]
}

# Only the clock pin keeps its activity.
foreach inst $sequential {
  foreach pin [get_pins -of_objects $inst] {
    if {[$pin is_pwr_gnd]} continue
    set port [get_property $pin lib_pin_name]
    if {$port ne "CLK"} {
      sta::set_power_pin_activity $pin 0 0
    }
  }
}

set out [open $::env(POWER_OUT) w]
puts $out "instance\tcell\tinternal_w\tclock_pin_internal_w"
foreach inst $sequential {
  set clock_part [lindex [sta::instance_power $inst $scene] 0]
  puts $out [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [dict get $whole $inst] $clock_part] \t]
}
close $out
puts "REGISTERS AND GATES [llength $sequential]"
