Beckum-RCF design review
========================

The plan was reviewed before any design work, by working concrete cases through it and recomputing its budgets. DR1 to DR14 come from that review. DR15 to DR20 come from a later review of the plan, and the interface note (*Beckum-RCF interface*) settles them. Every fix below is part of the specification or the interface note.

Each finding has a test or run that covers it. The bench runs are those of the top-level testbench, and no run exists yet, so every state is planned.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - DR1
     - The ``cclk`` and ``c2clk`` synchronizers can leave reset on either ``cclk`` edge of a ``c2clk`` period. The halves then swap, or every compare runs a cycle late and half 1 leaves at stage 7.
     - serious
     - A toggle bit in the expect input register. The splitter takes half 0 on the first ``cclk`` edge after it changes.
     - bench ``core_reset``, ``basic``
     - planned
   * - DR2
     - With 20 records unread, ``host_rst_n`` alone moves the log read pointer by 8 Gray bits at once and the writer overwrites unread entries. ``core_rst_n`` alone replays 344 stale records. ``host_req_ready`` stays high two ``hclk`` cycles into a core reset.
     - serious
     - Either reset empties both sides of the log and ends the access in flight. Minimum reset lengths cover the slowest clock and the synchronizers.
     - bench ``core_reset``, ``host_reset``, ``resets``, ``log``
     - planned
   * - DR3
     - A producer that holds a late expect word shifts every later compare by one slot, so the rest of the pattern fails falsely.
     - serious
     - A word belongs to the cycle in which it transfers. An underrun stops comparing until the next pattern start, logs one record and sets a sticky bit.
     - bench ``underrun``
     - planned
   * - DR4
     - A chain-mask packet that reaches the shadow register in the cycle of the pattern start leaves one stale mask word for that pattern, and a host write delays it further.
     - serious
     - Fixed configuration latency, in-band priority on the register bus, a minimum distance of 4 halves before the start, and ``MASK_LATE`` when it is missed.
     - bench ``mask``
     - planned
   * - DR5
     - The fill after reset is known only to one entry, and the two slices of an arm can differ, so pins 8 to 15 compare response n with expect n plus or minus 1. A strict slip check also fires on a healthy link.
     - serious
     - The slip check allows one entry either way. ``RSP_DELAY`` for each slice and an alignment step after each core reset.
     - bench ``align``
     - planned
   * - DR6
     - Configuration packets took whole halves, so a mask update every pattern cost 8 to 16 compare cycles and broke "all 32 pins every cycle".
     - serious
     - Narrow packets ride in the control field beside the expects. Wide packets only in halves that are not compared.
     - bench ``workload``, ``pin_compares_per_cycle`` at 32
     - planned
   * - DR7
     - A host clear on port A at t+1 is overwritten by the pipeline at t+2, and a clear in the cycle of the read writes back unknown data.
     - serious
     - Host reads and clears pass through the read-modify-write pipeline, so forwarding covers them. Clears are refused while a pattern is active.
     - bench ``bitmap``, formal proof of the bitmap merge
     - planned
   * - DR8
     - One slice reset pin for two domains released the ``rclk`` side at an arbitrary phase, and in-slice synchronizers could not be bypassed in shift mode.
     - serious
     - Slice pin ``rclk_rst_n``, synchronized to the arm's ``rclk`` at the top, with the shift bypass at the top.
     - slice crossing check, scan shift simulation
     - planned
   * - DR9
     - A repeater register on the south arm alone splits one cycle's 32 flags over two output cycles.
     - minor
     - Any extra register goes on all four slices' paths. None is needed at the estimated path delay.
     - bench ``basic``, fails on pins 0, 8, 16, 24 and 31 in one half
     - planned
   * - DR10
     - With interface pins on the north edge, each 30 um outer channel carried both slices' buses, 188 nets against about 140 tracks.
     - serious
     - Pins on the slice's east edge near its north end. Near slices face the elbow, and each outer channel carries only the far slice's bus.
     - global route of the top floorplan, overflow at both elbow entries
     - planned
   * - DR11
     - The log SRAMs (685 x 220 um) fit the elbow's east half (about 420 um) in no orientation, and the south-east corner is the south arm's entry.
     - serious
     - Both unrotated against the elbow's west edge, pins facing across a register band, a column east of them kept free.
     - global route of the top floorplan, placement check
     - planned
   * - DR12
     - The elastic buffer (about 12,400 um2) does not fit an 80 um gap between the slice SRAMs, and the top reaches only 49% with 1,480 x 800 um slices.
     - serious
     - Slice 1,630 x 730 um with a gap of about 250 um between the SRAMs.
     - slice placement density
     - planned
   * - DR13
     - SRAM input hold binds at the slow corner (0.8 to 1.05 ns), where a register at the pin misses by about 0.74 ns.
     - serious
     - Two delay cells on each timed SRAM input, repaired at all three corners together, about 1% of cell area.
     - slow-corner hold on SRAM inputs
     - planned
   * - DR14
     - Transposed slices put pins off the top's tracks, and TopMetal2 laid on TopMetal1 needs TopMetal2's rules.
     - minor
     - Pin pitch of 3.36 um. TopMetal1 straps sized to both layers' rules and to TM2.bR.
     - detailed route and DRC at the transposed slices
     - planned
   * - DR15
     - A reset of one domain clears registers that running logic of the other reads. A host reset clears the bridge's ``cclk`` side during a slice map write, and a core reset drops ``host_req_ready`` or ``host_rsp_valid`` in the middle of an ``hclk`` cycle.
     - serious
     - The other domain's reset is synchronized and acts synchronously there. That side first blocks its ports and the bus, then clears (interface, Resets).
     - bench ``core_reset``, ``host_reset``, ``resets``
     - planned
   * - DR16
     - The fill status cannot show the one-cycle uncertainty of the elastic buffer, because reading always starts at the set level.
     - serious
     - Alignment is found from data, by a training pattern at each ``RSP_DELAY`` value (interface, Responses and alignment).
     - bench ``align``
     - planned
   * - DR17
     - After a host reset, a slice response still in flight could answer the next host read.
     - serious
     - ``reg_cancel`` drops the outstanding read, and ``host_req_ready`` stays low until the bus is drained (interface, Slice register bus and Resets).
     - bench ``host_reset``, ``bus``
     - planned
   * - DR18
     - After a half that is shifted but not compared, the slice and the top could count different cell positions.
     - serious
     - Separate shift and compare flags, and one rule for the cell position (interface, Patterns).
     - bench ``bitmap``, ``log``
     - planned
   * - DR19
     - Nothing marked the end of a pattern, so underruns, clears and the pattern-active state had no defined end.
     - serious
     - An ``END`` mark and one pattern-active state, used by the underrun rule and the clear rule (interface, Patterns, Underrun, and Chain mapping, bitmap and counters).
     - bench ``underrun``, ``bitmap``
     - planned
   * - DR20
     - A pattern start could activate a chain mask of which only some words were written.
     - serious
     - Staging registers with a commit on the last word. A commit after the deadline stays pending for the next start (interface, Chain masks and the deadline).
     - bench ``mask``
     - planned
