[tasks]
prove
case

[options]
mode prove
depth 2
multiclock on

[engines]
smtbmc yices

[script]
read_slang --top rcf_gates_harness rcf_pkg.sv rcf_slice_pkg.sv rcf_sync.sv sg13g2_slgcp_1.v rcf_clock_gate.sv rcf_chain_map_2_0.sv rcf_chain_map.sv rcf_register_bridge_2_0.sv rcf_register_bridge.sv rcf_gates_harness.sv
prep -top rcf_gates_harness

[files]
rcf_gates_harness.sv
../tb/cells/sg13g2_slgcp_1.v
prove: ../build/formal/gates_2_1/prove/src_2_1/rtl/rcf_pkg.sv
prove: ../build/formal/gates_2_1/prove/src_2_1/rtl/rcf_slice_pkg.sv
prove: ../build/formal/gates_2_1/prove/src_2_1/rtl/rcf_sync.sv
prove: ../build/formal/gates_2_1/prove/src_2_1/rtl/rcf_clock_gate.sv
prove: ../build/formal/gates_2_1/prove/rcf_chain_map_2_0.sv
prove: ../build/formal/gates_2_1/prove/src_2_1/rtl/rcf_chain_map.sv
prove: ../build/formal/gates_2_1/prove/rcf_register_bridge_2_0.sv
prove: ../build/formal/gates_2_1/prove/src_2_1/rtl/rcf_register_bridge.sv
case: ../build/formal/gates_2_1/case/src_2_1/rtl/rcf_pkg.sv
case: ../build/formal/gates_2_1/case/src_2_1/rtl/rcf_slice_pkg.sv
case: ../build/formal/gates_2_1/case/src_2_1/rtl/rcf_sync.sv
case: ../build/formal/gates_2_1/case/src_2_1/rtl/rcf_clock_gate.sv
case: ../build/formal/gates_2_1/case/rcf_chain_map_2_0.sv
case: ../build/formal/gates_2_1/case/src_2_1/rtl/rcf_chain_map.sv
case: ../build/formal/gates_2_1/case/rcf_register_bridge_2_0.sv
case: ../build/formal/gates_2_1/case/src_2_1/rtl/rcf_register_bridge.sv
