# Written by eco/name_map.py from build/rcf_slice_2_1/final.def (a23692ea60dc) and
# build/rcf_slice_1k/final.def (b33278cbf7a4) for eco/release_2_2/rcf_slice.eco.
# Each line gives a name of the change, its name in the later netlist and how it
# was found. A net given as INSTANCE/PIN is the net on that pin. A name that is
# not listed keeps its name and function.
_15424_/B1 u_regs.reg_rdata\[0\]$_DFFE_PN0P_/D input of the register behind _15424_
_15945_/C  u_regs.reg_rdata\[4\]$_DFFE_PN0P_/D input of the register behind _15945_
_16152_/D  u_regs.reg_rdata\[6\]$_DFFE_PN0P_/D input of the register behind _16152_
_15415_/B1 - dropped, since u_regs.reg_rdata\[0\]$_DFFE_PN0P_/D takes another line of the change
_00448_    _07096_ same function
_00328_    _00891_ complement
_01056_    _01037_ same function
_00325_    _00653_ same function
net12748   u_compare.fail\[0\]$_DFF_PN0_/Q same function
net12749   u_compare.fail\[1\]$_DFF_PN0_/Q same function
net12750   u_compare.fail\[2\]$_DFF_PN0_/Q same function
net12751   u_compare.fail\[3\]$_DFF_PN0_/Q same function
net12752   u_compare.fail\[4\]$_DFF_PN0_/Q same function
net12753   u_compare.fail\[5\]$_DFF_PN0_/Q same function
net12754   u_compare.fail\[6\]$_DFF_PN0_/Q same function
net12755   u_compare.fail\[7\]$_DFF_PN0_/Q same function
_01274_    u_regs.reg_rdata\[0\]$_DFFE_PN0P_/D net at the register input
_01395_    u_regs.reg_rdata\[1\]$_DFFE_PN0P_/D net at the register input
_01510_    u_regs.reg_rdata\[2\]$_DFFE_PN0P_/D net at the register input
_01678_    u_regs.reg_rdata\[3\]$_DFFE_PN0P_/D net at the register input
_01795_    u_regs.reg_rdata\[4\]$_DFFE_PN0P_/D net at the register input
_01908_    u_regs.reg_rdata\[5\]$_DFFE_PN0P_/D net at the register input
_02002_    _02181_ same function
_02019_    u_regs.reg_rdata\[7\]$_DFFE_PN0P_/D net at the register input
dfrbp_1    sdfrbp_1 scan flop, whose scan pins take the place of the multiplexer in front of the register
