Release 3.0 top
===============

The 1K top is the 2.2 top's function with both log SRAMs on the
RM_IHPSG13_2P_1024x32_c2_bm_bist, built anew at 8.474 ns around four 1K
slices. It keeps the notched L of release 1.0, the 2.2 pin table and pin
order, and the 2.1 stage scripts. ``make top-1k`` runs them with
``flow/beckum_rcf_1k/settings.tcl``, which sources the 2.1 top's settings
and changes only what the taller slice, the taller log SRAMs and the spare
flops need. No floorplan script of its own was needed, since the 1.0
script places everything from the slice's LEF and the settings.

Every run below started from the first 1K synthesis (7,526 cells) and ran
the stages with 4 threads, the router with 8. Slack is the stage's own
report, worst over modes and corners; final timing is one mode and corner
a session on the extracted route. Overflow is the sum of the global
route's congestion report.

Outline
-------

The 1K slice keeps its 1,630.08 um width and is 1,047.06 um tall (279.72
um more than the 2.1 slice), so both arms keep their pitch and thicken by
that much. The 2.1 corner gap of 180 um would have added 161,800 um2 of
core to the elbow and put the cells and SRAMs of routed 1 at 49.0% of
the core outside the slices. A gap of 30 um gives the two taller log SRAMs
an elbow of 1,132.18 x 1,092.12 um, and routed 6 measures 54.25%.

.. list-table::
   :header-rows: 1

   * - Item
     - 1K top
     - 2.1 top
   * - Die bounding box (um)
     - 4,428.82 x 4,389.60 (19.44 mm2)
     - 4,299.34 x 4,109.88
   * - Notch corner (um)
     - 3,326.64, 3,297.48
     - 3,476.64, 3,297.48
   * - Elbow (um)
     - 1,132.18 x 1,092.12
     - 1,002.70 x 812.40
   * - Log SRAMs, lower and upper origin (um)
     - 3,347.04, 3,337.74 and 3,347.04, 3,803.11
     - 3,347.04, 3,337.74 and 3,347.04, 3,637.51
   * - Corner gap, log channels west and south, band (um)
     - 30, 50, 40, 80
     - 180, 50, 40, 80

The die stays under the 19.8 mm2 ceiling of the limits.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Slice views
     - Stage reached
     - Setup, hold (ns)
     - Overflow
     - Utilization
     - What it showed
   * - stand-in
     - the 2.2 abstract drawn 1,047.06 um tall with its east pins moved up 278.88 um, and the 2.2 Liberty
     - final timing
     - +0.485, +0.124
     - 88
     - 52.7% placed
     - The placement check failed 32 spares of four groups (below). With them kept off the straps, the layout routed with no router marker. The pins of the stand-in equal those of the provisional abstract.
   * - provisional
     - the 1K slice's placed abstract and Liberty (ideal clocks)
     - global route
     - -0.18 (``func``), -1.66 (``shift``), +0.10
     - 12
     - 52.6% placed
     - The floorplan routes. Both misses end at slice pins (the core reset into slice 3's ``rst_n``, and ``scan_en`` under the 2.1 bound of 17.0 ns), whose ideal-clock views carry no clock latency.
   * - routed 1
     - the 1K slice's routed views, from its extracted route
     - final timing, project checks, sign-off timing
     - +0.509, +0.123
     - 78
     - 54.19%
     - Every check that ran passed. Eight spare groups stood more than 200 um from any logic.
   * - routed 2
     - as routed 1
     - final timing, project checks
     - +0.509, +0.123
     - 78
     - 54.19%
     - A keepout box for the spare tiles beside slice 3 held their groups but not the tiles' centres, which lie over the slice, so it took nothing out. The final DEF equals routed 1's byte for byte.
   * - routed 3
     - as routed 1
     - final timing, project checks, sign-off timing
     - +0.227, +0.104
     - 115
     - 54.21%
     - The spare tiles beside slice 3 left empty, 42 groups all within 200 um of logic.
   * - routed 4
     - as routed 1
     - final timing, project checks, sign-off timing and layout
     - +0.165, +0.096
     - 62
     - 54.14%
     - The elbow's groups with a second ``sg13g2_mux2_1``, as the specification's spare plan gives them.
   * - routed 5
     - the 1K slice's final views, rebuilt with its planned spare grid (same abstract, new Liberty)
     - final timing, project checks
     - +0.125, +0.119; ``cclk`` 0.950 ns apart
     - 135
     - 54.23%
     - The clock tree check failed (below). The slice's ``cclk`` registers now sit 1.22 ns behind its pin.
   * - routed 6
     - as routed 5
     - final timing, project checks, sign-off timing and layout
     - +0.194, +0.122
     - 135
     - 54.25%
     - The slice pins balanced again at the global route. This is the layout that the figures below describe.

Most of the overflow of every run lies at the north end of the channel
between slices 0 and 1, where slice 0's bus leaves the channel for the
west outer channel, and the rest near the north-east corner of the upper
log SRAM. The 2.1 top's global route had 359, most of it in the elbow, and
routed clean.

Spares on the strip straps
--------------------------

The first placement stopped in the detailed placement stage:

.. code-block:: text

   [WARNING DPL-0010] Blocked layers check failed (32).
   [ERROR DPL-0033] detailed placement checks failed during check placement.

All 32 cells belong to groups 25, 29, 36 and 40 and stand between x =
3,323.52 and 3,341.76 um, in the 50 um channel between slice 1 and the log
SRAMs. The grid's two Metal2 straps of the south response strip run the
whole core height at x = 3,330.5 and 3,339.3 um. With a corner gap of 180
um they crossed the elbow east of that channel. The spare script places
its groups before the placer runs, so nothing kept them off the straps. It
now treats supply straps on the layers that a level names
(``spare_strap_layers``, Metal2 here) as obstacles. The 2.1 top's global
placement and scan stitch, rerun with the changed scripts, equal the
released databases byte for byte.

Clock tree
----------

The slice views of routed 1 to 4 put the 1K slice's ``cclk`` registers
1.148 ns behind its pin on average at the slow corner, and the final views
of routed 5 and 6 put them 1.222 ns behind it (1.092 to 1.487 ns over
2,647 registers, the project's timing figures of the routed slice), so
``slice_cclk_latency`` is 1.22 ns. The tree stage delays each slice pin
until it meets the mean arrival of the top's own ``cclk`` registers less
that latency, on placement estimates.

Routed 5 failed the project's clock tree check:

.. code-block:: text

   block  cclk       13315     3.182   4.132  0.950    0.8              5.1
   FAIL: block cclk: skew 0.950 ns between u_passfail_out.elbow_rsp[29]$_DFF_PP0_/CLK and u_slice0/u_bitmap.memory_data[5]$_DFF_PN0_/CLK

Slice 0's registers came out 3.867 ns late on average, against 3.45 to
3.50 ns for the other three slices and 3.362 ns for the top's own. The
tree stage had put the four pins within 0.08 ns of each other. On the
extracted route slice 0's branch ends in a ``sg13g2_buf_2`` leaf buffer at
(1,657, 4,351) um, 1.65 mm from its ``sg13g2_buf_8`` driver at the elbow,
and that wire took 0.71 ns, where the placement estimate gave far less.
This is the cause that release 2.1 found on its top 11, where nothing
after the route held the slice pins.

The global route stage now balances the slice pins again on its own
estimates from the extraction rules (``slice_cclk_route_balance``), by
taking ``slice_delay`` buffers out of a late pin's chain or adding one to
an early pin's. On routed 6:

.. code-block:: text

   u_slice0/cclk on the route: 2.416 ns, 2 delay buffers out, 0 in, now 2.201 ns, target 2.204 ns
   u_slice1/cclk on the route: 2.317 ns, 1 delay buffers out, 0 in, now 2.216 ns, target 2.204 ns
   u_slice2/cclk on the route: 2.217 ns, 0 delay buffers out, 0 in, now 2.217 ns, target 2.204 ns
   u_slice3/cclk on the route: 2.233 ns, 0 delay buffers out, 0 in, now 2.233 ns, target 2.204 ns

.. list-table:: Mean ``cclk`` register arrival at the slow corner, flat (ns)
   :header-rows: 1

   * - Run
     - Top
     - Slice 0
     - Slice 1
     - Slice 2
     - Slice 3
     - Block skew
   * - routed 4
     - 2.904
     - 2.988
     - 2.872
     - 2.978
     - 2.834
     - 0.525
   * - routed 5
     - 3.362
     - 3.867
     - 3.503
     - 3.450
     - 3.467
     - 0.950
   * - routed 6
     - 3.385
     - 3.676
     - 3.397
     - 3.444
     - 3.465
     - 0.741

The global route's estimate of slice 0's long wire is still about 0.2 ns
short of the extraction, so slice 0 stays the latest and the block's skew
keeps only 0.059 ns of the 0.8 ns bar.

The 1K slice's views time ``scan_en`` with 1.53 ns of setup to the falling
``rclk`` edge at the slow corner (1.64 ns in the views of routed 1 to 4).
In ``shift`` routed 1 brought ``tclk`` to the slices' ``rclk`` pins from
2.10 ns (slice 1) to 3.17 ns (slice 2) in flat timing, so the pins must
see ``scan_en`` by 19.37 ns, and the repairs aim at 18.0 ns
(``slice_scan_enable_delay``). Final timing of routed 1 brought
``scan_en`` to slice 0's pin at 16.42 ns, against a required time of
19.15 ns there.

Results
-------

These are the figures of routed 6, the layout that ``make top-1k`` now
builds. After the spare script gained a slice-only mix, the global
placement stage ran again and wrote the same database byte for byte, so
no later stage ran again. Final timing is the level's own, on the slices' routed views. Flat
timing is the project's check across both levels, with the 1K slice's
netlist and parasitics under each instance (``make flat-timing-1k``).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Final setup (ns)
     - Final hold (ns)
     - Flat setup (ns)
     - Flat hold (ns)
   * - ``func`` slow
     - +0.194 (``cclk``)
     - +0.354
     - +0.195
     - +0.316
   * - ``func`` typical
     - +0.779
     - +0.213
     - +0.781
     - +0.156
   * - ``func`` fast
     - +0.893
     - +0.125
     - +0.895
     - +0.077
   * - ``shift`` slow
     - +1.790
     - +0.354
     - +1.785
     - +0.316
   * - ``shift`` typical
     - +4.611
     - +0.213
     - +4.579
     - +0.156
   * - ``shift`` fast
     - +6.169
     - +0.122
     - +6.139
     - +0.077

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed 6
     - Bar
   * - ``cclk`` skew across the block, slices included (slow corner)
     - 0.741 ns (3.200 to 3.941 ns over 13,315 registers)
     - 0.8 ns
   * - Insertion from the port, from a slice pin
     - 3.941 ns, 1.487 ns
     - 5.1 ns, 2.7 ns
   * - Utilization (project's check)
     - 54.25%
     - 54% within one point
   * - Standard cells
     - 13,420 cells, 299,356 um2
     -
   * - Hold cells
     - 1,351 cells, 17,494 um2, 5.84%
     - under 8%
   * - Spare groups
     - 27 full of 18 cells, 15 outside the elbow of 6, 576 cells, 8,170.2 um2; all 42 within 100 um of logic
     - 200 um
   * - Router markers, antenna after the route
     - 0, 0
     - 0
   * - Global route overflow
     - 135
     -

The 2.2 top change put two ``nand2_1`` gates between the register bridge's
``bus_valid[4]`` and ``bus_write[4]`` registers and ``u_top_regs.reg_rdata[0]``.
On routed 6 both ``nand2_1`` cells of group 39 lie 79 to 105 um
(Manhattan) from each of those three registers, so one group in reach
takes that change again. The gate list of the change was not mapped onto
the 1K nets with ``eco/spare_plan.py``.

The tree stage inserted 521 hold cells, the global route stage 695 and the
route repair 135, 1,351 in all. The scan chains hold 390 or 391 flops each
(3,121 in all), and the 54 spare scan flops stay off them.

Sign-off
--------

The sign-off command ran on routed 6 with ``--only
slack,electrical,clocks,sdc,constrained,exceptions,placement,macros,grid,routing,antenna,corners,parasitics``
and every one of those checks passed, as on routed 1, 3 and 4:

.. code-block:: text

   PASS  placement    3 of 3 items passed, 8 s
   PASS  antenna      1 of 1 items passed, 19 s
   PASS  grid         7 of 7 items passed, 20 s
   PASS  macros       11 of 11 items passed, 22 s
   PASS  slack        48 of 48 items passed, 47 s
   PASS  routing      6 of 6 items passed, 79 s
   PASS  clocks       16 of 16 items passed, 113 s
   figures: die_area_um2=1.9441e+07 core_area_um2=1.2157e+07 cell_area_um2=2.9936e+05 wire_length_um=1.5708e+06 period_ns=8.474 setup_slack_ns=0.19381 hold_slack_ns=0.12168 timed_endpoints=22793 exceptions=11 excepted_endpoints=448 max_delays_ns=7.97

On routed 6 the sign-off's decks also ran (``--only drc,lvs``), with the
slices as black boxes passed by the 1K slice's own run on the same GDS:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 568 s
           note: black boxes, not checked inside: rcf_slice (passed in build/signoff-runs/rcf_slice_1k/report.json)
   PASS  drc          3 of 3 items passed, 933 s
           note: density was not checked

The stricter antenna deck (the rules of ``mk/antenna.mk`` with the top
cell given on the command line) passes on routed 6. Its worst metal ratio
is 198.80 on a net inside a slice and 198.17 on one of the top's own,
against 200.

Its port skew is 0.802 ns against the 1.2 ns that ``shift`` allows port
registers. The TopMetal2 spacing check passes (100 wide shapes, no pair
closer than 5 um).

What failed or was not checked
------------------------------

* The decks did not check metal density. The antenna deck run has no 1K
  rule in ``mk/antenna.mk`` yet.
* The function checks (bench, mutants, coverage, gate-level simulation),
  equivalence, power, IR drop, ``levels`` and the goals have not run on
  the 1K top, so it has no whole sign-off yet.
* The project's scan shift and spare cell checks have no 1K top rules yet. Both
  were run by hand with the commands of the 2.x rules (the scan shift
  simulation with the 1024x32's model). On routed 6 both pass: 14,317 scan
  flops on 8 chains, each shifting correctly, and 42 spare groups of 576
  cells. The scan shift plan fails on a copy of the placed top with a spare
  flop's scan input moved to ``scan_en`` (14,317 of 14,318 scan flops on
  the chains), and the spare cell check on a copy of routed 6 with a spare
  flop's scan enable moved there.
* The overflow at the north end of the channel between slices 0 and 1 was
  routed without markers, but the channel was not widened and no other
  layer adjustment was tried.
* The block's ``cclk`` skew keeps only 0.059 ns of its bar, because the
  global route still underestimates slice 0's long leaf wire. A stronger
  or earlier repeater on that branch was not tried.
