# PIN_FAIL, slice register 0x003, and the slice ID 0x5C82 on the routed 2.1 slice
#
# gate NAME CELL PIN=NET ...   a spare cell of type CELL takes the gate
# flop NAME CELL PIN=NET ...   the same for a register
# move INSTANCE/PIN NET        an existing pin goes to a new net
#
# New nets are named eco_*. The others are nets of the 2.1 layout. Placeholders: @clock
# (an ungated cclk leaf), @reset (an rst_n net) and @scan_in:REG and
# @scan_enable:REG (the scan link that REG joins).

# NETS OF THE 2.1 SLICE
# net NAME = FUNCTION gives what a 2.1 net carries, in registers' outputs
# (q) and register fields (field: name, low bit, high bit, value). The net
# check confirms each one on the 2.1 netlist before the plan is made. The
# decode terms are those of the address register that arrive first, 1.9
# to 2.6 ns after the slow corner's edge on the routed 2.1 slice.
net _00448_ = field('u_regs.request_addr', 0, 2, 3)
net _00328_ = field('u_regs.request_addr', 3, 4, 0)
net _01056_ = field('u_regs.request_addr', 0, 4, 0)
net _00325_ = ~(q('u_regs.request_write') & q('u_regs.request_low'))
net net12748 = q('u_compare.fail[0]')
net net12749 = q('u_compare.fail[1]')
net net12750 = q('u_compare.fail[2]')
net net12751 = q('u_compare.fail[3]')
net net12752 = q('u_compare.fail[4]')
net net12753 = q('u_compare.fail[5]')
net net12754 = q('u_compare.fail[6]')
net net12755 = q('u_compare.fail[7]')

# READ AND CLEAR DECODE
# A read that reg_rdata takes (request_read, request_low, no bitmap answer
# waiting and due) and the address 0x003 are decoded from the registers,
# not from the read select of 2.1, which arrives 2 ns later. Two gates
# each share the read select and the clear, so that no spare drives more
# than four pins across the slice.
gate read_low_n nand2_1 A=u_regs.request_read B=u_regs.request_low Y=eco_read_low_n
gate read_taken a21oi_1 A1=u_regs.bitmap_waiting A2=u_bitmap.read_valid B1=eco_read_low_n Y=eco_read_taken
gate read_taken_n inv_1 A=eco_read_taken Y=eco_read_taken_n
gate other_address nand2_1 A=_00448_ B=_00328_ Y=eco_other_address
gate read_pin_fail_low nor2_1 A=eco_other_address B=eco_read_taken_n Y=eco_read_pin_fail_low
gate read_pin_fail_high nor2_1 A=eco_other_address B=eco_read_taken_n Y=eco_read_pin_fail_high
gate read_pin_fail_n inv_1 A=eco_read_pin_fail_high Y=eco_read_pin_fail_n
gate read_id_n nand2_1 A=eco_read_taken B=_01056_ Y=eco_read_id_n
gate clear_pin_fail_low nor2_1 A=eco_other_address B=_00325_ Y=eco_clear_pin_fail_low
gate clear_pin_fail_high nor2_1 A=eco_other_address B=_00325_ Y=eco_clear_pin_fail_high

# PIN_FAIL
# Bits 4 to 7 keep their value through the two-term gate with one net on
# both inputs of its second term, since a group has one gate of each.

# PIN_FAIL[0]
gate pin_fail_keep_0 a21oi_1 A1=eco_clear_pin_fail_low A2=u_regs.request_data\[0\] B1=eco_pin_fail_n_0 Y=eco_pin_fail_keep_0
gate pin_fail_next_n_0 nor2_1 A=eco_pin_fail_keep_0 B=net12748 Y=eco_pin_fail_next_n_0
gate pin_fail_next_0 inv_1 A=eco_pin_fail_next_n_0 Y=eco_pin_fail_next_0
gate pin_fail_scan_0 mux2_1 A0=eco_pin_fail_next_0 A1=@scan_in:pin_fail_0 S=@scan_enable:pin_fail_0 X=eco_pin_fail_d_0
flop pin_fail_0 dfrbp_1 D=eco_pin_fail_d_0 CLK=@clock RESET_B=@reset Q=eco_pin_fail_0 Q_N=eco_pin_fail_n_0

# PIN_FAIL[1]
gate pin_fail_keep_1 a21oi_1 A1=eco_clear_pin_fail_low A2=u_regs.request_data\[1\] B1=eco_pin_fail_n_1 Y=eco_pin_fail_keep_1
gate pin_fail_next_n_1 nor2_1 A=eco_pin_fail_keep_1 B=net12749 Y=eco_pin_fail_next_n_1
gate pin_fail_next_1 inv_1 A=eco_pin_fail_next_n_1 Y=eco_pin_fail_next_1
gate pin_fail_scan_1 mux2_1 A0=eco_pin_fail_next_1 A1=@scan_in:pin_fail_1 S=@scan_enable:pin_fail_1 X=eco_pin_fail_d_1
flop pin_fail_1 dfrbp_1 D=eco_pin_fail_d_1 CLK=@clock RESET_B=@reset Q=eco_pin_fail_1 Q_N=eco_pin_fail_n_1

# PIN_FAIL[2]
gate pin_fail_keep_2 a21oi_1 A1=eco_clear_pin_fail_low A2=u_regs.request_data\[2\] B1=eco_pin_fail_n_2 Y=eco_pin_fail_keep_2
gate pin_fail_next_n_2 nor2_1 A=eco_pin_fail_keep_2 B=net12750 Y=eco_pin_fail_next_n_2
gate pin_fail_next_2 inv_1 A=eco_pin_fail_next_n_2 Y=eco_pin_fail_next_2
gate pin_fail_scan_2 mux2_1 A0=eco_pin_fail_next_2 A1=@scan_in:pin_fail_2 S=@scan_enable:pin_fail_2 X=eco_pin_fail_d_2
flop pin_fail_2 dfrbp_1 D=eco_pin_fail_d_2 CLK=@clock RESET_B=@reset Q=eco_pin_fail_2 Q_N=eco_pin_fail_n_2

# PIN_FAIL[3]
gate pin_fail_keep_3 a21oi_1 A1=eco_clear_pin_fail_low A2=u_regs.request_data\[3\] B1=eco_pin_fail_n_3 Y=eco_pin_fail_keep_3
gate pin_fail_next_n_3 nor2_1 A=eco_pin_fail_keep_3 B=net12751 Y=eco_pin_fail_next_n_3
gate pin_fail_next_3 inv_1 A=eco_pin_fail_next_n_3 Y=eco_pin_fail_next_3
gate pin_fail_scan_3 mux2_1 A0=eco_pin_fail_next_3 A1=@scan_in:pin_fail_3 S=@scan_enable:pin_fail_3 X=eco_pin_fail_d_3
flop pin_fail_3 dfrbp_1 D=eco_pin_fail_d_3 CLK=@clock RESET_B=@reset Q=eco_pin_fail_3 Q_N=eco_pin_fail_n_3

# PIN_FAIL[4]
gate pin_fail_keep_4 a22oi_1 A1=eco_clear_pin_fail_high A2=u_regs.request_data\[4\] B1=eco_pin_fail_n_4 B2=eco_pin_fail_n_4 Y=eco_pin_fail_keep_4
gate pin_fail_next_n_4 nor2_1 A=eco_pin_fail_keep_4 B=net12752 Y=eco_pin_fail_next_n_4
gate pin_fail_next_4 inv_1 A=eco_pin_fail_next_n_4 Y=eco_pin_fail_next_4
gate pin_fail_scan_4 mux2_1 A0=eco_pin_fail_next_4 A1=@scan_in:pin_fail_4 S=@scan_enable:pin_fail_4 X=eco_pin_fail_d_4
flop pin_fail_4 dfrbp_1 D=eco_pin_fail_d_4 CLK=@clock RESET_B=@reset Q=eco_pin_fail_4 Q_N=eco_pin_fail_n_4

# PIN_FAIL[5]
gate pin_fail_keep_5 a22oi_1 A1=eco_clear_pin_fail_high A2=u_regs.request_data\[5\] B1=eco_pin_fail_n_5 B2=eco_pin_fail_n_5 Y=eco_pin_fail_keep_5
gate pin_fail_next_n_5 nor2_1 A=eco_pin_fail_keep_5 B=net12753 Y=eco_pin_fail_next_n_5
gate pin_fail_next_5 inv_1 A=eco_pin_fail_next_n_5 Y=eco_pin_fail_next_5
gate pin_fail_scan_5 mux2_1 A0=eco_pin_fail_next_5 A1=@scan_in:pin_fail_5 S=@scan_enable:pin_fail_5 X=eco_pin_fail_d_5
flop pin_fail_5 dfrbp_1 D=eco_pin_fail_d_5 CLK=@clock RESET_B=@reset Q=eco_pin_fail_5 Q_N=eco_pin_fail_n_5

# PIN_FAIL[6]
gate pin_fail_keep_6 a22oi_1 A1=eco_clear_pin_fail_high A2=u_regs.request_data\[6\] B1=eco_pin_fail_n_6 B2=eco_pin_fail_n_6 Y=eco_pin_fail_keep_6
gate pin_fail_next_n_6 nor2_1 A=eco_pin_fail_keep_6 B=net12754 Y=eco_pin_fail_next_n_6
gate pin_fail_next_6 inv_1 A=eco_pin_fail_next_n_6 Y=eco_pin_fail_next_6
gate pin_fail_scan_6 mux2_1 A0=eco_pin_fail_next_6 A1=@scan_in:pin_fail_6 S=@scan_enable:pin_fail_6 X=eco_pin_fail_d_6
flop pin_fail_6 dfrbp_1 D=eco_pin_fail_d_6 CLK=@clock RESET_B=@reset Q=eco_pin_fail_6 Q_N=eco_pin_fail_n_6

# PIN_FAIL[7]
gate pin_fail_keep_7 a22oi_1 A1=eco_clear_pin_fail_high A2=u_regs.request_data\[7\] B1=eco_pin_fail_n_7 B2=eco_pin_fail_n_7 Y=eco_pin_fail_keep_7
gate pin_fail_next_n_7 nor2_1 A=eco_pin_fail_keep_7 B=net12755 Y=eco_pin_fail_next_n_7
gate pin_fail_next_7 inv_1 A=eco_pin_fail_next_n_7 Y=eco_pin_fail_next_7
gate pin_fail_scan_7 mux2_1 A0=eco_pin_fail_next_7 A1=@scan_in:pin_fail_7 S=@scan_enable:pin_fail_7 X=eco_pin_fail_d_7
flop pin_fail_7 dfrbp_1 D=eco_pin_fail_d_7 CLK=@clock RESET_B=@reset Q=eco_pin_fail_7 Q_N=eco_pin_fail_n_7

# READ DATA
# Each bit takes PIN_FAIL ORed into its 2.1 value at its address, as the
# RTL's read select does, which holds in every state of the other select
# registers. Where the last gate of a bit's 2.1 path has an input with
# slack, the OR goes into that input and keeps off the late one: a NAND or
# OR-AND-invert gate's input is pulled low by the term. The other bits take
# a gate behind the 2.1 value. These gates sit on 2.1 paths with 1.0 to
# 1.7 ns of slack at the slow corner, so they take the spares nearest their
# pins first, the bits with the least slack first.
first rdata_gate_0 rdata_5 rdata_1 rdata_gate_4 rdata_gate_6 rdata_n_3 rdata_n_7 rdata_n_2
#
# Bit 0 drops the ID's old 1: the ID's address reaches this bit through
# input B1 of one AND-OR-invert gate, which is tied low instead.
move _15415_/B1 @tie_low
gate rdata_term_0 nor2_1 A=eco_read_pin_fail_n B=eco_pin_fail_n_0 Y=eco_rdata_term_0
gate rdata_gate_0 mux2_1 A0=_01274_ A1=@tie_low S=eco_rdata_term_0 X=eco_rdata_gate_0
move _15424_/B1 eco_rdata_gate_0
#
# Bit 1 takes its new ID bit of 1 and PIN_FAIL[1] behind the 2.1 value.
gate rdata_term_n_1 nand2_1 A=eco_read_pin_fail_low B=eco_pin_fail_1 Y=eco_rdata_term_n_1
gate rdata_term_1 nand2_1 A=eco_read_id_n B=eco_rdata_term_n_1 Y=eco_rdata_term_1
gate rdata_1 mux2_1 A0=_01395_ A1=eco_rdata_term_1 S=eco_rdata_term_1 X=eco_rdata_1
move u_regs.reg_rdata\[1\]$_DFFE_PN0P_/D eco_rdata_1
#
gate rdata_n_2 a21oi_1 A1=eco_read_pin_fail_low A2=eco_pin_fail_2 B1=_01510_ Y=eco_rdata_n_2
gate rdata_2 inv_1 A=eco_rdata_n_2 Y=eco_rdata_2
move u_regs.reg_rdata\[2\]$_DFFE_PN0P_/D eco_rdata_2
#
gate rdata_n_3 a21oi_1 A1=eco_read_pin_fail_low A2=eco_pin_fail_3 B1=_01678_ Y=eco_rdata_n_3
gate rdata_3 inv_1 A=eco_rdata_n_3 Y=eco_rdata_3
move u_regs.reg_rdata\[3\]$_DFFE_PN0P_/D eco_rdata_3
#
gate rdata_term_4 nor2_1 A=eco_read_pin_fail_n B=eco_pin_fail_n_4 Y=eco_rdata_term_4
gate rdata_gate_4 mux2_1 A0=_01795_ A1=@tie_low S=eco_rdata_term_4 X=eco_rdata_gate_4
move _15945_/C eco_rdata_gate_4
#
gate rdata_term_5 nor2_1 A=eco_read_pin_fail_n B=eco_pin_fail_n_5 Y=eco_rdata_term_5
gate rdata_5 mux2_1 A0=_01908_ A1=eco_rdata_term_5 S=eco_rdata_term_5 X=eco_rdata_5
move u_regs.reg_rdata\[5\]$_DFFE_PN0P_/D eco_rdata_5
#
gate rdata_term_6 nor2_1 A=eco_read_pin_fail_n B=eco_pin_fail_n_6 Y=eco_rdata_term_6
gate rdata_gate_6 mux2_1 A0=_02002_ A1=@tie_low S=eco_rdata_term_6 X=eco_rdata_gate_6
move _16152_/D eco_rdata_gate_6
#
gate rdata_n_7 a22oi_1 A1=eco_read_pin_fail_high A2=eco_pin_fail_7 B1=_02019_ B2=_02019_ Y=eco_rdata_n_7
gate rdata_7 inv_1 A=eco_rdata_n_7 Y=eco_rdata_7
move u_regs.reg_rdata\[7\]$_DFFE_PN0P_/D eco_rdata_7
