Top hold repair of release 2.0
==============================

The released 2.0 top holds 1,539 hold cells, 19,797 um2 or 6.66% of its
standard-cell area, where the 1.0 top holds 879 and the 1.1 top 963. Its
global route stage also read ``shift`` hold at the fast corner up to
0.36 ns away from the extraction (build 5 of *Release 2.0
implementation*), and the route repair stage absorbed the difference with
its own hold cells. We looked for the cause of both before release 2.1
leans on the global route's estimates for power recovery.

Both findings have one cause. The global route's estimates read the clock
nets of the 2.0 top 26% heavier than the extraction of the detailed route,
so the ``cclk`` tree, with its long trunks to the slices, comes out up to
0.79 ns late at the slow corner, while the ``c2clk`` and ``hclk`` trees,
which end behind chains of balancing buffers at their muxes, come out
close to their extraction. Repair at the global route then pads paths
between the trees that need nothing, and lets through ``shift`` port
paths that the route repair has to pad later.

How it was run
--------------

The analysis sessions ran in the router on 4 threads and the stage
reruns on 8, on copies of the clean release build in our own build
folder. Extraction and final timing of the rerun used the flow's own
scripts.

* Estimate view. ``8_global_route.odb`` opened as its stage opens it
  (three corners, both modes, each ``shift`` scene on its own corner's
  wires), with the stage's estimates from the global route.
* Extraction view. ``9_detail_route.odb`` with the route repair stage's
  extraction of the same layout (``10_route_repair_CORNER.spef``), read
  for each corner, the constraints read again behind each file. This is
  the route repair's first report, which equals final timing.
* Each view listed the hold slack of every endpoint under 1.5 ns in every
  scene. An endpoint counts below when it has less than 0.3 ns in either
  view. The gap is the extracted slack less the estimated one, so a
  negative gap is an estimate that promised more hold than the route gave.
* For the hold cells, every chain of hold cells in the final layout was
  traced to its endpoint, and its worst path through the chain's first
  input was timed in every scene on the final extraction. The slack
  without the chain is that slack less the chain's delay, wires included.
  Loads were not timed again, so this is an estimate.
* The rerun took the clean ``7_clock_tree.odb`` through the top's global
  route, detailed route and route repair stages with
  ``route_estimate_rules`` set, then extraction, final timing, and the
  project's hold buffer, utilization, flat timing and clock tree scripts,
  called by hand on that build.

Finding A: estimates against extraction
---------------------------------------

The stage reports of the released build show it at the fast corner in
``shift``. The global route stage's report on its estimates, after its
repair (``8_global_route_slack.rpt``)::

   shift_fast   hold   asynchronous         0.25
   shift_fast   hold   tclk                 0.10
   shift_fast   hold   total negative       0.00 (0 endpoints)

and the route repair's first report, on the extraction of the same layout
after the detailed route (``10_route_repair_first_slack.rpt``)::

   shift_fast   hold   asynchronous        -0.11
   shift_fast   hold   tclk                -0.11
   shift_fast   hold   total negative      -2.89 (31 endpoints)

In ``func`` the two views agree within 0.15 ns on every register and
output port, because launch and capture sit in one tree and the common part of
the error cancels. In ``shift`` they do not.

.. list-table:: Worst hold slack and gap, clean 2.0 top, global route estimates against the extraction of its detailed route (ns)
   :header-rows: 1

   * - Scene
     - Worst slack, estimate
     - Worst slack, extraction
     - Gap, mean
     - Gap, worst
   * - ``func``, slow / typical / fast
     - +0.285 / +0.183 / +0.102
     - +0.282 / +0.179 / +0.102
     - +0.004 / -0.005 / -0.001
     - -0.076 / -0.102 / -0.407
   * - ``shift``, slow
     - +0.285
     - -0.171
     - -0.769
     - -0.859
   * - ``shift``, typical
     - +0.183
     - -0.109
     - -0.077
     - -0.724
   * - ``shift``, fast
     - +0.102
     - -0.112
     - -0.041
     - -0.625

The ``func`` outlier (-0.407 ns) is ``reg_cancel`` into slice 1, one of
21 slice pins that all lose 0.06 to 0.41 ns. The ``shift`` gaps sit on
the port paths and on the paths between trees:

.. list-table:: ``shift`` at the fast corner by endpoint class: endpoints, mean gap, worst / best gap (ns)
   :header-rows: 1

   * - Class
     - Platform layer values (released)
     - Extraction rules (fix)
   * - reset pins (from ``core_rst_n``, ``host_rst_n``)
     - 58, -0.567, -0.595 / +0.090
     - 57, -0.097, -0.106 / -0.059
   * - scan enables (from ``scan_en``)
     - 437, -0.114, -0.625 / +0.107
     - 266, -0.016, -0.089 / +0.037
   * - synchronizer scan enables
     - 9, -0.557, -0.598 / -0.520
     - 9, -0.053, -0.075 / -0.037
   * - register data inputs
     - 1,177, -0.098, -0.603 / +0.146
     - 1,163, -0.008, -0.087 / +0.084
   * - synchronizer data inputs
     - 74, -0.048, -0.570 / +0.634
     - 67, -0.011, -0.059 / +0.009
   * - slice pins
     - 21, -0.135, -0.407 / -0.056
     - 21, -0.030, -0.055 / -0.007
   * - SRAM inputs
     - 75, +0.076, -0.022 / +0.182
     - 37, +0.003, -0.056 / +0.043
   * - scan data
     - 2,920, 0.000, -0.129 / +0.207
     - 2,848, +0.001, -0.036 / +0.062
   * - output ports
     - 36, -0.011, -0.052 / +0.037
     - 36, -0.002, -0.023 / +0.014
   * - lockup latches
     - 4, -0.002, -0.015 / +0.023
     - 4, +0.001, -0.002 / +0.009

The same database and route serve both columns; only the estimates
differ. At the slow corner in ``shift`` the 153 endpoints below lost
0.77 ns on average before and 0.13 ns after, at the typical corner 0.08
and 0.01 ns. In ``func`` the worst gap went from -0.407 to -0.056 ns at
the fast corner.

Cause
~~~~~

The estimates price wires with the platform's layer values, the
extraction with the kit's rules. Over every clock net and every tenth
signal net of the 2.0 top the wire capacitance sums read:

.. list-table:: Wire capacitance at the slow corner, clean 2.0 top (pF)
   :header-rows: 1

   * - Nets
     - Estimate, layer values
     - Estimate, extraction rules
     - Extraction
   * - 697 clock nets
     - 29.29 (1.26)
     - 24.26 (1.04)
     - 23.30
   * - 1,239 signal nets
     - 25.20 (0.91)
     - 27.03 (0.98)
     - 27.65

On the path from the ``cclk`` mux to slice 0 two trunk nets carry most of
it: the root net reads 0.445 pF against 0.273 pF extracted, the branch to
slice 0 0.365 against 0.246 pF. The branch's guides lie on Metal3 over
1.66 mm, and the detailed route lays it on Metal5. The error moves the
trees apart:

.. list-table:: Clock arrival at the slow corner, clean 2.0 top, estimate / extraction (ns)
   :header-rows: 1

   * - Pin
     - ``func``
     - ``shift``
   * - ``u_cclk_mux.u_cell/X``
     - 0.549 / 0.510
     - 0.917 / 0.628
   * - ``u_slice0/cclk``
     - 2.650 / 1.899
     - 3.018 / 2.017
   * - ``u_record_arbiter.g_queue[0].g_entry[1].stored[14]``
     - 3.598 / 2.806
     - 3.966 / 2.924
   * - ``u_register_bridge.done_rdata[6]`` (``hclk``)
     - 3.431 / 3.235
     - 3.767 / 3.492
   * - ``u_c2clk_mux.u_cell/X``
     - 0.163 / 0.159
     - 0.401 / 0.417

In ``func`` each clock's port budgets count from its own mean arrival,
so the error cancels. In ``shift`` ``tclk`` reaches every tree, and its
port budgets count from one register near the mean of all of them, most
of which are ``cclk`` registers. A port path into a register of a tree
that the error hardly touches then reads its input 0.5 to 0.8 ns late
against its capture clock, and so 0.5 to 0.8 ns more hold than the route
gives. At the fast corner the endpoints that lost over 0.4 ns are the
reset pins, scan enables and data inputs of the expect input registers
(``c2clk``, 436 endpoints), of the fail log's ``hclk`` side (282), of the
host link (136) and of the register bridge (53). Paths from ``c2clk`` or ``hclk`` registers into ``cclk``
registers read the reverse: less hold than the route gives.

Reading the constraints again behind the estimates does not help: the
worst ``shift`` gaps stayed at -0.84 ns (slow) and -0.57 ns (fast). Neither
does the other estimate model of the router (gcell centres), under which
clock nets still read 24% heavy. The 1.0 top has the same error (clock
nets 41% heavy at the fast corner), but there its ``cclk`` registers read
only 0.37 ns late at the slow corner, and its shift scenes had the slow
corner's wires in every scene (*Hold repair across corners*).

Fix
~~~

A level that sets ``route_estimate_rules`` to 1 takes the global route
stage's estimates from the kit's extraction rules, with the extraction's
cut resistances (``flow/route_estimates.tcl``; the router's own command
is in ``tools/estimate_rules.tcl``). The rules give every corner the same
wires, so the stage writes the estimates once, makes a copy for each
corner with its capacitance scaled as the extraction's copies are, and
reads each copy into its corner's scenes. With ``hold_scenes_per_corner``
both modes' constraints are then read again behind each copy. Only the
top's global route stage calls it; the setting defaults to 0.

With the setting off we reran the global route stage of the 1.0 top and
of the 2.0 top from the clean build: both ``8_global_route.odb`` came out
with the clean build's sha256, so the later stages of 1.0, 1.1 and 2.0 are
unchanged.

On the rerun's own layout the estimates and the extraction then agree
within 0.075 ns at the fast corner in ``shift`` (reset pins, -0.065 ns on
average), and the route repair's first report found no endpoint under 0
in any scene, where the released build found 31 at the fast corner in
``shift``, worst -0.112 ns. The same two reports of the rerun::

   shift_fast   hold   asynchronous         0.31      (global route)
   shift_fast   hold   tclk                 0.11
   shift_fast   hold   asynchronous         0.23      (route repair, first report)
   shift_fast   hold   tclk                 0.12
   shift_fast   hold   total negative       0.00 (0 endpoints)

Finding B: the hold cells
-------------------------

Where they sit
~~~~~~~~~~~~~~

The tree stage added 670 cells, the global route stage 570, the route
repair stage 299 (names of each stage's new cells in its database). The
table groups the 859 chains by their endpoint, and names the scene in
which each chain's path has least slack without it, on the final
extraction. The last column counts the cells whose chains could go while
their path keeps the route repair's 0.08 ns.

.. list-table:: Hold cells of the released 2.0 top by endpoint class
   :header-rows: 1

   * - Class
     - Cells (um2)
     - Tree / global route / route repair
     - Scene with least slack without them
     - Not needed on the final extraction
   * - ``exp_data`` into ``u_expect_in``
     - 327 (4,957)
     - 284 / 0 / 43
     - ``shift`` slow 288, fast 39
     - 0
   * - ``u_expect_split`` data (``c2clk`` to ``cclk``)
     - 226 (2,992)
     - 3 / 222 / 1
     - ``shift`` fast 188, ``func`` fast 38
     - 226
   * - ``u_register_bridge`` data (``hclk`` and ``cclk``)
     - 187 (2,112)
     - 1 / 128 / 58
     - ``shift`` fast 109, ``func`` fast 69, ``shift`` slow 9
     - 128
   * - log SRAM inputs
     - 152 (2,281)
     - 144 / 8 / 0
     - ``func`` slow 90, fast 38, ``shift`` slow 22, fast 2
     - 3
   * - ``u_record_arbiter`` registers, scan data
     - 135 (987)
     - 0 / 8 / 127
     - ``func`` fast 130, ``shift`` fast 5
     - 135
   * - ``u_expect_in`` registers, mostly scan data
     - 108 (1,254)
     - 108 / 0 / 0
     - ``func`` fast 78, slow 29, ``shift`` fast 1
     - 79
   * - host outputs (``host_rsp_data``, ``host_rsp_valid``, ``host_req_ready``)
     - 94 (1,234)
     - 0 / 94 / 0
     - ``func`` fast 94
     - 94
   * - synchronizers (fail log and bridge pointers)
     - 90 (1,158)
     - 23 / 31 / 36
     - ``shift`` slow 48, fast 42
     - 42
   * - host inputs into ``u_host_link``
     - 72 (1,047)
     - 61 / 2 / 9
     - ``shift`` slow 59, fast 11, ``func`` fast 2
     - 3
   * - ``u_passfail_out`` data
     - 61 (771)
     - 0 / 61 / 0
     - ``func`` fast 61
     - 61
   * - ``u_host_link`` data
     - 43 (532)
     - 37 / 2 / 4
     - ``func`` fast 41, ``shift`` fast 2
     - 43
   * - ``pf_fail`` outputs
     - 21 (152)
     - 7 / 1 / 13
     - ``shift`` fast 21
     - 16
   * - reset ports, ``scan_en``, ``exp_ready``, ``scan_out``, fail log data
     - 23 (321)
     - 2 / 13 / 8
     - ``shift`` and ``func`` fast
     - 12
   * - total
     - 1,539 (19,797)
     - 670 / 570 / 299
     - 
     - 842 (9,809 um2)

No hold cell stands on a slice pin, on a lockup latch or on the ``rclk``
reset synchronizers. The stages' logs agree with the split: the tree
stage found 485 endpoints to repair, the global route stage 227 (worst
``u_expect_split.half[65]``, -0.246 ns, total -19.9 ns), the route repair
45 (worst ``u_c2clk_reset.stage[1]`` reset, -0.171 ns).

Why 2.0 needs more than 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 1.0 top's tree stage added 708 cells and its global route stage 171
(*Hold repair across corners*); the 1.1 ECO added 84. The 2.0 tree stage
added 670, about as many, on the same endpoints: the expect input ports,
whose registers take the larger hold uncertainty of the tree stage, and
the log SRAMs' inputs. The 2.0 top's extra 660 cells are the global route
stage's 399 over 1.0 and the route repair's 299, and both follow from
finding A.

* The global route stage padded the paths between the ``c2clk``,
  ``hclk`` and ``cclk`` trees (splitter, register bridge, pass/fail
  outputs, host outputs), which its estimates read short because the
  ``cclk`` tree came out late. The extraction gives the splitter's, the
  pass/fail outputs' and the host outputs' paths at least 0.08 ns without
  their cells, and 128 of the bridge's 187 cells.
* The same estimates promised the ``shift`` port paths 0.5 to 0.8 ns
  more hold than the route gave, so the route repair had to pad the reset
  and scan enable paths of the record queues, synchronizers and bridge.

We checked the other suspects against the table. No hold cell stands on
a path of the ``rclk`` root sinks, a slice ``cclk`` pin or a lockup latch,
so the root sinks' delay cells, the slice ``cclk`` delay and the ``tclk``
trunk did not ask for cells of their own; the trunk only makes ``tclk``
reach all muxes early, which every tree shares. The 2.0 constraints keep
every minimum delay of 1.0, so the 7.5 ns budgets change no hold
requirement. The 2.0 ``cclk`` tree is deeper than 1.0's (slice pins
delayed by 3 to 6 buffers, 2.8 to 3.4 ns from the port against 2.3 to
2.8 ns), and its trunks read further off at the global route: its
registers 0.79 ns late at the slow corner against 0.37 ns in 1.0.

The cut
~~~~~~~

The cut is at the cause: the 2.1 top sets ``route_estimate_rules``, so
that the global route stage repairs on estimates that foretell the
extraction. We measured it on the clean 2.0 tree stage:

.. list-table:: Released 2.0 top against the rerun with ``route_estimate_rules`` from the same tree stage
   :header-rows: 1

   * - Figure
     - Released
     - Rerun
   * - Hold cells, tree / global route / route repair
     - 670 / 570 / 299
     - 670 / 446 / 63
   * - Hold cells, project's hold buffer script
     - 1,539, 19,797 um2, 6.66%
     - 1,179, 14,167 um2, 4.89%
   * - Standard-cell area, utilization
     - 297,072 um2, 54.92%
     - 289,644 um2, 54.24%
   * - Final timing, setup at the slow corner (``func``)
     - +0.190
     - 0.000 (the lockup latch behind slice 0 borrows 0.019 ns); next ``rclk0`` +0.073
   * - Final timing, hold ``func`` slow / typical / fast
     - +0.338 / +0.215 / +0.124
     - +0.349 / +0.211 / +0.123
   * - Final timing, hold ``shift`` slow / typical / fast
     - +0.278 / +0.186 / +0.104
     - +0.349 / +0.211 / +0.123
   * - Flat timing across both levels, setup / hold at the slow corner
     - +0.143 / +0.266
     - +0.005 / +0.307
   * - Flat hold, ``func`` fast, ``shift`` fast
     - +0.017, +0.037
     - +0.033, +0.054
   * - ``cclk`` across the block, slow corner
     - 0.667 ns
     - 0.692 ns
   * - Router and antenna markers after the route repair
     - 0, 0
     - 0, 0

The saving is 360 cells and 5,630 um2 of hold cells, and 7,428 um2 of
standard cells in all, 0.68 points of utilization against the one-point
check. The rerun's global route stage padded the record queues' scan data
(213 cells, mostly single-strength buffers) and the ``exp_data`` ports
(82), which the released build padded in its route repair. Its route repair found no
endpoint under its 0.08 ns margin and added 63 cells only to ends that
meet hold narrowly, which the repair pads by its own default.

The estimates also move setup. The rerun's setup repair at the global
route saw the ``cclk`` tree 0.8 ns earlier than before, and the responses
into slice 0 (``rsp0[13]`` on ``rclk0``, captured by
``u_elastic_buffer.captured[13]``) kept only +0.073 ns at the top and
+0.005 ns in flat timing, where the released build had +0.206 ns at the
top and +0.143 ns as its worst flat setup. The 2.1 top
should keep the route repair's setup margin and read that path again
after its power recovery.

Not run
-------

* The sign-off command on the rerun. Only the flow's final timing stage
  and the project's hold buffer, utilization, flat timing and clock tree
  scripts judged it, run by hand; DRC, LVS and the rest are unchecked.
* The tree stage with the same estimates. Its placement estimates use the
  same layer values; of its 670 cells, 120 on the ``u_expect_in`` scan
  data and the ``u_host_link`` data are not needed on the final
  extraction, and we did not measure how many the fix would save there.
* The route repair without the repair's default padding of narrow ends,
  which would save up to 63 more cells.
* The slice. Its global route stage keeps the platform's values; its
  hold cells are 0.46% of its area.
* A timing of each hold cell's path after removing it. The figures above
  subtract the chain's delay and keep every load as it is.
