source flow/settings.tcl
load_stage 5_scan_stitch
read_timing
set_routing_layers -signal $signal_layers -clock $clock_layers
set report_dir $flow_dir/reports/place
file mkdir $report_dir

# PORT BUFFERS
# Case analysis holds scan_en, which buffer_ports passes over, so it gets
# its buffer by hand.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
insert_buffer -net scan_en -buffer_cell $port_buffer -buffer_name scan_en_port -net_name scan_en_port

# DESIGN REPAIR
# This also gives scan_en, which reaches every scan flop and clock gate,
# a buffer tree of its own. Case analysis holds scan_en in both modes, and
# repair passes over constant nets, so it is lifted for the repair.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
report_net scan_en > $report_dir/scan_en.rpt

# DETAILED PLACEMENT
# The pin-edge blockages have steered global placement. They are removed
# now because legalization rejects the fixed taps that lie under them.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
detailed_placement
check_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
optimize_mirroring
check_placement

# GLOBAL ROUTE ESTIMATE
global_route -verbose -congestion_report_file $report_dir/congestion_markers.rpt
estimate_parasitics -global_routing

# REPORTS
source flow/reports.tcl
report_stage_timing $report_dir
write_maps $report_dir

save_stage 6_place
write_verilog $flow_dir/6_place.v
