Power of release 2.0
====================

Release 2.1 must draw at least 10% less than release 2.0 on the testbench's sustained workload at 7.5 ns and the typical corner. Before any change we broke the 2.0 figures down, to see where the power goes and which of it does no work.

The input is the whole sign-off of each 2.0 level (``rcf_slice-2.0`` and ``beckum_rcf-2.0``) on the clean build of release 2.0, which gave ``SIGNOFF PASS`` for both. Each run holds the power of every instance at the typical corner with the activity of the workload annotated on every pin (workload of 94.97 us, 12,663 ``cclk`` cycles), and its routed netlist. The slice's activity is that of slice 0 in the block. The top's figure adds four times the slice's own, so every slice row of the top is 4 x 14.39 mW. The tables were made on this machine with::

   make power-table-2.0 POWER_RUNS=/var/cache/beckum-clean20/signoff-runs

which reads the runs in place and writes ``build/power/power-2.0.rst``. The tables below are that file, unchanged. Every table adds up to the sign-off's ``power_mw`` (14.39 and 71.11 mW), which the script checks before it writes a figure.

Method
------

* Groups. Clock cells are found by tracing each clock port through buffers, inverters, delay cells, clock gates and the data inputs of clock muxes, and not by name. The trace found every cell that the flow's tree scripts name (``clkbuf_*``, ``tree_delay*``, ``slice_delay*``, ``root_sink*``, ``late_clock*``) and also the clock ports' input buffers, slew buffers on clock nets and one synthesized inverter in the slice. Hold cells are ``hold*`` and every other delay cell, since synthesis may not use delay cells. Repair buffers carry the router's repair names (``rebuffer``, ``load_slew``, ``fanout``, ``max_cap``, ``input``, ``output``, ``split``, ``remap``) or the scan stitch's port buffer.
* Register clock pins. The internal power of a register is split by its cell's energy per clock edge, taken from the registers of that cell whose D and Q never toggle on the workload (1,482 in the slice, 986 at the top). A slice ``sg13g2_sdfrbpq_1`` takes 22.1 fJ an edge, and one at the top 30.6 fJ. We did not look into the difference.
* Units and domains. Named cells go by name and clock. Unnamed logic, hold cells and repair buffers go with the cells that they drive.

Where the power goes
--------------------

* The clock draws almost all of it. In the slice the tree takes 3.15 mW and the registers' clock pins 9.70 mW, 89% of 14.39 mW. The registers' data takes 1.09 mW, the logic 0.18 mW and the two bitmap SRAMs 0.09 mW.
* In the slice ``u_chain_map`` (3.83 mW) and ``u_elastic_buffer`` (3.78 mW) lead, then the tree and ``u_bitmap`` (2.67 mW). ``cclk`` carries 13.01 mW and ``rclk`` 1.38 mW.
* The top's own logic draws 13.57 mW, of which 3.62 mW is the tree, gates and muxes and 6.69 mW the registers' clock pins. Repair buffers take 1.28 mW, most in the ``load_slew`` buffers (0.46 mW), the port input buffers (0.34 mW) and the ``rebuffer`` cells (0.32 mW). Hold cells take 0.11 mW, and leakage 0.01 mW on each level.

Registers that hold
-------------------

A register holds when no bit toggles more than once in 50 cycles of its clock. In the slice 1,214 of 2,781 register bits hold, with 6.66 mW of clock pin power. The largest are configuration and mask registers that are loaded and then kept:

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Clock pins (mW)
     - Most toggles of a bit on the workload
   * - ``u_chain_map.entry_chain`` (compactor map)
     - 384
     - 2.069
     - 1
   * - ``u_chain_map.entry_enable`` (compactor map)
     - 64
     - 0.334
     - 1
   * - ``u_chain_map.mask_stage``
     - 64
     - 0.349
     - 2
   * - ``u_chain_map.mask_waiting``
     - 64
     - 0.349
     - 2
   * - ``u_chain_map.mask_active``
     - 64
     - 0.349
     - 2
   * - Total
     - 640
     - 3.450
     -

The compactor map is written once after reset and the chain masks twice in the workload. Slice 0's register port carried 122 requests, of which 89 were reads (``reg_rvalid`` pulses), so about 33 were writes, against 12,663 clock cycles. Each of these registers is clocked every cycle to keep its value. The others that hold are the bitmap's stage and merge registers (``chains1``, ``chains2``, ``last_data``, ``previous_data``, ``read_data``, ``memory_data`` and ``u_chain_map.hit_chains``, 2.52 mW), which carry data only in the cycles of a fail, and the register file's request and read data.

At the top 167 bits hold, with 0.93 mW. The register bridge's bus registers (``u_register_bridge.bus_wdata``, 80 bits, 0.439 mW, and ``bus_addr``, 50 bits, 0.258 mW) toggle at most 64 and 136 times a bit in the workload. ``u_top_regs.pf_enable`` and ``u_record_arbiter.underrun_entry`` (32 bits each, 0.18 mW each) never toggle.

SRAM accesses
-------------

Each SRAM has its write port on A (``A_MEN`` and ``A_WEN`` tied together) and its read port on B (``B_MEN`` and ``B_REN``). Both clocks run every cycle.

* Bitmap (slice). A write is enabled in 1,071 cycles (8.46% of the workload, 44 bursts) and a read in 53. Each fail hit reads its word and writes it back merged, so at most 53 writes carry a hit. The other 1,018 or more write zero, for the sweep of all 512 words that follows the core reset and for the host's clears, whatever the word held. A read whose word was written in one of the two cycles before, or lies above the sweep, is enabled although its data is not used (``use_last``, ``use_previous`` or ``zero1``).
* Fail log (top). A write is enabled in 178 ``cclk`` cycles, each a pushed record, and a read in 178 ``hclk`` cycles, each a record read by the host. Every access carries a record. The log's write address and data registers are loaded in every cycle (``u_fail_log.write_data``, 0.33 mW of clock pins), which is register power and not SRAM power.

The bitmap SRAMs draw 0.095 mW (0.66% of the slice) and the log SRAMs 0.013 mW, enables and clocks together. The accesses that carry no update cost less than that, so they are not a lever for 2.1.

What it points to
-----------------

* Gating the registers that hold through the existing clock gate wrapper (``rcf_clock_gate``): the compactor map per pin, the mask staging per word, the waiting and active masks, and at the top the register bridge's bus registers per target. That stops 3.45 mW of clock pin power in each slice and 0.70 mW at the top on this workload, and the tree leaves behind the gates stop with them.
* The clock tree itself, 3.15 mW in the slice and 3.62 mW at the top, which the gating shrinks and which the tree builder's buffer choice sets.
* The elastic buffer's delay line (240 bits, 1.41 mW of clock pins) toggles every cycle and does real work, as do the response and fail registers.
* The SRAMs, logic and leakage are too small to matter.

Not checked
-----------

* The figures rest on the kit's typical Liberty and on the SRAM model's power tables. No other workload was run, so registers that hold here may toggle under another test program.
* The clock pin split assumes that a register's clock pin energy does not depend on its data. A holding register's own data power is not zero when its D toggles and Q does not.
* Unnamed logic is given to the unit that it drives, which splits shared logic (reset and scan enable buffers) by the majority of its loads.

Tables
------

.. The tables below are generated by make power-table-2.0; edit the script, not the tables.

.. Generated by make power-table-2.0 (scripts/power_table.py) from the whole sign-offs rcf_slice-2.0 and beckum_rcf-2.0.

rcf_slice-2.0
~~~~~~~~~~~~~

.. list-table:: Power of rcf_slice-2.0 by group (mW, typical corner, sustained workload)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 806
     - 3.15
     - 21.9
   * - Clock gates
     - 8
     - 0.02
     - 0.1
   * - Register clock pins
     - 2,781
     - 9.70
     - 67.4
   * - Registers' data
     - 2,781
     - 1.09
     - 7.6
   * - Combinational
     - 63,477
     - 0.18
     - 1.3
   * - SRAMs
     - 2
     - 0.09
     - 0.7
   * - Hold cells
     - 166
     - 0.00
     - 0.0
   * - Repair buffers
     - 2,507
     - 0.15
     - 1.0
   * - Leakage
     - 69,747
     - 0.01
     - 0.0
   * - Total
     - 142,275
     - 14.39
     - 100.0

Each register's clock pin takes the internal energy per clock edge of registers of its cell that never toggle D or Q on the workload, and the rest of its power counts as data.

.. list-table:: Power of rcf_slice-2.0 by unit (mW)
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Share (%)
   * - u_chain_map
     - 3.83
     - 26.6
   * - u_elastic_buffer
     - 3.78
     - 26.2
   * - Clock tree
     - 3.15
     - 21.9
   * - u_bitmap
     - 2.67
     - 18.5
   * - u_regs
     - 0.40
     - 2.8
   * - rcf_slice (own registers)
     - 0.28
     - 2.0
   * - u_compare
     - 0.25
     - 1.7
   * - u_fail_counters
     - 0.03
     - 0.2
   * - Fill and decap
     - 0.00
     - 0.0
   * - Total
     - 14.39
     - 100.0

.. list-table:: Power of rcf_slice-2.0 by clock domain (mW)
   :header-rows: 1

   * - Domain
     - Power (mW)
     - Share (%)
   * - cclk
     - 13.01
     - 90.5
   * - rclk
     - 1.38
     - 9.5
   * - Fill and decap
     - 0.00
     - 0.0
   * - Total
     - 14.39
     - 100.0

Registers, clock gates and SRAMs count in their unit by name and in the domain of their clock. Unnamed logic, hold cells and repair buffers count with the cells that they drive, and those that drive only ports with the cells that drive them. Leakage counts with its cell.

.. list-table:: Registers of rcf_slice-2.0 that hold on the workload
   :header-rows: 1

   * - Register
     - Bits
     - Clock pins (mW)
     - Most toggles of a bit
     - Toggles a cycle
   * - ``u_chain_map.entry_chain``
     - 384
     - 2.069
     - 1
     - 0.00008
   * - ``u_bitmap.chains1``
     - 64
     - 0.362
     - 30
     - 0.00237
   * - ``u_bitmap.chains2``
     - 64
     - 0.362
     - 30
     - 0.00237
   * - ``u_bitmap.previous_data``
     - 64
     - 0.362
     - 36
     - 0.00284
   * - ``u_bitmap.last_data``
     - 64
     - 0.362
     - 36
     - 0.00284
   * - ``u_chain_map.hit_chains``
     - 64
     - 0.361
     - 30
     - 0.00237
   * - ``u_bitmap.read_data``
     - 64
     - 0.360
     - 4
     - 0.00032
   * - ``u_bitmap.memory_data``
     - 64
     - 0.356
     - 10
     - 0.00079
   * - ``u_chain_map.mask_waiting``
     - 64
     - 0.349
     - 2
     - 0.00016
   * - ``u_chain_map.mask_stage``
     - 64
     - 0.349
     - 2
     - 0.00016
   * - ``u_chain_map.mask_active``
     - 64
     - 0.349
     - 2
     - 0.00016
   * - ``u_chain_map.entry_enable``
     - 64
     - 0.334
     - 1
     - 0.00008
   * - ``u_regs.request_data``
     - 16
     - 0.090
     - 58
     - 0.00458
   * - ``u_regs.reg_rdata``
     - 16
     - 0.086
     - 30
     - 0.00237
   * - ``u_bitmap.host_word``
     - 9
     - 0.046
     - 5
     - 0.00039
   * - ``u_regs.bm_addr``
     - 9
     - 0.046
     - 5
     - 0.00039
   * - ``u_compare.fail``
     - 8
     - 0.046
     - 140
     - 0.01106
   * - ``u_compare.fail_map``
     - 8
     - 0.045
     - 140
     - 0.01106
   * - 43 registers of 1 to 7 bits
     - 60
     - 0.324
     - 178
     - 0.01406
   * - Total
     - 1,214
     - 6.658
     - 
     - 

A register holds when no bit toggles more than once in 50 clock cycles over the 12,663 cycles of the workload.

.. list-table:: SRAM enables of rcf_slice-2.0
   :header-rows: 1

   * - SRAM
     - Pin
     - High (% of time)
     - Rising edges
   * - ``u_bitmap.u_sram_high.u_macro``
     - A_MEN
     - 8.46
     - 44
   * - ``u_bitmap.u_sram_high.u_macro``
     - A_WEN
     - 8.46
     - 44
   * - ``u_bitmap.u_sram_high.u_macro``
     - A_REN
     - 0.00
     - 0
   * - ``u_bitmap.u_sram_high.u_macro``
     - B_MEN
     - 0.42
     - 48
   * - ``u_bitmap.u_sram_high.u_macro``
     - B_WEN
     - 0.00
     - 0
   * - ``u_bitmap.u_sram_high.u_macro``
     - B_REN
     - 0.42
     - 48
   * - ``u_bitmap.u_sram_low.u_macro``
     - A_MEN
     - 8.46
     - 44
   * - ``u_bitmap.u_sram_low.u_macro``
     - A_WEN
     - 8.46
     - 44
   * - ``u_bitmap.u_sram_low.u_macro``
     - A_REN
     - 0.00
     - 0
   * - ``u_bitmap.u_sram_low.u_macro``
     - B_MEN
     - 0.42
     - 48
   * - ``u_bitmap.u_sram_low.u_macro``
     - B_WEN
     - 0.00
     - 0
   * - ``u_bitmap.u_sram_low.u_macro``
     - B_REN
     - 0.42
     - 48

The SRAMs draw 0.095 mW (0.66% of the level).


beckum_rcf-2.0
~~~~~~~~~~~~~~

.. list-table:: Power of beckum_rcf-2.0 by group (mW, typical corner, sustained workload)
   :header-rows: 1

   * - Group
     - Cells
     - Power (mW)
     - Share (%)
   * - Clock tree buffers and inverters
     - 690
     - 3.53
     - 5.0
   * - Clock gates
     - 32
     - 0.06
     - 0.1
   * - Clock muxes
     - 5
     - 0.03
     - 0.0
   * - Register clock pins
     - 3,112
     - 6.69
     - 9.4
   * - Registers' data
     - 3,112
     - 1.72
     - 2.4
   * - Combinational
     - 32,523
     - 0.13
     - 0.2
   * - SRAMs
     - 2
     - 0.01
     - 0.0
   * - Hold cells
     - 1,691
     - 0.11
     - 0.2
   * - Repair buffers
     - 2,793
     - 1.28
     - 1.8
   * - Leakage
     - 40,852
     - 0.01
     - 0.0
   * - Slices (4 x 14.39 mW, own run)
     - 4
     - 57.54
     - 80.9
   * - Total
     - 84,816
     - 71.11
     - 100.0

Each register's clock pin takes the internal energy per clock edge of registers of its cell that never toggle D or Q on the workload, and the rest of its power counts as data.

.. list-table:: Power of beckum_rcf-2.0 by unit (mW)
   :header-rows: 1

   * - Unit
     - Power (mW)
     - Share (%)
   * - Slices
     - 57.54
     - 80.9
   * - Clock tree
     - 3.56
     - 5.0
   * - u_record_arbiter
     - 2.63
     - 3.7
   * - u_passfail_out
     - 1.79
     - 2.5
   * - u_fail_log
     - 1.28
     - 1.8
   * - u_register_bridge
     - 1.02
     - 1.4
   * - u_expect_split
     - 0.67
     - 0.9
   * - u_config_decoder
     - 0.59
     - 0.8
   * - u_top_regs
     - 0.53
     - 0.7
   * - u_expect_in
     - 0.46
     - 0.6
   * - Port buffers to the slices
     - 0.33
     - 0.5
   * - u_host_link
     - 0.31
     - 0.4
   * - u_pattern_tracker
     - 0.28
     - 0.4
   * - beckum_rcf (own registers)
     - 0.05
     - 0.1
   * - u_rclk0_reset
     - 0.01
     - 0.0
   * - u_rclk1_reset
     - 0.01
     - 0.0
   * - u_cclk_reset
     - 0.01
     - 0.0
   * - u_host_reset_sync
     - 0.01
     - 0.0
   * - u_hclk_reset
     - 0.01
     - 0.0
   * - u_core_reset_sync
     - 0.01
     - 0.0
   * - u_c2clk_reset
     - 0.01
     - 0.0
   * - Fill and decap
     - 0.00
     - 0.0
   * - Total
     - 71.11
     - 100.0

.. list-table:: Power of beckum_rcf-2.0 by clock domain (mW)
   :header-rows: 1

   * - Domain
     - Power (mW)
     - Share (%)
   * - Slices
     - 57.54
     - 80.9
   * - cclk
     - 10.84
     - 15.2
   * - hclk
     - 1.43
     - 2.0
   * - c2clk
     - 0.66
     - 0.9
   * - rclk1
     - 0.32
     - 0.5
   * - rclk0
     - 0.29
     - 0.4
   * - tclk
     - 0.03
     - 0.0
   * - Fill and decap
     - 0.00
     - 0.0
   * - Total
     - 71.11
     - 100.0

Registers, clock gates and SRAMs count in their unit by name and in the domain of their clock. Unnamed logic, hold cells and repair buffers count with the cells that they drive, and those that drive only ports with the cells that drive them. Leakage counts with its cell.

.. list-table:: Registers of beckum_rcf-2.0 that hold on the workload
   :header-rows: 1

   * - Register
     - Bits
     - Clock pins (mW)
     - Most toggles of a bit
     - Toggles a cycle
   * - ``u_register_bridge.bus_wdata``
     - 80
     - 0.439
     - 64
     - 0.00505
   * - ``u_fail_log.write_data``
     - 60
     - 0.330
     - 177
     - 0.01398
   * - ``u_fail_log.read_record``
     - 64
     - 0.266
     - 108
     - 0.01137
   * - ``u_register_bridge.bus_addr``
     - 50
     - 0.258
     - 136
     - 0.01074
   * - ``u_passfail_out.elbow_fail``
     - 32
     - 0.186
     - 148
     - 0.01169
   * - ``u_top_regs.pf_enable``
     - 32
     - 0.182
     - 0
     - 0.00000
   * - ``u_passfail_out.pf_fail``
     - 32
     - 0.182
     - 148
     - 0.01169
   * - ``u_record_arbiter.underrun_entry``
     - 32
     - 0.181
     - 0
     - 0.00000
   * - ``u_record_arbiter.pattern_delay``
     - 32
     - 0.181
     - 23
     - 0.00182
   * - ``u_fail_log.u_read_pointer_sync.stage``
     - 30
     - 0.149
     - 89
     - 0.00703
   * - ``u_config_decoder.narrow_shift``
     - 27
     - 0.149
     - 116
     - 0.00916
   * - ``u_fail_log.u_write_pointer_sync.stage``
     - 30
     - 0.118
     - 89
     - 0.00937
   * - ``u_record_arbiter.fill``
     - 16
     - 0.091
     - 104
     - 0.00821
   * - ``u_top_regs.dropped``
     - 16
     - 0.090
     - 0
     - 0.00000
   * - ``u_pattern_tracker.pattern_current``
     - 16
     - 0.090
     - 23
     - 0.00182
   * - ``u_top_regs.reg_rdata``
     - 16
     - 0.090
     - 2
     - 0.00016
   * - ``u_pattern_tracker.pattern_next``
     - 16
     - 0.089
     - 24
     - 0.00190
   * - ``u_config_decoder.inband_data``
     - 16
     - 0.087
     - 169
     - 0.01335
   * - ``u_register_bridge.read_value``
     - 16
     - 0.083
     - 116
     - 0.00916
   * - ``u_host_link.request_wdata``
     - 16
     - 0.068
     - 24
     - 0.00253
   * - ``u_register_bridge.done_rdata``
     - 16
     - 0.064
     - 118
     - 0.01242
   * - ``u_record_arbiter.write_pointer``
     - 12
     - 0.062
     - 56
     - 0.00442
   * - ``u_record_arbiter.read_pointer``
     - 12
     - 0.062
     - 56
     - 0.00442
   * - ``u_fail_log.write_pointer``
     - 10
     - 0.053
     - 178
     - 0.01406
   * - ``u_fail_log.write_addr``
     - 9
     - 0.053
     - 178
     - 0.01406
   * - ``u_fail_log.write_gray``
     - 10
     - 0.052
     - 89
     - 0.00703
   * - ``u_fail_log.read_seen``
     - 10
     - 0.051
     - 178
     - 0.01406
   * - ``u_fail_log.write_seen``
     - 10
     - 0.040
     - 156
     - 0.01643
   * - ``u_fail_log.read_pointer``
     - 10
     - 0.039
     - 178
     - 0.01874
   * - ``u_fail_log.read_gray``
     - 10
     - 0.038
     - 89
     - 0.00937
   * - ``u_fail_log.read_addr``
     - 9
     - 0.035
     - 178
     - 0.01874
   * - 51 registers of 1 to 7 bits
     - 101
     - 0.539
     - 244
     - 0.01927
   * - Total
     - 848
     - 4.395
     - 
     - 

A register holds when no bit toggles more than once in 50 clock cycles over the 12,663 cycles of the workload.

.. list-table:: SRAM enables of beckum_rcf-2.0
   :header-rows: 1

   * - SRAM
     - Pin
     - High (% of time)
     - Rising edges
   * - ``u_fail_log.u_high.u_macro``
     - A_MEN
     - 1.41
     - 127
   * - ``u_fail_log.u_high.u_macro``
     - A_WEN
     - 1.41
     - 127
   * - ``u_fail_log.u_high.u_macro``
     - A_REN
     - 0.00
     - 0
   * - ``u_fail_log.u_high.u_macro``
     - B_MEN
     - 1.87
     - 178
   * - ``u_fail_log.u_high.u_macro``
     - B_WEN
     - 0.00
     - 0
   * - ``u_fail_log.u_high.u_macro``
     - B_REN
     - 1.87
     - 178
   * - ``u_fail_log.u_low.u_macro``
     - A_MEN
     - 1.41
     - 127
   * - ``u_fail_log.u_low.u_macro``
     - A_WEN
     - 1.41
     - 127
   * - ``u_fail_log.u_low.u_macro``
     - A_REN
     - 0.00
     - 0
   * - ``u_fail_log.u_low.u_macro``
     - B_MEN
     - 1.87
     - 178
   * - ``u_fail_log.u_low.u_macro``
     - B_WEN
     - 0.00
     - 0
   * - ``u_fail_log.u_low.u_macro``
     - B_REN
     - 1.87
     - 178

The SRAMs draw 0.013 mW (0.02% of the level).

