# Clock arrival at every core_clk sink of one routed database, first on the
# placement estimate that the tree stage builds and judges with, then on the
# routed extraction, with the leaf that drives each sink. Writes one line per
# sink and a summary, for the offset between the two readings.
#   OFFSET_STAGE  routed database name in FLOW_BUILD (default 8_route)
#   OFFSET_SPEF   extraction of that database
#   OFFSET_OUT    output folder
source flow/settings.tcl
source flow/reports.tcl
set stage [expr {[info exists ::env(OFFSET_STAGE)] ? $::env(OFFSET_STAGE) : "8_route"}]
set spef $::env(OFFSET_SPEF)
set out $::env(OFFSET_OUT)
file mkdir $out
if {![file exists $spef]} {
  error "no extraction at $spef"
}
load_stage $stage
set ::clock_tree_built 1
read_timing
# With the extraction rules read, the estimate forecasts from them.
if {[info exists ::env(OFFSET_RULES)] && $::env(OFFSET_RULES) ne ""} {
  set_extraction_rules_file $::env(OFFSET_RULES)
}
# Spare flops behind their closed gate are timed with the gate open.
open_spare_gates
set block [ord::get_db_block]

proc leaf_of {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "no driver on the clock net of [get_full_name $pin]"
  }
  return [list $net [$driver getInst]]
}

# Routed length of a net's wire in um, or 0 without one.
proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# The path of clock cells from the root to a leaf, counted.
proc depth_of {inst} {
  set depth 0
  while {$inst ne "NULL"} {
    incr depth
    set master [[$inst getMaster] getName]
    set input [$inst findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set driver [[$input getNet] getFirstOutput]
    set inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  }
  return $depth
}

set sinks [all_registers -clock core_clk -clock_pins]
if {[llength $sinks] == 0} {
  error "no core_clk sinks"
}

estimate_parasitics -placement
set estimate [dict create]
foreach pin $sinks {
  dict set estimate [get_full_name $pin] [get_property $pin arrival_max_rise]
}

read_spef $spef
set channel [open $out/sinks.txt w]
puts $channel "# sink estimate extracted offset leaf leaf_cell fanout leaf_wire_um depth"
set offsets {}
foreach pin $sinks {
  set name [get_full_name $pin]
  set extracted [get_property $pin arrival_max_rise]
  set estimated [dict get $estimate $name]
  if {$extracted eq "" || $extracted eq "INF" || $estimated eq "" || $estimated eq "INF"} {
    error "no arrival at $name"
  }
  lassign [leaf_of $pin] net leaf
  set offset [expr {$extracted - $estimated}]
  lappend offsets [list $estimated $extracted $offset]
  puts $channel [format "%s %.1f %.1f %.1f %s %s %d %.1f %d" $name $estimated $extracted $offset [$leaf getName] \
    [[$leaf getMaster] getName] [expr {[llength [$net getITerms]] - 1}] [wire_length $net] [depth_of $leaf]]
}
close $channel

proc quantiles {values} {
  set values [lsort -real $values]
  set count [llength $values]
  return [list [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end]]
}
set summary [open $out/summary.txt w]
foreach {label index} {estimate 0 extracted 1 offset 2} {
  set values {}
  foreach row $offsets {
    lappend values [lindex $row $index]
  }
  lassign [quantiles $values] low median high
  set line [format "%-9s %d sinks: %.1f / %.1f / %.1f ps (earliest / median / latest)" $label [llength $values] \
    $low $median $high]
  puts $line
  puts $summary $line
}
close $summary
