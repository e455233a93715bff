# Trial of the metal-only ECO stage on the spare base. Both changes keep
# the function.

# CLONED REGISTER
# Spares taken: spare_x3y2_flop0 and spare_x3y2_gate. The spare gate takes
# the enable of the register's own clock gate, so the clone is clocked and
# gated as the register is. Its CLK stays on the tree and SE on scan_en.
disconnect spare_x3y2_gate ENA
connect spare_x3y2_gate ENA u_adapt.g_work\[28\].u_variance_gate.u_icg/ENA
disconnect spare_x3y2_flop0 D
connect spare_x3y2_flop0 D u_adapt.g_work\[28\].value\[0\]$_SDFF_PP0_/D

# The clone takes two of the register's three loads. Its QN stays on the
# scan chain as well.
disconnect _060430_ A2
connect _060430_ A2 spare_x3y2_flop0/QN
disconnect _060430_ A3
connect _060430_ A3 spare_x3y2_flop0/QN
disconnect _073692_ C2
connect _073692_ C2 spare_x3y2_flop0/QN

# LOAD THROUGH TWO INVERTERS
# Spares taken: spare_x3y2_inv0 and spare_x3y2_inv1, in series in front of
# the load _095435_/C of _044000_.
disconnect spare_x3y2_inv0 A
connect spare_x3y2_inv0 A _044000_
net spare_x3y2_inv0_y
connect spare_x3y2_inv0 Y spare_x3y2_inv0_y
disconnect spare_x3y2_inv1 A
connect spare_x3y2_inv1 A spare_x3y2_inv0_y
net spare_x3y2_inv1_y
connect spare_x3y2_inv1 Y spare_x3y2_inv1_y
disconnect _095435_ C
connect _095435_ C spare_x3y2_inv1_y
