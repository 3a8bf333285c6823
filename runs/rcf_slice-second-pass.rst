Slice second pass to GDS
========================

The first pass left the routed slice at 54.79% utilization against the
52% target. We grew the slice by ten rows, rebuilt it on the current RTL
through GDS, the three timing views and the LEF, and ran the whole
sign-off twice: the fourth sign-off with ``--record``, which wrote the
slice's row of ``runs/signoff.csv``, and the fifth on the same layout
after the pending list was brought up to date.

Resize
------

The width stays at 1,630.08 um, because the strap pitch of an arm and the
top's geometry are set by it. Only the height grows. The core has to grow
by 54.79 / 52, so its height goes from 721.98 um to 760.7 um, which is 201
rows of 3.78 um (759.78 um). With the 3.78 um inset at top and bottom the
die is 203 rows, 767.34 um high.

The east pin column starts at 742.56 um (221 pin pitches of 3.36 um), so
it stays 24.8 um below the north corner as before. The TopMetal1 straps
run north to south and the SRAMs sit on the south edge of the core, so no
other setting follows the height.

Rebuild
-------

The content stamps showed that the synthesized netlist was already that of
the current RTL, so the rebuild began at the floorplan. The stages ran on
8 threads in 2 min 14 s, the GDS merge and the three timing views in 19 s.
The detailed router ended with 0 violations and the antenna check with 0.
The global router's overflow of 9 (10 in the first pass) was cleared by
detailed routing. The new LEF is 1,630.08 x 767.34 um.

After detailed placement the project's floorplan check reads 51.5% with
19.8% density in the SRAM gap, and both scan chains (1,391 and 1,390 flops)
hold all 2,781 scan flops. Setup is met after placement, the clock tree
and routing at every corner in both modes.

Results
-------

First pass figures are those of its third sign-off, second pass figures
those of the fourth. Clock latencies and skew come from the flow's report
after detailed routing (slow corner, derates included), hold cells from
the project's hold buffer check (``build/checks/hold_buffers``).

.. list-table:: Routed slice, first and second pass
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Die (um)
     - 1,630.08 x 729.54
     - 1,630.08 x 767.34
   * - Utilization (cells and SRAMs over the core)
     - 54.79%
     - 52.10%
   * - Setup slack, func and shift, every corner (ns)
     - 0.000
     - 0.000
   * - Hold slack, func, slow / typical / fast (ns)
     - 0.238 / 0.124 / 0.061
     - 0.265 / 0.133 / 0.063
   * - Hold slack, shift, slow / typical / fast (ns)
     - 0.238 / 0.124 / 0.061
     - 0.265 / 0.133 / 0.063
   * - Recovery slack, func, slow (ns)
     - 0.643
     - 0.561
   * - Hold cells
     - 117 cells, 1,303 um2, 0.38%
     - 147 cells, 1,637 um2, 0.48%
   * - cclk latency, SRAM clock pins to latest register (ns)
     - 0.88 to 1.36 (0.48 apart)
     - 0.92 to 1.39 (0.47 apart)
   * - rclk latency at the falling-edge entries (ns)
     - 0.52 to 0.62
     - 0.62 to 0.73
   * - Port register skew from the mean, func, slow, cclk / rclk (ns)
     - 0.070 / 0.008
     - 0.079 / 0.002
   * - Port register skew from the mean, shift, slow, tclk (ns)
     - 0.684
     - 0.586
   * - Clock slew, typical (ps)
     - 114
     - 103
   * - Static drop, VDD / VSS
     - 0.20% / 0.14%
     - 0.17% / 0.16%
   * - Signal wire (m)
     - 1.07
     - 1.08
   * - Workload power, typical (mW)
     - 12.62
     - 12.63
   * - Router violations, antenna, DRC markers
     - 0, 0, 0
     - 0, 0, 0
   * - LVS
     - clean
     - clean

The setup slack of 0 is still the borrowing lockup latch behind the
elastic buffer entries, which the first pass explains. The flow's own
report after routing gives 0.96 ns on cclk at the slow corner (1.04 ns in
the first pass). We have not traced the 0.1 ns rise of the rclk
insertion, which stays far under the 2.7 ns target.

The project's own checks on the routed slice all pass: utilization
52.10% (``build/checks/utilization``), hold cells 0.48% with hold met in
both modes at all three corners, no TopMetal2 to space, and a random
pattern shifted correctly through both chains (1,391 flops with two
lockup latches, and 1,390 flops). The scan shift ran on the netlist that
the fifth sign-off wrote from the routed DEF. The flat timing and clock tree checks
need the top's routed layout on the new slice, so they were not run.

Sign-off
--------

The fourth sign-off passed 27 checks and failed two, both on stale rows of
the pending list::

   FAIL  mutants      2 of 3 items passed, 450 s
           fail pending/*: nothing fails under the pending row rcf_slice:mutants: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row rcf_slice:record: remove the row
           note: 15 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL rcf_slice (not signed off): 27 passed; failed: mutants, record; not applicable: frozen, rebuilt, levels, goals, faults

Both rows were taken off ``signoff/pending``, which now lists nothing for
the slice. The fifth sign-off then passed every check, with the same
figures and the record within its bounds::

   PASS  mutants      2 of 2 items passed, 524 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS rcf_slice: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

``runs/rcf_slice-signoff-excerpt.txt`` holds the check lines of the fifth
sign-off.

Sixth sign-off
--------------

A scan-stitch change for the top (a chain may no longer leave a clock tree
on a synchronizer's first stage, and each lockup latch stands beside the
flop that launches into it) also moved the slice's lockup latches, so the
slice was rebuilt from stage 5 and signed off a sixth time, with
``--record`` and on the new bench::

   SIGNOFF PASS rcf_slice: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

.. list-table:: Sixth sign-off, the slice as handed off
   :header-rows: 1

   * - Figure
     - Value
   * - Utilization (project's script)
     - 51.87%
   * - Cell area
     - 337,295 um2
   * - Hold slack, func and shift, slow / typical / fast (sign-off)
     - 0.281 / 0.157 / 0.075 ns
   * - Hold cells (project's script)
     - 139 cells, 1,617 um2, 0.48%
   * - Static drop
     - 0.21%
   * - DRC markers, router violations
     - 0, 0
   * - Mutants caught, all / control
     - 86.7% / 90.0%
   * - Coverage, lines / branches
     - 100% / 99.3%

The slice's LEF and timing views in ``build/rcf_slice`` were not rewritten
after this rebuild: the change moved only lockup latches inside the
outline, and the top was built on the views of the fifth sign-off. The
hand-off views (``make handoff``) are written from the final layout.

Open
----

* Six mutants survive the top bench, in ``rcf_sync.sv`` line 15,
  ``rcf_bitmap.sv`` lines 136 and 144, ``rcf_elastic_buffer.sv`` line 82,
  ``rcf_slice.sv`` line 106 and ``rcf_slice_regs.sv`` line 70. The check
  lists them as notes, not failures. They are a matter of the bench and
  the RTL.
* The sign-off's ``clock_skew_ns`` of 0.73 ns is not the spread of the
  registers. The flow's skew report after routing gives 0.88 ns for the
  pair of a fail counter clock gate, reached early by the tree, and a
  chain map register, with the setup uncertainty added.
* Density rules were not checked, and the SRAM is a black box to DRC and
  LVS.
* The routed picture (``doc/images/rcf_slice.png``) is drawn by
  ``make doc/images/rcf_slice.png`` from ``build/rcf_slice/final.def``.
