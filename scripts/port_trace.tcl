set kit_dir $::env(KIT_DIR)
set corner [expr {[info exists ::env(TRACE_CORNER)] ? $::env(TRACE_CORNER) : "SS"}]

# LAYOUT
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
read_def $::env(TRACE_DEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
read_spef $::env(TRACE_SPEF)

# PATHS
# The worst paths from each sample port to the named registers, with the clock expanded, so that
# two layouts can be set side by side.
set fields {input_pins slew cap fanout}
foreach endpoint $::env(TRACE_ENDPOINTS) {
  foreach pin [get_pins -quiet $endpoint] {
    report_checks -from [get_ports smp_*] -to $pin -path_delay max -format full_clock_expanded \
      -fields $fields -digits 1
  }
}
report_checks -from [get_ports smp_*] -path_delay max -group_path_count 12 -endpoint_path_count 1 \
  -format end -digits 1

# CAPTURE CLOCKS
# Late arrival at each named register's clock pin, as the insertion check counts it.
foreach endpoint $::env(TRACE_ENDPOINTS) {
  foreach pin [get_pins -quiet $endpoint] {
    set clock_pin [get_pins -of_objects [get_cells -of_objects $pin] -filter "name == CLK"]
    puts [format "clock %s %.1f" [get_full_name $clock_pin] [get_property $clock_pin arrival_max_rise]]
  }
}
