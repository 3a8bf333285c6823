# RELEASE 1.1 SOURCES
# Release 1.1 is a functional ECO on the 1.0 top. Its RTL and testbench
# changes are patches in eco/, applied here to a copy of rtl/ and tb/, so
# that the 1.0 sources stay as they are.
ECO := build/beckum_rcf_1_1
ECO_SRC := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/tb.patch)
ECO_SOURCES := $(ECO_SRC)/rtl/beckum_rcf.sv $(ECO_SRC)/rtl/rcf_passfail_out.sv $(ECO_SRC)/rtl/rcf_top_regs.sv \
    $(ECO_SRC)/tb/beckum_rcf_tb.sv $(ECO_SRC)/tb/rcf_model_pkg.sv

$(ECO)/src.stamp: $(ECO_PATCHES) $(wildcard rtl/*.sv tb/*.sv) FORCE
	$(stamp_recipe)

$(ECO_SOURCES) &: $(ECO)/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -s -p1 -d $(ECO_SRC) < $$patch || exit 1; done

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)
