# CLOCK SUMMARY
proc clock_slack {clock report_dir} {
  set report $report_dir/endpoints_$clock.rpt
  report_checks -path_delay max -path_group $clock -format end \
    -group_path_count 1000000 -endpoint_path_count 1 > $report
  set worst ""
  set total 0.0
  set failing 0
  set channel [open $report]
  while {[gets $channel line] >= 0} {
    if {[regexp {\s(-?[\d.]+)\s+\((MET|VIOLATED)\)$} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr failing
      }
    }
  }
  close $channel
  return [list $worst $total $failing]
}

proc report_stage_timing {report_dir} {
  set summary [open $report_dir/summary.txt w]
  foreach clock {core_clk hclk} {
    lassign [clock_slack $clock $report_dir] worst total failing
    if {$worst eq ""} {
      error "no timed endpoints on $clock"
    }
    set line [format "%-9s WNS %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock $worst $total $failing]
    puts $line
    puts $summary $line
  }
  set area [expr {[rsz::design_area] * 1e12}]
  set line [format "design area %.1f um2, utilization %.1f%%" $area [expr {100.0 * [rsz::utilization]}]]
  puts $line
  puts $summary $line
  close $summary

  foreach clock {core_clk hclk} {
    report_checks -path_delay max -path_group $clock -group_path_count 3 -fields {slew cap fanout} \
      -digits 1 > $report_dir/worst_setup_$clock.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt
  report_design_area > $report_dir/area.rpt
}

# CLOCK LATENCY
# Late arrival at every register and SRAM clock pin of a clock, at the slow corner.
proc sink_arrivals {clock} {
  set earliest 1e9
  set latest -1e9
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    set earliest [expr {min($earliest, $arrival)}]
    set latest [expr {max($latest, $arrival)}]
  }
  return [list $earliest $latest]
}

# The clock trees at one step: sinks of core_clk (earliest, median,
# latest), clock buffers and inverters by cell and threshold voltage, and
# the wire of the clock nets, routed where a net has a wire and as the half
# perimeter of its pins elsewhere.
proc report_clock_tree {report_file {label ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set arrivals {}
  set unclocked 0
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        incr unclocked
      } else {
        lappend arrivals $arrival
      }
    }
  }
  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  if {$count == 0} {
    error "no core_clk sinks"
  }
  # The clock nets, walked from the clock ports through buffers, inverters and clock gates.
  set cells [dict create]
  set gates 0
  set routed 0.0
  set estimated 0.0
  set queue {}
  foreach port {core_clk hclk} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set routed [expr {$routed + [$wire getLength] / double($dbu)}]
    } else {
      set box [$net getTermBBox]
      set estimated [expr {$estimated + ([$box getDX] + [$box getDY]) / double($dbu)}]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        dict incr cells $master
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr gates
        lappend queue [[$inst findITerm GCLK] getNet]
      }
    }
  }
  set nets [dict size $seen]
  set channel [open $report_file w]
  puts $channel "clock tree $label"
  puts $channel [format "core_clk sinks %d: earliest %.1f, median %.1f, latest %.1f ps; %d without an arrival" \
    $count [lindex $arrivals 0] [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals end] $unclocked]
  set by_vt [dict create]
  foreach master [lsort [dict keys $cells]] {
    puts $channel [format "  %-22s %5d" $master [dict get $cells $master]]
    regexp {_(R|L|SL)$} $master -> vt
    dict incr by_vt $vt [dict get $cells $master]
  }
  puts $channel "buffers and inverters by threshold voltage: $by_vt; clock gates $gates"
  puts $channel [format "clock nets %d, wire %.0f um routed and %.0f um unrouted (half perimeter)" $nets \
    $routed $estimated]
  close $channel
  set channel [open $report_file]
  puts [read $channel]
  close $channel
}

proc report_clock_latency_band {report_dir} {
  set channel [open $report_dir/latency_band.txt w]
  foreach clock {core_clk hclk} {
    lassign [sink_arrivals $clock] earliest latest
    set line [format "%-9s late arrival at sinks %.1f to %.1f ps" $clock $earliest $latest]
    puts $line
    puts $channel $line
  }
  puts $channel "core_clk band [join $::latency_band { to }] ps"
  foreach pin [get_pins -quiet -hierarchical */clk] {
    set line [format "  %s %.1f ps" [get_full_name $pin] [get_property $pin arrival_max_rise]]
    puts $channel $line
  }
  close $channel
  report_clock_latency -clock core_clk -corner ss -digits 1 > $report_dir/latency_core_clk.rpt
  report_clock_latency -clock hclk -corner ss -digits 1 > $report_dir/latency_hclk.rpt
  report_clock_skew -corner ss -digits 1 > $report_dir/skew.rpt
}

# MAPS
# Cell density in square bins, and routing use over capacity per global
# routing cell summed over the signal layers, both as plain grids for the
# picture script.
proc write_maps {report_dir {bin 4.32}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set columns [expr {int(ceil([$die xMax] / double($dbu) / $bin))}]
  set rows [expr {int(ceil([$die yMax] / double($dbu) / $bin))}]
  set area [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2.0 / $dbu / $bin)}]
    dict incr area "$row,$column" [expr {[$master getWidth] * [$master getHeight]}]
  }
  set channel [open $report_dir/density.grid w]
  puts $channel "bin $bin"
  for {set row 0} {$row < $rows} {incr row} {
    set values {}
    for {set column 0} {$column < $columns} {incr column} {
      set used [expr {[dict exists $area "$row,$column"] ? [dict get $area "$row,$column"] : 0}]
      lappend values [format %.3f [expr {$used / double($dbu * $dbu) / ($bin * $bin)}]]
    }
    puts $channel [join $values " "]
  }
  close $channel

  set grid [$block getGCellGrid]
  set lower {}
  set upper {}
  foreach name {M2 M3 M4} {
    lappend lower [[ord::get_db_tech] findLayer $name]
  }
  foreach name {M5 M6 M7} {
    lappend upper [[ord::get_db_tech] findLayer $name]
  }
  set xs [$grid getGridX]
  set ys [$grid getGridY]

  # Over a macro only the layers above its obstruction count.
  set covered [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    for {set y 0} {$y < [llength $ys]} {incr y} {
      if {[lindex $ys $y] < [$box yMin] || [lindex $ys $y] >= [$box yMax]} {
        continue
      }
      for {set x 0} {$x < [llength $xs]} {incr x} {
        if {[lindex $xs $x] >= [$box xMin] && [lindex $xs $x] < [$box xMax]} {
          dict set covered "$x,$y" 1
        }
      }
    }
  }

  set channel [open $report_dir/congestion.grid w]
  puts $channel "gcell [expr {([lindex $xs 1] - [lindex $xs 0]) / double($dbu)}]"
  for {set y 0} {$y < [llength $ys]} {incr y} {
    set values {}
    for {set x 0} {$x < [llength $xs]} {incr x} {
      set layers [expr {[dict exists $covered "$x,$y"] ? $upper : [concat $lower $upper]}]
      set usage 0.0
      set capacity 0.0
      foreach layer $layers {
        set usage [expr {$usage + [$grid getUsage $layer $x $y]}]
        set capacity [expr {$capacity + [$grid getCapacity $layer $x $y]}]
      }
      lappend values [format %.3f [expr {$capacity > 0 ? $usage / $capacity : 0}]]
    }
    puts $channel [join $values " "]
  }
  close $channel
}
