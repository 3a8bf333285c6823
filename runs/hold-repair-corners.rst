Hold repair across corners
==========================

The last stage of the 1.1 ECO extracts the routed top and repairs it in a
session that holds all three corners and both modes. Its first report read
shift hold down to -0.80 ns (123 endpoints at ``shift_slow`` and
``shift_typ``, 130 at ``shift_fast`` in ``6_timing_first_slack.rpt``), and
the repair added 71 hold cells. Final timing of the same layout, one mode
and one corner a session, reads no shift endpoint below +0.060 ns. We found
the cause in the way the shift scenes get their wires, fixed it behind a
setting for 2.0, and reran the ECO's last stage with the fix.

How it was run
--------------

Every session below ran in the router on 4 threads, from scratch scripts
in our own build folder, on copies of the clean release build.

* Repair view. The 1.1 database ``5_route.odb`` opened as the last stage
  opens it: the flow's open script with corners slow, typ and fast, both
  modes read by the mode script, and the stage's own route extraction
  (``6_timing_route_CORNER.spef``) read with ``read_spef -corner`` for each
  corner.
* One-corner view. The same database with one corner's Liberty, the same
  corner's SPEF, then one mode's constraints, as the final timing stage
  reads them.
* Each view reported the worst hold slack of every path group at 4 digits,
  the endpoints below 0 and below 0.1 ns (the hold margin), and the worst
  paths with clock expansion and capacitance.

Cause
-----

The functional scenes agree with one-corner timing to 0.1 ps in every
group. The shift scenes do not:

.. list-table:: Hold on ``5_route.odb`` with the route's extraction, worst slack in ns and endpoints below 0 / below 0.1 ns
   :header-rows: 1

   * - Scene
     - Repair view, ``tclk``
     - Repair view, asynchronous
     - One-corner view, ``tclk``
     - One-corner view, asynchronous
   * - shift, slow
     - -0.8009 (123 / 136)
     - -0.3979
     - +0.2257 (0 / 0)
     - +0.6029
   * - shift, typical
     - -0.5121 (123 / 215)
     - -0.2538
     - +0.1661 (0 / 0)
     - +0.3167
   * - shift, fast
     - -0.3810 (135 / 773)
     - -0.2017
     - +0.0654 (0 / 10)
     - +0.1296

The repair's log counts 773 endpoints to repair, the number under the
margin at the fast corner. The shift scenes carry no wires at all.
``report_net`` on the ``tclk`` port buffer's net in the repair view reads::

   input19899/X slow:        Wire capacitance: 0.2349
   input19899/X shift_slow:  Wire capacitance: 0.0000
   input19899/X shift_fast:  Wire capacitance: 0.0000

The mode script adds each shift scene with ``define_scene``, and a file read
with ``read_spef -corner slow`` goes to the scene of that name only, which
is the functional one. Liberty is right in every scene: the pin loads are
those of each corner's library, as in the functional scenes, and the mode
script gives each scene its own corner's slice view.

The worst path runs from ``u_register_bridge.acknowledge``, on the ``cclk``
tree, to the first stage of its synchronizer on the ``hclk`` tree, behind
20 delay buffers. Without wires the heavily loaded ``cclk`` tree arrives
1.88 ns earlier, the capture branch through the delay buffers only 0.91 ns.
Repair view, slow corner::

   0.0118    0.0465    0.1245    0.1288 ^ input19899/X (sg13g2_buf_4)
   0.0223    0.0398    0.1156    1.1949 ^ clkbuf_leaf_24__00309_/X (sg13g2_buf_8)
   0.0073    0.0686    0.3092    1.5041 v u_register_bridge.acknowledge$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
             0.0653    0.0000    2.5035 ^ u_register_bridge.u_acknowledge_sync.stage[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                -0.8009   slack (VIOLATED)

One-corner view::

   0.2467    0.3973    0.3231    0.3334 ^ input19899/X (sg13g2_buf_4)
   0.1433    0.1367    0.2554    3.0540 ^ clkbuf_leaf_24__00309_/X (sg13g2_buf_8)
   0.0864    0.4518    0.6496    3.7239 v u_register_bridge.acknowledge$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_1)
             0.1031    0.0024    3.4174 ^ u_register_bridge.u_acknowledge_sync.stage[0]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
                                 0.6575   slack (MET)

The ``c2clk`` reset synchronizer behind its own delay chain shows the same:
-0.3979 ns in the repair view, +0.6528 ns for its worst path in the
one-corner view.

The sign-off's note on divided clocks does not apply here. No constraint
file of either level, in 1.0 or in 2.0, creates a generated clock, and
``c2clk`` enters through its own port.

With the wires in place a smaller difference was left in the asynchronous
group: +0.4754 ns against +0.6029 ns at the slow corner. The port budgets
pick their reference register when the constraints are read, which the
stage does before it reads the extraction. The repair view took
``u_record_arbiter.g_queue[3].g_entry[6].stored[16]`` (2.8278 ns on the
routed wires), the one-corner view ``u_top_regs.pf_enable[21]`` (2.9553 ns).
With the constraints read again behind the SPEF, every hold group agreed
within 4.3 ps, ``tclk`` exactly, with the same endpoints under the margin.
We expect the rest from the choice of one register for all three corners,
where a one-corner session chooses for its own corner.

The 1.0 stages
--------------

The clock tree and global route stages of both levels repair on estimates.
There the shift scenes get wires, but every one of them the slow corner's:
on the top's ``8_global_route.odb`` the same net reads 0.1190 pF of wire in
all three shift scenes, against 0.1090 and 0.0990 pF in the typical and
fast functional scenes. We opened each stage's saved database as the stage
does and compared the shift scenes with the fix (below) and with one-corner
sessions on the same estimates:

.. list-table:: ``tclk`` hold, worst slack in ns: stage view / own corner's wires / one-corner session
   :header-rows: 1

   * - Database
     - Typical
     - Fast
   * - slice ``7_clock_tree``, placement estimates
     - 0.1547 / 0.1640 / 0.1579
     - 0.1007 / 0.0921 / 0.0983
   * - top ``7_clock_tree``, placement estimates
     - 0.1994 / 0.1419 / 0.1419
     - 0.1046 / 0.0220 / 0.0220
   * - slice ``8_global_route``, global-route estimates
     - 0.1631 / 0.1713 / 0.1632
     - 0.1019 / 0.1001 / 0.0786
   * - top ``8_global_route``, global-route estimates
     - 0.1858 / 0.1949 / 0.1686
     - 0.1011 / 0.1081 / 0.0639

In 1.0 the error was small and mostly ran the other way. The top's tree
stage saw shift hold at the fast corner 82 ps better than its own wires
give, so it repaired too little rather than too much, and the later stages
covered it. Elsewhere the stage view was up to 10 ps too pessimistic. These
databases are the stages' outputs, after their repairs, so we reran each of
the four stages from its clean input with the fix on and counted again:

.. list-table:: Hold cells added by the stage (repair log counts, 1.0 build and rerun)
   :header-rows: 1

   * - Stage
     - 1.0
     - With the fix
   * - slice clock tree
     - 123 (1,444 um2)
     - 131 (1,501 um2)
   * - slice global route
     - 12
     - 11
   * - top clock tree
     - 708 (10,418 um2)
     - 711 (10,656 um2)
   * - top global route
     - 171
     - 177

Only the slice's global route added a cell fewer, so 1.0 spent at most a
few cells on misses that the sign-off would not see. At these stages 2.0
saves nothing and pays a handful of cells for hold that 1.0 left to later
stages. The saving is in repairs on extracted wires, such as the ECO's last
stage.

With global-route estimates a three-corner session differs from a
one-corner session in both modes, not only in the shift scenes (top,
``cclk`` at the fast corner: 0.1051 against 0.0909 ns). The estimates
themselves differ, by up to a quarter of a net's capacitance (the
``u_cclk_mux`` output, 0.0342 against 0.0436 pF at the slow corner), even
with one mode loaded. Placement estimates agree exactly. This is open.

Fix
---

A level that sets ``hold_scenes_per_corner`` to 1 gets the following from
the mode script (``flow/modes.tcl``, with the procedures in
``flow/hold_scenes.tcl``):

* Each shift scene takes its own corner's layer and wire values for
  estimates, scaled as the functional scene of that corner.
* A parasitics file read for a corner is read for that corner's shift scene
  as well.
* Both modes' constraints are read again behind each such file, so that the
  port budgets choose their reference register on the extracted wires.

The setting defaults to 0 in the mode script. With it off, we reran the
slice's and the top's clock tree, global route and detailed route stages
and the ECO's repair, route and timing stages on 4 threads from the clean
build: every database, DEF, netlist, cell list and slack report that we
compared came out with the clean build's sha256. GDS, SPEF and views were
not rebuilt, since they follow from those DEFs.

The constraints are not read again behind estimates. On the top's tree
stage database a second read behind the placement estimates brought the
port paths from up to 64 ps too pessimistic (asynchronous group, slow
corner: +0.3138 against +0.3780 ns) to within 6 ps of the one-corner
sessions. Behind global-route estimates, though, it moved ``tclk`` hold at
the top's slow corner from 0.3149 to 0.2004 ns, on a path between two
registers, away from the one-corner session's 0.2787 ns. A stage that
repairs on placement estimates can call ``read_mode_constraints`` after its
first estimate to get the former.

Result on the 1.1 ECO
---------------------

We reran the ECO's last stage on the clean ``5_route.odb`` with the setting
on, then extraction and final timing with the flow's scripts. Its first
report reads shift hold as final timing does (``tclk`` +0.23, +0.17 and
+0.07 ns, asynchronous +0.60, +0.32 and +0.13 ns), and 10 endpoints fall
under the margin, where 773 did.

.. list-table:: ECO last stage, release 1.1 as built and rerun with the fix
   :header-rows: 1

   * - Figure
     - 1.1
     - With the fix
   * - Hold cells added by the stage
     - 71 (604 um2)
     - 7 (51 um2)
   * - Cells added by the ECO, all stages
     - 606
     - 542
   * - Nets rerouted by the ECO
     - 904
     - 840
   * - Setup, ``func``, slow (ns)
     - +0.2338
     - +0.2339
   * - Hold, ``func``, slow / typical / fast (ns)
     - +0.3316 / +0.1908 / +0.1072
     - +0.3333 / +0.1917 / +0.1072
   * - Hold, ``shift``, slow / typical / fast (ns)
     - +0.3316 / +0.1907 / +0.0595
     - +0.3333 / +0.1917 / +0.0595

The timing figures are those of ``final_timing_MODE_CORNER.rpt`` of each
layout, the cell figures those of ``6_timing_cells.txt`` and
``eco_figures.rpt``. The rerun took 2 minutes 13 seconds on 4 threads.

Release 1.1 keeps its 71 cells, which cost no slack, and the setting stays
off for it.

Not run
-------

* The sign-off command on the rerun 1.1 layout. Only the flow's extraction
  and final timing stage judged it, and its DRC, LVS and antennas are
  unchecked.
* The 1.0 stages behind the reruns above. Their hold cells are counted, but
  the rerun tree and global route stages were not routed or timed further.
* The 2.0 levels, which have no layout yet.
* Standard-cell area of the rerun layout. By the cell sizes of the two DEFs
  it is 556 um2 below the 1.1 layout, but that count is not the sign-off's.
