source flow/settings.tcl
source flow/reports.tcl
source flow/tree.tcl
load_stage 8_route {SS FF}
set ::clock_tree_built 1
read_timing
open_spare_gates
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set report_dir $flow_dir/reports/eco
file mkdir $report_dir
set block [ord::get_db_block]
set database [ord::get_db]

# Pins of every signal net with their cells' footprints and places, to
# tell which nets an edit has touched. A change of threshold voltage keeps
# the footprint and the wires.
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      regsub {_(R|L|SL)$} [[$inst getMaster] getName] "" footprint
      lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation] \
        [$inst getOrient]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# The cell that drives the net of a pin.
proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set driver [$net getFirstOutput]
  return [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
}

# Slower forms of a clock cell, nearest first: smaller sizes at the same
# threshold voltage, which the ECO stage never changes on a clock cell.
proc slower_masters {name} {
  if {![regexp {^(BUF|ICG)x(\w+)_ASAP7_75t_(R|L|SL)$} $name -> kind size vt]} {
    return {}
  }
  set sizes [dict get {
    BUF {24 16f 12f 12 10 8 6f 5 4f 4 3 2}
    ICG {8DC 6p67DC 5p33DC 5 4DC 4 3 2p67DC 2 1}
  } $kind]
  set slower {}
  foreach smaller [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    lappend slower ${kind}x${smaller}_ASAP7_75t_$vt
  }
  return $slower
}

# Clock cells that the stage resizes, with the reason, for the run record.
set clock_changes {}
proc note_clock_change {inst before reason} {
  set after [[$inst getMaster] getName]
  if {$after ne $before} {
    lappend ::clock_changes [format "%s %s -> %s: %s" [$inst getName] $before $after $reason]
  }
}

# EXTRACTED PARASITICS
# The band and the slew limits are judged on the routed layout's own
# extraction, since the estimates read the tree a few ps off it.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/routed.spef
read_spef -corner ss $report_dir/routed.spef
read_spef -corner ff $report_dir/routed.spef
report_clock_latency_band $report_dir
file rename -force $report_dir/latency_band.txt $report_dir/latency_band_before.txt
report_clock_tree $report_dir/clock_tree_before.txt "routed, extracted, before the ECO"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_before.rpt
report_worst_slack -max -digits 1 > $report_dir/slack_before.rpt
report_worst_slack -min -digits 1 >> $report_dir/slack_before.rpt

# CELLS BEFORE THE EDITS
# Fill comes out first, since new and larger cells need its room.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [net_signatures]

# INSERTION DELAY BAND
# Each SRAM clock pin hangs alone on a leaf buffer or clock gate, which the
# tree stage sized until the pin arrived with the flops' median on its
# estimate. The extraction judges that again, and the leaf is sized anew
# only where the pin is more than the tolerance off the median.
set sinks [all_registers -clock core_clk -clock_pins]
foreach change [size_sram_leaves $sram_median_tolerance] {
  lassign $change leaf before reason
  note_clock_change $leaf $before $reason
}

set target [expr {[lindex $latency_band 1] - $latency_top_margin}]

# The tree stage aimed the early leaves latency_margin over the band's
# floor on its estimate. A leaf buffer or clock gate whose sinks the
# extraction still reads under the band itself is made slower, one size at
# a time at its own threshold voltage, until those sinks reach it or the
# latest sink would pass the target. Sinks inside the band are left alone.
set floor [lindex $latency_band 0]
set early [dict create]
foreach pin $sinks {
  if {[get_property $pin arrival_max_rise] < $floor} {
    set leaf [clock_driver [sta::sta_to_db_pin $pin]]
    if {[slower_masters [[$leaf getMaster] getName]] ne {}} {
      dict lappend early $leaf $pin
    }
  }
}
dict for {leaf pins} $early {
  set chosen [$leaf getMaster]
  set before [$chosen getName]
  foreach cell [slower_masters [$chosen getName]] {
    $leaf swapMaster [$database findMaster $cell]
    lassign [sink_arrivals core_clk] earliest latest
    if {$latest > $target} {
      break
    }
    set chosen [$leaf getMaster]
    set lowest 1e9
    foreach pin $pins {
      set lowest [expr {min($lowest, [get_property $pin arrival_max_rise])}]
    }
    if {$lowest >= $floor} {
      break
    }
  }
  $leaf swapMaster $chosen
  note_clock_change $leaf $before "drives [llength $pins] sinks under [format %.0f $floor] ps"
  puts [format "leaf %s on %s for %d early sinks" [$leaf getName] [$chosen getName] [llength $pins]]
}

# A buffer at the root then lifts every sink, if the top of the band
# leaves room for one.
set root_net [[$block findBTerm core_clk] getNet]
for {set step 0} {$step < 4} {incr step} {
  lassign [sink_arrivals core_clk] earliest latest
  if {$latest + $root_trim_least > $target} {
    break
  }
  set buffer [insert_buffer -net [$root_net getName] -buffer_cell [lindex $root_trim_cells 0] \
    -buffer_name clock_root_trim -net_name clock_root_trim]
  set best [lindex $root_trim_cells 0]
  set best_latest 1e9
  foreach cell $root_trim_cells {
    replace_cell $buffer $cell
    lassign [sink_arrivals core_clk] earliest latest
    if {($latest <= $target && ($best_latest > $target || $latest > $best_latest))
        || ($best_latest > $target && $latest < $best_latest)} {
      set best $cell
      set best_latest $latest
    }
  }
  replace_cell $buffer $best
  lappend clock_changes "[get_full_name $buffer] inserted as $best: lifts every sink, latest at [format %.1f $best_latest] ps"
  puts [format "root buffer %s, latest sink at %.1f ps" $best $best_latest]
}
lassign [sink_arrivals core_clk] earliest latest
puts [format "core_clk sinks at %.1f to %.1f ps after the edits" $earliest $latest]
set channel [open $report_dir/clock_cells_changed.txt w]
puts $channel "clock cells resized or inserted by the ECO stage: [llength $clock_changes]"
foreach line $clock_changes {
  puts $channel $line
}
close $channel

# SLEW
# Case analysis holds scan_en in both modes, and repair passes over
# constant nets, so it is lifted for the repair.
unset_case_analysis [get_ports scan_en]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical_scan_en.rpt
repair_design -slew_margin $eco_slew_margin
set_case_analysis 0 [get_ports scan_en]

# HOLD
repair_timing -hold -hold_margin $eco_hold_margin
report_worst_slack -max -digits 1

# LEGALIZATION
# Only new and resized cells may move, so the routed neighbours keep
# their wires.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# REROUTE
# The wires of every net whose pins were added, removed or moved are
# destroyed, and those nets are routed again around the rest.
set touched {}
dict for {name pins} [net_signatures] {
  if {[dict exists $signatures $name] && [dict get $signatures $name] ne $pins} {
    lappend touched [$block findNet $name]
  }
}
puts "ECO touches [llength $touched] nets"
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -verbose

# DETAILED ROUTE
# A pass that leaves violations in the crowded rows is followed by another
# with a new seed, after the nets at fault lose their wires.
for {set pass 0} {$pass < 3} {incr pass} {
  file delete -force $report_dir/drc.rpt
  detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64 -or_seed $pass
  set faulty [dict create]
  if {[file exists $report_dir/drc.rpt]} {
    set channel [open $report_dir/drc.rpt]
    while {[gets $channel line] >= 0} {
      foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
        dict set faulty $name 1
      }
    }
    close $channel
  }
  puts "routing pass $pass leaves violations on [dict size $faulty] nets"
  if {[dict size $faulty] == 0 || $pass == 2} {
    break
  }
  foreach name [dict keys $faulty] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $report_dir
report_wire_length -summary > $report_dir/wire_length.rpt

save_stage 9_eco
