set mode $::env(MODE)
set corner $::env(CORNER)
set side [expr {$corner eq "ss" ? "-max" : "-min"}]

# DESIGN
foreach lib $::env(CELLS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tjd
read_spef $::env(SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set dump $::env(OUT).timer
write_sdc -no_timestamp $dump

# REFERENCE ARRIVALS
# A port delay with a reference pin counts from that register's clock arrival as timed, derate
# included. Setup takes the late arrival and hold the early one.
proc reference_arrival {pin clock} {
  global arrival side
  if {![info exists arrival($pin)]} {
    with_output_to_variable report [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $report -> early late]} {
      error "no rising $clock arrival at $pin: $report"
    }
    set arrival($pin) [expr {$side eq "-max" ? max($early, $late) : min($early, $late)}]
  }
  return $arrival($pin)
}

# PLAIN PORT DELAYS
# Counted from the clock port, an input delay grows by the reference arrival and an output delay
# shrinks by it. The other corner's session writes the delays of the other side.
proc plain_delay {line} {
  global side
  set pattern {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] (.*)-reference_pin \[get_pins \{([^\}]*)\}\] (.*)$}
  if {![regexp $pattern $line -> kind delay clock options pin ports]} {
    return $line
  }
  set sides [lsearch -all -inline -regexp $options {^-(max|min)$}]
  if {[llength $sides] && $side ni $sides} {
    return ""
  }
  set options [lsearch -all -inline -not -regexp $options {^-(max|min)$}]
  set sign [expr {$kind eq "input" ? 1 : -1}]
  set value [expr {$delay + $sign * [reference_arrival $pin $clock]}]
  return [format "set_%s_delay %.1f -clock \[get_clocks {%s}\] %s %s %s" $kind $value $clock $side $options $ports]
}

set input [open $dump]
set body {}
while {[gets $input line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  regsub { -library \S+} $line {} line
  set line [plain_delay $line]
  if {[string match "*-reference_pin*" $line]} {
    error "port delay left with a reference pin: $line"
  }
  if {$line ne ""} {
    lappend body $line
  }
}
close $input

set output [open $::env(OUT) w]
foreach clock [lsort [lmap clock [get_clocks *] {get_name $clock}]] {
  puts $output [format "# Mean arrival of %s at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock]]
}
foreach pin [lsort [array names arrival]] {
  puts $output [format "# Reference %s %s at %s: %.1f ps" $pin [expr {$side eq "-max" ? "late" : "early"}] $corner $arrival($pin)]
}
puts $output [join $body \n]
close $output
