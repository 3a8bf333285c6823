Beckum-RCF design review
========================

The plan was reviewed before any design work, by working concrete cases through it and recomputing its budgets. DR1 to DR14 come from that review. DR15 to DR20 come from a later review of the plan, and the interface note (*Beckum-RCF interface*) settles them. Every fix below is part of the specification or the interface note.

DR21 comes from the top floorplan runs rather than from a review. Its fix changes the block's outline, and with it the notch that the block leaves to the neighbouring pin-electronics timing block (*Beckum-RCF integration notes*, section Outline and pins). DR22 to DR27 come from the closure runs, the top's second whole sign-off and the runs that followed it up to the third pass (*Third pass to sign-off*). DR28 to DR30 come from the review of release 1.0 and the release 1.1 ECO (*Release 1.1 ECO of the top*). DR39 to DR43 come from the review of release 2.0 (*Release 2.0 implementation*). DR35 to DR38 come from the review of the clock gating of release 2.1, held on the proposal before its RTL was written. DR44 to DR47 come from the review of release 2.1 (section Release 2.2). DK1 to DK6 come from the review of the 1K plan (section Release 3.0). DR54 comes from a check of the elastic buffer's fill against its depth at every level that ``CTRL`` took (section Elastic buffer levels). The review worked every enable against the present load conditions of its registers and found them exact, so its findings concern one enable's clock domain, what the locked testbench exercises, the number of gates and the slice's skew.

The state of each finding comes from what was run. A bench run is a test of the top-level testbench with its named checks, as the top's first whole sign-off ran it on the RTL (*Top clock trees and routing*, section Taller slice and sign-off). All eleven bench runs passed there, and again in the top's third-pass whole sign-off, which caught 30 of 30 mutants. The bitmap merge proof was run on the committed RTL for these notes, and its ``prove`` task passed while ``broken`` failed as it must and ``reach`` reached every cover. Layout figures name their run record. A state is "passed" for a run and its checks, "measured" for a figure from a record, and "open" for an item of the sign-off's pending list.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - DR1
     - The ``cclk`` and ``c2clk`` synchronizers can leave reset on either ``cclk`` edge of a ``c2clk`` period. The halves then swap, or every compare runs a cycle late and half 1 leaves at stage 7.
     - serious
     - A toggle bit in the expect input register. The splitter takes half 0 on the first ``cclk`` edge after it changes.
     - passed (bench run ``core_reset``, checks ``DR1_first_word_after_release`` and ``DR1_latency_5_and_6``)
   * - DR2
     - With 20 records unread, ``host_rst_n`` alone moves the log read pointer by 8 Gray bits at once and the writer overwrites unread entries. ``core_rst_n`` alone replays 344 stale records. ``host_req_ready`` stays high two ``hclk`` cycles into a core reset.
     - serious
     - Either reset empties both sides of the log and ends the access in flight. Minimum reset lengths cover the slowest clock and the synchronizers.
     - passed (bench run ``core_reset``, ``DR2_log_emptied_by_core_reset``; bench run ``resets``, ``DR2_log_empty_after_reset``, ``DR2_record_crossing_reset`` and ``DR2_defined_response``; bench run ``host_reset``, ``host_reset_log_emptied``)
   * - DR3
     - A producer that holds a late expect word shifts every later compare by one slot, so the rest of the pattern fails falsely.
     - serious
     - A word belongs to the cycle in which it transfers. An underrun stops comparing until the next pattern start, logs one record and sets a sticky bit.
     - passed (bench run ``underrun``, ``DR3_one_underrun_record`` and ``DR3_underrun_records``)
   * - DR4
     - A chain-mask packet that reaches the shadow register in the cycle of the pattern start leaves one stale mask word for that pattern, and a host write delays it further.
     - serious
     - Fixed configuration latency, in-band priority on the register bus, a minimum distance of 4 halves before the start, and ``MASK_LATE`` when it is missed.
     - passed (bench run ``mask``, ``DR4_commit_in_time``, ``DR4_commit_late`` and ``DR4_late_commit_next_start``)
   * - DR5
     - The fill after reset is known only to one entry, and the two slices of an arm can differ, so pins 8 to 15 compare response n with expect n plus or minus 1. A strict slip check also fires on a healthy link.
     - serious
     - The slip check allows one entry either way. ``RSP_DELAY`` for each slice and an alignment step after each core reset.
     - passed (bench run ``align``, ``DR5_alignment_from_data`` and ``no_slip``)
   * - DR6
     - Configuration packets took whole halves, so a mask update every pattern cost 8 to 16 compare cycles and broke "all 32 pins every cycle".
     - serious
     - Narrow packets ride in the control field beside the expects. Wide packets only in halves that are not compared.
     - passed (bench run ``workload``, ``DR6_pin_compares_per_cycle``, which requires exactly 32 pin compares per cycle)
   * - DR7
     - A host clear on port A at t+1 is overwritten by the pipeline at t+2, and a clear in the cycle of the read writes back unknown data.
     - serious
     - Host reads and clears pass through the read-modify-write pipeline, so forwarding covers them. Clears are refused while a pattern is active.
     - passed (bench run ``bitmap``, ``DR7_clear_around_update``, ``DR7_read_around_update`` and ``DR7_sweep_spans_both``); passed (bitmap merge proof, ``prove``)
   * - DR8
     - One slice reset pin for two domains released the ``rclk`` side at an arbitrary phase, and in-slice synchronizers could not be bypassed in shift mode.
     - serious
     - Slice pin ``rclk_rst_n``, synchronized to the arm's ``rclk`` at the top, with the shift bypass at the top.
     - passed (slice crossing check in its third and fourth sign-offs, *Slice first pass to GDS* and *Slice second pass to GDS*, and in its third-pass whole sign-off; the top's crossing check in its third-pass whole sign-off, 10 of 10 items; the project's scan shift check through every chain, third pass)
   * - DR9
     - A repeater register on the south arm alone splits one cycle's 32 flags over two output cycles.
     - minor
     - Any extra register goes on all four slices' paths. None is needed at the estimated path delay.
     - passed (bench run ``basic``, ``DR9_one_output_cycle``)
   * - DR10
     - With interface pins on the north edge, each 30 um outer channel carried both slices' buses, 188 nets against about 140 tracks.
     - serious
     - Pins on the slice's east edge near its north end. Near slices face the elbow, and each outer channel carries only the far slice's bus.
     - measured: no overflow at either elbow entry in run ``tall_w50_s40``, against 2,958 (west) and 2,017 (south) tracks in ``base840`` (*Top floorplan against the 54% target*); no global route overflow on the third-pass top (*Third pass to sign-off*)
   * - DR11
     - The log SRAMs (685 x 220 um) fit the elbow's east half (about 420 um) in no orientation, and the south-east corner is the south arm's entry.
     - serious
     - Both unrotated against the elbow's west edge, pins facing across a register band, a column east of them kept free.
     - measured: legal placement and no overflow with the log 50 um east of slice 1 and 40 um above slice 2 in ``tall_w50_s40``; 231 tracks with a 60 um band in ``x_band60`` (*Top floorplan against the 54% target*)
   * - DR12
     - The elastic buffer (about 12,400 um2) does not fit an 80 um gap between the slice SRAMs, and the top reaches only 49% with 1,480 x 800 um slices.
     - serious
     - Slice 1,630 x 730 um with a gap of about 250 um between the SRAMs.
     - measured: gap density 37.2% against 75% on the first slice placement (floorplan check, no record) and 19.8% at 767.34 um; slice 52.23% routed on the third pass after 52.10% on the second and 54.79% at 729.54 um; top 53.60% routed on the third pass (*Third pass to sign-off*)
   * - DR13
     - SRAM input hold binds at the slow corner (0.8 to 1.05 ns), where a register at the pin misses by about 0.74 ns.
     - serious
     - Two delay cells on each timed SRAM input, repaired at all three corners together, about 1% of cell area.
     - measured: slice hold +0.285 ns at the slow corner and +0.068 ns worst over every end, SRAM inputs included, with 135 hold cells (1,647 um2, 0.48%); top hold +0.024 ns worst with 879 hold cells (12,568 um2, 4.45%) (*Third pass to sign-off*, whole sign-offs and the project's hold buffer check); top log SRAM data input -0.05 ns on the first route (*Top clock trees and routing*)
   * - DR14
     - Transposed slices put pins off the top's tracks, and TopMetal2 laid on TopMetal1 needs TopMetal2's rules.
     - minor
     - Pin pitch of 3.36 um. TopMetal1 straps sized to both layers' rules and to TM2.bR.
     - measured: 0 router markers and DRC passed (0 markers) on the third-pass top, transposed slices included (*Third pass to sign-off*); the 66 earlier markers were the notch ports (DR26)
   * - DR15
     - A reset of one domain clears registers that running logic of the other reads. A host reset clears the bridge's ``cclk`` side during a slice map write, and a core reset drops ``host_req_ready`` or ``host_rsp_valid`` in the middle of an ``hclk`` cycle.
     - serious
     - The other domain's reset is synchronized and acts synchronously there. That side first blocks its ports and the bus, then clears (interface, Resets).
     - passed (bench run ``host_reset``, ``case1_no_register_changed``, ``case1_no_wrong_map_entry`` and ``host_reset_core_unchanged``; bench run ``core_reset``, ``case1_host_ready_no_glitch``; bench run ``resets``, ``case1_no_wrong_map_entry``)
   * - DR16
     - The fill status cannot show the one-cycle uncertainty of the elastic buffer, because reading always starts at the set level.
     - serious
     - Alignment is found from data, by a training pattern at each ``RSP_DELAY`` value (interface, Responses and alignment).
     - passed (bench run ``align``, ``DR5_alignment_from_data`` and ``aligned_ctrl``)
   * - DR17
     - After a host reset, a slice response still in flight could answer the next host read.
     - serious
     - ``reg_cancel`` drops the outstanding read, and ``host_req_ready`` stays low until the bus is drained (interface, Slice register bus and Resets).
     - passed (bench run ``host_reset``, ``case3_read_pending``, ``case3_read_cancelled`` and ``case3_next_read_own_data``; bench run ``resets``, ``next_read_own_data``)
   * - DR18
     - After a half that is shifted but not compared, the slice and the top could count different cell positions.
     - serious
     - Separate shift and compare flags, and one rule for the cell position (interface, Patterns).
     - passed (bench run ``basic``, ``case4_bitmap_positions``; bench run ``bitmap``, ``cell_range_counted`` and ``cell_range_not_written``)
   * - DR19
     - Nothing marked the end of a pattern, so underruns, clears and the pattern-active state had no defined end.
     - serious
     - An ``END`` mark and one pattern-active state, used by the underrun rule and the clear rule (interface, Patterns, Underrun, and Chain mapping, bitmap and counters).
     - passed (bench run ``underrun``, ``case5_active_after_underrun``, ``case5_clear_refused_before_end`` and ``case5_clear_accepted_after_end``)
   * - DR20
     - A pattern start could activate a chain mask of which only some words were written.
     - serious
     - Staging registers with a commit on the last word. A commit after the deadline stays pending for the next start (interface, Chain masks and the deadline).
     - passed (bench run ``mask``, ``case6_half_written_mask`` and ``case6_late_commit_keeps_old_mask``)
   * - DR21
     - At the plan's outline the top's logic could not fit beside the log SRAMs in the elbow. Widening the elbow also widened the 3.3 mm south outer channel, where the logic spread and overflowed the route (21,409 tracks at an 840 um elbow, 14,019 of them in that channel).
     - serious
     - Grow the elbow into the notch corner (a gap of 180 um past the west arm), an 80 um band between the log SRAMs, a 40 um south outer channel and a placement density of 0.70.
     - measured: no overflow and 51.6% placed in ``tall_w50_s40`` (*Top floorplan against the 54% target*); 53.60% routed and no global route overflow on the third pass (*Third pass to sign-off*)
   * - DR22
     - The flow's routed timing met setup on the top (+0.23 ns) where the sign-off failed it (-0.052 ns). The flow read one nominal SPEF at every corner while the sign-off scales wire capacitance by 1.12 at the slow corner, and it read a newer cell Liberty than the sign-off's.
     - serious
     - Estimates scale capacitance by corner and every stage reads the sign-off's Liberty. A final timing stage extracts and times a routed level as the sign-off does. Setup is repaired with 0.15 ns in hand on the global route, hold with 0.10 ns at every corner in both modes.
     - passed (final timing stage equal to the sign-off to 0.1 ps on the second-pass top, *Flow and sign-off timing correlation*); measured: top setup +0.364 ns at the slow corner in the third-pass whole sign-off (*Third pass to sign-off*)
   * - DR23
     - A transparent-low lockup latch on the ``rclk`` root fed the falling-edge elastic buffer. It opened on that buffer's capture edge, so the scan link had no hold, and flat timing missed by up to 0.248 ns in ``shift``. The slice's constraints also timed its ``rclk`` and ``cclk`` pins at one arrival, which the top's two trees do not give.
     - serious
     - A latch only where a chain changes tree on the same edge, open in the launching tree's idle phase, and none where the edge changes. A skew budget of 2.0 ns between the slice's ``rclk`` and ``cclk`` pins in the flow's ``shift`` scenes, held at the top by flat timing.
     - passed (the project's flat timing on the third pass, hold +0.025 ns worst and 1.597 ns worst skew at the slice pins; floorplan and scan shift checks, *Shift hold across the slice boundary*)
   * - DR24
     - A slice input facing a notch strip without rows got its top-level diode far from the pin, and ``rclk_rst_n`` of slice 1 reached an antenna ratio of 788.25 on Metal3 against 200.
     - serious
     - A diode at every slice input inside the slice, stated on the pin in the slice abstract. The top places no pin diodes.
     - passed (antenna check of the third-pass whole sign-offs, 0 nets and 0 pins at the top, *Antennas at the slice pins*)
   * - DR25
     - The synchronized host reset fanned out through gates into the record arbiter, the fail log and the bridge, with slews of 1.55 and 1.73 ns on the sign-off's failing setup path.
     - serious
     - One flush register for each unit behind its synchronizer, on ``cclk`` and on ``hclk``. The flush acts within 3 cycles of the port edge, inside the 120 ns minimum reset.
     - passed (bench runs and 30 of 30 mutants in the top's third-pass whole sign-off); measured: the path meets setup there (*Third pass to sign-off*; specification, section RTL freeze)
   * - DR26
     - Every port on the notch faces met the notch obstruction edge to edge, and the router marked 66 shorts, among which a real fault there would go unseen.
     - minor
     - The notch obstructions of Metal2 and Metal3 are pulled back from the faces by the layer spacing.
     - measured: 0 markers (*Top router markers at the notch ports*); passed (routing and DRC of the top's third-pass whole sign-off, *Third pass to sign-off*)
   * - DR27
     - Hold repair put delay cells on the top's response nets far from the strips, and ``rclk1`` missed setup by 1.329 ns in a trial build, though those paths have over 4 ns of hold by their falling-edge capture.
     - serious
     - The response nets are held from change while hold repair runs.
     - measured: ``rclk1`` setup +0.794 ns at the slow corner on the third pass (*Flow and sign-off timing correlation*, section Repair against the sign-off's corners)
   * - DR28
     - The pass/fail enables could act at either flag register. Ahead of the elbow register they would also hide a disabled pin's fails from the records, counters and bitmap, which read the elbow. After the output register they would need a register of their own and add a cycle to every flag, where release 1.1 must keep 1.0's latency.
     - serious
     - The enables act at the output register's input, after the elbow, so the latency stays 5 and 6 cycles and only ``pf_fail`` sees them. A write applies to whole halves, from the half after an in-band packet's last half.
     - passed (1.1 bench run ``pf_enable``, checks ``pf_enable_inband_last_half``, ``pf_enable_inband_next_half``, ``pf_enable_disabled_records``, ``pf_enable_disabled_counters`` and ``pf_enable_disabled_bitmap``; a copy whose enables act one half late fails it)
   * - DR29
     - The ECO's new cells went into the crowded elbow, up to 342 um from their first places, and the detailed route led new nets round it at up to three times their length. Extracted after that route, setup was -4.67 ns at the slow corner.
     - serious
     - A second repair of the new nets on the routed layout's extracted parasitics, before the touched nets are routed again.
     - measured: setup +0.234 ns and hold +0.059 ns worst in the 1.1 top's whole sign-off (*Release 1.1 ECO of the top*)
   * - DR30
     - The interface did not say what a compare sees while a restarted elastic buffer's read side is stopped, so slice mutant 19, which changes only that response, survived the testbench.
     - minor
     - The interface gives the all-low response for the stopped cycles and how such halves are judged; the ``align`` run restarts every read side during a pattern and checks them.
     - passed (bench run ``align``, checks ``restart_stopped_compare``, ``restart_records``, ``restart_counters`` and ``restart_bitmap``; slice mutants 27 of 30, *Elastic buffer restart in the testbench*)
   * - DR31
     - The 1.1 ECO's last repair read 126 ``shift`` hold endpoints down to -0.80 ns that final timing does not see, and added 71 hold cells. The ``shift`` scenes took no extracted wires, since ``read_spef -corner`` reaches only the functional scene of that name, and the port budgets took their reference register before the wires were read.
     - serious
     - A setting that 2.0 turns on gives each ``shift`` scene its own corner's estimates and extracted file, and reads the constraints again behind each file and on the tree's estimates. 1.0 and 1.1 keep their stages and cells.
     - measured: the 1.1 ECO's last stage rerun with the setting added 7 hold cells instead of 71 at the same final timing (*Hold repair across corners*); the 2.0 route repair's first report read ``shift`` hold -0.04 ns on one endpoint where it had read -0.26 ns on 197 (*Release 2.0 implementation*)
   * - DR32
     - The 1.1 top's timing models were not compared with 1.0's at the ports, so chip integration could not see what the ECO moved.
     - minor
     - A comparison of two releases' models arc by arc at every port and corner, with the largest changes in the integration notes, for 1.1 and 2.0.
     - measured: ``make model-compare-1.1`` and ``make model-compare-2.0`` (*Timing models of release 1.1 against 1.0*; integration notes, section Timing models across releases); a truncated model is refused (*Bad inputs of the project's checks*)
   * - DR33
     - In 1.1 the elbow had 1 to 7% of free sites round ``u_top_regs``, and the detailed route led new nets round it at up to three times their length. At 7.5 ns the elbow was the likely limit of the top.
     - serious
     - The 2.0 top's density and congestion maps at the global route were read before any fix. The 2.0 placement puts the bridge and top registers in the east column with about a quarter of the sites free round them, and no fix was needed.
     - measured: maps and detours of the 1.0 and 2.0 tops, 36 elbow nets routed over twice their half perimeter against 97 in 1.0, worst elbow path +0.604 ns at 7.5 ns (*Elbow of the 2.0 top at the global route*)
   * - DR34
     - The worst 1.0 and 1.1 top path ran from ``scan_in[6]`` into slice 3 in ``func``, against a 5.0 ns budget that assumed a ``cclk`` register outside launching 5.0 ns after each edge. It had -0.740 ns at 7.5 ns.
     - serious
     - In ``func`` the chip's test access holds ``scan_in``, and ``scan_mode`` changes only under reset, so the 2.0 top takes ``scan_in`` as a value present at the edge and ``scan_out`` as sampled by nothing, each with 0.1 ns outside (the sign-off's least). The slice keeps its interface budgets for the top's wire.
     - measured: ``scan_in[6]`` +4.260 ns at 7.5 ns on the routed 1.1 top with no budget outside (*Release 2.0 first timing*), 0.1 ns less under the committed one; the 2.0 top meets setup with +0.190 ns worst (*Release 2.0 implementation*)
   * - DR35
     - The proposed enable of the register bridge's bus registers, ``inband_valid[t] || host_issue[t]``, reads ``host_issue``, which decodes ``held_target``, an ``hclk`` register of the host link. On the 2.0 top that cone reaches ``bus_write[0]`` in 5.155 ns at the slow corner, timed only by the 7.0 ns bound of the ``hclk`` to ``cclk`` crossing, so the gate's enable would be a crossing path and the gate would open in states that the crossing's qualifier does not cover.
     - serious
     - The gate of target ``t`` opens on ``inband_valid[t]`` or on the bridge's pending state, both ``cclk`` registers. ``held_target`` stays only as the data select inside the gated registers, so a host access clocks all five targets for one or two cycles.
     - passed (2.1 RTL: each bus register gate opens on ``inband_valid[t] || bus_state == BUS_PENDING``; all twelve 1.1 bench runs on the 2.1 sources, ``bus`` among them, in ``make bench-2.1``; ``make prove-2.1-gates``; both synthesized 2.1 levels equal to their RTL in ``make equiv-2.1``); crossings 10 of 10 and slack 48 of 48 passed in the 2.1 top's whole sign-off, ``SIGNOFF PASS beckum_rcf-2.1`` (*Release 2.1 implementation*, top 10)
   * - DR36
     - No run of the locked testbench has a mask commit and a pattern start with a mask pending in the same cycle, nor an in-band write to one target beside a host access to another. An enable that is wrong only in those cycles, such as ``pattern_first && mask_pending && !commit``, would pass every check.
     - minor
     - The testbench stays as it is. The 2.1 RTL of the chain map and the register bridge is proved equal to the 2.0 RTL register by register, with the gate cell modelled.
     - passed (``make prove-2.1-gates``: every register of the 2.1 chain map and register bridge equals 2.0's from any common start, by k-induction at depth 2, with the gate cell's latch and AND gate and the pin fails held low; a copy whose active mask gate stays shut on a commit fails it in ``make check-cases``)
   * - DR37
     - The last mask staging word and the waiting mask load on the same enable (the commit), so the proposal gave them two gates and two tree branches where one serves.
     - minor
     - One gate clocks ``mask_stage[63:48]`` and ``mask_waiting`` (80 registers).
     - passed (2.1 RTL: ``u_commit_gate`` clocks ``mask_stage[63:48]`` and ``mask_waiting``; the synthesized 2.1 slice has 21 clock gates against 8 in 2.0, 13 new; the 2.1 slice's whole sign-off passes its clock checks)
   * - DR38
     - The 2.0 slice's ``cclk`` skew is 0.440 ns against 0.5 ns. Its earliest registers are chain map entries (0.973 ns) and its latest the bitmap's read data registers behind their delay cell (1.414 ns), so a gate that moves a group of registers can use up the last 60 ps.
     - minor
     - None before a build. Gating the map entries moves the early end later, which should help.
     - measured: ``cclk`` port skew 0.309 ns in the released 2.1 slice's whole sign-off (``rcf_slice-2.1``, ``SIGNOFF PASS``) and register skew 0.424 ns in the project's clock tree check; the read data registers' delay cells now drive four clock pins at most, since one driving eight broke the clock slew limit on the first 2.1 slice (*Release 2.1 implementation*)
   * - DR39
     - Release 2.0 was signed off configuration by configuration. The one ``make signoff`` call from an empty build carried ``--record`` beside ``--release``, the sign-off refused all five configurations, and the call exited 2.
     - serious
     - Release 2.1's release run is ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` from a clean checkout, end to end, with exit 0; records are written in runs of their own before it.
     - passed: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of commit 12120bd with an empty build folder exited 0 in 2 h 18 min, with ``SIGNOFF PASS`` for all seven configurations, every project check and every hand-off check passing (``runs/release-2.1-signoff-excerpt.txt``, *Release 2.1 implementation*)
   * - DR40
     - The global route's estimates read ``shift`` hold at the fast corner up to 0.36 ns away from the extraction on the 2.0 top, and the route repair absorbed the gap by moving and resizing cells after the detailed route.
     - serious
     - The layer values of the wire estimates read the 2.0 top's clock nets 26% heavier than the extraction, so the ``cclk`` tree read up to 0.79 ns late. In ``shift`` every tree counts from one ``tclk`` reference, so paths into the ``c2clk`` and ``hclk`` side read up to 0.86 ns kinder than extracted. The 2.1 top's global route stage estimates from the extraction rules, scaled by corner as the extraction is (``route_estimate_rules``).
     - measured: on the 2.0 top rerun from its tree stage, the worst ``shift`` gap between estimate and extraction fell from -0.859 to -0.169 ns at the slow corner and from -0.625 to -0.106 ns at the fast corner (*Top hold repair of release 2.0*)
   * - DR41
     - Flat ``func`` hold at the fast corner was +0.017 ns at ``pf_fail[9]``, because flat timing counts the output budget from a slice register near the block's mean ``cclk`` arrival. That register is 0.065 ns later than the top's own reference and shares 0.046 ns less clock path with the launching register, and neither level's run can see it, since the slices are macros at the top and the path is not in a slice.
     - serious
     - The 2.1 top's repairs hold ``pf_fail`` and the scan outputs to 0.13 ns more hold (``output_hold_margin``), the largest gap between the top alone and flat timing at any output, mode and corner of 2.0. Final timing and the sign-off keep the constraints as written.
     - measured: the route repair rerun on a copy of the 2.0 top took flat hold at the fast corner from +0.017 to +0.084 ns in ``func`` and from +0.037 to +0.084 ns in ``shift``, for 30 hold cells (*Flat output hold across the 2.0 levels*); flat hold across the released 2.1 levels +0.098 ns at the fast corner in both modes, the slice's own worst path (``make checks-2.1``, *Release 2.1 implementation*)
   * - DR42
     - The 2.0 top holds 1,539 hold cells, 6.66% of its cell area against 4.61% in 1.1, and they draw power on every toggle.
     - serious
     - The extra 660 cells over 1.0 came from the global route's estimates (DR40): 399 more at the global route and 299 at the route repair, for ``c2clk`` and ``hclk`` paths into ``cclk`` and ``shift`` port paths that the extraction does not need. The 2.1 top estimates from the extraction rules and keeps 0.05 ns of hold margin before the route, where the route repair keeps 0.08 ns on extracted wires. The scan stitch's hops between the record queue's gated subtrees remain the largest class, since keeping each gate's registers in one run failed flat setup (*Top hold cells of release 2.1*).
     - measured: 1,249 hold cells, 5.27% of the released 2.1 top's cell area (``make checks-2.1``); a rerun of the 2.0 top with the estimates alone took 1,179 (*Top hold repair of release 2.0*)
   * - DR43
     - The 2.0 top stands at 54.92% utilization against the one-point check at 55%, and spare cells take about one point more.
     - serious
     - Spares and any upsizing in 2.1 are paid for with area recovered at the same level. The slice's clock gating removes enable logic (synthesis 4,606 um2 smaller) for its 5,755 um2 of spares. At the top the spares outside the elbow hold a smaller mix (6,895 um2 in all), and the hold cells (19,797 to 15,588 um2) and the setup slack given to smaller cells at the global route (repair buffers 27,363 to 22,509 um2) pay for them.
     - measured: utilization 52.24% for the released 2.1 slice and 54.80% for the released 2.1 top (``make checks-2.1``, *Release 2.1 implementation*)

Release 2.2
-----------

Release 2.2 adds ``PIN_FAIL`` to each slice and new IDs as a metal-only fix on the spare cells of the routed 2.1 levels. DR44 to DR47 come from the review of release 2.1 that was held before that fix. DR48 to DR53 come from the review of the ECO plan (specification, section Release 2.2 ECO), held on the plan before the RTL was written, and from the plans that the ECO stage tried (*Release 2.2 ECO*). Their states follow the rules above, except that "open" here marks what the 2.2 runs must still show.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - DR44
     - The slice views that the top reads hold ``scan_en`` at 0 and carry no arc on it, so the 2.1 top's own timing and sign-off have no path into the slices' ``scan_en`` pins. Only flat timing and the repairs' bound cover that path.
     - serious
     - The 2.2 top is timed on slice views written with ``scan_en`` free, as the hand-off views are.
     - measured: the 2.2 top's own timing reaches ``u_slice3/scan_en`` with +1.219 ns of setup in ``shift`` at the slow corner, against the falling ``rclk`` edge in the slice's view, and flat timing across both 2.2 levels gives +1.270 ns in ``shift``; the clock tree check across the block keeps ``cclk`` at 0.564 ns against 0.8 ns, since the top's tree is frozen (``make checks-2.2``, *Release 2.2 ECO*)
   * - DR45
     - Every spare flop of 2.1 is a non-scan ``sg13g2_dfrbp_1``, so a register that a metal-only fix builds from spares is off the chains unless a spare ``sg13g2_mux2_1`` serves as its scan multiplexer. The eight ``PIN_FAIL`` bits of each slice are such registers.
     - minor
     - The fix's record lists every added flop that stays off the chains. A release that changes the base layers places ``sg13g2_sdfrbp_1`` as the spare flop, which joins a chain in metal alone (specification, section Spare cells).
     - measured: 68.95 um2 for ``sg13g2_sdfrbp_1`` against 52.62 um2 for ``sg13g2_dfrbp_1`` (kit LEF), 849 um2 more for the slice's 52 spare flops; passed: the project's scan shift check on both 2.2 levels, with all eight ``PIN_FAIL`` registers on the slice's chains and none left off (``make checks-2.2``)
   * - DR46
     - The specification counted all 26 spare groups of the slice as in reach because its logic spreads over the whole slice, but the routed 2.1 slice holds almost no logic in its west part.
     - serious
     - Each group's distance to the nearest logic cell is measured on the routed levels, and the count in reach is corrected (specification, section Spare cells). A fix takes its groups among those near logic, and the same script measures the wires of the spares that it uses.
     - measured: 25 of 26 slice groups within 200 um of logic and 18 within 50 um, all 27 elbow groups of the top within 200 um and 24 within 50 um (``make spare-reach-2.1`` on the released 2.1 layouts); the script fails on a level without spares and on an unknown or still tied used spare (``make spare-reach-cases``); measured: the 2.2 levels with their used spares (``make spare-reach-2.2``)
   * - DR47
     - ``u_record_arbiter`` draws 2.82 mW in the 2.1 top against its budget line of 2.65 mW, and the rise over 2.0 was not traced.
     - minor
     - The rise is traced cell by cell in the instance power of the 2.0 and 2.1 whole sign-offs. It is 0.169 mW of repair buffers on the elbow response nets into the record queues, most behind four of slice 0's elbow registers that the 2.1 placement put beside slice 0, and not the clock gating or the workload. A release that changes the base layers can hold those registers in the elbow.
     - measured: 2.635 to 2.817 mW, clock pins 0.937 and 0.936 mW, repair buffers 0.228 to 0.397 mW (``make unit-power-2.1``, *Record arbiter power of release 2.1*)
   * - DR48
     - A clear written in the cycle where a fail of the same pin is registered could drop that fail, and the software would never see it.
     - serious
     - The set wins: the next state is the fail OR the kept value, and the clear only masks the kept value. The interface states the cycle rules.
     - passed (bench run ``pf_enable`` with ``pin_fail`` after it, which sweeps a clear across a fail of each pin; the sign-off's fault with the clear first fails ``bench`` on both 2.2 levels, *Release 2.2 sources and testbench*)
   * - DR49
     - The plan took the read select and the address 0x003 from the 2.1 read decode, which arrives 4.3 to 5.0 ns after the edge at the slow corner, and one spare drove all eight read data bits.
     - serious
     - The read and the clear are decoded from the request registers and from 2.1 decode nets that arrive by 2.6 ns, and no spare drives more than four pins.
     - measured: from -1.427 ns to +0.252 ns of ``cclk`` setup on the 2.2 slice (*Release 2.2 ECO*, plans 2 to 7)
   * - DR50
     - A gate behind the 2.1 value of a read data bit, on a spare 100 to 250 um away, costs up to 1.8 ns on paths that had 1.0 to 1.7 ns of slack.
     - serious
     - Where the last 2.1 gate of a bit has an input with slack, the term goes into that input. The gates on 2.1 paths take their spares first, nearest their pins.
     - measured: every read data register keeps +0.261 ns or more (*Release 2.2 ECO*, plan 7)
   * - DR51
     - A gate that puts ``PIN_FAIL`` in place of the 2.1 value is right in every state that the slice reaches, but the equivalence checks compare next states from any state of the other select registers.
     - serious
     - ``PIN_FAIL`` is ORed into each bit as the RTL does it, and the old ID bit is dropped at the one gate input where the ID's address enters bit 0.
     - passed (the sign-off's ``equiv`` and ``rtl`` checks of the 2.2 slice, 6 of 6 items each, which failed on four bits before, *Release 2.2 ECO*, plan 5)
   * - DR52
     - The spare flops are not scan flops, and the groups near the read data registers hold too few multiplexers for both the read data and the registers' scan multiplexers.
     - minor
     - Each register takes a spare flop only in a group whose multiplexer is still free and uses it as its scan multiplexer, in front of a scan register on its own clock leaf. The scan check traces such a flop.
     - passed (the project's scan shift check of both 2.2 levels, with the slice's chains at 1,394 and 1,395 flops, ``make checks-2.2``)
   * - DR53
     - A new register on a clock leaf adds load to that leaf and can break the fanout limit of 8 or move the domain's skew.
     - minor
     - Each register joins an ungated ``cclk`` leaf with room under the limit and with a sink within 120 um, and a buffered ``rst_n`` net with room. A sink 179 um from its leaf broke the clock slew limit (*Release 2.2 ECO*, plan 6).
     - passed (the ``clocks``, ``electrical`` and ``frozen`` checks of the 2.2 slice's whole sign-off, with the eight sinks as the frozen tree's only exceptions; the project's clock tree check keeps the slice's ``cclk`` at 0.402 ns against 0.5 ns)

Release 3.0
-----------

Release 3.0, Beckum-RCF 1K, doubles every memory of 2.2 on the 1024x32 SRAM and implements both levels anew at 8.474 ns (specification, section Release 3.0, Beckum-RCF 1K). The plan was reviewed by working its outline and its SRAM budgets through the first synthesis and the kit's views, and the layouts were started from its fixes. DK1 and DK2 come from that review, and DK3 to DK6 are the findings of the review of release 2.2 that 1K carries. Their states follow the rules above, and "open" marks what a 1K run must still show, which each row names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - DK1
     - 1.0's floorplan with 1,047 um slices and 1.0's 180 um corner gap gives a top of 4,579 x 4,390 um at 48.9%, five points under the 54% target, and a top ceiling of 20.7 mm2, as first drafted, would have passed it.
     - serious
     - The corner gap shrinks to 30 um, which gives 4,428.82 x 4,389.60 um (19.44 mm2) at 54.2% and an elbow of 1,132 x 1,092 um for the taller log SRAMs. Both outlines are derived from the first synthesis and the growth of the 2.1 levels from synthesis to route, and the locked ceilings (1,750,000 um2 for the slice, 19,800,000 um2 for the top's bounding box) still hold a level that routes one point under its target. Channels between slices stay at 29.76 um.
     - closed: the routed slice is 1,630.08 x 1,047.06 um at 52.04% and the top 4,428.82 x 4,389.60 um (19,440,748 um2) at 54.20% by the project's utilization check, and both sign-offs pass their die area goals (*FILL_LEVEL layouts*)
   * - DK2
     - The 1024x32 takes 7.463 ns from ``B_CLK`` to ``B_DOUT`` at the slow corner, 7.836 ns with the late derate, so the bitmap read at 8.474 ns keeps +0.058 ns before its DOUT wire and the derate on the clock paths. Release 2.0 stood at -0.013 ns on the same sum with the 512x32 at 7.5 ns. No multicycle path can take the read, since the pipeline reads one word a cycle.
     - serious
     - The read data registers stay at the DOUT pins and are clocked through ``sg13g2_dlygate4sd1_1`` cells, at most four clock pins each, as in 2.1, which plans on about +0.26 ns. The macros stay on ordinary leaves, so no lateness adds to their input hold, which binds at the slow corner (0.892 ns on the addresses and 1.024 ns on ``A_DIN`` at the real slews). The delay-cell budget covers it at all three corners, and every skew at a macro is timed for hold at all three.
     - closed: the routed slice's worst setup is a read data path at +0.195 ns (all 64 DOUT pins, ``make sram-paths-1k``), its SRAM input hold +0.354, +0.188 and +0.098 ns at the slow, typical and fast corners in both modes, and flat timing of the 1K levels passes (*FILL_LEVEL layouts*)
   * - DK3
     - The 2.2 frozen check named Metal1 among the layers with new routes, while the mask list found Metal1 equal to 2.1's.
     - minor
     - None needed. The DEF writes each Via1 as a path on Metal1, and every Metal1 shape that the change adds or removes is a Via1 bottom enclosure inside its cell's Metal1 pin (286 added and 218 removed in the slice, 12 and 11 at the top), so the merged Metal1 is unchanged. ``scripts/route_diff.py`` compares two DEF layer by layer for a later metal change.
     - measured (*Metal1 in the 2.2 change*)
   * - DK4
     - Two ``PIN_FAIL`` registers of 2.2 took spares 470 and 478 um from their logic, because each group held one multiplexer and the read data gates took those near the registers.
     - serious
     - The 1K spare flop is ``sg13g2_sdfrbp_1``, whose scan multiplexer is inside it, and the groups at the interface pins take a register mix with a third flop, a second multiplexer and more two-input gates, on a 200 x 175 um pitch. Sized on the 2.2 change, every gate finds a spare within 200 um.
     - closed: ``make spare-plan-1k`` maps the 2.2 change onto the routed 1K levels with every gate within 195 um of its spare. It took a fourth flop and multiplexer in the register mix and leaves of seven sinks, after two slice builds left one to three gates 224 to 261 um away (*Release 3.0 closure*)
   * - DK5
     - The 2.0 and 2.1 slice views came from placement estimates, and the 2.1 top's sign-off was 0.064 ns optimistic against views written from the extracted slice (+0.205 against +0.141 ns).
     - serious
     - The 1K slice's views are written from its extracted wires only. The 1K top's own slack is given beside flat timing's, and any gap over 0.03 ns between them is explained in the top's record.
     - closed: the top's own timing on the extracted views agrees with flat timing within 0.011 ns in ``func``. In ``shift`` the view is 0.035 ns pessimistic on ``core_rst_n`` into slice 0, and hold equals flat timing's (``make top-flat-1k``, *FILL_LEVEL layouts*)
   * - DK6
     - Slice mutants 14 (``clear_all`` stuck at 0 in the host operation's load) and 105 (the cancel of a host operation taking a pending clear instead of a pending read) survive in ``rcf_bitmap``, which 1K changes.
     - minor
     - Better tests, the design unchanged. The 1K testbench checks that a clear of all words ends ``CLEAR_BUSY`` after exactly 1,024 free cycles, which the extra one-word clear of mutant 14 delays by one. It cancels a bitmap read while hits hold the pipeline and reads another word in each of the first cycles after the hits end, where mutant 105 issues the cancelled read late and answers the new one with the cancelled word.
     - closed: ``make bench-1k`` catches both in run ``deep_memories``, and the 1K slice's whole sign-off draws them again and finds them caught (*Release 3.0 testbench*)

Elastic buffer levels
---------------------

The fix is made in the 2.2 slice's metal and in the 1K sources, and both 1K levels are built again on it (specification, section Elastic buffer levels; *FILL_LEVEL layouts*).

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - State
   * - DR54
     - ``CTRL`` took any ``FILL_LEVEL`` while the interface gave 2 to 6. The read side sees the write pointer two or three ``rclk`` edges late, so at 6 the fill at a read reached the eight entries, and at some ``rclk`` phases the next falling edge rewrote the entry a fraction of a nanosecond after its read, with ``SLIP`` and ``FILL`` normal. The crossing waiver's reason did not hold there, and zero-delay simulation passed.
     - serious
     - ``CTRL`` takes 2 to 4 in 2.2 and 1K, and a write outside that range sets its nearer end. The fill at a read is then seven entries at most. Releases 1.0 to 2.1 keep their layouts, and their integration notes give 2 to 4 as the safe levels.
     - passed (bench run ``fill_phase``, which fails on the 2.2 sources without the fix at levels 5 to 7, in ``make bench-2.2`` and ``make bench-1k``, *FILL_LEVEL against rclk phase*)
