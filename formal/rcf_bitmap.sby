[tasks]
prove proof
broken proof
reach

[options]
proof: mode prove
proof: depth 8
broken: expect fail
reach: mode cover
reach: depth 16

[engines]
smtbmc z3

[script]
read_slang --top rcf_bitmap_harness rcf_slice_pkg.sv rcf_sram_2p_512x32.sv rcf_bitmap.sv rcf_bitmap_harness.sv
prep -top rcf_bitmap_harness
broken: cd rcf_bitmap_harness
broken: connect -set dut.match_last 1'b0
broken: cd

[files]
../rtl/rcf_slice_pkg.sv
rcf_sram_2p_512x32.sv
../rtl/rcf_bitmap.sv
rcf_bitmap_harness.sv
