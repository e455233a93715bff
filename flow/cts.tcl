source flow/settings.tcl
source flow/reports.tcl
source flow/tree.tcl
load_stage 6_place {SS FF}
read_timing
read_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports/cts
file mkdir $report_dir
set block [ord::get_db_block]

# SPARE FLOPS BEHIND THEIR GATE
# Each cluster's two spare flops move from the clock net to the output of
# the cluster's spare clock gate (specification, Spare cells). The
# placement is left as it is.
gate_spare_flops

# CLOCK TREE
# The SRAM clock pins stay on the tree as ordinary sinks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$clock_tree_options

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_timing
read_extraction_rules
open_spare_gates
estimate_parasitics -placement
report_clock_tree $report_dir/clock_tree_built.txt "as built, placement estimate"

# INSERTION DELAY BAND
# The root delay lifts the whole tree to the band's target, and the leaves
# whose sinks still arrive under the band's floor are slowed down.
delay_clock_root -placement
balance_leaves -placement $report_dir/leaf_balance.txt
set channel [open $report_dir/sram_leaves.txt w]
foreach change [size_sram_leaves 0.0] {
  lassign $change leaf before reason
  puts $channel "[$leaf getName] $before -> [[$leaf getMaster] getName]: $reason"
}
close $channel
report_clock_latency_band $report_dir

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_clock_tree $report_dir/clock_tree.txt "after the tree stage, placement estimate"
report_stage_timing $report_dir
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt

save_stage 7_cts
