# FUNCTIONAL CONSTRAINTS OF BOTH SPEED GRADES
# Sourced by func.sdc (850 MHz) and func_950.sdc (950 MHz) once each has created core_clk and set
# core_period to its period. Everything here holds for both grades: the equalizer, the ECC front end
# and the fabric are the same silicon at the same voltage, so port budgets and uncertainties stay
# in picoseconds, and only the scan ports' tester share and the crossing bounds follow the period.
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan multiplexers and the clock gates' test enables stay off in functional operation.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] environment.sdc]
source /opt/signoff/sdc.tcl

# SAMPLES
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 530 [get_ports smp_*]
set_input_delay {*}$core -min 0 [get_ports smp_*]

# DECISIONS
set_output_delay {*}$core -max 650 [get_ports dec_*]
set_output_delay {*}$core -min 0 [get_ports dec_*]

# AHB
set fabric [at_mean_arrival hclk]
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# SCAN
# The scan pins carry nothing in this mode. They keep the tester's 40% share of their chain's clock,
# chains 0 to 14 on core_clk and chain 15 on hclk, so that no path from or to them is left untimed.
set core_scan_budget [expr {0.4 * $core_period}]
set core_scan_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core -min 0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[15]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[15]}]

# SPARE FLOPS
# From the tree stage on, a spare flop hangs behind its cluster's spare clock gate, whose enable and
# test enable are both on scan_en, held at 0 above. In this mode the gate stays closed, the flop
# takes no edge and the timer gives it no clock, so the scan input that its output drives would be
# left unconstrained. An unused spare flop (its D on a tie-low cell) holds its output through the
# whole mode, and its output reaches only the next flop's scan input, which scan_en deselects. Its
# output is therefore held at 1, the value that D tied low leaves after any edge, so that the timer
# takes that scan input as constant. A spare flop that a fix uses has D on logic, and its gate is
# opened in metal, so it is timed like any other register. Before the tree stage the spare flops
# hang on the clock itself and are timed as they are.
proc spare_driver {pin} {
  return [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
}
set unused_spare_outputs {}
foreach spare_flop [get_cells -quiet spare_x*_flop*] {
  set spare_name [get_full_name $spare_flop]
  set spare_d [spare_driver [get_pins $spare_name/D]]
  set spare_clock [spare_driver [get_pins $spare_name/CLK]]
  if {[llength $spare_d] == 1 && [string match TIELO* [get_property [get_cells -of_objects $spare_d] ref_name]]
      && [llength $spare_clock] == 1 && [string match spare_x*_gate [get_full_name [get_cells -of_objects $spare_clock]]]} {
    lappend unused_spare_outputs [get_pins $spare_name/QN]
  }
}
if {[llength $unused_spare_outputs] > 0} {
  # Unused spare flops hold their output in this mode (reason above).
  set_case_analysis 1 $unused_spare_outputs
}

source [file join [file dirname [info script]] crossings.sdc]
