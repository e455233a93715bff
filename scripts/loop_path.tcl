# DESIGN
foreach lib $::env(CELLS) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design tjd
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# WORST PATH FROM THE LOOP'S REGISTERS TO THEMSELVES
report_checks -path_delay max -from [get_pins $::env(FROM)] -to [get_pins $::env(TO)] \
  -format full_clock_expanded -fields {cap slew fanout} -digits 1 > $::env(OUT)
