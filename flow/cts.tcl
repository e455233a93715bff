source flow/settings.tcl
source flow/reports.tcl
load_stage 6_place {SS FF}
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports/cts
file mkdir $report_dir
set block [ord::get_db_block]

# CLOCK TREE
# The SRAM clock pins stay on the tree as ordinary sinks.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -sink_clustering_size 24 -sink_clustering_max_diameter 40 {*}$clock_tree_options

# TIMING AFTER THE TREE
set ::clock_tree_built 1
read_timing
estimate_parasitics -placement

# INSERTION DELAY BAND
delay_clock_root -placement
report_clock_latency_band $report_dir

# SETUP AND HOLD REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_stage_timing $report_dir
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt

save_stage 7_cts
