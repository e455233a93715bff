source flow/handoff.tcl
set mode $::env(MODE)
set mode_sdc $::env(MODE_SDC)
load_layout {SS FF}

# PARASITICS
read_spef -corner ss $handoff_dir/tjd_ss.spef
read_spef -corner ff $handoff_dir/tjd_ff.spef

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $mode_sdc
set dump $handoff_dir/sdc/$mode.timer.sdc
file mkdir [file dirname $dump]
write_sdc -no_timestamp $dump

# MEAN CLOCK ARRIVALS
# Setup binds at the slow corner and hold at the fast one, so the -max delays take the slow
# corner's mean arrival and the -min delays the fast corner's.
foreach clock [get_clocks *] {
  set name [get_name $clock]
  set arrival($name,-max) [mean_clock_arrival $name ss]
  set arrival($name,-min) [mean_clock_arrival $name ff]
}

# PLAIN PORT DELAYS
# An input delay with a reference pin counts from that register's clock arrival. Counted from the
# clock port, it grows by the arrival, and an output delay shrinks by it.
proc plain_delay {line} {
  global arrival
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{[^\}]*\}\] (.*)$}
  if {![regexp $pattern $line -> kind delay clock options ports]} {
    return $line
  }
  set sign [expr {$kind eq "input" ? 1 : -1}]
  set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
  set lines {}
  foreach side $sides {
    set value [expr {$delay + $sign * $arrival($clock,$side)}]
    lappend lines [format "set_%s_delay %.1f -clock \[get_clocks {%s}\] %s %s %s" $kind $value $clock $side $options $ports]
  }
  return [join $lines \n]
}

set input [open $dump]
set output [open $handoff_dir/tjd_$mode.sdc w]
puts $output "# Generated from $mode_sdc on the routed layout by flow/handoff/sdc.tcl."
foreach clock [lsort [array names arrival *,-max]] {
  set name [lindex [split $clock ,] 0]
  puts $output [format "# Mean arrival of %s: %.1f ps slow, %.1f ps fast" $name $arrival($name,-max) $arrival($name,-min)]
}
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  set line [plain_delay $line]
  if {[string match "*-reference_pin*" $line]} {
    error "port delay left with a reference pin: $line"
  }
  puts $output $line
}
close $input
close $output
