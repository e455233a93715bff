set kit_dir $::env(KIT_DIR)
set layout_def $::env(CLOCK_DEF)
set limit [expr {[info exists ::env(CLOCK_LIMIT)] ? $::env(CLOCK_LIMIT) : 350.0}]
set band_low [expr {[info exists ::env(CLOCK_BAND_LOW)] ? $::env(CLOCK_BAND_LOW) : 320.0}]
set report_file [expr {[info exists ::env(CLOCK_REPORT)] ? $::env(CLOCK_REPORT) : ""}]

# SLOW CORNER
read_lef $kit_dir/lef/asap7_tech_1x_201209.lef
foreach lef [lsort [glob $kit_dir/lef/asap7sc7p5t_28_*.lef]] {
  read_lef $lef
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  read_lef $kit_dir/lef/$macro.lef
}
foreach lib [lsort [glob $kit_dir/lib/asap7sc7p5t_*_SS_nldm_*.lib]] {
  read_liberty $lib
}
foreach macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x256} {
  read_liberty $kit_dir/lib/$macro.lib
}
read_def $layout_def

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
lappend lines "parasitics $parasitics, $layout_def"
lassign [summary core_clk $core_sinks] earliest latest mean count
lappend lines [format "core_clk %d sinks, latency %.1f to %.1f ps, mean %.1f ps" $count [lindex $earliest 0] \
  [lindex $latest 0] $mean]
lappend lines [format "  earliest %s" [lindex $earliest 1]]
lappend lines [format "  latest   %s" [lindex $latest 1]]
foreach macro $macros {
  set pin $clock_pin([get_full_name $macro])
  lappend lines [format "  %-40s %.1f ps" [get_full_name $pin] [latency $pin]]
}

foreach {label pins} [list "smp_ input registers" $input_pins "dec_ output registers" $output_pins] {
  lassign [summary core_clk $pins] port_earliest port_latest port_mean port_count
  lappend lines [format "%s %d, latency %.1f to %.1f ps, mean %.1f ps, %+.1f ps against the 350 ps of the equalizer and ECC front end" \
    $label $port_count [lindex $port_earliest 0] [lindex $port_latest 0] $port_mean [expr {$port_mean - 350.0}]]
}

lassign [summary hclk [clock_sinks hclk]] hclk_earliest hclk_latest hclk_mean hclk_count
lappend lines [format "hclk %d sinks, latency %.1f to %.1f ps, mean %.1f ps (no limit)" $hclk_count \
  [lindex $hclk_earliest 0] [lindex $hclk_latest 0] $hclk_mean]

# VERDICT
set failures {}
if {[lindex $latest 0] > $limit} {
  lappend failures [format "latest sink %.1f ps over %.1f ps" [lindex $latest 0] $limit]
}
if {[lindex $earliest 0] < $band_low} {
  lappend failures [format "earliest sink %.1f ps under the band's %.1f ps" [lindex $earliest 0] $band_low]
}
if {[llength $failures] == 0} {
  lappend lines [format "CLOCK INSERTION PASS: core_clk %.1f to %.1f ps within %.0f to %.0f ps" \
    [lindex $earliest 0] [lindex $latest 0] $band_low $limit]
} else {
  lappend lines "CLOCK INSERTION FAIL: [join $failures {, }]"
}

foreach line $lines {
  puts $line
}
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
}
exit [expr {[llength $failures] == 0 ? 0 : 1}]
