source flow/settings.tcl
source flow/reports.tcl
load_stage 9_eco {SS FF}
set ::clock_tree_built 1
read_timing
open_spare_gates
set report_dir $flow_dir/reports/final
set final_dir $flow_dir/final
file mkdir $report_dir $final_dir

# CHECKS
check_placement
check_antennas -report_file $report_dir/antenna.rpt
check_power_grid -net VDD
check_power_grid -net VSS

# VIEWS
# Layout files are written before extraction, which drops the router's
# patches from the database.
write_db $flow_dir/10_final.odb
write_def $final_dir/tjd.def
write_verilog $final_dir/tjd.v
write_abstract_lef $final_dir/tjd.lef

# PARASITICS
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/tjd.spef
read_spef -corner ss $final_dir/tjd.spef
read_spef -corner ff $final_dir/tjd.spef

# REPORTS
report_stage_timing $report_dir
report_clock_latency_band $report_dir
report_clock_tree $report_dir/clock_tree.txt "final, extracted"
report_checks -path_delay min -group_path_count 3 -digits 1 > $report_dir/worst_hold.rpt
report_wire_length -summary > $report_dir/wire_length.rpt
