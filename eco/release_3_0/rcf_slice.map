# Written by eco/name_map.py from build/rcf_slice_2_1/final.def (a23692ea60dc) and
# build/rcf_slice_1k/place.def (c43faa20b3b5) for eco/release_2_2/rcf_slice.eco.
# Each line gives a name of the change, its name in the later netlist and how it
# was found. A name that is not listed keeps its name and function.
_15424_/B1 u_regs.reg_rdata\[0\]$_DFFE_PN0P_/D input of the register behind _15424_
_15945_/C  u_regs.reg_rdata\[4\]$_DFFE_PN0P_/D input of the register behind _15945_
_16152_/D  u_regs.reg_rdata\[6\]$_DFFE_PN0P_/D input of the register behind _16152_
_15415_/B1 - dropped, since u_regs.reg_rdata\[0\]$_DFFE_PN0P_/D takes another line of the change
_00448_    _00416_ same function
_00328_    _00390_ complement
_01056_    _00387_ same function
_00325_    _01402_ complement
net12748   net12650 same function
net12749   net12651 same function
net12750   net12652 same function
net12751   net12653 same function
net12752   net12654 same function
net12753   net12655 same function
net12754   net12656 same function
net12755   net12657 same function
_01274_    _01538_ net at u_regs.reg_rdata\[0\]$_DFFE_PN0P_/D
_01395_    _01642_ net at u_regs.reg_rdata\[1\]$_DFFE_PN0P_/D
_01510_    _01753_ net at u_regs.reg_rdata\[2\]$_DFFE_PN0P_/D
_01678_    _01860_ net at u_regs.reg_rdata\[3\]$_DFFE_PN0P_/D
_01795_    _01862_ net at u_regs.reg_rdata\[4\]$_DFFE_PN0P_/D
_01908_    _01864_ net at u_regs.reg_rdata\[5\]$_DFFE_PN0P_/D
_02002_    _01963_ same function
_02019_    _02040_ net at u_regs.reg_rdata\[7\]$_DFFE_PN0P_/D
dfrbp_1    sdfrbp_1 scan flop, whose scan pins take the place of the multiplexer in front of the register
