# RELEASE 2.1 CLOCK GATES AGAINST 2.0
# The 2.1 chain map and register bridge are proved to keep every register of
# 2.0, cycle by cycle, with the gate cell's model from the testbench cells.
# The 2.0 modules are renamed in a copy so that both versions elaborate in
# one harness.
GATES_2_1 := build/formal/gates_2_1
GATES_2_1_INPUTS := formal/rcf_gates.sby formal/rcf_gates_harness.sv tb/cells/sg13g2_slgcp_1.v eco/rtl.patch \
    $(RELEASE_2_0_PATCHES) $(RELEASE_2_1_PATCHES) $(wildcard rtl/*.sv)

#   $(1) task, $(2) patch applied last to the 2.1 copy
define gates_2_1_recipe
rm -rf $(GATES_2_1)/$(1) $(GATES_2_1)/run_$(1)
mkdir -p $(GATES_2_1)/$(1)/src_2_0 $(GATES_2_1)/$(1)/src_2_1
cp -r rtl $(GATES_2_1)/$(1)/src_2_0/
cp -r rtl $(GATES_2_1)/$(1)/src_2_1/
for patch in eco/rtl.patch $(RELEASE_2_0_PATCHES); do patch -s -p1 -d $(GATES_2_1)/$(1)/src_2_0 < $$patch || exit 1; done
for patch in eco/rtl.patch $(RELEASE_2_0_PATCHES) $(RELEASE_2_1_PATCHES) $(2); do patch -s -p1 -d $(GATES_2_1)/$(1)/src_2_1 < $$patch || exit 1; done
sed 's/^module rcf_chain_map$$/module rcf_chain_map_2_0/' $(GATES_2_1)/$(1)/src_2_0/rtl/rcf_chain_map.sv > $(GATES_2_1)/$(1)/rcf_chain_map_2_0.sv
sed 's/^module rcf_register_bridge$$/module rcf_register_bridge_2_0/' $(GATES_2_1)/$(1)/src_2_0/rtl/rcf_register_bridge.sv \
    > $(GATES_2_1)/$(1)/rcf_register_bridge_2_0.sv
cd formal && sby -f --prefix ../$(GATES_2_1)/run rcf_gates.sby $(1) > ../$(GATES_2_1)/$(1).log 2>&1 || { tail -20 ../$(GATES_2_1)/$(1).log; exit 1; }
grep -h "DONE" $(GATES_2_1)/$(1).log
touch $@
endef

.PHONY: prove-2.1-gates gates-2.1-cases
prove-2.1-gates: $(GATES_2_1)/prove.pass

$(GATES_2_1)/prove.pass: $(GATES_2_1_INPUTS)
	$(call gates_2_1_recipe,prove,)

# The bad input keeps the active mask's gate shut when a commit meets a
# pattern start with a mask pending, which no bench run does.
$(GATES_2_1)/case.pass: $(GATES_2_1_INPUTS) tests/cases/active_gate_without_commit.patch
	$(call gates_2_1_recipe,case,tests/cases/active_gate_without_commit.patch)

check-cases: gates-2.1-cases

gates-2.1-cases:
	mkdir -p $(CASES)
	$(call expect_failure,$(MAKE) --no-print-directory -s $(GATES_2_1)/case.pass,gates_2_1,failed assertion rcf_gates_harness)
