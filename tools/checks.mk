# SIMULATION OF THE PROJECT'S CHECKS
# A check writes files.f into its folder, and its testbench writes its
# results there. $(1) is the folder, $(2) the testbench and $(3) plusargs.
# The run is cut after 20 minutes, and only exit 0 passes.
define check_simulation
cd $(1) && timeout 1200 poppy sim -f files.f --top $(2) --seed 1 --threads $(THREADS) --build-threads $(THREADS) $(3) \
  > simulation.log 2>&1 || { tail -20 simulation.log; exit 1; }
endef
