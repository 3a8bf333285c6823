# Top ID 0xBEC3 on the routed 2.1 top
#
# The format is that of the slice's change. _02855_ is the next value of
# bit 0 of the read data.
net _02850_ = ~(q('u_register_bridge.bus_valid[4]') & ~q('u_register_bridge.bus_write[4]'))
net _02862_ = ~field('u_register_bridge.bus_addr', 40, 49, 0)

gate read_id nor2_1 A=_02850_ B=_02862_ Y=eco_read_id
gate rdata_n_0 nor2_1 A=_02855_ B=eco_read_id Y=eco_rdata_n_0
gate rdata_0 inv_1 A=eco_rdata_n_0 Y=eco_rdata_0
move u_top_regs.reg_rdata\[0\]$_DFFE_PP0P_/D eco_rdata_0
