# CLONED REGISTER
# spare_x8y2_flop0 shares the ungated leaf clknet_leaf_299_core_clk with
# u_survivor.read_done, so only D and QN change. The clone takes the load
# _082500_/A, and the register keeps _082499_/A and its scan link.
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
