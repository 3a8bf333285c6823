Release 2.0 implementation
==========================

Release 2.0 implements both levels anew at 7.5 ns from the RTL of release
1.1, on the 1.0 floorplans, pins and outlines, with the 2.0 constraints of
the specification (section *Release 2.0 clocking and budgets*). ``make
THREADS=8 release-2.0`` runs the 1.0 scripts from synthesis to the slice's
views with the settings of ``flow/rcf_slice_2_0/`` and
``flow/beckum_rcf_2_0/``. The RTL did not change for speed, so
``RELEASE_2_0_PATCHES`` is empty and no design review was needed.

Each build below decided something. Slack is that of the final timing
stage at the slow corner for setup and the worst over modes and corners
for hold, which the sign-off equals.

.. list-table::
   :header-rows: 1

   * - Build
     - Slice setup, hold (ns)
     - Top setup, hold (ns)
     - What it showed
   * - 1, the 1.0 constraints at 7.5 ns
     - +0.025, met
     - -0.364, met
     - The top missed only on the scan ports in ``func``, under the 1.0 budget of 5.0 ns. A chain left a synchronizer's first stage through a lockup latch, which the floorplan check refused.
   * - 2, the 2.0 constraints, shift scenes on their own corners
     - -0.096, met
     - +0.091, met
     - The SRAM read misses when the tree clocks the SRAM and its read register alike.
   * - 3, read register clocked one buffer late
     - -0.005, met
     - 
     - A plain buffer on a leaf with one register adds only 0.09 ns.
   * - 4, one delay cell instead
     - +0.147, met
     - +0.212, -0.007
     - One ``shift`` path of the register bridge lost 0.107 ns from the global route's estimate to the extraction.
   * - 5, hold repaired on the extracted route (margin 0.03 ns)
     - +0.147, met
     - +0.184, +0.060
     - Every ``pf_fail`` carried three delay cells from the tree's repair, because the ``shift`` port budgets had taken their mean ``tclk`` arrival 0.8 ns late.
   * - 6, constraints read again on the tree's estimates
     - +0.160, +0.084
     - -0.426, met
     - The tree builder balanced the ``rclk1`` reset synchronizers with a lockup latch, 1.9 ns after the slices' ``rclk`` pins.
   * - 7, the top's ``rclk`` sinks on a buffer at their mux, ``cclk`` to ``rclk`` bounded as a crossing
     - 
     - +0.406, +0.091
     - Flat timing across both levels failed: ``shift`` hold -0.039 ns into the record queues' scan enables, and the slices' ``rclk`` pins 2.72 ns behind their ``cclk`` pins in ``shift``.
   * - 8, strong ``tclk`` trunk, route repair margin 0.08 ns
     - +0.160, +0.084
     - +0.603, +0.125
     - ``cclk`` spread over 1.158 ns across the block, against 0.8 ns: the slices' registers at 2.20 to 2.9 ns, the top's at 2.97 to 3.36 ns.
   * - 8a, the SRAMs clocked early instead of the read registers late
     - -0.142, met
     - 
     - The read path gained (+0.419 ns), but the new placement's ``rclk_rst_n`` fan-out missed recovery and the fail counters' gated branch came out 0.4 ns later. Not kept.
   * - 9, slice ``cclk`` pins delayed to the top's mean
     - +0.160, +0.084
     - +0.527, +0.122
     - The project's checks passed, but the whole sign-off of the top failed ``clocks`` (clock pin slew 189.4 ps at ``u_rclk0_reset.stage[1]``, against 150 ps at the typical corner; ``u_rclk1_reset.stage[0]`` 1.56 ns from the mean ``tclk`` arrival in ``shift``, against 1.2 ns) and ``sdc`` (a budget of zero on ``scan_out``).
   * - 10, a delay cell at each ``rclk`` mux and a strong buffer by the far sinks, 0.1 ns on ``scan_out``
     - 
     - -0.213, +0.122
     - The new placement left a weak gate driving 0.21 pF round the elbow after the detailed route, 2.54 ns on the path from ``u_record_arbiter.last_grant[2]`` into the log's write data.
   * - 11, route repair of slew and setup too
     - +0.160, +0.084
     - +0.051, +0.121
     - The project's checks passed; the sign-off's ``clocks`` failed on 935 ps of clock slew at ``u_rclk0_reset.stage[0]``, which the delay cell drove together with the 1.7 mm branch to the far sinks.
   * - 12, a strong buffer behind the delay cell (released)
     - +0.160, +0.084
     - +0.190, +0.104
     - Every target met (below).

Build 1 used the first 2.0 constraints, the 1.0 ones with the periods
changed. The chain fault was a synchronizer's first stage that the
location stitch had put at the end of its tree's segment; the stitch now
swaps such a stage with the nearest flop of its tree that is no first
stage, and the 1.0 levels stitch as before.

SRAM read
---------

The bitmap's read register sits at the SRAM's read data pins, and the
SRAM's access takes 6.95 ns at the slow corner. In build 2 the tree
reached the SRAM at 0.929 ns and the register at 0.918 ns::

   0.9289 ^ u_bitmap.u_sram_high.u_macro/B_CLK (RM_IHPSG13_2P_512x32_c2_bm_bist)
   7.8825 ^ u_bitmap.u_sram_high.u_macro/B_DOUT[0]
   8.4183   clock network delay (propagated)   ... u_bitmap.memory_data[32]$_DFF_PN0_/CLK
  -0.0962   slack (VIOLATED)

The paths from the read registers onward, into the merge and the SRAMs'
write data, had about 4 ns of slack, and those into the SRAMs' pins at
least 2.7 ns, so the registers can be clocked later. The slice's tree
stage now puts one cell between each leaf and the read registers on it
(``late_clock_pins``), 25 cells for the 64 registers. A plain buffer gave
0.09 ns on a leaf with a single register; a delay cell
(``sg13g2_dlygate4sd1_1``) gives 0.22 to 0.33 ns at the slow corner, and
the path went to +0.147 ns, +0.160 ns in the released build.

Hold on the route
-----------------

The 1.0 flow's last hold repair is on the global route's estimates. In
build 4 one ``shift`` path of the register bridge
(``u_register_bridge.read_value[9]`` to ``done_rdata[9]``) had +0.10 ns
there and -0.007 ns on the extracted route. Both 2.0 levels now end with a
stage that extracts the routed layout as the final timing stage does,
reads each corner's copy into its functional and its ``shift`` scene,
repairs hold with every placed cell locked, routes the changed nets again
and fills (``flow/route_repair.tcl``). It writes the outputs and the
slice's views. Its first report equals the final timing stage, so a small
margin would serve; flat timing across the slices takes the ``shift``
port budgets from a later mean ``tclk`` arrival than the top alone does,
and with 0.03 ns the record queues' scan enables came out 0.039 ns short
at the slow corner in build 7. The top keeps 0.08 ns (0.10 ns took 1,079
cells and 7.47% of the area), the slice 0.03 ns.

Port budgets behind the tree
----------------------------

The tree stage read the constraints right after the tree was built and
before its wires had estimates. With the ``shift`` scenes on their own
corners' wires, the budget of every ``shift`` output then counted from a
reference register on the ``rclk1`` tree, 2.428 ns against 1.612 ns on the
extracted route, and the repair put three ``sg13g2_dlygate4sd3_1`` on each
``pf_fail`` (2.1 ns at the slow corner). The final timing shows what they
cost and that they were not needed::

   3.1815 ^ u_passfail_out.pf_fail[24]$_DFF_PP0_/CLK
   4.3758 v hold21759/X (sg13g2_dlygate4sd3_1)
   5.0462 v hold21760/X (sg13g2_dlygate4sd3_1)
   5.7279 v hold21761/X (sg13g2_dlygate4sd3_1)
   0.3367   slack (MET)          (func, slow, against 4.2 ns outside)
   0.8520   slack (MET)          (shift hold, fast)

Where the shift scenes keep their own corners' wires, the tree stage now
reads the constraints again on its estimates, as *Hold repair across
corners* measured. The route repair's first report then read ``shift``
hold -0.04 ns on one endpoint instead of -0.26 ns on 197.

``rclk`` reset into the slices
------------------------------

``rclk_rst_n`` leaves the top's synchronizer on a rising edge and reaches
the slices' falling-edge registers within half a period. In build 6 the
tree builder had five sinks on ``rclk1``: two slice pins, the two
synchronizer stages and a lockup latch. It balanced the three flops and
latches among themselves, 21 levels deep, and left the slice pins 1.9 ns
earlier::

   3.5981 ^ u_rclk1_reset.stage[1]$_DFF_PN0_/CLK
   5.3369 ^ u_slice3/rclk_rst_n (rcf_slice)
   5.4490   clock rclk1 (fall edge), network delay 1.6990 ... u_slice3/rclk
  -0.4264   slack (VIOLATED)

The top's tree stage now moves every sink of the ``rclk`` trees that is
not a slice pin onto one strong buffer at the clock mux, and removes the
25 tree cells that led only to them. The synchronizers are then clocked
ahead of the slices, which is what the budget of the specification asks
(section *Slice interface split*). That made the scan link from a ``cclk``
lockup latch in the elbow into the first synchronizer stage 1.1 ns short
when timed as a ``cclk`` path. ``rclk`` is asynchronous to ``cclk``, and
that link carries nothing in ``func``, so the constraints now bound every
``cclk`` to ``rclk`` path as a crossing at 7.0 ns; in ``shift`` the link is
timed on ``tclk`` as before.

The ``tclk`` trunk
------------------

In ``func`` ``tclk`` is an input without a clock, so the electrical repair
buffered its net to the clock muxes with single-strength cells. In
``shift`` that net is the root of every tree, and in build 7 ``tclk``
reached the muxes 1.3 to 2.6 ns later than in 1.0. The slices' ``rclk``
pins then stood up to 2.72 ns behind their ``cclk`` pins, over the 2.0 ns
budget that the top holds (specification, section *Shift skew at the slice
pins*). The top's tree stage now gives the buffers between the port and
the muxes a strong master (``tclk_trunk_buffer``).

.. list-table:: ``tclk`` arrival in ``shift`` at the slow corner (ns, top alone)
   :header-rows: 1

   * - Pin
     - 1.0
     - 2.0, build 7
     - 2.0, build 8
   * - ``cclk`` mux output
     - 0.646
     - 2.389
     - 0.686
   * - ``rclk0`` mux output
     - 2.036
     - 3.894
     - 1.562
   * - ``rclk1`` mux output
     - 1.868
     - 4.420
     - 1.335
   * - slice 3 ``cclk`` and ``rclk`` pins
     - 1.389, 2.674
     - 3.049, 5.486
     - 1.376, 2.393

``cclk`` across the block
-------------------------

The top's tree builder balances each slice's ``cclk`` pin by the latest
clock path of the slice's model. The read data registers' delay cells make
that path 1.41 ns where the bulk of the slice's registers is reached at
about 1.05 ns, so in build 8 the slices' registers came 0.4 to 0.9 ns
ahead of the top's own (project's clock tree check)::

   block  cclk       13236     2.200   3.357  1.158    0.8              5.1
   FAIL: block cclk: skew 1.158 ns between u_slice3/u_chain_map.entry_chain[5][4][0]$_DFFE_PN0P_/CLK and u_record_arbiter.g_queue[2].g_entry[2].stored[12]$_DFF_PP0_/CLK

Build 8a clocked the SRAMs early instead, from one strong buffer beside
each SRAM, which would have left the slice's tree whole. Its slice
rebuilt with a new placement, on which ``rclk_rst_n`` missed recovery by
0.142 ns and the fail counters' gated branch came out 0.4 ns later, so the
slice of build 8, whose sign-off had passed, was kept. The top's tree stage
now delays each slice's ``cclk`` pin, one ``sg13g2_buf_2`` at a time, until
the pin's arrival plus the slice's mean latency of 1.05 ns (its whole
sign-off) meets the mean arrival of the top's own ``cclk`` registers. That
took 3 to 6 buffers a slice. On build 9 and on the released build::

   block  cclk       13236     2.697   3.240  0.543    0.8              5.1
   block  cclk       13236     2.771   3.437  0.667    0.8              5.1

and in ``shift`` the slices' ``rclk`` pins stand at most 0.56 ns from
their ``cclk`` pins (project's flat timing).

Sign-off of the top
-------------------

The whole sign-off of build 9 failed three items::

   fail slew/func/typ_1p20V_25C: 189.4 ps (at most 150), u_rclk0_reset.stage[1]$_DFF_PN0_/CLK; 2 of 3112 pins over
   fail port_skew/shift/slow_1p08V_125C/tclk: 1.5614 ns (at most 1.2), u_rclk1_reset.stage[0]$_DFF_PN0_/CLK at 1.43, mean 2.992; 4 of 3107 port registers over
   fail output_delay/func: scan_out[0], scan_out[1], scan_out[2] and 5 more: [0, 0] ns against the mean clock arrival at slow_1p08V_125C (max above 0)

The buffer at the ``rclk0`` mux drove the second synchronizer stage 1.7 mm
away in the elbow, and the synchronizers, clocked ahead of everything else,
are port registers in ``shift``. The buffer at each ``rclk`` mux is now a
delay cell (``sg13g2_dlygate4sd3_1``, about 0.6 ns), which keeps them
within the window and still ahead of the slices' ``rclk`` pins, and sinks
more than 300 um from the mux take an ``sg13g2_buf_8`` beside them.
``scan_out`` takes 0.1 ns outside, as ``scan_in`` does.

Build 10 then came out of a new placement, since the constraints had
changed, and its detailed route left one weak gate on a long wire::

   0.1838    0.9433    0.7739    6.2565 v rebuffer26536/Y (sg13g2_inv_1)
   0.2106    2.6935    2.5382    8.7947 ^ _05811_/Y (sg13g2_a22oi_1)
  -0.2130   slack (VIOLATED)

The top's route repair now mends slew (with the margins of its global
route stage) and setup (0.05 ns in hand) before hold, lets the cells move,
and routes the nets of every added, moved or resized cell again: 411 cells
added and 252 moved or resized, 1,238 nets routed again with no marker.
Its first report read ``cclk`` setup -0.35 ns at the slow corner, and the
final timing +0.531 ns. The slice's route repair stays hold-only, with its
cells locked, and the slice came out byte for byte as signed off.

On build 11 the sign-off's ``clocks`` failed once more, on the delay cell
at the ``rclk0`` mux, which drove the near synchronizer stage and the long
branch to the far buffer itself::

   fail slew/func/typ_1p20V_25C: 934.78 ps (at most 150), u_rclk0_reset.stage[0]$_DFF_PN0_/CLK; 10 of 3112 pins over

An ``sg13g2_buf_8`` behind the delay cell now drives all the moved sinks,
and the sign-off's ``clocks``, ``sdc``, ``slack`` and ``electrical`` pass
on build 12 (run with ``--only``).

Released build
--------------

.. list-table:: Final timing stage, worst slack (ns)
   :header-rows: 1

   * - Level, mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - slice, ``func``
     - +0.160 / +0.580 / +0.561
     - +0.307 / +0.170 / +0.083
   * - slice, ``shift``
     - +11.26 / +12.20 / +12.76
     - +0.307 / +0.170 / +0.083
   * - top, ``func``
     - +0.190 / +0.380 / +0.463
     - +0.338 / +0.215 / +0.124
   * - top, ``shift``
     - +3.769 / +5.708 / +6.780
     - +0.278 / +0.186 / +0.104

The slice's worst setup is the SRAM read. The top's is the scan link from
slice 0 into its lockup latch, timed on ``cclk`` in ``func``, and the
responses into slice 0 next (+0.206 ns). The route repair added 10 cells to
the slice, and 307 to the top, where it moved or resized 171. Hold cells
take 0.46% of the slice's standard-cell area and 6.66% of the top's, and
flat timing across both levels meets hold by +0.017 ns at the fast corner
in ``func`` (project's checks). The sign-off figures and the project's checks on this
build are in the release record of the README and in ``runs/signoff.csv``.

Not run
-------

* A 2.0 top without the route repair stage and with the constraints read
  again behind the tree, to separate what each of the two saves.
* The cause of the difference between the global route's estimates and
  the extraction in ``shift`` at the fast corner (up to 0.36 ns in build 5),
  which the route repair absorbs (*Hold repair across corners*).
