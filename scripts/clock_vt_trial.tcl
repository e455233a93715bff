# Trial of the clock tree's threshold voltage: builds the trees on the
# placed database as the tree stage does (spare flops behind their gate,
# the same clustering and options), from the buffers given, and reports the
# core clock's sinks on the extraction rules' estimate before any root delay,
# and the clock group's power at the typical corner with default activities.
#   TRIAL_BUFFERS  clock buffers, the root buffer first
#   TRIAL_STAGE    instead: a database with its tree, which is only measured
#   TRIAL_OUT      report file
source flow/settings.tcl
source flow/reports.tcl
source flow/tree.tcl
if {[info exists ::env(TRIAL_STAGE)] && $::env(TRIAL_STAGE) ne ""} {
  load_stage $::env(TRIAL_STAGE) {SS TT}
  set ::clock_tree_built 1
  read_timing
  read_extraction_rules
  open_spare_gates
  estimate_parasitics -placement
  report_clock_tree $::env(TRIAL_OUT) "$::env(TRIAL_STAGE) as it stands, placement estimate"
} else {
  if {![info exists ::env(TRIAL_BUFFERS)] || [llength $::env(TRIAL_BUFFERS)] == 0} {
    error "neither TRIAL_BUFFERS nor TRIAL_STAGE is given"
  }
  set buffers $::env(TRIAL_BUFFERS)
  load_stage 6_place {SS TT}
  read_timing
  read_extraction_rules
  set_routing_layers -signal $signal_layers -clock $clock_layers
  gate_spare_flops
  clock_tree_synthesis -buf_list $buffers -root_buf [lindex $buffers 0] \
    -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$clock_tree_options
  set ::clock_tree_built 1
  read_timing
  read_extraction_rules
  open_spare_gates
  estimate_parasitics -placement
  report_clock_tree $::env(TRIAL_OUT) "trial of $buffers, placement estimate, no root delay"
}

# Power of the clock group at TT, every input toggling at 0.1 of the clock.
set_power_activity -input -activity 0.1
set channel [open $::env(TRIAL_OUT) a]
report_power -corner tt > $::env(TRIAL_OUT).power
set found 0
set report [open $::env(TRIAL_OUT).power]
while {[gets $report line] >= 0} {
  if {[regexp {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    puts $channel [format "clock group at TT: internal %.3f, switching %.3f, leakage %.4f, total %.3f mW" \
      [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
    set found 1
  }
}
close $report
close $channel
if {!$found} {
  error "no clock group in the power report"
}
