set out $::env(SYNTH_OUT)
set kit $::env(KIT)
file mkdir $out

# LIBRARIES
# Slow corner only. The first library sets ps and fF, so the SRAM views come last.
set_thread_count 4
set cells {}
foreach vt {RVT LVT SLVT} {
    lappend cells {*}[lsort [glob $kit/lib/asap7sc7p5t_*_${vt}_SS_nldm_*.lib]]
}
read_liberty $cells
read_liberty [lmap macro {fakeram7_256x32 fakeram_256x64 fakeram7_64x256} { string cat $kit/lib/$macro.lib }]
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
read_lef -library [glob $kit/lef/asap7sc7p5t_28_*_1x_220121a.lef]

# Only plain rising-edge flops with a scan twin are mapped. DFFHQx4 drives Q while the scan flop
# drives only QN, and the flow swaps every DFFHQN for an SDFH after the floorplan.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
read_rtl -top $::env(TOP) -parameter STATES=$::env(STATES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC)

# Synthesis trades every spare picosecond for area, which left the ACS loop and the weight
# multipliers at zero slack before wires. The extra 120 ps on core_clk applies here only and
# cost no measurable area on the first netlist.
set_clock_uncertainty -setup 155 [get_clocks core_clk]

# SYNTHESIS
synthesize -stages $out/stages

# REPORTS
# Reports time against the real uncertainty again.
set_clock_uncertainty -setup 35 [get_clocks core_clk]
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_design_area >> $out/cells.rpt
report_checks -path_count 200000 -format end > $out/endpoints.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_netlist $out/$::env(TOP).v
