# Power estimate before routing. POWER_STEP=netlist writes the netlist of the stage POWER_STAGE for
# the workload's simulation; POWER_STEP=report reads that stage at the typical corner with
# placement parasitics and the workload's activity (POWER_SAIF) and reports the power by group,
# adding the specification's 1.2 mW to each SRAM macro as sign-off does.
source flow/settings.tcl
source flow/reports.tcl
# The specification's power of each SRAM macro, which its views leave out; sign-off adds it too.
set sram_added_mw 1.2
foreach name {POWER_STAGE POWER_STEP POWER_DIR} {
  if {![info exists ::env($name)]} {
    error "$name is not set"
  }
}
set stage $::env(POWER_STAGE)
set power_dir $::env(POWER_DIR)
file mkdir $power_dir

if {$::env(POWER_STEP) eq "netlist"} {
  load_stage $stage {SS}
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $power_dir/$stage.v
  exit
}

load_stage $stage {TT}
read_timing
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_saif -scope power_harness/tb/dut $::env(POWER_SAIF)
report_power -digits 4 > $power_dir/$stage.rpt

# Groups as sign-off names them, with the SRAMs' added power.
set channel [open $power_dir/$stage.rpt]
set text [read $channel]
close $channel
set macros [llength [get_cells -quiet -filter "ref_name =~ fakeram*" *]]
set added [expr {$macros * $sram_added_mw}]
set groups [dict create]
foreach group {Sequential Combinational Clock Macro Total} {
  set pattern [string cat {(?n)^} $group {\s+\S+\s+\S+\s+\S+\s+(\S+)}]
  if {![regexp $pattern $text -> value] || ![string is double -strict $value]} {
    error "no $group total in the power report"
  }
  dict set groups $group [expr {$value * 1e3}]
}
set summary [open $power_dir/$stage.txt w]
set line [format "%s: %.2f mW with %d SRAMs at %.1f mW added (sequential %.2f, combinational %.2f, clock %.2f, macro %.2f from the views)" \
  $stage [expr {[dict get $groups Total] + $added}] $macros $sram_added_mw [dict get $groups Sequential] \
  [dict get $groups Combinational] [dict get $groups Clock] [dict get $groups Macro]]
puts $line
puts $summary $line
close $summary
