# ROOT DELAY
# The equalizer and the ECC front end are clocked at the cap, so the tree is
# delayed at its root until its latest sink nears the band's target, as the
# estimate sees it. Each step inserts one buffer and keeps the size that
# brings the latest sink nearest the target without passing it; none is
# inserted where the smallest would pass it. The buffers stand beside the
# tree's root buffer, in front of it, and not at the pin: the long wire from
# the pin to the root is then driven by the pin's driver, whose delay the
# estimate reads as the extraction does, where a small delay buffer driving
# that wire read 3.3 ps slow (run record "Clock trees of release 2.1").
proc delay_clock_root {estimate} {
  global latency_band latency_top_margin root_delay_cells
  set target [expr {[lindex $latency_band 1] - $latency_top_margin}]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set root_net [[$block findBTerm core_clk] getNet]
  for {set step 0} {$step < 8} {incr step} {
    lassign [sink_arrivals core_clk] earliest latest
    puts [format "core_clk sinks at %.1f to %.1f ps" $earliest $latest]
    # The cell that the pin's net drives: the tree's root buffer, or the
    # last delay buffer put in front of it.
    set loads {}
    foreach iterm [$root_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      error "core_clk drives [llength $loads] pins, not the tree's root alone"
    }
    set head [[lindex $loads 0] getInst]
    set location [$head getLocation]
    set buffer [insert_buffer -load_pins [list [sta::find_pin [$head getName]/A]] \
      -buffer_cell [lindex $root_delay_cells 0] \
      -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
      -buffer_name clock_root_delay -net_name clock_root_delay]
    estimate_parasitics $estimate
    set best ""
    set best_latest -1e9
    foreach cell $root_delay_cells {
      replace_cell $buffer $cell
      lassign [sink_arrivals core_clk] earliest latest
      if {$latest <= $target && $latest > $best_latest} {
        set best $cell
        set best_latest $latest
      }
    }
    if {$best eq ""} {
      remove_buffers [list $buffer]
      estimate_parasitics $estimate
      break
    }
    replace_cell $buffer $best
    estimate_parasitics $estimate
    puts [format "root delay %s, latest sink at %.1f ps" $best $best_latest]
  }
  trim_clock_root
}

# A buffer's delay comes in steps of 20 ps or more, so the last two root
# delay buffers and the tree's own root buffer are then sized together, to
# the sizes that bring the latest sink nearest the target without passing
# it. All three stay where they are, and so do their wires.
proc trim_clock_root {} {
  global latency_band latency_top_margin root_delay_cells tree_root_cells
  set target [expr {[lindex $latency_band 1] - $latency_top_margin}]
  set block [ord::get_db_block]
  set database [ord::get_db]
  # The buffers from the pin down, while each drives a single buffer.
  set trunk {}
  set net [[$block findBTerm core_clk] getNet]
  while {[llength $trunk] < 12} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    lappend trunk $inst
    set net [[$inst findITerm Y] getNet]
  }
  set delays {}
  set root ""
  foreach inst $trunk {
    if {[string match clock_root_delay* [$inst getName]]} {
      lappend delays $inst
    } elseif {$root eq ""} {
      set root $inst
    }
  }
  if {[llength $delays] == 0 || $root eq ""} {
    return
  }
  set delays [lrange $delays end-1 end]
  set cells [list $root_delay_cells]
  if {[llength $delays] == 2} {
    lappend cells $root_delay_cells
  }
  set insts [concat $delays [list $root]]
  lappend cells $tree_root_cells
  set best {}
  foreach inst $insts {
    lappend best [[$inst getMaster] getName]
  }
  lassign [sink_arrivals core_clk] earliest best_latest
  # Every combination of sizes.
  set combinations {{}}
  foreach choices $cells {
    set longer {}
    foreach combination $combinations {
      foreach cell $choices {
        lappend longer [concat $combination [list $cell]]
      }
    }
    set combinations $longer
  }
  foreach combination $combinations {
    foreach inst $insts cell $combination {
      $inst swapMaster [$database findMaster $cell]
    }
    lassign [sink_arrivals core_clk] earliest latest
    if {$latest <= $target && ($best_latest > $target || $latest > $best_latest)} {
      set best $combination
      set best_latest $latest
    }
  }
  set line "root trim:"
  foreach inst $insts cell $best {
    $inst swapMaster [$database findMaster $cell]
    append line " [$inst getName] $cell,"
  }
  puts [format "%s latest sink at %.1f ps" $line $best_latest]
}

# Smaller forms of a clock cell at its own threshold voltage, nearest first.
proc smaller_clock_cells {name} {
  if {![regexp {^(BUF|ICG)x(\w+)_ASAP7_75t_(R|L|SL)$} $name -> kind size vt]} {
    return {}
  }
  set sizes [dict get {
    BUF {24 16f 12f 12 10 8 6f 5 4f 4 3 2}
    ICG {8DC 6p67DC 5p33DC 5 4DC 4 3 2p67DC 2 1}
  } $kind]
  set smaller {}
  foreach size [lrange $sizes [expr {[lsearch $sizes $size] + 1}] end] {
    lappend smaller ${kind}x${size}_ASAP7_75t_$vt
  }
  return $smaller
}

# Larger forms of a clock cell at its own threshold voltage, nearest first.
proc larger_clock_cells {name} {
  if {![regexp {^(BUF|ICG)x(\w+)_ASAP7_75t_(R|L|SL)$} $name -> kind size vt]} {
    return {}
  }
  set sizes [dict get {
    BUF {24 16f 12f 12 10 8 6f 5 4f 4 3 2}
    ICG {8DC 6p67DC 5p33DC 5 4DC 4 3 2p67DC 2 1}
  } $kind]
  set larger {}
  foreach size [lreverse [lrange $sizes 0 [expr {[lsearch $sizes $size] - 1}]]] {
    lappend larger ${kind}x${size}_ASAP7_75t_$vt
  }
  return $larger
}

proc arrival_range {pins} {
  set low 1e9
  set high -1e9
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [list $low $high]
}

# LEAF BALANCING
# A leaf (the buffer or clock gate that drives sinks) whose sinks arrive
# under the band's floor is first made smaller at its own threshold voltage,
# one size at a time, and where its smallest size is not enough, a buffer
# of the tree's threshold voltage goes in front of its clock input. Each
# choice keeps the leaf's latest sink at or under the band's target. Writes
# what it changed to the report file.
proc balance_leaves {estimate report_file} {
  global latency_band latency_margin latency_top_margin leaf_delay_cells
  set floor [expr {[lindex $latency_band 0] + $latency_margin}]
  set target [expr {[lindex $latency_band 1] - $latency_top_margin}]
  set database [ord::get_db]
  # Sinks by their pin in the database, and the leaves of the early ones
  # with one of their sinks.
  set sinks [dict create]
  set early [dict create]
  foreach pin [all_registers -clock core_clk -clock_pins] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    dict set sinks $iterm $pin
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival < $floor} {
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver ne "NULL" && ![dict exists $early [$driver getInst]]} {
        dict set early [$driver getInst] $pin
      }
    }
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set changes {}
  puts "leaves with sinks under $floor ps: [dict size $early]"
  dict for {leaf sample} $early {
    set master [[$leaf getMaster] getName]
    set gated [string match ICG* $master]
    set pins {}
    foreach iterm [[[$leaf findITerm [expr {$gated ? "GCLK" : "Y"}]] getNet] getITerms] {
      if {[dict exists $sinks $iterm]} {
        lappend pins [dict get $sinks $iterm]
      }
    }
    lassign [arrival_range $pins] low_before high_before
    # Smaller sizes first.
    set chosen $master
    foreach cell [smaller_clock_cells $master] {
      $leaf swapMaster [$database findMaster $cell]
      lassign [arrival_range $pins] low high
      if {$high > $target} {
        break
      }
      set chosen $cell
      if {$low >= $floor} {
        break
      }
    }
    $leaf swapMaster [$database findMaster $chosen]
    lassign [arrival_range $pins] low high
    set change ""
    if {$chosen ne $master} {
      set change "$master -> $chosen"
    }
    # Then a delay buffer in front of the clock input, the first of the
    # cells that reaches the floor.
    if {$low < $floor} {
      set leaf_cell ""
      foreach pin [get_pins -of_objects [get_nets -of_objects $sample]] {
        if {[get_property $pin direction] eq "output"} {
          set leaf_cell [get_cells -of_objects $pin]
        }
      }
      set input ""
      foreach pin [get_pins -of_objects $leaf_cell] {
        if {[get_property $pin lib_pin_name] eq [expr {$gated ? "CLK" : "A"}]} {
          set input $pin
        }
      }
      if {$input eq ""} {
        error "no clock input found on [$leaf getName]"
      }
      set location [$leaf getLocation]
      set buffer [insert_buffer -load_pins [list $input] -buffer_cell [lindex $leaf_delay_cells 0] \
        -location [list [expr {[lindex $location 0] / double($dbu)}] [expr {[lindex $location 1] / double($dbu)}]] \
        -buffer_name clock_leaf_delay -net_name clock_leaf_delay]
      estimate_parasitics $estimate
      # A buffer lifts the sinks by more than a size step. Where it lifts
      # them past the target, the leaf itself is made larger again, up to
      # three sizes, to take some of that back.
      set best ""
      foreach cell $leaf_delay_cells {
        replace_cell $buffer $cell
        foreach size [concat [list $chosen] [lrange [larger_clock_cells $chosen] 0 2]] {
          $leaf swapMaster [$database findMaster $size]
          lassign [arrival_range $pins] low high
          if {$high <= $target && $low >= $floor} {
            set best [list $cell $size]
            break
          }
        }
        if {$best ne ""} {
          break
        }
      }
      if {$best eq ""} {
        $leaf swapMaster [$database findMaster $chosen]
        remove_buffers [list $buffer]
      } else {
        lassign $best cell size
        replace_cell $buffer $cell
        $leaf swapMaster [$database findMaster $size]
        set change "delay $cell in front"
        if {$size ne $master} {
          set change "$master -> $size, $change"
        }
      }
      estimate_parasitics $estimate
      lassign [arrival_range $pins] low high
    }
    if {$change eq "" && $low < $floor} {
      lappend changes [format "%s (%d sinks): left as it is, nothing fits under the target; sinks %.1f-%.1f ps" \
        [$leaf getName] [llength $pins] $low $high]
    } elseif {$change ne ""} {
      lappend changes [format "%s (%d sinks): %s; sinks %.1f-%.1f -> %.1f-%.1f ps" [$leaf getName] [llength $pins] \
        $change $low_before $high_before $low $high]
    }
  }
  set channel [open $report_file w]
  puts $channel "leaves with sinks under the floor at the tree stage: [llength $changes] (floor $floor ps, target $target ps)"
  foreach line $changes {
    puts $channel $line
  }
  close $channel
  puts "leaves balanced: [llength $changes]"
}

# SRAM LEAVES
# Each SRAM clock pin hangs alone on a leaf buffer below its clock gate, or
# on the gate itself, and need not arrive with the flops, so that cell is
# sized at its own threshold voltage until the pin arrives with the flops'
# median. A pin within the tolerance of the median keeps its cell. Returns
# the cells changed, as {leaf cell_before reason}.
proc size_sram_leaves {tolerance} {
  global sram_leaf_cells sram_gate_sizes
  set database [ord::get_db]
  set flop_arrivals {}
  set sram_pins {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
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
  set changes {}
  foreach pin $sram_pins {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "no driver on the clock pin [get_full_name $pin]"
    }
    set leaf [$driver getInst]
    set before [[$leaf getMaster] getName]
    set gated [string match ICG* $before]
    if {[llength [[$driver getNet] getITerms]] != 2} {
      puts "[get_full_name $pin] shares its leaf [$leaf getName], left as it is"
      continue
    }
    if {abs([get_property $pin arrival_max_rise] - $median) <= $tolerance} {
      puts [format "%s on %s at %.1f ps, within %.1f ps of the median" [get_full_name $pin] $before \
        [get_property $pin arrival_max_rise] $tolerance]
      continue
    }
    if {$gated} {
      regexp {_(R|L|SL)$} $before -> vt
      set candidates {}
      foreach size $sram_gate_sizes {
        lappend candidates ICGx${size}_ASAP7_75t_$vt
      }
    } elseif {[lsearch -exact $sram_leaf_cells $before] >= 0} {
      set candidates $sram_leaf_cells
    } else {
      puts "[get_full_name $pin] hangs on $before, off the tree's threshold voltage, left as it is"
      continue
    }
    set best $before
    set best_error 1e9
    foreach cell $candidates {
      $leaf swapMaster [$database findMaster $cell]
      set error [expr {abs([get_property $pin arrival_max_rise] - $median)}]
      if {$error < $best_error} {
        set best $cell
        set best_error $error
      }
    }
    $leaf swapMaster [$database findMaster $best]
    puts [format "%s on %s at %.1f ps" [get_full_name $pin] $best [get_property $pin arrival_max_rise]]
    if {$best ne $before} {
      lappend changes [list $leaf $before "drives [get_full_name $pin] alone, sized to arrive with the flops' median"]
    }
  }
  return $changes
}

# SPARE FLOPS
# Each cluster's two spare flops move from the clock net to the output of
# the cluster's spare clock gate, whose test enable is on scan_en. The
# gate's enable leaves its tie-low net for scan_en too: the gate then opens
# on ENA or SE, that is on scan_en alone, exactly as with its enable tied
# low, and the timer sees it open in shift mode, where a tie cell's
# constant would keep it closed for the timer alone. The flops shift in the
# chains and hold in functional mode.
proc gate_spare_flops {} {
  set block [ord::get_db_block]
  set gated 0
  foreach gate [$block getInsts] {
    if {![regexp {^(spare_x\d+y\d+)_gate$} [$gate getName] -> cluster]} {
      continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    if {[[$gate findITerm GCLK] getNet] ne "NULL"} {
      error "[$gate getName] already drives a net"
    }
    set test_net [[$gate findITerm SE] getNet]
    if {$test_net eq "NULL"} {
      error "[$gate getName] has no test enable"
    }
    # The tie net is don't-touch, so that repair leaves it alone, and is
    # released for this one change only.
    set enable [$gate findITerm ENA]
    set tie_net [$enable getNet]
    set kept [expr {$tie_net ne "NULL" && [$tie_net isDoNotTouch]}]
    if {$kept} {
      $tie_net setDoNotTouch 0
    }
    $enable disconnect
    if {$kept} {
      $tie_net setDoNotTouch 1
    }
    $enable connect $test_net
    set gated_net [odb::dbNet_create $block ${cluster}_gclk]
    [$gate findITerm GCLK] connect $gated_net
    foreach flop {flop0 flop1} {
      set inst [$block findInst ${cluster}_$flop]
      if {$inst eq "NULL"} {
        error "cluster $cluster has no $flop"
      }
      set clock [$inst findITerm CLK]
      if {[$clock getNet] ne $clock_net} {
        error "[$inst getName] is not on the clock net of [$gate getName]"
      }
      $clock disconnect
      $clock connect $gated_net
      incr gated
    }
  }
  if {$gated == 0} {
    error "no spare flops found"
  }
  puts "spare flops behind their cluster's gate: $gated"
}
