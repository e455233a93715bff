# CLONED REGISTER
# spare_x8y2_flop0 hangs behind the cluster's spare clock gate, whose enable
# is tied low. The gate is opened in metal: its enable leaves the tie-low net
# for the output of the cluster's tie-high cell, so the clone takes every
# edge, like the ungated register u_survivor.read_done. Then only D and QN
# change. The clone takes the load _082500_/A, and the register keeps
# _082499_/A and its scan link.
net spare_x8y2_high_h
connect spare_x8y2_high H spare_x8y2_high_h
disconnect spare_x8y2_gate ENA
connect spare_x8y2_gate ENA spare_x8y2_high_h
disconnect spare_x8y2_flop0 D
# Bad copy: the clone samples the register's QN instead of its D.
connect spare_x8y2_flop0 D u_survivor.read_done$_SDFF_PP0_/QN
disconnect _082500_ A
connect _082500_ A spare_x8y2_flop0/QN

# LOAD THROUGH TWO INVERTERS
# spare_x8y2_inv0 and spare_x8y2_inv1 in series in front of _077829_/A,
# a load of _009172_.
disconnect spare_x8y2_inv0 A
connect spare_x8y2_inv0 A _009172_
net spare_x8y2_inv0_y
connect spare_x8y2_inv0 Y spare_x8y2_inv0_y
disconnect spare_x8y2_inv1 A
connect spare_x8y2_inv1 A spare_x8y2_inv0_y
net spare_x8y2_inv1_y
connect spare_x8y2_inv1 Y spare_x8y2_inv1_y
disconnect _077829_ A
connect _077829_ A spare_x8y2_inv1_y
