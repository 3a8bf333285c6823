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
     - 1K slice at commit 4dc9e52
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

Results
-------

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
     - FAIL, 2,799 of 2,861 scan flops on the chains
     - FAIL, 3,121 of 3,175
   * - Strict antenna deck, worst metal ratio (bar 200)
     - PASS, 197.94
     - PASS, 199.34
   * - Supply current density
     - not run
     - not run

The floorplan check counts the spare scan flops, which the 1K stitch
leaves out of the chains, as scan flops that no chain holds: 62 on the
slice and 54 at the top. The 1K layout changes leave spare scan flops out
of that count (commit 0fd3b63 for the slice), and the floorplan check
passes the placed slice with them. They are not yet on the main line, so
``checks-1k`` fails its floorplan check until they are. Scan shift leaves
a spare scan flop whose scan enable is tied low out of its own count.

The supply current density reads the currents of each level's whole
sign-off, and no 1K sign-off has run yet. ``make checks-1k`` then fails
with ``FAIL: no currents build/signoff-runs/rcf_slice_1k/ir/VDD.current.csv``.

Hand-off views
--------------

``make handoff-1k`` took 4 min 39 s with ``THREADS=4`` and passed. Both
levels' GDS, abstracts, constraints of both modes at three corners and
arcs of every port pass their checks. The slice's models, timed inside the
routed 1K top, and the top's models, timed against the top's own layout,
pass with the tolerance of the earlier releases (30 ps).

The top's models against 2.2's (``build/handoff/checks/beckum_rcf_1k/``)
pair 2,067 arcs over the three corners, 689 a corner, with no arc and no
pin lost or added. The largest changes at the slow corner are those a new
implementation at 8.474 ns brings:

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

The response inputs' capacitance moves by up to 0.116 pF either way
(``rsp1[8]`` from 0.117 to 0.232 pF, ``rsp0[12]`` from 0.221 to
0.111 pF).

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
We read every entry of both maps against the netlists before committing
them. The slice's map came from the placed slice and held unchanged on the
routed one. The top's came from its synthesis and held on the routed top.
The plan checks each entry again on the layout it reads.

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
   * - 1K slice, placed and routed
     - 59
     - 17
     - 488.2 um (``pin_fail_next_n_7``)
   * - 2.1 top, the released 2.2 plan
     - 2
     - 0
     - 93.3 um
   * - 1K top, routed
     - 2
     - 0
     - 86.5 um

The slice fails the plan: the 1K slice at 4dc9e52 holds one mix in all 31
groups, and the read data and ``PIN_FAIL`` gates crowd groups 15 to 30.
The plan is read with ``SPARE_PLAN_1K_STAGE=place`` on the placed slice,
so that the next mix can be judged before it is routed. ``make
spare-reach-1k`` finds 24 of the slice's 31 groups within 50 um of logic
and all within 200 um, and 42 of the top's 50 within 200 um.

Releases 1.0 to 2.2
-------------------

The changes to shared scripts and make rules leave releases 1.0 to 2.2
as they were. ``make -n -B`` of every target of those releases (their
checks, hand-off views, model comparisons, builds, benches and antenna
runs) printed the same 2,366 lines on the main line and on this branch,
626 of them tool commands. The 2.2 checks and views were then run again
on a copy of the 2.2 release build with this branch's scripts:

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

* The floorplan check fails both 1K levels on their spare scan flops until
  the 1K layout changes to that check reach the main line.
* The supply current density of both 1K levels waits for their whole
  sign-offs.
* The 1K slice's spare mix at 4dc9e52 leaves 17 of the 2.2 change's 59
  gates more than 200 um from a spare. The plan is to be run again on the
  next placed slice.
* The top's name map comes from its synthesis and held on the first
  routed top. A map that no longer holds fails the plan, and ``make
  name-maps-1k`` then proposes a new one for review.
