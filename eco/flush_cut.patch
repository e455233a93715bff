# STATUS.FLUSH_CUT and ID version 0x02 on the release 1.2 layout, in metal
# only. The logic follows rtl/tjd_input.sv (flush_cut, gap_reached,
# flushing) and rtl/tjd_regs.sv (flush_cut_seen, status_read, the read mux),
# rebuilt from the nets that the base layout already has. Every net that the
# patch joins stays on M1 to M3 in the base, except the one ahead of ID bit
# 9, whose every rectification point is on M4 or above.

# GAP REACHED
# gap_reached = idle >= fill_gap. The base splits it: _031104_ & _045263_
# compare the low bits with idle[7] and idle[8], and idle[8] & ~fill_gap[8]
# joins the budget term instead.
disconnect spare_x6y1_ao22 A1
connect spare_x6y1_ao22 A1 _031104_
disconnect spare_x6y1_ao22 A2
connect spare_x6y1_ao22 A2 _045263_
disconnect spare_x6y1_ao22 B1
connect spare_x6y1_ao22 B1 _016971_
disconnect spare_x6y1_ao22 B2
connect spare_x6y1_ao22 B2 _007464_
net eco_gap_reached
connect spare_x6y1_ao22 Y eco_gap_reached

# FILL STARTED
# since_real != 0, from since_real[0], [1], [3] and [9] and the inverted
# since_real[2] and [4] to [8].
disconnect spare_x6y0_nor3 A
connect spare_x6y0_nor3 A _018847_
disconnect spare_x6y0_nor3 B
connect spare_x6y0_nor3 B _014861_
disconnect spare_x6y0_nor3 C
connect spare_x6y0_nor3 C _014862_
net eco_since_low_zero
connect spare_x6y0_nor3 Y eco_since_low_zero
disconnect spare_x6y1_nand3 A
connect spare_x6y1_nand3 A net7444
disconnect spare_x6y1_nand3 B
connect spare_x6y1_nand3 B _007500_
disconnect spare_x6y1_nand3 C
connect spare_x6y1_nand3 C _007501_
net eco_since_mid
connect spare_x6y1_nand3 Y eco_since_mid
disconnect spare_x7y1_nand3 A
connect spare_x7y1_nand3 A _007502_
disconnect spare_x7y1_nand3 B
connect spare_x7y1_nand3 B _007503_
disconnect spare_x7y1_nand3 C
connect spare_x7y1_nand3 C _007504_
net eco_since_high
connect spare_x7y1_nand3 Y eco_since_high
disconnect spare_x7y1_nor3 A
connect spare_x7y1_nor3 A eco_since_mid
disconnect spare_x7y1_nor3 B
connect spare_x7y1_nor3 B eco_since_high
disconnect spare_x7y1_nor3 C
connect spare_x7y1_nor3 C _014863_
net eco_since_high_zero
connect spare_x7y1_nor3 Y eco_since_high_zero
disconnect spare_x6y1_nand2 A
connect spare_x6y1_nand2 A eco_since_low_zero
disconnect spare_x6y1_nand2 B
connect spare_x6y1_nand2 B eco_since_high_zero
net eco_fill_started
connect spare_x6y1_nand2 Y eco_fill_started

# FLUSH CUT
# flush_cut = real_now & gap_reached & (since_real != 0) & flushing, with
# flushing on _015135_ and real_now inverted on _030340_.
disconnect spare_x6y0_nand3 A
connect spare_x6y0_nand3 A eco_gap_reached
disconnect spare_x6y0_nand3 B
connect spare_x6y0_nand3 B eco_fill_started
disconnect spare_x6y0_nand3 C
connect spare_x6y0_nand3 C _015135_
net eco_flush_running_n
connect spare_x6y0_nand3 Y eco_flush_running_n
disconnect spare_x6y1_nor2 A
connect spare_x6y1_nor2 A _030340_
disconnect spare_x6y1_nor2 B
connect spare_x6y1_nor2 B eco_flush_running_n
net eco_flush_cut
connect spare_x6y1_nor2 Y eco_flush_cut

# STATUS AND ID DECODE
# The word address as the registers see it, from reg_address[4:0] (inverted)
# and _029992_ (reg_address[9:5] == 0).
disconnect spare_x6y2_nand3 A
connect spare_x6y2_nand3 A net3956
disconnect spare_x6y2_nand3 B
connect spare_x6y2_nand3 B net5726
disconnect spare_x6y2_nand3 C
connect spare_x6y2_nand3 C net5070
net eco_word_high_n
connect spare_x6y2_nand3 Y eco_word_high_n
disconnect spare_x7y2_nand3 A
connect spare_x7y2_nand3 A _007446_
disconnect spare_x7y2_nand3 B
connect spare_x7y2_nand3 B net4633
disconnect spare_x7y2_nand3 C
connect spare_x7y2_nand3 C _029992_
net eco_word_low_n
connect spare_x7y2_nand3 Y eco_word_low_n
disconnect spare_x6y2_or2 A
connect spare_x6y2_or2 A eco_word_high_n
disconnect spare_x6y2_or2 B
connect spare_x6y2_or2 B eco_word_low_n
net eco_word_id_n
connect spare_x6y2_or2 Y eco_word_id_n
disconnect spare_x6y2_nor2 A
connect spare_x6y2_nor2 A _007446_
disconnect spare_x6y2_nor2 B
connect spare_x6y2_nor2 B net4633
net eco_address_3
connect spare_x6y2_nor2 Y eco_address_3
disconnect spare_x6y2_nand2 A
connect spare_x6y2_nand2 A eco_address_3
disconnect spare_x6y2_nand2 B
connect spare_x6y2_nand2 B _029992_
net eco_address_3_n
connect spare_x6y2_nand2 Y eco_address_3_n
disconnect spare_x7y2_nor2 A
connect spare_x7y2_nor2 A eco_address_3_n
disconnect spare_x7y2_nor2 B
connect spare_x7y2_nor2 B eco_word_high_n
net eco_word_status
connect spare_x7y2_nor2 Y eco_word_status

# STATUS READ
# status_read = done && !write && address == WORD_STATUS, kept inverted,
# from the inverted done (net7522) and write (_009384_).
disconnect spare_x7y1_nand2 A
connect spare_x7y1_nand2 A _009384_
disconnect spare_x7y1_nand2 B
connect spare_x7y1_nand2 B eco_word_status
net eco_status_read_word_n
connect spare_x7y1_nand2 Y eco_status_read_word_n
disconnect spare_x6y1_or2 A
connect spare_x6y1_or2 A net7522
disconnect spare_x6y1_or2 B
connect spare_x6y1_or2 B eco_status_read_word_n
net eco_status_read_n
connect spare_x6y1_or2 Y eco_status_read_n

# FLUSH_CUT_SEEN
# flush_cut_seen <= !rst && (flush_cut || (flush_cut_seen && !status_read)),
# on spare_x6y1_flop0, which keeps its clock leaf, its scan input and its
# place in the chain.
net eco_flush_cut_seen
disconnect spare_x6y1_inv0 A
connect spare_x6y1_inv0 A spare_x6y1_flop0/QN
connect spare_x6y1_inv0 Y eco_flush_cut_seen
disconnect spare_x6y1_aoi21 A1
connect spare_x6y1_aoi21 A1 eco_flush_cut_seen
disconnect spare_x6y1_aoi21 A2
connect spare_x6y1_aoi21 A2 eco_status_read_n
disconnect spare_x6y1_aoi21 B
connect spare_x6y1_aoi21 B eco_flush_cut
net eco_flush_cut_next_n
connect spare_x6y1_aoi21 Y eco_flush_cut_next_n
disconnect spare_x6y1_nor3 A
connect spare_x6y1_nor3 A eco_flush_cut_next_n
disconnect spare_x6y1_nor3 B
connect spare_x6y1_nor3 B net2507
net eco_flush_cut_next
connect spare_x6y1_nor3 Y eco_flush_cut_next
disconnect spare_x6y1_flop0 D
connect spare_x6y1_flop0 D eco_flush_cut_next

# STATUS BIT 3
# The STATUS word is 0 in bit 3 of the base mux, so the bit joins the OR5
# ahead of hold_rdata[3] on the NAND2 output that it already takes.
disconnect spare_x6y1_and2 A
connect spare_x6y1_and2 A eco_word_status
disconnect spare_x6y1_and2 B
connect spare_x6y1_and2 B eco_flush_cut_seen
net eco_status_flush_cut
connect spare_x6y1_and2 Y eco_status_flush_cut
disconnect remap3561 C
disconnect spare_x3y2_or2 A
connect spare_x3y2_or2 A _052453_
disconnect spare_x3y2_or2 B
connect spare_x3y2_or2 B eco_status_flush_cut
net eco_read_bit3
connect spare_x3y2_or2 Y eco_read_bit3
connect remap3561 C eco_read_bit3

# ID BIT 8
# Version 0x02 clears bit 8 of the ID word: the inverted term that carries
# it into the AO32 ahead of hold_rdata[8] is masked outside word 0.
disconnect _093429_ B2
disconnect spare_x4y1_and2 A
connect spare_x4y1_and2 A _052246_
disconnect spare_x4y1_and2 B
connect spare_x4y1_and2 B eco_word_id_n
net eco_read_bit8
connect spare_x4y1_and2 Y eco_read_bit8
connect _093429_ B2 eco_read_bit8

# ID BIT 9
# Version 0x02 sets bit 9 of the ID word: the OAI21 ahead of hold_rdata[9]
# gives 1 in word 0 once its B input is masked there.
disconnect _093437_ B
disconnect spare_x4y2_and2 A
connect spare_x4y2_and2 A _052320_
disconnect spare_x4y2_and2 B
connect spare_x4y2_and2 B eco_word_id_n
net eco_read_bit9
connect spare_x4y2_and2 Y eco_read_bit9
connect _093437_ B eco_read_bit9
