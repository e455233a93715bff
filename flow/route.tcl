source flow/settings.tcl
source flow/reports.tcl
load_stage 7_scan_hold {SS FF}
set ::clock_tree_built 1
read_timing
read_extraction_rules
open_spare_gates
set_routing_layers -signal $route_signal_layers -clock $clock_layers
set report_dir $flow_dir/reports/route
file mkdir $report_dir

# GLOBAL ROUTE
global_route -verbose -congestion_report_file $report_dir/congestion_markers.rpt
write_maps $report_dir
estimate_parasitics -global_routing

# INSERTION DELAY BAND
# The band is reached at the tree stage, and the tree is only reported
# here. A root delay step on the global routes left the routed tree a
# further 2.8 ps early (run record "Clock trees of release 2.1", attempt 5).
report_clock_tree $report_dir/clock_tree_global_route.txt "global route estimate"
global_route -start_incremental

# REPAIR ON GLOBAL ROUTES
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_placement
estimate_parasitics -global_routing
report_clock_latency_band $report_dir

# DETAILED ROUTE
set_thread_count 4
detailed_route -output_drc $report_dir/drc.rpt -droute_end_iter 64
check_antennas -report_file $report_dir/antenna.rpt

# FILL
filler_placement $fill_cells
global_connect
check_placement

# REPORTS
estimate_parasitics -global_routing
report_stage_timing $report_dir
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt
report_wire_length -summary > $report_dir/wire_length.rpt

save_stage 8_route
