source flow/settings.tcl
source flow/reports.tcl
load_stage 7_cts {SS FF}
set ::clock_tree_built 1
set sdc_file $sdc_shift
read_timing
read_extraction_rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports/scan_hold
file mkdir $report_dir

# SHIFT HOLD REPAIR
# The functional constraints hold scan_en at 0, so the chain links from QN
# to SI are timed only here. Hold buffers go in front of the SI pins and
# leave the functional paths alone.
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold_before.rpt
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt
report_worst_slack -min -digits 1 > $report_dir/hold_slack.rpt

save_stage 7_scan_hold
