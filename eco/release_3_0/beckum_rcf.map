# Written by eco/name_map.py from build/beckum_rcf_2_1/final.def (bde80f50e5ce) and
# build/beckum_rcf_1k/final.def (b93ac3578cf1) for eco/release_2_2/beckum_rcf.eco.
# Each line gives a name of the change, its name in the later netlist and how it
# was found. A net given as INSTANCE/PIN is the net on that pin. A name that is
# not listed keeps its name and function.
_07066_/A - dropped, since u_top_regs.reg_rdata\[0\]$_DFFE_PP0P_/D takes another line of the change
_02851_   _02870_ same function
_02863_   _02928_ same function
_02854_   _02872_ same function
