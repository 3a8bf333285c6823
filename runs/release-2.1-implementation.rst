Release 2.1 implementation
==========================

Release 2.1 implements both levels anew at 7.5 ns for lower power, with
the function, pins, pin order, outlines and periods of release 2.0. ``make
THREADS=8 release-2.1`` builds them from the 2.0 sources with the clock
gating patch of 2.1 (``patches/release_2_1_clock_gates.patch``, design
review rows DR35 to DR38), on the 2.0 constraints and with the settings of
``flow/rcf_slice_2_1/`` and ``flow/beckum_rcf_2_1/``. The power goals are
12.95 mW for the slice and 64.0 mW for the block on the testbench's
workload at the typical corner, 10% under 2.0's sign-off figures.

The power breakdown of 2.0 (*Power of release 2.0*) put 89% of the slice's
power in its clock: 9.70 mW in the clock pins of registers and 3.15 mW in
the tree. 1,214 slice register bits hold their value on the workload, and
the compactor map and the chain masks are 640 of them with 3.45 mW of clock
pins. The 2.1 RTL gates those 640 registers behind 13 clock gates a slice,
and the register bridge's 135 bus registers behind five gates at the top.
The estimate at the clock tree stage (*Power at placement*) gave 10.50 mW
for the slice and 54.07 mW for the block before anything was routed.

Each build below decided something. Slack is that of the final timing
stage at the slow corner for setup and the worst over modes and corners for
hold, which the sign-off equals. Utilization is the project's check
(target 52% for the slice and 54% for the top, each within one point).

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, hold (ns)
     - Hold cells
     - Utilization
     - What it showed
   * - slice 1, gates and spare cells
     - +0.236, +0.083
     - 0.40%
     - 52.66%
     - The whole sign-off gave 10.248 mW but failed its clock slew check: 12 clock pins of the bitmap's read data registers had 158 ps at the typical corner, against 150 ps. One of their delay cells drove eight clock pins, where none drove more than four in 2.0.
   * - slice 2, four clock pins a delay cell at most (``late_clock_fanout``)
     - +0.242, +0.085
     - 0.40%
     - 52.66%
     - ``SIGNOFF PASS rcf_slice-2.1`` with ``--record``, 10.262 mW. Its ``rclk`` pin reached only the tree's first buffer, which failed the top's antenna check (below).
   * - slice 3, the port diodes back on the ports after the tree (``port_diodes_on_ports``)
     - -0.059 (recovery; +0.186 on cclk), +0.094
     - 0.36%
     - 52.14%
     - The ``rclk`` pin's abstract carries 2.02 um2 of diode, but the whole sign-off failed recovery at the slow corner: ``rclk_rst_n`` into the elastic buffer's write pointer and Gray code, -0.059 ns on 6 endpoints. The route repair's own first reading of that path was +0.46 ns (below, section The rclk_rst_n budget in the repairs).
   * - slice 4, the repairs take ``rclk``'s mean arrival from its falling edge (``falling_clock_arrival``)
     - +0.252, +0.098
     - 0.37%
     - 52.24%
     - Recovery +0.522 ns. ``SIGNOFF PASS rcf_slice-2.1`` with ``--record``, 10.268 mW. This is the released slice.
   * - top 1, 2.0 settings with spare cells and the output hold margin of DR41
     - +0.750, +0.123
     - 1,718 cells, 21,617 um2
     - 56.31%
     - The full spare mix took 10,846 um2, one point of the top, and the global route's layer estimates asked for 691 hold cells.
   * - top 2, estimates from the extraction rules (``route_estimate_rules``)
     - +0.555, +0.077
     - 1,620 cells, 18,286 um2
     - 55.66%
     - The global route stage still inserted 914 hold cells for 377 ends. The scan stitch hopped between the record queue entries' clock gates 1,644 times, and those hops took 461 cells (*Top hold cells of release 2.1*).
   * - top 3, the smaller spare mix outside the elbow, ``shift`` output margin on ``pf_fail`` and ``scan_out`` only
     - +0.673, +0.106
     - 1,371 cells, 17,298 um2
     - 55.45%
     - The spares came to 6,895 um2 (*Spare cell mix outside the 2.1 elbow*).
   * - top 4, hold margin 0.05 ns at the tree and global route
     - +0.653, +0.123
     - 1,249 cells, 16,195 um2
     - 55.15%
     - The route repair added 207 cells where it had added 73, fewer than the earlier stages saved.
   * - top 4a, hold margin 0.03 ns
     - +0.600, +0.111
     - 1,147 cells, 14,655 um2
     - 55.02%
     - Still over the one-point check. Not kept.
   * - top 5, margin 0.05 ns and the setup slack given to smaller cells at the global route (``route_recover_power``)
     - +0.413, +0.110
     - 1,196 cells, 15,684 um2
     - 54.92%
     - The recovery sized 437 cells down. Repair buffers fell from 24,386 to 22,439 um2. Flat ``shift`` setup missed by 0.792 ns at the slow corner (below).
   * - top 6, the ``scan_en`` tree into the slices bounded in the repairs (``slice_scan_enable_delay``)
     - +0.197, +0.111
     - 1,282 cells, 16,262 um2
     - 54.87%
     - Flat ``shift`` setup +1.631 ns. The whole sign-off failed one check: in ``shift`` at the slow corner the ``rclk0`` and ``rclk1`` reset synchronizers stood up to 1.345 ns before ``tclk``'s mean arrival, over the 1.2 ns for port registers.
   * - top 7, a second delay cell behind the ``rclk0`` mux for its root sinks (``root_sink_extra_cells``)
     - +0.113, +0.124
     - 1,269 cells, 16,146 um2
     - 54.84%
     - The ``rclk1`` synchronizers remained, 1.313 ns before the mean (sign-off ``--only clocks``).
   * - top 8, the same behind the ``rclk1`` mux
     - +0.042, +0.111
     - 1,258 cells, 15,464 um2
     - 54.79%
     - The sign-off's clock checks pass, and every other check that ran passed but one: two ``rclk1`` nets into slices 2 and 3 have an antenna ratio of 506 on Metal4, against 200 (below).
   * - top 9, on slice 4
     - +0.265, +0.120
     - not counted
     - 54.81%
     - ``--only clocks,antenna``: antenna passes. The top's tree came out 0.27 ns later (``tclk``'s mean at 3.479 ns against 3.206 ns in ``shift`` at the slow corner), and the ``rclk0`` synchronizers stood 1.233 ns before it, over the 1.2 ns bar.
   * - top 10, the longer delay gate (``sg13g2_dlygate4sd3_1``) behind both rclk muxes
     - +0.205, +0.117
     - 1,249 cells, 15,588 um2
     - 54.80%
     - ``--only clocks,antenna`` passed (0.888 ns of 1.2). The whole sign-off with ``--record``: ``SIGNOFF PASS beckum_rcf-2.1``, 30 checks, 54.258 mW. This is the released top.
   * - top 11, on slice 4's views written with ``scan_en`` free
     - +0.537, +0.123
     - 1,021 cells, 12,316 um2
     - 54.94%
     - The top's own timing had the ``scan_en`` paths into the slices, and its repairs rebuffered that tree with ``inv_8`` and ``inv_16`` stages. The whole sign-off with ``--record`` passed (``SIGNOFF PASS``, 54.262 mW), but the project's clock tree check failed: ``cclk`` skew across the block 0.871 ns against 0.8 ns, slice 0's registers 0.45 ns after slices 2 and 3 (below). Not released; its rows in ``runs/signoff.csv`` were replaced by top 10's again.

The synchronizers' setup into the slices' ``rclk_rst_n`` kept 1.69 ns at
the slow corner on top 9, so the extra 0.28 ns of the longer gate costs
that path nothing that matters; the worst ``rclk0`` setup path is the
responses' input into slice 0 (+0.205 ns on top 10).

The gate runs of the scan stitch (``scan_gate_runs``) removed the record
queue hops but failed flat ``shift`` setup into the slices' elastic buffers
by up to 0.8 ns, because the top's repairs lengthened the ``scan_en``
trunk that the slice model does not time. They are not used (*Top hold
cells of release 2.1*).

Flat setup into the slices' scan enables
----------------------------------------

Flat timing of top 5 missed ``shift`` setup at the slow corner:

.. code-block:: text

   Startpoint: scan_en (input port clocked by tclk)
   Endpoint: u_slice3/u_elastic_buffer.captured[0]$_DFF_N_
     13.413 ^ input external delay
     17.774 ^ load_slew20890/X (sg13g2_buf_2)       0.224 pF, 0.714 ns slew
     18.575 ^ load_slew20891/X (sg13g2_buf_2)
     21.622 ^ u_slice3/u_elastic_buffer.captured[0]$_DFF_N_/SCE
     20.831   data required time (falling tclk edge)
     -0.792   slack (VIOLATED)

Top 4, without the power recovery, missed by 0.527 ns on the same path, so
the recovery was not its cause. The top's own timing did not time the path
at all. The slice's timing views that the top's flow and its sign-off read
are written from the slice's functional constraints, which hold
``scan_en`` at 0, so they carry no arc on ``scan_en``: on top 10, final
timing reports no path to ``u_slice3/scan_en`` in ``shift``, and the view
``build/rcf_slice_2_1/rcf_slice_slow.lib`` has no timing group on that pin,
where the hand-off view, written without that case analysis, has four
(setup and hold to the rising ``cclk`` and the falling ``rclk`` edge; 2.80
ns of setup to the falling edge at the slow corner). The 2.0 views are
written the same way. The top's repairs therefore left weak buffers
driving 0.2 pF on the way to slice 3: 4.9 ns from the port to the slice
pin, and top 2 passed by +0.17 ns with nothing in the flow holding it
there. The elastic buffer's write side
captures on the falling edge, so in ``shift`` it has half a ``tclk`` period
from the port's input delay. The slice takes up to 3.05 ns from its pin, so
the slice pins must see ``scan_en`` 17.7 ns after the edge at the latest.
The top's repairs now bound the path at 17.0 ns in ``shift``
(``slice_scan_enable_delay``), while final timing and the sign-off read
the constraints as written, and flat timing, the project's check across
both levels, times it. Top 6 meets the bound and flat ``shift`` setup
passes with +1.631 ns (top 10: +1.276 ns).

Top 11 wrote the 2.1 slice's views without the case analysis, as the
hand-off views are, so that the top's own timing, its repairs and its
sign-off timed the path as well. That top passed its whole sign-off and
every project check but one: the project's clock tree check read
``cclk`` 0.871 ns apart across the block at the slow corner. The slices'
mean register arrivals in flat timing were 3.722 ns (slice 0), 3.466,
3.276 and 3.275 ns (slice 3), where the tree stage had put the four slice
pins within 0.06 ns of each other. On the extracted route the leaf buffer
ahead of slice 0's delay chain took 0.650 ns, against 0.248 ns for slice
3's: its driver, ``clkbuf_2_0__f__00341_`` (``buf_8``), carries 0.49 pF, and
the tree builder had put slices 0 and 1 on that branch, which differs from
top 10's tree. The slice pins are balanced only on the tree stage's
estimates, and nothing after the route holds them. Top 11 was not
released and the views went back to the case analysis; release 2.1 ships
top 10. Balancing the slice pins again on the routed top, or after the
global route, is the step that the views with ``scan_en`` free need.

Older releases
--------------

The stages of the older levels read the changed scripts, with their
settings off. The 2.0 slice's tree stage and the 2.0 top's placement,
stitch, tree and global route stages, rerun from the clean 2.0 build,
gave databases byte for byte equal to it (sha256). After the port diode
and falling-edge arrival settings went in, the 2.0 slice's and the 2.0
top's tree stages, rerun from the clean 2.0 build, again gave equal
databases.

Antenna at the slices' rclk pins
--------------------------------

The whole sign-off of top 8 (run with ``--record`` and stopped once this
check had failed) passed every check that it reached (lock, size, design,
structure, crossings, equivalence, placement, grid, parasitics, corners,
electrical, slack, clocks, constraints, exceptions, SDC, RTL, bench,
coverage, power, macros, routing, gate-level simulation, IR drop, LVS) but
one. DRC, mutants and the goals were not reached.

.. code-block:: text

   FAIL  antenna  0 of 1 items passed
     clknet_leaf_0__00343_ on Metal4 at u_slice3/rclk (ratio 506.30, at most 200.00)
     clknet_leaf_1__00343_ on Metal4 at u_slice2/rclk (ratio 506.57, at most 200.00)

The 2.1 slice's ``rclk`` pin reaches 0.31 um2 of gate, a ``buf_4`` input,
where 2.0's reached 1.45 um2, and the slice's own diode on that pin sits on
the net behind the tree's first buffer, since the tree builder buffered
the port after the diode went in. The top routes about 790 um of Metal4
into the pins of the south arm. The router's own antenna check at the top
reports nothing on these nets, so its repair put no diode there. Two
attempts with a diode of the top's own beside the pin failed: placed by the
legalizer it landed 770 um away and the ratio stayed at 506, and held on
the site beside the pin it overlapped the strip fill and failed the
placement check. Both were taken out.

The cause is in the slice: its port diodes must stay on the port nets
once the tree is built. ``port_diodes_on_ports`` (slice 3 on) moves each
port diode back onto its port's net right after the tree is built, and
the 2.1 slice's abstract then gives the ``rclk`` and ``cclk`` pins 2.02 um2
of diode each. Slice 3 failed recovery on ``rclk_rst_n`` (next section);
slice 4 passed its whole sign-off. On it, top 9 passed the antenna check,
``PASS antenna 1 of 1 items passed`` in ``--only clocks,antenna``, but
failed the clock check's port skew in ``shift``, which top 10 closed
(builds table above). The whole sign-off of top 10 passed antenna and
every other check. The stricter antenna deck, which gives no credit for
diodes (``make antenna-strict-rcf_slice_2_1`` and
``antenna-strict-beckum_rcf_2_1``), passed on both released layouts: worst
metal ratio 197.36 on slice 4 and 199.72 on top 10, against 200.

The rclk_rst_n budget in the repairs
------------------------------------

Slice 3's recovery miss:

.. code-block:: text

   Startpoint: rclk_rst_n (input port clocked by rclk)
   Endpoint: u_elastic_buffer.write_gray[0]$_DFF_NN0_
     3.0913 ^ input external delay
     4.0780 ^ u_elastic_buffer.write_gray[0]$_DFF_NN0_/RESET_B (sg13g2_sdfrbpq_1)
     4.0192   data required time
    -0.0588   slack (VIOLATED)

Seven buffers stood between the pin and the register, where slice 2 had
three. The route repair's first reading of the same path was +0.46 ns,
0.52 ns better than final timing on the same wires. The slice's
constraints give ``rclk_rst_n`` its budget from ``rclk``'s mean register
arrival as a number (``mean_clock_arrival``), since every ``rclk`` register
is on the falling edge. The sign-off's timer reads that mean from the
falling edge, 0.811 ns at the slow corner. The router's copy of the same
procedure counts rising-edge registers only, so in every layout stage it
returned 0.0, and the repairs timed the reset's arrival 0.8 ns early for
recovery and 0.8 ns late for removal. Slices 1 and 2, and the 2.0 and 1.0
slices, met the path with enough margin that this was not seen.

``falling_clock_arrival`` (``flow/falling_arrival.tcl``, 2.1 slice only)
wraps that procedure in the layout stages: where it finds no rising-edge
register behind the tree, the wrapper gives the mean falling-edge arrival
at the latest functional corner. On slice 3's routed database the route
repair stage's own timing then read the path at -0.06 ns, as final timing
does. Slice 4 was built with it from the tree stage on, and its recovery
is +0.522 ns.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean clone of
commit 12120bd with an empty build folder, from 04:19 to 06:38 UTC, and
exited 0. It built 1.0, the 1.1 ECO, 2.0 and 2.1 from their sources, and
gave ``SIGNOFF PASS`` for all seven configurations, each with its
``record`` check within 2% of ``runs/signoff.csv`` (17 of 17 items). It read
the 2.1 power table, which equals *Power of release 2.1*, ran the
project's checks of every release, and built and checked the hand-off
views of all four. The lines are in ``runs/release-2.1-signoff-excerpt.txt``.
Its 1.0, 1.1 and 2.0 databases equal those of the clean 2.0 build made
before the 2.1 flow changes, and its 2.1 routed databases equal the
development build's slice 4 and top 10 (sha256).

Three earlier starts of the same command were stopped during their first
builds: the first because the power table script of its commit failed on
the 2.1 spare flip-flops (seen on the development build), the second to
take in the views with ``scan_en`` free, and the third, on top 11's
commit, once the project's clock tree check had failed on top 11 in the
development build.

Power
-----

The slice's whole sign-off gives 10.268 mW (goal 12.95 mW, 2.0: 14.386
mW; slice 2 gave 10.262 mW). Its clock power fell from 3.17 to 2.47 mW and
its sequential power from 10.79 to 7.34 mW. The top's whole sign-off gives
54.258 mW for the block (goal 64.0 mW, 2.0: 71.11 mW), of which the four
slices take 41.07 mW at the 10.27 mW of the slice's own run, the log SRAMs
0.01 mW and the top's own standard cells 13.17 mW (clock 3.78, sequential
7.71, combinational 1.69 mW).
The breakdown by group, unit and domain beside 2.0's is in *Power of
release 2.1*.
