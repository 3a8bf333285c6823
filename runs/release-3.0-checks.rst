Checks of release 3.0
=====================

The 1K levels are a new implementation, so every check of release 2.2 that
does not compare a change in metal with the layers it keeps applies to
them. ``make checks-1k`` runs scan shift, the known outputs after reset,
flat timing with the 1K slice under the top's four instances, skew and
insertion delay, utilization, hold buffers, TopMetal2 spacing, the spare
cells, the floorplan check against the 1K limits, the supply current
density and the stricter antenna deck on ``rcf_slice_1k`` and
``beckum_rcf_1k``, and the bad inputs of the new checks (``make
cases-1k``). The mask list is left out, since the 1K levels have base
layers of their own. ``make handoff-1k`` builds and checks the views of
both levels as 2.2's are built and checked, and compares the 1K top's
models with the 2.2 top's arc by arc. ``make spare-plan-1k`` maps the 2.2
change onto the 1K spares.

Every simulation and timing session of a 1K level reads the 1024x32
(``RM_IHPSG13_2P_1024x32_c2_bm_bist``). The scripts that do not read a
level's layout settings take it from ``SRAM_MASTER`` and keep the 512x32
without it, and the make rules set it only for the 1K keys.

Layouts
-------

The 1K layouts were copied (``cp -a``) from the layout builds of each
level into ``build/`` as they appeared. Their settings were not yet on
the main line, so each check ran with the level's settings file as its
layout was built, uncommitted in the working tree, and with ``-o`` on every
file of the copied folders, so that make would not rebuild them.

.. list-table::
   :header-rows: 1

   * - Layout
     - Built (UTC)
     - Settings
     - What ran
   * - ``rcf_slice_1k``, placed (``place.def``, ``6_detail_place.odb``)
     - 18:58
     - 1K slice at commit b09c8f6
     - ``CHECK_STAGE=place``: scan shift, utilization, spare cells,
       floorplan; the spare plan with ``SPARE_PLAN_1K_STAGE=place``
   * - ``rcf_slice_1k``, routed (``final.def``, views)
     - 19:03, views 19:06
     - the same
     - the slice's checks, the strict antenna deck, the spare plan and
       spare reach, the slice's timing figures
   * - ``beckum_rcf_1k``, routed on the routed slice's views
     - 19:21, GDS 19:27
     - 1K top, uncommitted
     - the top's checks, the spare plan and spare reach, the strict
       antenna deck, ``make handoff-1k`` with the routed slice
   * - ``rcf_slice_1k`` on the planned spare grid (``build/rcf_slice_1k_s4``)
     - 19:33 placed, 19:38 routed
     - 1K slice at commit 493053d
     - the spare plan, placed and routed (``SPARE_PLAN_1K_DEF_rcf_slice_1k``),
       spare reach
   * - ``rcf_slice_1k`` on the planned spare grid, rebuilt, byte for byte
       the same DEF
     - 20:33
     - main at f181b96, nothing outside the commit
     - the slice's checks, ``make cases-1k``, the spare plan and spare
       reach, 9 min 11 s
   * - ``beckum_rcf_1k`` routed again, on the same slice views, with a spare
       keepout beside slice 3
     - 20:05
     - 1K top at commit c0b4275
     - ``make -k checks-1k handoff-1k spare-plan-1k spare-reach-1k``, 20 min
       54 s

Results
-------

``make -k checks-1k`` on the first three layouts ran every check. Three of
them need what the 1K layout changes add to the shared checks and what
the 1K sign-offs write, and with both in place the whole target exited 0
(1 min 47 s for the parts left to run):

* The 1K slice and top place spare scan flops, which the 1K stitch leaves
  off the chains. Scan shift, the spare cell check and the floorplan
  check take them as idle spares in the 1K layout changes to
  ``scripts/scan_shift.py``, ``scripts/spare_cells.tcl`` and
  ``scripts/check_floorplan.tcl`` (commits bb40d30, 21c7ccf and 5e68e79
  of the 1K slice, on the main line since f181b96). Without them the
  floorplan check fails with ``the chains hold 2799 of 2861 scan flops``
  (slice) and ``3121 of 3175`` (top), and scan shift and the spare cell
  check fail likewise. The rows below come from runs with those three
  files as they stand at commit e91e9a3, in the working tree.
* The supply current density reads the currents of each level's whole
  sign-off, and no 1K sign-off has run. We ran the sign-off's ``power``
  and ``ir`` steps alone (``--only power,ir``, 6 min 24 s for the slice,
  3 min 10 s for the top, ``-D slice_run`` pointing the top at the
  slice's run) into ``build/signoff-ir/`` and gave that folder to the
  rule (``CURRENT_DENSITY_RUNS=build/signoff-ir``). Without currents the
  rule fails with ``FAIL: no currents``.

.. list-table:: ``make checks-1k`` on the copied layouts
   :header-rows: 1

   * - Check
     - ``rcf_slice_1k``
     - ``beckum_rcf_1k``
   * - Scan shift
     - PASS, 2,799 flops on 2 chains (placed and routed)
     - PASS, 14,317 flops on 8 chains
   * - Known outputs after reset
     -
     - PASS, 79 outputs, none unknown after 224.3 ns
   * - Flat timing, worst setup and hold
     -
     - PASS, setup +0.370 ns (``func``, slow), hold +0.082 ns (fast);
       ``shift`` skew at the slice pins 1.123 ns (``u_slice1``) against
       2.0 ns
   * - Skew and insertion, slow corner
     - ``cclk`` 0.372 ns, insertion 1.429 ns
     - PASS, ``cclk`` across the block 0.453 ns, insertion 3.732 ns
   * - Utilization (target 52% and 54%, within 1 point)
     - PASS, 51.58% placed, 51.78% routed
     - PASS, 54.19%
   * - Hold buffers
     - PASS, 99 cells, 0.36%, hold +0.309 / +0.155 / +0.081 ns
     - PASS, 1,515 cells, 5.51%, hold +0.331 / +0.209 / +0.123 ns
   * - TopMetal2 spacing
     - PASS, no TopMetal2
     - PASS, 100 straps
   * - Spare cells
     - PASS, 31 groups, 558 cells, 8,661.9 um2
     - PASS, 50 groups, 570 cells, 7,818.2 um2
   * - Floorplan, die area against the 1K limits
     - 1,706,792 against 1,750,000 um2
     - 19,440,748 against 19,800,000 um2 (bounding box)
   * - Floorplan, chains
     - PASS, 2,799 of 2,799 scan flops on chains of 1,400 and 1,399
     - PASS, 3,121 of 3,121 on eight chains
   * - Strict antenna deck, worst metal ratio (bar 200)
     - PASS, 197.94
     - PASS, 199.34
   * - Supply current density, worst share of the limit
     - PASS, 0.135 (Metal1)
     - PASS, 0.169 (Metal1)


The slice of the planned grid, read with the settings and scripts of
main at f181b96 alone, which now hold the 1K slice's changes to the three
checks, passes every check of its level. Scan shift shifts 2,799 flops
through both chains, utilization is 51.93%, 121 hold buffers take 0.44%,
the spare cell check passes 32 groups of 632 cells (9,913.9 um2) in both
mixes, the floorplan check finds 2,799 of 2,799 flops on the chains and a
die of 1,706,792 um2, the strict antenna deck's worst ratio is 198.44, and
all three cases of ``make cases-1k`` fail as they must.

The second routed top passes every check of ``make checks-1k`` and
``make handoff-1k`` in the same conditions. Its figures where they moved:

.. list-table:: ``beckum_rcf_1k``, first and second routed top
   :header-rows: 1

   * - Check
     - First
     - Second
   * - Flat setup, ``func`` and ``shift`` at the slow corner
     - +0.370, +0.935 ns
     - +0.278, +0.229 ns
   * - ``cclk`` skew and insertion across the block
     - 0.453, 3.732 ns
     - 0.525, 3.269 ns
   * - Hold buffers
     - 1,515 cells, 5.51%
     - 1,172 cells, 4.75%
   * - Utilization
     - 54.19%
     - 54.14%
   * - Spare cells, groups within 200 um of logic
     - 50 groups, 42 within reach
     - 42 groups, 576 cells, 8,170.2 um2, all within reach
   * - Strict antenna deck, worst metal ratio
     - 199.34
     - 199.98 (``Ant.b_Metal5``)
   * - Supply current density, worst share
     - 0.169 (Metal1)
     - 0.157 (Metal1)

The second top's worst strict antenna ratio stands 0.02 under the bar of
200, on a Metal5 net at (4040.88, 3694.15) um.

Hand-off views
--------------

``make handoff-1k`` took 4 min 39 s with ``THREADS=4`` on the first top
and passed, and passed again on the second. Both
levels' GDS, abstracts, constraints of both modes at three corners and
arcs of every port pass their checks. The slice's models, timed inside the
routed 1K top, and the top's models, timed against the top's own layout,
pass with the tolerance of the earlier releases (30 ps).

The first top's models against 2.2's
(``build/handoff/checks/beckum_rcf_1k/``) pair 2,067 arcs over the three
corners, 689 a corner, with no arc and no pin lost or added, and so do the
second top's. The largest changes of the first at the slow corner are
these:

.. list-table::
   :header-rows: 1

   * - Arc
     - 2.2 (ns)
     - 1K (ns)
     - Change (ns)
   * - ``scan_en`` setup to ``c2clk``
     - 0.147
     - 3.054
     - +2.907
   * - ``scan_en`` hold to ``c2clk``
     - 2.062
     - -0.491
     - -2.552
   * - ``scan_en`` setup to the falling ``rclk0``
     - 5.534
     - 3.221
     - -2.313
   * - ``host_rsp_data[0]`` from ``hclk``
     - 5.497
     - 7.457
     - +1.960

On the second top the largest change is the setup of ``core_rst_n`` to
``rclk1``, from 1.802 to 4.738 ns (+2.936 ns), beside the ``scan_en``
setups to ``rclk0``, ``rclk1`` and ``c2clk`` (+2.49 to +2.79 ns).

The response inputs' capacitance moves by up to 0.116 pF either way
(``rsp1[8]`` from 0.117 to 0.232 pF, ``rsp0[12]`` from 0.221 to
0.111 pF).

``make model-compare-1k`` gives the same comparison for the top and
compares the slice's models with 2.2's: 708 arcs over three corners, none
lost or added. At the slow corner the slice's ``cclk`` minimum period
rises from 7.379 to 8.104 ns, under the 8.474 ns of 1K, and the rise
transition of ``scan_out[1]`` and ``reg_rdata[15]`` at 0.6 pF from 1.90
to 3.76 ns, so those outputs' drivers are weaker than 2.2's.

Spares
------

``make spare-plan-1k`` carries the 2.2 change's names to the 1K layouts
through ``eco/release_3_0/rcf_slice.map`` and ``beckum_rcf.map``.
``eco/name_map.py propose`` wrote them (``make name-maps-1k``): each net of
the change is evaluated over random register outputs in both netlists, and
a 1K net with the same function, or with its complement, takes its place.
A net or a gate input with neither is carried to the input of the register
that it reaches, and a tie-low move whose register input another line
takes is dropped. A register whose cell has no spare becomes the 1K spare
scan flop, and its scan multiplexer is folded into the flop's scan pins.
A register's output and a register input are given as the register's pin,
since the placer names the buffered nets anew in every placement. We read
every entry of both maps against the netlists before committing them. The
slice's map came from the routed slice of the planned grid and holds on
both placements and both routed slices, and the top's came from the
routed top and holds on it and on the top's synthesis. The plan checks
each entry again on the layout it reads.

The 1K synthesis has the complements of two 2.1 decode nets (``_00328_``
and ``_00325_``), so the plan places their gates but does not prove the
1K change's function, which a 1K change would derive from the 1K
netlist. The inner read data inputs of 2.1 (bits 0, 4 and 6) become the
read data registers' inputs, and the 2.1 ID term of bit 0 is dropped.

.. list-table:: The 2.2 change on the spares, distance from each gate's place to its spare
   :header-rows: 1

   * - Layout
     - Gates
     - Over 200 um
     - Farthest
   * - 2.1 slice, the released 2.2 plan (reach 800 um)
     - 67
     - 16
     - 560.8 um
   * - 1K slice, one mix in 31 groups, placed / routed
     - 59
     - 16 / 16
     - 483.1 / 482.7 um (``pin_fail_next_n_4``)
   * - 1K slice, the planned grid of 32 groups, placed / routed
     - 59
     - 2 / 2
     - 247.9 / 239.3 um (``rdata_gate_6``), and ``pin_fail_1`` 223.7 /
       224.2 um
   * - 2.1 top, the released 2.2 plan
     - 2
     - 0
     - 93.3 um
   * - 1K top, first and second routed
     - 2
     - 0
     - 86.5 and 53.1 um

Both slices fail the plan. On the planned grid the register mix east of
x = 1,000 um takes the ``PIN_FAIL`` registers and their gates, and two
gates are left, a ``mux2_1`` of the read data of bit 6 and the register
of ``PIN_FAIL[1]``, whose nearest free spares stand 224 to 248 um away.
The estimate of the specification found every gate within reach on a
2.1 placement moved 280 um north, so the 1K placement of the read data
logic decides the last two. The plan first kept each register of the
change in a group of its own, so that a plain spare flop had its group's
multiplexer for its scan input. A scan flop needs none, so the plan now
takes any free scan flop, and five registers that had stood 269 to 458 um
from their spares on the planned grid came within reach.

``make spare-reach-1k`` finds 24 of the first slice's 31 groups within
50 um of logic and all within 200 um, 25 of the planned grid's 32 within
50 um and all within 200 um, and 42 of the top's 50 within 200 um.

Releases 1.0 to 2.2
-------------------

The changes to shared scripts and make rules leave releases 1.0 to 2.2
as they were. ``make -n -B -k`` of every target of those releases (their
checks, hand-off views, model comparisons, builds, benches, early
sign-offs and antenna runs) printed the same 2,342 lines at main b420fbb,
and again at f181b96, as with these changes on top, 690 of them tool
commands. ``make
check-cases`` passed in 2 min 24 s. The 2.2 checks and views were then run
again on a copy of the 2.2 release build with these scripts:

.. list-table::
   :header-rows: 1

   * - Part
     - Result against the release build
   * - Scan shift, known outputs, utilization, hold buffers, TopMetal2,
       spare cells, timing figures, flat timing, clock tree, current
       density and strict antenna of both 2.2 levels
     - every report equal
   * - Mask list of both levels
     - equal but the run time (7.0 and 6.9 s, 17.6 and 17.7 s)
   * - Spare plan of both levels
     - plan and report equal
   * - ``make handoff-2.2``: views, constraints, models rebuilt from the
       layouts, every view check and the models against 2.1
     - the 49 files of each level's views and checks equal, and every
       model slack table

Bad inputs
----------

Each new check failed once on a bad input (*Bad inputs of the project's
checks*). ``make check-cases`` runs those that need no layout: a gate
397 um from its only spare against the plan's 200 um, and a name map that
gives a net of another function. ``make cases-1k`` runs, inside ``make
checks-1k``, those that read the 1K layouts and views: the placed slice
against a die area goal of 1,000,000 um2, a spare scan flop's ``SCE`` put
on ``scan_en``, and the 1K top's slow model without one arc of
``pf_fail[0]``. All five failed with the expected words.

Open
----

* The 1K top's settings are not yet on the main line, so its checks and
  views ran with them uncommitted in the working tree.
* The supply current density of both 1K levels was judged on currents of
  the sign-off's power and IR steps alone. It must run again on the
  whole sign-offs of the release run.
* On the planned grid two gates of the 2.2 change find no spare within
  200 um, so ``make spare-plan-1k`` fails.
* A name map that no longer holds on a new 1K synthesis fails the plan,
  and ``make name-maps-1k`` then proposes a new one for review.
