# Top ID 0xBEC3 on the routed 2.1 top
#
# The format is that of the slice's change. _02854_ is the complement of
# the next value of bit 0 of the read data, which the 2.1 inverter _07066_
# turns into that next value. The new gate takes its place, so the
# inverter's input is tied low and it becomes a spare.
net _02851_ = q('u_register_bridge.bus_valid[4]') & ~q('u_register_bridge.bus_write[4]')
net _02863_ = field('u_register_bridge.bus_addr', 40, 49, 0)

gate read_id_n nand2_1 A=_02851_ B=_02863_ Y=eco_read_id_n
gate rdata_0 nand2_1 A=_02854_ B=eco_read_id_n Y=eco_rdata_0
move u_top_regs.reg_rdata\[0\]$_DFFE_PP0P_/D eco_rdata_0
move _07066_/A @tie_low
