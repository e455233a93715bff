# FUNCTIONAL MODE, 850 MHZ SPEED GRADE
# The grades differ only in the core clock's period; func_950.sdc (950 MHz) sources the same
# functional constraints (func_common.sdc).
set core_period 1176

# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]

source [file join [file dirname [info script]] func_common.sdc]
