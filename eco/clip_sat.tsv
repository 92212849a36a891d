# Release 1.4: CLIP_BINS stops at 0xFFFF and INFO.REV reads 2, in metal on
# release 1.3 (make sat-final). The count bits 15:2 are read at the outputs
# of their inverters (eco_18 to eco_26, eco_43, eco_44, eco_63, eco_45 and
# eco_64), which feed only the status snapshot and the last stage of each
# bit's next state. Their registers' QN outputs are left alone: those drive
# the side inputs of the ripple, whose slopes the timer carries down the
# chain, and a branch on each cost the ripple from bit 1 4 ps at SS. The sum
# bits S[1:0] are the D nets of count bits 1:0 (eco_net_203, eco_net_139),
# and the port's flags come from the inverters that feed the accepted flags'
# AND3 cells (eco_net_204, eco_net_206). The room is below 2 when count bits
# 15:2 are all ones and S[1] is one.

# count bits 15:10 not all ones (g40, by their inverters)
join	spare_cell_g40_nand4	A	eco_net_60
join	spare_cell_g40_nand4	B	eco_net_181
join	spare_cell_g40_nand4	C	eco_net_183
join	spare_cell_g40_nand4	D	eco_net_69
new_net	sat_not_ones_13_10	spare_cell_g40_nand4	Y
join	spare_cell_g40_nand2	A	eco_net_186
join	spare_cell_g40_nand2	B	eco_net_63
new_net	sat_not_ones_15_14	spare_cell_g40_nand2	Y
join	spare_cell_g40_or2	A	sat_not_ones_13_10
join	spare_cell_g40_or2	B	sat_not_ones_15_14
new_net	sat_not_ones_15_10	spare_cell_g40_or2	Y

# the room and the trimmed flags (g11, by the inverters of count bits 9:2 and
# the accepted flags' AND3 cells). The OR4's fourth input stays on its tie net.
# Bin 0 is cut when the room is 0, bin 1 when it is 0, or 1 with bin 0 clipped.
join	spare_cell_g11_nand4	A	eco_net_34
join	spare_cell_g11_nand4	B	eco_net_37
join	spare_cell_g11_nand4	C	eco_net_40
join	spare_cell_g11_nand4	D	eco_net_43
new_net	sat_not_ones_5_2	spare_cell_g11_nand4	Y
join	spare_cell_g11_and4	A	eco_net_46
join	spare_cell_g11_and4	B	eco_net_49
join	spare_cell_g11_and4	C	eco_net_54
join	spare_cell_g11_and4	D	eco_net_57
new_net	sat_ones_9_6	spare_cell_g11_and4	Y
join	spare_cell_g11_nand2	A	sat_ones_9_6
join	spare_cell_g11_nand2	B	eco_net_139
new_net	sat_not_ones_9_6_sum1	spare_cell_g11_nand2	Y
join	spare_cell_g11_or4	A	sat_not_ones_5_2
join	spare_cell_g11_or4	B	sat_not_ones_15_10
join	spare_cell_g11_or4	C	sat_not_ones_9_6_sum1
new_net	sat_room_2	spare_cell_g11_or4	Y
join	spare_cell_g11_inv1	A	eco_net_203
new_net	sat_sum0_n	spare_cell_g11_inv1	Y
join	spare_cell_g11_oa21	A1	sat_room_2
join	spare_cell_g11_oa21	A2	sat_sum0_n
join	spare_cell_g11_oa21	B	eco_net_204
new_net	sat_clip0	spare_cell_g11_oa21	Y
join	spare_cell_g11_nor2	A	eco_net_203
join	spare_cell_g11_nor2	B	eco_net_204
new_net	sat_sum0_clip0_n	spare_cell_g11_nor2	Y
join	spare_cell_g11_or2	A	sat_room_2
join	spare_cell_g11_or2	B	sat_sum0_clip0_n
new_net	sat_keep1	spare_cell_g11_or2	Y
join	spare_cell_g11_and2	A	eco_net_206
join	spare_cell_g11_and2	B	sat_keep1
new_net	sat_clip1	spare_cell_g11_and2	Y
move	eco_204	B	sat_clip0
move	eco_205	B	sat_clip1

# INFO.REV 2 (g24, by the read data registers): read bit 8 cleared and bit 9
# set for INFO, register 10 (paddr[5:2] = 1010)
join	spare_cell_g24_nand4	A	net8
join	spare_cell_g24_nand4	B	_017133_
join	spare_cell_g24_nand4	C	net6
join	spare_cell_g24_nand4	D	net1037
new_net	sat_info_n	spare_cell_g24_nand4	Y
join	spare_cell_g24_and2	A	eco_net_101
join	spare_cell_g24_and2	B	sat_info_n
new_net	sat_read8	spare_cell_g24_and2	Y
move	eco_216	A2	sat_read8
join	spare_cell_g24_and4	A	eco_net_76
join	spare_cell_g24_and4	B	net2002
join	spare_cell_g24_and4	C	net8
join	spare_cell_g24_and4	D	net6
new_net	sat_read_info_high	spare_cell_g24_and4	Y
join	spare_cell_g24_nor2	A	net7
join	spare_cell_g24_nor2	B	net5
new_net	sat_info_low	spare_cell_g24_nor2	Y
join	spare_cell_g24_ao21	A1	sat_read_info_high
join	spare_cell_g24_ao21	A2	sat_info_low
join	spare_cell_g24_ao21	B	eco_net_298
new_net	sat_read9	spare_cell_g24_ao21	Y
move	u_regs.prdata_q[9]$_SDFFE_PP0P_	D	sat_read9
