# Trial of the metal-only ECO stage on the base of release 1.2. Both
# changes keep the function, and both take their spares from cluster x6y1,
# whose nets, like those of the register and the load below, stay on M1 to
# M3.

# CLONED REGISTER
# Spare taken: spare_x6y1_flop0. It hangs on the same clock leaf as the
# register u_input.idle[3], which has no clock gate either, so only D and
# QN change. The clone takes the load _062048_/A, and the register keeps
# _087423_/B3 and its scan link. The clone's SI and QN stay on its chain.
disconnect spare_x6y1_flop0 D
connect spare_x6y1_flop0 D u_input.idle\[3\]$_SDFFE_PP0P_/D
disconnect _062048_ A
connect _062048_ A spare_x6y1_flop0/QN

# LOAD THROUGH TWO INVERTERS
# Spares taken: spare_x6y1_inv0 and spare_x6y1_inv1, in series in front of
# the load _076276_/B of the net _014862_.
disconnect spare_x6y1_inv0 A
connect spare_x6y1_inv0 A _014862_
net spare_x6y1_inv0_y
connect spare_x6y1_inv0 Y spare_x6y1_inv0_y
disconnect spare_x6y1_inv1 A
connect spare_x6y1_inv1 A spare_x6y1_inv0_y
net spare_x6y1_inv1_y
connect spare_x6y1_inv1 Y spare_x6y1_inv1_y
disconnect _076276_ B
connect _076276_ B spare_x6y1_inv1_y
