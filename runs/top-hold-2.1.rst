Top hold cells of release 2.1
=============================

The first full build of the 2.1 top (``beckum_rcf_2_1`` at 7.5 ns, with
``route_estimate_rules``, ``output_hold_margin`` of 0.13 ns, a
``slice_cclk_latency`` of 1.04 ns and spare cells) meets setup and hold in
final timing, but holds 1,620 hold cells (18,286 um2) and stands at 55.66%
utilization against the one-point check at 55%. Its global route stage
alone inserted 914 of them, where the 2.0 top rerun with
``route_estimate_rules`` inserted 446 (*Top hold repair of release 2.0*).
We looked for the cause of the 914 and cut the cells there. Every figure
but those of the last section comes from layouts with the full spare mix
in every tile, from before the smaller mix outside the elbow (*Spare cell
mix outside the 2.1 elbow*).

How it was run
--------------

Every session ran in the router on copies of that build in our own build
folder, 4 threads for the analysis and the tree and global route stages,
8 for the detailed route, the route repair and extraction. The stages ran
by hand with the commands of their make rules.

* Endpoints. ``7_clock_tree.odb`` opened as the global route stage opens
  it, routed and estimated, and every endpoint with less hold than the
  stage's 0.10 ns margin listed in every scene with its start point.
* Cells. Each hold cell of a stage (a ``hold*`` cell missing from the
  stage's input database) was traced through other hold cells and logic
  to the first register pin, block pin or port that it feeds, and counted
  under that endpoint's class.
* Arrivals. The late ``cclk`` arrival of every top register at the slow
  corner on the global route's estimates, averaged for the registers of
  each clock gate.
* Reruns. Each trial ran the top's stages from the scan stitch (or from
  the tree) through the route repair, then extraction, the six final
  timing sessions, the project's flat timing figures with the 2.1 slice's
  netlist and parasitics under the four instances, the utilization and
  hold buffer scripts, and for the stitch the floorplan check and the
  scan shift check, all called by hand.

Where the cells sit
-------------------

The global route stage of the first build found 377 endpoints under its
margin, worst ``u_expect_in.word[54]`` at -0.212 ns, and inserted 914 hold
cells.

Of the 628 endpoint and scene pairs under the margin before that repair,
336 are the scan data inputs (``SCD``) of the record queues at the fast
corner, 168 in ``func`` and the same 168 in ``shift``, on average
+0.066 ns. Another 156 are the ``exp_data`` ports into ``u_expect_in`` in
``shift``, down to -0.212 ns at the slow corner.

.. list-table:: Hold cells of the first build by endpoint class, tree / global route / route repair
   :header-rows: 1

   * - Class
     - Cells
   * - ``u_record_arbiter``, scan data
     - 57 / 380 / 24
   * - ``u_record_arbiter``, data
     - 0 / 49 / 13
   * - ``exp_data`` into ``u_expect_in``
     - 1 / 259 / 128
   * - ``u_expect_in``, scan data
     - 119 / 4 / 0
   * - ``u_host_link``
     - 108 / 22 / 2
   * - log SRAM inputs
     - 118 / 0 / 0
   * - ``u_expect_split``
     - 92 / 2 / 0
   * - ``u_register_bridge.done_rdata``
     - 0 / 51 / 3
   * - synchronizers
     - 22 / 22 / 1
   * - output ports
     - 5 / 41 / 1
   * - ``u_passfail_out``
     - 0 / 42 / 0
   * - other
     - 2 / 47 / 10
   * - total
     - 524 / 914 / 182 (6,690 / 9,506 / 1,658 um2 added)

Cause
-----

The record queues hold 1,792 of the top's 2,726 ``cclk`` registers, 56
behind the clock gate of each of the 32 entries. The scan stitch traces a
flop's tree back through clock gates to the ``cclk`` mux, so the whole
``cclk`` tree is one run, and its serpentine through the rows hops from
entry to entry. On the first build 1,644 scan links joined flops of two
different gates, or a gate and the free clock, and only 402 stayed behind
one gate.

The tree builder balances the gates' subtrees only loosely. On the global
route's estimates the entries' mean arrivals spread from 3.335 to 3.565 ns
at the slow corner (0.230 ns). On the 2.0 top the same measure, on that
stage's own layer values, spread 0.108 ns. A typical hop at the fast corner
in ``func``, on the stage's first estimates with a hold cell that the tree
stage had already put there::

   1.222    1.222   clock network delay (propagated)
   0.145    1.367 v u_record_arbiter.g_queue[3].g_entry[4].stored[52]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   0.048    1.416 v hold19293/X (sg13g2_buf_1)
            1.416 v u_record_arbiter.g_queue[3].g_entry[6].stored[25]$_DFF_PP0_/SCD (sg13g2_sdfrbpq_1)
   1.523    1.523   clock network delay (propagated)
  -0.069    1.504   clock reconvergence pessimism
            0.003   slack (MET)

Every such hop needs the skew between two subtrees plus the margin in
delay, and ``tclk`` in ``shift`` takes the same trees. A scan data input
that falls short takes two or three single-strength buffers, so 168
endpoints cost 461 cells.

The other suspects took fewer cells:

* The output margin in ``shift`` on every ``tclk`` output. The output
  ports and the cells in front of their buffers took 41 cells at the
  global route, 285 um2.
* ``exp_data`` into ``u_expect_in``. The ``c2clk`` tree stands behind 27
  delay buffers that bring it to the splitter's arrival on the tree
  stage's estimates. In ``shift`` the expect input registers are then
  reached 0.60 ns (slow) and 0.21 ns (fast) after the register that the
  port budgets count from, and their port paths need that much delay. The
  2.0 top took 327 cells on the same class (*Top hold repair of release
  2.0*), so this is not new in 2.1.
* The bridge's five clock gates. No hold cell stands on the gated bus
  registers. ``done_rdata`` (54 cells) is captured on ``hclk`` behind its
  26 delay buffers, from ``read_value`` on the free ``cclk``.
* The stage's hold margin of 0.10 ns. The record queues' hops read
  +0.066 ns on average, so a smaller margin would have left most of them
  to the route repair, whose margin is 0.08 ns on the extraction.
* The spares and the 2.1 slice's views. We did not separate their share.
  They move the placement and the tree, and may be why the entry gates
  spread twice as far as on 2.0.

Fix
---

A level that sets ``scan_gate_runs`` keeps the flops behind each clock
gate in one run of its chain. Runs are taken in the serpentine order of
their first flops, so a chain still moves through the rows, and the lockup
latch and chain rules see the same trees as before. With the setting off
the stitch stages of the 1.0 and 2.0 slices and tops and of the 2.1 slice
wrote databases with the clean builds' sha256.

On the rerun 37 scan links join two gates and 1,885 stay behind one. The
floorplan check passes (chains of 388 and 389 flops, 3,107 of 3,107 scan
flops), and the scan shift check passes on the routed netlists of the
rerun and the 2.1 slice (14,231 scan flops on 8 chains).

A second rerun also narrowed ``output_hold_ports`` in ``shift`` to the
``pf_fail`` and ``scan_out`` ports, which are the only outputs that flat
timing read more than 0.041 ns short on 2.0 (*Flat output hold across the
2.0 levels*). ``func`` keeps both on ``cclk``. A third kept hold repair off
the ``scan_en`` nets to the slices' pins as well (a trial script change,
not committed, see below).

Results
-------

.. list-table:: First build against the reruns (worst slack in ns)
   :header-rows: 1

   * - Figure
     - First build
     - Gate runs
     - Gate runs, narrowed outputs
     - Also ``scan_en`` trunk held (trial)
   * - Hold cells added, tree / global route / route repair
     - 524 / 914 / 182
     - 747 / 292 / 94
     - 745 / 170 / 16
     - 749 / 201 / 22
   * - Hold cells, hold buffer script
     - 1,620, 18,286 um2, 5.99%
     - 1,133, 13,445 um2, 4.48%
     - 931, 11,853 um2, 3.93%
     - 972, 12,380 um2, 4.14%
   * - Standard-cell area, utilization
     - 305,111 um2, 55.66%
     - 300,118 um2, 55.20%
     - 301,345 um2, 55.31%
     - 298,870 um2, 55.09%
   * - Final timing, setup (``func`` slow)
     - +0.555
     - +0.229
     - +0.586
     - +0.208
   * - Final timing, hold ``func`` slow / typical / fast
     - +0.338 / +0.211 / +0.123
     - +0.275 / +0.208 / +0.122
     - +0.276 / +0.209 / +0.122
     - +0.182 / +0.163 / +0.122
   * - Final timing, hold ``shift`` slow / typical / fast
     - +0.271 / +0.166 / +0.077
     - +0.287 / +0.193 / +0.122
     - +0.312 / +0.209 / +0.122
     - +0.220 / +0.171 / +0.122
   * - Flat hold ``func`` slow / typical / fast
     - +0.297 / +0.163 / +0.086
     - +0.270 / +0.160 / +0.083
     - +0.270 / +0.160 / +0.083
     - +0.176 / +0.160 / +0.083
   * - Flat hold ``shift`` slow / typical / fast
     - +0.157 / +0.114 / +0.067
     - +0.270 / +0.160 / +0.083
     - +0.270 / +0.160 / +0.083
     - +0.215 / +0.160 / +0.083
   * - Flat setup, ``shift`` slow
     - +0.171
     - -0.601
     - -0.772
     - -0.200

.. list-table:: Hold cells of the rerun with gate runs and narrowed outputs by endpoint class, tree / global route / route repair
   :header-rows: 1

   * - Class
     - Cells
   * - ``u_record_arbiter``, scan data
     - 0 / 1 / 0
   * - ``u_record_arbiter``, data
     - 1 / 6 / 0
   * - ``exp_data`` into ``u_expect_in``
     - 286 / 47 / 0
   * - ``u_expect_in``, scan data
     - 121 / 4 / 0
   * - ``u_host_link``
     - 156 / 0 / 0
   * - log SRAM inputs
     - 130 / 0 / 0
   * - ``u_expect_split``
     - 1 / 2 / 0
   * - ``u_register_bridge.done_rdata``
     - 16 / 29 / 0
   * - synchronizers
     - 27 / 20 / 6
   * - output ports
     - 0 / 28 / 0
   * - ``u_passfail_out``
     - 0 / 21 / 0
   * - slice pins
     - 2 / 5 / 10
   * - other
     - 5 / 7 / 0
   * - total
     - 745 / 170 / 16

The record queues' 461 cells are gone, and the global route stage now
asks for 170 to 292 cells. The ``exp_data`` cells now come at the tree
stage, whose estimates see the expect input registers late on the new
tree, and their number stays near 340. Flat hold stays positive in every
rerun, and in ``shift`` it is now the slice's own worst path at the
typical and fast corners. The hold cells come to 11,853 to 13,445 um2,
at or under the 14,000 um2 we aimed for. The gate runs also cost setup
repair: the router's ``rebuffer`` cells went from 364 (2,881 um2) to 548
and 786 (4,199 and 6,862 um2), so the standard cells fell by less than the
hold cells did, and no rerun reaches the 55% utilization check.

Flat setup
----------

Every rerun fails the project's flat timing check on ``scan_en`` into the
falling-edge flops of a slice's elastic buffer in ``shift`` at the slow
corner. The path has half a ``tclk`` period less the 10 ns input budget,
and the top cannot see it, because the slice's timing model has no arc
from its ``scan_en`` pin (the top's final timing finds no path through
``u_slice3/scan_en``). Its repairs therefore lengthen that trunk freely.
In the first rerun (flat, slow corner, ``u_slice3``)::

   3.657   13.657 ^ input external delay
   0.773   14.444 ^ load_slew16114/X (sg13g2_dlygate4sd3_1)
   0.480   15.065 v hold19108/X (sg13g2_dlygate4sd2_1)
   0.520   15.720 ^ hold19080/X (sg13g2_dlygate4sd2_1)
   ...
           21.720 ^ u_slice3/u_elastic_buffer.captured[0]$_DFF_N_/SCE (sg13g2_sdfrbpq_1)
           -0.601   slack (VIOLATED)

The two hold cells were put on the trunk by the tree stage for the
record queues' scan enables, and the first build had +0.171 ns on the
same path with one delay cell there. The new tree also reaches the block's
registers later in flat ``shift``: their mean arrival at the slow corner
is 3.617 ns against 3.175 ns, so the input budget starts 0.44 ns later
while the slices' ``rclk`` flops stay where they were. Holding the trunk
nets from hold repair (third rerun) removed the hold cells but left
-0.200 ns, now into ``u_slice0`` through single-strength buffers from
electrical repair.

The gate runs are therefore not set for the 2.1 top yet. The top's
repairs need a budget for ``scan_en`` at the slices' pins before they are.

With the smaller spare mix
--------------------------

One more rerun took the current settings from the global placement with
both setting changes (gate runs, ``shift`` margins on ``pf_fail`` and
``scan_out``). We have no first build of this mix to set it against.

.. list-table:: Rerun on the smaller spare mix
   :header-rows: 1

   * - Figure
     - Value
   * - Hold cells added, tree / global route / route repair
     - 575 / 527 / 26
   * - Hold cells, ``u_record_arbiter`` scan data
     - 0 / 1 / 0
   * - Hold cells, ``exp_data`` into ``u_expect_in``
     - 0 / 376 / 12 (6,038 um2 at the global route)
   * - Hold cells in all
     - 1,128, 16,070 um2
   * - Standard-cell area, utilization
     - 298,345 um2, 55.04%
   * - Final timing, setup (``func`` slow)
     - +0.375
   * - Final timing, hold ``func`` and ``shift``, slow / typical / fast
     - +0.375 / +0.213 / +0.125
   * - Flat hold, both modes, slow / typical / fast
     - +0.270 / +0.160 / +0.083
   * - Flat setup, ``shift`` slow
     - -0.827

The gate runs still take the record queues' cells away, but on this tree
the ``exp_data`` class comes back at the global route with 388 cells, and
the hold cells stand at 16,070 um2, over the 14,000 um2 aimed for. That
class follows the ``c2clk`` delay chain against the block's mean ``tclk``
arrival and moves with every new tree.

Not run
-------

* The sign-off command, GDS and the router's DRC on any rerun.
* The stitch rerun of the 1.1 ECO, which stitches with its own stage.
* The tree, global route and route repair stages of the 1.0 and 2.0 tops
  with the held ``scan_en`` trunk, so that script change stays out.
* A first build of the smaller spare mix without the setting changes.
* Separating the share of the spares and of the 2.1 slice's views in the
  entry gates' spread.
* A tree stage whose delay chains are sized on the global route's
  estimates, which would move the ``exp_data`` cells.
