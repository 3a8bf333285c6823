# FILL_LEVEL 2 to 4 on the routed 2.1 slice, planned with the PIN_FAIL change
#
# The format is that of the PIN_FAIL change. A CTRL write under 2 sets 2
# and one over 4 sets 4. Bit 2 takes the data as before, bit 1 the
# complement of data bit 2, and bit 0 data bits 0 and 1 with bit 2 low.
# The gates are NAND and AND-OR-invert types, of which the PIN_FAIL change
# leaves many, so that every PIN_FAIL gate keeps the spare that it takes
# without them.

# NETS OF THE 2.1 SLICE
net _00337_ = ~q('u_regs.request_data[2]')
net _06825_ = ~q('u_regs.request_data[1]')

# FILL_LEVEL[1]
# The 2.1 gate takes the complement of the written bit on B1.
gate fill_level_data_n_1 nand2_1 A=_00337_ B=_00337_ Y=eco_fill_level_data_n_1
move _20975_/B1 eco_fill_level_data_n_1

# FILL_LEVEL[0]
gate fill_level_low_n nand2_1 A=u_regs.request_data\[0\] B=_00337_ Y=eco_fill_level_low_n
gate fill_level_data_0 a22oi_1 A1=_06825_ A2=_06825_ B1=eco_fill_level_low_n B2=eco_fill_level_low_n Y=eco_fill_level_data_0
move _20971_/A0 eco_fill_level_data_0
