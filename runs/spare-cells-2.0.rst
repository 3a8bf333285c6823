Spare cells on the 2.0 levels
=============================

Release 2.1 places spare cell groups on both levels (specification,
section Spare cells). Before the 2.1 settings exist, we tried the spares on
copies of the released 2.0 levels. The floorplan, scan swap and grid
databases of the clean 2.0 build were copied, the 2.0 settings of each level
took the spare settings for the run only, and both levels were built from
global placement on with the flow's own scripts at four threads:

.. code-block:: tcl

   set spare_cells {sg13g2_dfrbp_1 2 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
   set spare_pitch {200.0 190.0}               ;# slice, {190.0 190.0} at the top

The top took the released 2.0 slice's abstract and timing views. Both
levels went through the route repair and the final timing stage, the slice
also through its GDS.

Placement
---------

Global placement printed::

   spare cells: 26 groups of 16 cells on a 8 x 4 grid of 202.56 x 189.94 um, 6 tiles empty, 416 cells, 5755.3 um2
   spare cells: 49 groups of 16 cells on a 23 x 22 grid of 186.32 x 186.08 um, 457 tiles empty, 784 cells, 10846.5 um2

The slice's six empty tiles lie over its two SRAMs. At the top 27 groups
lie in the elbow, 5 in the channel between slices 0 and 1 and 17 in the
channel east of the south arm. The channel between slices 2 and 3 has no
rows. The scan stitch left the chains as in 2.0 (1,391 and 1,390 flops in
the slice, 389 or 388 at the top).

Floating clock pins
-------------------

The first slice run tied only the pins of signal use, and the kit's LEF
gives the flops' clock pin the clock use. The spare flops' clock pins were
left open through the route. The spare cell check found them on the final
DEF::

   FAIL: spare_2_1_dfrbp_1/CLK is on net none, not on a tie-low net of group 2
   spare cells of rcf_slice_2_0 from final.def: FAIL

The script and the check now take every pin but the supplies, and the slice
was built again from global placement. The figures below are from that
build. A group has 27 inputs, so its four tie cells take 8, 8, 8 and 3.

Unclocked spare flops
---------------------

The placement check runs ``check_setup`` with unclocked pins, and the tied
spare flops are unclocked by design::

   Warning: There are 52 unclocked register/latch pins.
     spare_0_0_dfrbp_1/CLK

A case value on the clock pins or the tie outputs, or disabled timing on
the flops, did not clear the warning. The placement check now takes such a
pin off the list when a tie cell of the flop's own group drives it, and
prints ``spare flop clocks tied low: 52`` (98 at the top). The slice's check
passes. The top's still fails on two unconstrained endpoints,
``u_core_reset_sync.stage[0]`` and ``u_host_reset_sync.stage[0]``, and a
placement of the 2.0 top without spares gave the same two, so they are no
finding of the spares. No release runs that check on a top.

Results
-------

.. list-table:: Released 2.0 layouts against the trial with spares
   :header-rows: 1

   * - Figure
     - slice 2.0
     - slice with spares
     - top 2.0
     - top with spares
   * - Setup slack, final timing stage, worst mode and corner (ns)
     - +0.160
     - +0.232
     - +0.190
     - +0.705
   * - Hold slack, final timing stage, worst mode and corner (ns)
     - +0.083
     - +0.071 (``shift``, fast)
     - +0.104
     - +0.102 (``shift``, fast)
   * - Standard cells (um2)
     - 343,956
     - 345,981
     - 297,072
     - 308,288
   * - Utilization (target, one-point check)
     - 52.41%
     - 52.57% (PASS)
     - 54.92%
     - 55.95% (FAIL)
   * - Hold buffers
     - 127 cells, 1,595 um2, 0.46%
     - 122 cells, 1,468 um2, 0.42%
     -
     -
   * - Scan shift
     - PASS
     - PASS, 2,781 scan flops on 2 chains
     - PASS
     - PASS, 14,231 scan flops on 8 chains
   * - Power, sustained workload, typical corner (sign-off)
     - 14.39 mW
     - 14.484 mW
     -
     -
   * - Spare cell check
     -
     - PASS, 26 groups, 416 cells, 5,755.3 um2
     -
     - PASS, 49 groups, 784 cells, 10,846.5 um2

The 2.0 columns are those of the released layouts (*Release 2.0
implementation*). The spares add 5,755 um2 to the slice, yet its cells grew
by 2,025 um2 only, because its repair took fewer buffers on this placement.
The top's cells grew by 11,216 um2, of which 10,847 um2 are the spares. The
slack of both levels moves within the spread of one placement to the
next, and the spares decided nothing there. The top's utilization misses
its check by 0.95 points, which release 2.1 must give back.

Sign-off
--------

``signoff run signoff/rcf_slice_2_0.toml`` on the slice with spares, with
``--only design,structure,placement,macros,grid,routing,antenna,lvs,constrained,electrical``,
gave ``SIGNOFF PARTIAL`` with all ten passed. A second call with
``--only equiv,clocks,slack,power,gatesim`` passed all five: equiv (6 of 6),
slack (42 of 42), clocks (13 of 13), gatesim (24 of 24) and power (4 of 4),
with ``power_mw=14.484`` against 14.39 mW for 2.0. In its
``power/instances.tsv`` the 416 spares draw 0.057 uW, all of it leakage. ``signoff run
signoff/beckum_rcf_2_0.toml --only structure,placement,constrained,electrical``
on the top with spares passed all four, and ``--only routing,antenna`` both.

The sign-off took the spares as they are, and no ``[[allow]]`` entry was
needed. Structure passes with their open outputs, electrical with eight
inputs a tie cell, and constrained and clocks with their tied clocks.

A third call with ``--only drc`` passed the slice's GDS with the kit's deck
(3 of 3, density not checked). Not run on the slice: ir, rtl, and the checks
of the bench, the configuration and the record. Not run on the top: its GDS, drc and lvs, the
flat timing, clock tree and reset checks, and the hold buffer check. No
whole sign-off was run.
