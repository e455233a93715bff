source flow/settings.tcl
source flow/reports.tcl
load_stage 8_route {SS FF}
set ::clock_tree_built 1
read_timing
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

# The same clock cell at the next faster threshold voltage on the approved
# list, which has no SLVT clock gate.
proc faster_master {name} {
  if {[regexp {^(BUFx\w+_ASAP7_75t_)(R|L)$} $name -> stem vt]} {
    return $stem[dict get {R L L SL} $vt]
  }
  if {[regexp {^(ICGx\w+_ASAP7_75t_)R$} $name -> stem]} {
    return ${stem}L
  }
  return ""
}

# Slower forms of a clock cell, nearest first: the same footprint at a
# slower threshold voltage, then smaller sizes at RVT.
proc slower_masters {name} {
  if {![regexp {^(BUF|ICG)x(\w+)_ASAP7_75t_(R|L|SL)$} $name -> kind size vt]} {
    return {}
  }
  set slower {}
  foreach slower_vt [lrange {SL L R} [expr {[lsearch {SL L R} $vt] + 1}] end] {
    lappend slower ${kind}x${size}_ASAP7_75t_$slower_vt
  }
  set sizes [dict get {
    BUF {24 16f 12f 12 10 8 6f 5 4f 4 3 2}
    ICG {8DC 6p67DC 5p33DC 5 4DC 4 3 2p67DC 2 1}
  } $kind]
  foreach smaller [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    lappend slower ${kind}x${smaller}_ASAP7_75t_R
  }
  return $slower
}

# EXTRACTED PARASITICS
# Estimates put the clock 10 to 15 ps later than extraction does, so the
# band and the slew limits are judged on the extracted routed layout.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $report_dir/routed.spef
read_spef -corner ss $report_dir/routed.spef
read_spef -corner ff $report_dir/routed.spef
report_clock_latency_band $report_dir
file rename -force $report_dir/latency_band.txt $report_dir/latency_band_before.txt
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
# The routed tree spreads over about 35 ps, and the band is 30 wide. Each
# SRAM clock pin hangs alone on a leaf buffer below its clock gate, or on the
# gate itself, and need not arrive with the flops, so that cell is sized
# until the pin arrives with the flops' median.
set sinks [all_registers -clock core_clk -clock_pins]
set flop_arrivals {}
set sram_pins {}
foreach pin $sinks {
  set reference [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match fakeram* $reference]} {
    lappend sram_pins $pin
  } elseif {![string match ICG* $reference]} {
    lappend flop_arrivals [get_property $pin arrival_max_rise]
  }
}
set flop_arrivals [lsort -real $flop_arrivals]
set median [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
puts [format "flop median %.1f ps" $median]
foreach pin $sram_pins {
  set leaf [clock_driver [sta::sta_to_db_pin $pin]]
  set gated [string match ICG* [[$leaf getMaster] getName]]
  set output [$leaf findITerm [expr {$gated ? "GCLK" : "Y"}]]
  if {[llength [[$output getNet] getITerms]] != 2} {
    puts "[get_full_name $pin] shares its leaf [$leaf getName], left as it is"
    continue
  }
  set best [$leaf getMaster]
  set best_error 1e9
  foreach cell [expr {$gated ? $sram_gate_cells : $sram_leaf_cells}] {
    $leaf swapMaster [$database findMaster $cell]
    set error [expr {abs([get_property $pin arrival_max_rise] - $median)}]
    if {$error < $best_error} {
      set best [$leaf getMaster]
      set best_error $error
    }
  }
  $leaf swapMaster $best
  puts [format "%s on %s at %.1f ps" [get_full_name $pin] [$best getName] [get_property $pin arrival_max_rise]]
}

# The clock buffers that drive the latest sinks, or the gates in front of
# them, move to a faster threshold voltage. The footprint stays, and so do
# the wires.
set target [expr {[lindex $latency_band 1] - $latency_top_margin}]
for {set round 0} {$round < 6} {incr round} {
  lassign [sink_arrivals core_clk] earliest latest
  puts [format "core_clk sinks at %.1f to %.1f ps" $earliest $latest]
  if {$latest <= $target} {
    break
  }
  set faster [dict create]
  foreach pin $sinks {
    if {[get_property $pin arrival_max_rise] <= $target} {
      continue
    }
    set driver [clock_driver [sta::sta_to_db_pin $pin]]
    while {$driver ne "NULL"} {
      set master [faster_master [[$driver getMaster] getName]]
      if {$master ne ""} {
        dict set faster $driver $master
        break
      }
      set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
      set driver [expr {$input eq "NULL" ? "NULL" : [clock_driver $input]}]
    }
  }
  if {[dict size $faster] == 0} {
    break
  }
  dict for {driver master} $faster {
    $driver swapMaster [$database findMaster $master]
  }
  puts "round $round: [dict size $faster] clock cells to a faster threshold voltage"
}

# The leaf buffers and clock gates that drive sinks below the band's
# margin are made slower, one step at a time, until those sinks reach it or
# the latest sink would pass the top.
set floor [expr {[lindex $latency_band 0] + $latency_margin}]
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
  puts [format "root buffer %s, latest sink at %.1f ps" $best $best_latest]
}
lassign [sink_arrivals core_clk] earliest latest
puts [format "core_clk sinks at %.1f to %.1f ps after the edits" $earliest $latest]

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
