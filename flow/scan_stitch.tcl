source flow/settings.tcl
load_stage 4_spares

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK DOMAINS
# A flop belongs to the clock port that its CLK pin reaches back through
# buffers, inverters and clock gates.
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  switch -- $root {
    core_clk {lappend core_flops [concat $inst [location $inst]]}
    hclk {lappend fabric_flops [concat $inst [location $inst]]}
    default {error "scan flop [$inst getName] has no clock port behind it"}
  }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $fabric_flops] on hclk"

# CHAIN ORDER
# Chains 0 to 14 take the core flops in vertical stripes of equal count,
# west to east. Each chain runs down the west half of its stripe and back up
# the east half, so it starts and ends near its pins on the north edge.
proc order_stripe {flops} {
  set by_x [lsort -real -index 1 $flops]
  set half [expr {[llength $by_x] / 2}]
  set down [lsort -real -decreasing -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set up [lsort -real -increasing -index 2 [lrange $by_x $half end]]
  return [concat $down $up]
}

set core_chains [expr {$scan_chains - 1}]
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [order_stripe [lrange $by_x $first $last]]
}
lappend chains [order_stripe $fabric_flops]

# A chain must not end on the first stage of a synchronizer, whose D comes
# from another clock domain or from a port.
proc first_sync_stage {inst} {
  set net [[$inst findITerm D] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return [expr {$net ne "NULL"}]
  }
  set own [clock_root [[$inst findITerm CLK] getNet]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [expr {[clock_root [[[$iterm getInst] findITerm CLK] getNet]] ne $own}]
    }
  }
  return 0
}

# STITCH
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The tied-off port may have gained a buffer in placement, so the whole
# driver cone that is left without loads is removed.
proc remove_dangling {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal]} {
    set driver [[lindex $iterms 0] getInst]
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach input $inputs {
      remove_dangling $input
    }
    set iterms {}
  }
  if {[llength $iterms] == 0} {
    odb::dbNet_destroy $net
  }
}

set chain_file [open $flow_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set flops {}
  foreach entry [lindex $chains $chain] {
    lappend flops [lindex $entry 0]
  }
  if {[llength $flops] > 1 && [first_sync_stage [lindex $flops end]]} {
    set flops [concat [lrange $flops 0 end-2] [lindex $flops end] [lindex $flops end-1]]
  }

  set previous [port_net "scan_in\[$chain\]"]
  foreach flop $flops {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getId]"]
      [$flop findITerm QN] connect $previous
    }
  }

  # The port leaves its tie cell for the last flop's output net.
  set output_port [$block findBTerm "scan_out\[$chain\]"]
  set old_net [$output_port getNet]
  $output_port disconnect
  $output_port connect $previous
  if {$old_net ne "NULL"} {
    remove_dangling $old_net
  }

  puts $chain_file "chain $chain [llength $flops] [join [lmap flop $flops {$flop getName}]]"
  puts "scan chain $chain: [llength $flops] flops"
}
close $chain_file

save_stage 5_scan_stitch
