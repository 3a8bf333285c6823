# ACTIVITY FOR THE POWER AT PLACEMENT
# The workload run of the testbench, four-state, with the toggle counts of
# one instance written as SAIF. Verilator stops with an internal error in
# its localize pass when it traces a slice netlist beside this testbench,
# so the simulator runs it. $(1) file list, $(2) SAIF, $(3) instance with
# dots between levels, $(4) plusargs, $(5) log.
define power_simulation
timeout 1800 poppy sim -f $(1) +define+FUNCTIONAL --timescale 1ns/1ps --top beckum_rcf_tb --seed 1 --threads $(THREADS) \
  --build-threads $(THREADS) --activity $(2) --activity-scope $(3) $(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef
