set kit_dir $::env(KIT_DIR)
set layout_def $::env(CLOCK_DEF)
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 350.0}]
set band_low [expr {[info exists ::env(CLOCK_BAND_LOW)] ? $::env(CLOCK_BAND_LOW) : 320.0}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]
set corner [expr {[info exists ::env(CLOCK_CORNER)] ? $::env(CLOCK_CORNER) : "SS"}]

# LIBRARIES
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*.lef]] {
  read_lef $lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  read_lef $kit_dir/lef/$macro.lef
}
foreach lib [lsort [glob $kit_dir/lib/asap7sc7p5t_*_${corner}_nldm_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  read_liberty $kit_dir/lib/$macro.lib
}
read_def $layout_def

# SPARE GATES
# A spare gate's enable is on scan_en, held at 0 in functional mode, so its
# two flops take no clock there. The band holds for them too, so they are
# measured with the gate open, as in shift mode or after a fix that uses them.
# The timer passes no edge through a clock gate whose enable is held at either
# value, so the enable is taken off its net in this session, which writes
# nothing back.
set spare_enables 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^spare_x\d+y\d+_gate$} [$inst getName]]} {
    set enable [$inst findITerm ENA]
    if {$enable eq "NULL"} {
      error "[$inst getName] has no pin ENA"
    }
    $enable disconnect
    incr spare_enables
  }
}
puts "spare gates measured open: $spare_enables"

# CLOCKS AND PARASITICS
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# SINKS
# Clock gates are nodes of the tree, not sinks. The SRAMs count as registers,
# and each must be found among the sinks of core_clk.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

set core_sinks [clock_sinks core_clk]
foreach pin $core_sinks {
  set clock_pin([get_full_name [get_cells -of_objects $pin]]) $pin
}

set macros [get_cells -quiet -filter "ref_name =~ fakeram*" *]
if {[llength $macros] != 7} {
  error "[llength $macros] SRAM macros in $layout_def, 7 planned"
}
foreach macro $macros {
  if {![info exists clock_pin([get_full_name $macro])]} {
    error "SRAM [get_full_name $macro] is no sink of core_clk"
  }
}

proc latency {pin} {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

proc summary {clock pins} {
  if {[llength $pins] == 0} {
    error "no sinks of $clock"
  }
  set values {}
  foreach pin $pins {
    lappend values [list [latency $pin] [get_full_name $pin]]
  }
  set values [lsort -real -index 0 $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
  }
  return [list [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}] [llength $values]]
}

# PORT REGISTERS
# Registers that take the samples or drive the decisions, found through the
# timing paths between them and the ports.
proc port_clock_pins {path_ends side} {
  upvar clock_pin clock_pin
  set pins {}
  foreach path_end $path_ends {
    set name [get_full_name [get_cells -of_objects [get_property $path_end $side]]]
    if {[info exists clock_pin($name)] && ![info exists taken($name)]} {
      set taken($name) 1
      lappend pins $clock_pin($name)
    }
  }
  return $pins
}

set input_pins [port_clock_pins [find_timing_paths -from [get_ports smp_*] -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1] endpoint]
set output_pins [port_clock_pins [find_timing_paths -to [get_ports dec_*] -path_delay max \
  -group_path_count 1000 -endpoint_path_count 1000 -unique_paths_to_endpoint] startpoint]

# FIGURES
set lines {}
proc report {line} {
  puts $line
  lappend ::lines $line
}

report "corner $corner, parasitics $parasitics, $layout_def"
lassign [summary core_clk $core_sinks] earliest latest mean count
report [format "core_clk %d sinks, latency %.1f to %.1f ps, mean %.1f ps" $count [lindex $earliest 0] \
  [lindex $latest 0] $mean]
report [format "  earliest %s" [lindex $earliest 1]]
report [format "  latest   %s" [lindex $latest 1]]
foreach macro $macros {
  set pin $clock_pin([get_full_name $macro])
  report [format "  %-40s %.1f ps" [get_full_name $pin] [latency $pin]]
}
set spare_pins {}
foreach pin $core_sinks {
  if {[string match spare_* [get_full_name $pin]]} {
    lappend spare_pins $pin
  }
}
if {[llength $spare_pins] > 0} {
  lassign [summary core_clk $spare_pins] spare_earliest spare_latest spare_mean spare_count
  report [format "  spare flops %d, latency %.1f to %.1f ps" $spare_count [lindex $spare_earliest 0] \
    [lindex $spare_latest 0]]
}

foreach {label pins} [list "smp_ input registers" $input_pins "dec_ output registers" $output_pins] {
  lassign [summary core_clk $pins] port_earliest port_latest port_mean port_count
  report [format "%s %d, latency %.1f to %.1f ps, mean %.1f ps, %+.1f ps against the 350 ps of the equalizer and ECC front end" \
    $label $port_count [lindex $port_earliest 0] [lindex $port_latest 0] $port_mean [expr {$port_mean - 350.0}]]
}

lassign [summary hclk [clock_sinks hclk]] hclk_earliest hclk_latest hclk_mean hclk_count
report [format "hclk %d sinks, latency %.1f to %.1f ps, mean %.1f ps (no limit)" $hclk_count \
  [lindex $hclk_earliest 0] [lindex $hclk_latest 0] $hclk_mean]

# INSERTION VERDICT
# The insertion limit and band hold at the slow corner.
set failures {}
if {$corner eq "SS"} {
  if {[lindex $latest 0] > $limit} {
    lappend failures [format "latest sink %.1f ps over %.1f ps" [lindex $latest 0] $limit]
  }
  if {[lindex $earliest 0] < $band_low} {
    lappend failures [format "earliest sink %.1f ps under the band's %.1f ps" [lindex $earliest 0] $band_low]
  }
  if {[llength $failures] == 0} {
    report [format "CLOCK INSERTION PASS: core_clk %.1f to %.1f ps within %.0f to %.0f ps" \
      [lindex $earliest 0] [lindex $latest 0] $band_low $limit]
  } else {
    report "CLOCK INSERTION FAIL: [join $failures {, }]"
  }
}

# SIGN-OFF VIEW OF THE PORTS
# Worst path of each port group as {slack startpoint endpoint}. Path ends are
# read at once, since a later constraint invalidates them.
proc worst_path {label args} {
  set worst {}
  foreach path_end [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
    }
  }
  if {$worst eq ""} {
    error "no $label paths"
  }
  return $worst
}

set port_checks {smp_ setup smp_ hold dec_ setup dec_ hold}
set signoff(smp_,setup) [worst_path "smp_ setup" -from [get_ports smp_*] -path_delay max]
set signoff(smp_,hold) [worst_path "smp_ hold" -from [get_ports smp_*] -path_delay min]
set signoff(dec_,setup) [worst_path "dec_ setup" -to [get_ports dec_*] -path_delay max]
set signoff(dec_,hold) [worst_path "dec_ hold" -to [get_ports dec_*] -path_delay min]
set block_mean [mean_clock_arrival core_clk]

# NEIGHBOURS' DEPTH
# The FF and TT depths scale the SS depth like this block's own tree, by the
# ratio of its mean arrivals as sign-off counts them.
if {$corner eq "SS"} {
  set depth [expr {[info exists ::env(CLOCK_NEIGHBOUR_DEPTH)] ? $::env(CLOCK_NEIGHBOUR_DEPTH) : 350.0}]
  report [format "neighbours at SS: depth %.1f ps, block mean arrival %.1f ps" $depth $block_mean]
} else {
  set channel [open $::env(CLOCK_SLOW_REPORT)]
  set slow_text [read $channel]
  close $channel
  if {![regexp {neighbours at SS: depth ([0-9.]+) ps, block mean arrival ([0-9.]+) ps} $slow_text -> slow_depth slow_mean]} {
    error "no depth at SS in $::env(CLOCK_SLOW_REPORT)"
  }
  set depth [expr {$slow_depth * $block_mean / $slow_mean}]
  report [format "neighbours at %s: depth %.1f ps, block mean arrival %.1f ps, %.1f ps x %.1f / %.1f ps at SS" \
    $corner $depth $block_mean $slow_depth $block_mean $slow_mean]
}

# CONSTRAINTS AS READ
# The timer writes the functional constraints back as it holds them, and the
# neighbours' clock and port delays take their numbers from that copy.
if {$report_file ne ""} {
  set sdc_copy [file rootname $report_file].sdc
} else {
  close [file tempfile sdc_copy .sdc]
}
write_sdc -no_timestamp -digits 6 $sdc_copy

set ::sdc_records {}
proc record_sdc {command args} {
  lappend ::sdc_records [list $command $args]
}
set reader [interp create]
foreach command {create_clock set_clock_uncertainty set_input_delay set_output_delay} {
  interp alias $reader $command {} record_sdc $command
}
$reader eval {
  proc get_ports {args} { return [lindex $args end] }
  proc get_pins {args} { return [lindex $args end] }
  proc get_clocks {args} { return [lindex $args end] }
  proc unknown {args} {}
}
$reader eval [list source $sdc_copy]
interp delete $reader
if {$report_file eq ""} {
  file delete $sdc_copy
}

# SDC COMMAND PARTS
proc sdc_parts {arguments} {
  set parts [dict create flags {} positional {}]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in {-clock -reference_pin -name -period -waveform -from -to}} {
      dict set parts $word [lindex $arguments [incr index]]
    } elseif {$word eq "-add_delay"} {
      continue
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend parts flags $word
    } else {
      dict lappend parts positional $word
    }
  }
  return $parts
}

# NEIGHBOURS' CLOCK
set neighbour_delays {input 0 output 0}
foreach record $::sdc_records {
  lassign $record command arguments
  set parts [sdc_parts $arguments]
  set positional [dict get $parts positional]
  switch $command {
    create_clock {
      if {[dict get $parts -name] eq "core_clk"} {
        set period [dict get $parts -period]
        set waveform [expr {[dict exists $parts -waveform] ? [dict get $parts -waveform] : [list 0 [expr {$period / 2.0}]]}]
      }
    }
    set_clock_uncertainty {
      if {[lindex $positional end] eq "core_clk" && ![dict exists $parts -from]} {
        lappend uncertainties [list [dict get $parts flags] [lindex $positional 0]]
      }
    }
  }
}
if {![info exists period] || ![info exists uncertainties]} {
  error "no core_clk period or uncertainty in the constraints as read"
}
create_clock -name neighbour_clk -period $period -waveform $waveform
set_clock_latency -source $depth [get_clocks neighbour_clk]
foreach uncertainty $uncertainties {
  set_clock_uncertainty {*}[lindex $uncertainty 0] [lindex $uncertainty 1] [get_clocks neighbour_clk]
}

# NEIGHBOURS' PORT DELAYS
# Each delay on core_clk is repeated on the neighbours' clock beside it, with
# no reference pin. The committed delay stays, because OpenSTA can't remove an
# input delay that has a reference pin.
foreach record $::sdc_records {
  lassign $record command arguments
  set parts [sdc_parts $arguments]
  if {![dict exists $parts -clock] || [dict get $parts -clock] ne "core_clk"} {
    continue
  }
  lassign [dict get $parts positional] value port
  if {$command eq "set_input_delay" && [string match smp_* $port]} {
    set_input_delay {*}[dict get $parts flags] -clock neighbour_clk -add_delay $value [get_ports $port]
    dict incr neighbour_delays input
  } elseif {$command eq "set_output_delay" && [string match dec_* $port]} {
    set_output_delay {*}[dict get $parts flags] -clock neighbour_clk -add_delay $value [get_ports $port]
    dict incr neighbour_delays output
  }
}
if {[dict get $neighbour_delays input] == 0 || [dict get $neighbour_delays output] == 0} {
  error "no smp_ input or dec_ output delays on core_clk in the constraints as read"
}

# PORT BOUNDARY
set boundary(smp_,setup) [worst_path "smp_ setup at the boundary" -from [get_clocks neighbour_clk] -path_delay max]
set boundary(smp_,hold) [worst_path "smp_ hold at the boundary" -from [get_clocks neighbour_clk] -path_delay min]
set boundary(dec_,setup) [worst_path "dec_ setup at the boundary" -to [get_clocks neighbour_clk] -path_delay max]
set boundary(dec_,hold) [worst_path "dec_ hold at the boundary" -to [get_clocks neighbour_clk] -path_delay min]

set boundary_failures {}
foreach {group check} $port_checks {
  lassign $boundary($group,$check) slack start end
  report [format "port %s %s at %s: boundary %+.1f ps, sign-off %+.1f ps, %s -> %s" \
    $group $check $corner $slack [lindex $signoff($group,$check) 0] $start $end]
  if {$slack < 0} {
    lappend boundary_failures [format "%s %s %+.1f ps" $group $check $slack]
  }
}

# BOUNDARY VERDICT
if {[llength $boundary_failures] == 0} {
  report "PORT BOUNDARY PASS at $corner"
} else {
  report "PORT BOUNDARY FAIL at $corner: [join $boundary_failures {, }]"
}

if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
}
exit [expr {[llength $failures] + [llength $boundary_failures] == 0 ? 0 : 1}]
