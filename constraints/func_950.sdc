# FUNCTIONAL MODE, 950 MHZ SPEED GRADE
# The grades differ only in the core clock's period; func.sdc (850 MHz) sources the same
# functional constraints (func_common.sdc).
set core_period 1052

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join [file dirname [info script]] func_common.sdc]
