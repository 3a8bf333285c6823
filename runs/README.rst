Runs
====

One row for each run that decided something. Slack is the worst over
modes and corners of the named stage's own report, or of the sign-off
command where the stage is ``sign-off``. Overflow is that of the global
route, DRC the sign-off's marker count. Area is standard-cell area without
fill. Each record below the table gives the causes and the report lines.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - first synthesis
     - both
     - synthesis
     - +1.109 slice, +1.967 top (cclk)
     - 0
     -
     -
     -
     - 273,000 slice, 189,000 top
     - *First synthesis and slice sizing*
   * - trial placement
     - slice
     - detailed placement
     - -1.88 (scan input into a falling-edge entry); cclk +0.44
     -
     - -0.39 (ideal clocks)
     -
     -
     - 322,341
     - *Slice first pass to GDS*
   * - ``base960``
     - top
     - global route
     - -0.91
     -
     -
     - 411
     -
     -
     - *Top floorplan against the 54% target*
   * - ``base840``
     - top
     - global route
     - -3.08
     -
     -
     - 21,409
     -
     -
     - *Top floorplan against the 54% target*
   * - ``chosenA``
     - top
     - global route
     - +0.12
     -
     -
     - 0
     -
     -
     - *Top floorplan against the 54% target*
   * - first pass, third sign-off
     - slice
     - sign-off
     - 0.000 (latch borrowing)
     - 0
     - +0.061
     - 10
     - 0
     - 323,000
     - *Slice first pass to GDS*
   * - first whole sign-off
     - top
     - sign-off
     - met
     - 0
     - met
     - 205
     - 0
     -
     - *Top clock trees and routing*
   * - second pass, fifth sign-off
     - slice
     - sign-off, SIGNOFF PASS
     - 0.000 (latch borrowing)
     - 0
     - +0.063
     - 9
     - 0
     - 340,133
     - *Slice second pass to GDS*
   * - second pass, whole sign-off
     - top
     - sign-off, ended in DRC without a verdict
     - -0.052 (sign-off derates); +0.23 (flow)
     -
     - +0.09 (flow)
     -
     -
     - 289,036
     - *Top sign-off, second pass*
   * - correlation study, second-pass layout of 04:57
     - top
     - final timing stage
     - -0.0519 (equal to the sign-off)
     - -0.0519
     - +0.0952
     -
     -
     -
     - *Flow and sign-off timing correlation*
   * - notch markers, all layers pulled back
     - top
     - detailed route
     - -0.69 (``rclk1``)
     -
     - -0.02
     -
     -
     -
     - *Top router markers at the notch ports*
   * - notch markers, kept
     - top
     - detailed route
     - +0.07
     -
     - +0.08
     -
     -
     -
     - *Top router markers at the notch ports*
   * - third pass, whole sign-off
     - slice
     - sign-off, fails mutants only
     - +0.829
     - 0
     - +0.068
     - 0
     - 0
     - 341,764
     - *Third pass to sign-off*
   * - third pass, whole sign-off
     - top
     - sign-off, fails stale pending rows and the slice's report
     - +0.364
     - 0
     - +0.024
     - 0
     - 0
     - 282,645
     - *Third pass to sign-off*
   * - third pass, slice sign-off after the testbench change
     - slice
     - ``SIGNOFF PASS``
     - +0.829
     - 0
     - +0.068
     - 0
     - 0
     - 341,764
     - *Third pass to sign-off*
   * - clean ``make signoff`` with the release bars, commit 0f48f90
     - both
     - ``SIGNOFF PASS`` at both levels, every project check and view check passed
     - +0.829 slice, +0.364 top
     - 0
     - +0.068 slice, +0.024 top
     - 0
     - 0
     - 341,764 slice, 282,645 top
     - *Third pass to sign-off*, section Clean run
   * - release 1.1 ECO on the routed 1.0 top, ``make eco``
     - top 1.1
     - final timing stage
     - +0.234
     - 0
     - +0.060
     -
     -
     - 288,934
     - *Release 1.1 ECO of the top*
   * - release 1.1, whole sign-off
     - top 1.1
     - ``SIGNOFF PASS``
     - +0.234
     - 0
     - +0.059
     -
     - 0
     - 288,934
     - *Release 1.1 ECO of the top*
   * - clean ``make signoff`` with the release bars, commit bb62ffb
     - slice, top 1.0, top 1.1
     - ``SIGNOFF PASS`` for all three, every project check and view check passed
     - +0.829 slice, +0.364 top 1.0, +0.234 top 1.1
     - 0
     - +0.068 slice, +0.024 top 1.0, +0.059 top 1.1
     -
     - 0
     - 341,764 slice, 282,645 top 1.0, 288,934 top 1.1
     - *Release 1.1 ECO of the top*, section Clean run
   * - 1.1 timing models against 1.0, ``make model-compare-1.1``
     - top 1.1
     - hand-off models compared, 685 arcs a corner, none added or removed
     -
     -
     -
     -
     -
     -
     - *Timing models of release 1.1 against 1.0*
   * - release 2.0 first timing, routed 1.0 slice and 1.1 top at 7.5 ns under the 2.0 constraints
     - slice, top 1.1
     - final timing stage, ``func``, no re-optimization
     - +0.062 slice, -0.486 top (-0.740 under the 1.0 budgets)
     - 0 slice, -4.982 top
     - +0.080 slice, +0.107 top
     -
     -
     - 341,764 slice, 288,934 top 1.1
     - *Release 2.0 first timing*
   * - release 1.1 ECO's last stage rerun with ``hold_scenes_per_corner``, not released
     - top 1.1
     - final timing stage
     - +0.234
     - 0
     - +0.060
     -
     -
     -
     - *Hold repair across corners*
   * - release 2.0, build 2 (2.0 constraints, shift scenes on their own corners)
     - slice 2.0
     - final timing stage
     - -0.096 (SRAM read)
     - -0.105
     - met
     -
     - 0
     -
     - *Release 2.0 implementation*
   * - release 2.0, build 8 (route repair, strong tclk trunk)
     - top 2.0
     - project's checks, clock tree failed
     - +0.603
     - 0
     - +0.125
     -
     - 0
     -
     - *Release 2.0 implementation*
   * - release 2.0, released build
     - slice 2.0
     - sign-off, SIGNOFF PASS
     - +0.160
     - 0
     - +0.083
     -
     - 0
     - 343,956
     - *Release 2.0 implementation*
   * - release 2.0, released build
     - top 2.0
     - final timing stage and project's checks
     - +0.190
     - 0
     - +0.104
     - 9 edges over the adjusted capacity, none over the full
     - 0
     - 297,072
     - *Release 2.0 implementation*; *Elbow of the 2.0 top at the global route*
   * - release 2.0, make signoff on a clean checkout of 9472c6d, then each configuration with ``--release``
     - all five configurations
     - sign-off, SIGNOFF PASS for each
     - +0.160 slice 2.0, +0.190 top 2.0
     - 0
     - +0.083 slice 2.0, +0.104 top 2.0
     -
     - 0
     -
     - *Release 2.0 implementation*; ``runs/release-2.0-signoff-excerpt.txt``
   * - release 2.0 power breakdown, ``make power-table-2.0``
     - slice 2.0, top 2.0
     - whole sign-offs' power and activity, no layout built
     -
     -
     -
     -
     -
     -
     - *Power of release 2.0*
   * - power at placement, ``make power-placed-2.0`` and ``make power-placed-2.1``
     - slice 2.0, top 2.0, slice 2.1
     - clock tree stage, power estimate against the whole sign-offs
     -
     -
     -
     -
     -
     -
     - *Power at placement*
   * - release 2.0 top's route repair rerun on a copy of the released top with ``output_hold_margin`` at 0.13 ns, not released
     - top 2.0
     - final timing stage and flat timing
     - +0.192
     - 0
     - +0.105 top, +0.084 flat (+0.017 released)
     -
     - 0 (router)
     - 297,522
     - *Flat output hold across the 2.0 levels*
   * - spare cells on copies of the 2.0 levels, for release 2.1
     - slice 2.0, top 2.0
     - final timing stage, project's checks and a partial sign-off
     - +0.232 slice, +0.705 top
     - 0
     - +0.071 slice, +0.102 top
     -
     - 0
     - 345,981 slice, 308,288 top
     - *Spare cells on the 2.0 levels*
   * - outside spare mix on a copy of the 2.1 top
     - top 2.1
     - global placement
     -
     -
     -
     -
     -
     - 249,380 (253,332 with the full mix)
     - *Spare cell mix outside the 2.1 elbow*
   * - release 2.0 top rerun from its tree stage with ``route_estimate_rules``, not released
     - top 2.0
     - final timing stage and the project's hold buffer, utilization, flat timing and clock tree scripts
     - 0.000 (latch borrowing); +0.073 next (``rclk0``); +0.005 flat
     - 0
     - +0.123
     - 10 edges over the adjusted capacity, none over the full
     - 0
     - 289,644
     - *Top hold repair of release 2.0*
   * - release 2.1 top rerun from its scan stitch with ``scan_gate_runs`` and ``shift`` output margins on ``pf_fail`` and ``scan_out`` only, not released
     - top 2.1
     - final timing stage and the project's hold buffer, utilization and flat timing scripts
     - +0.586; -0.772 flat (``scan_en`` into slice 0 to 3, ``shift`` slow)
     - 0
     - +0.122; +0.083 flat
     -
     -
     - 301,345
     - *Top hold cells of release 2.1*
   * - release 2.1 slice, clock gates, spare cells and four clock pins a late clock cell
     - slice 2.1
     - sign-off (``--record``), ``SIGNOFF PASS``
     - +0.242
     - 0
     - +0.085
     - 0
     - 0
     - 341,521
     - *Release 2.1 implementation*; ``runs/release-2.1-signoff-excerpt.txt``
   * - release 2.1 top, top 8 of the record
     - top 2.1
     - sign-off (``--record``), stopped after its antenna failure on two ``rclk`` nets
     - +0.042; +1.583 flat ``shift``
     - 0
     - +0.111; +0.086 flat
     - 
     - not run
     - 295,655
     - *Release 2.1 implementation*; ``runs/release-2.1-signoff-excerpt.txt``
   * - release 2.1 slice 3, port diodes back on the ports after the tree, not released
     - slice 2.1
     - final timing stage
     - -0.059 (recovery, ``rclk_rst_n``, ``func`` slow); +0.186 on ``cclk``
     - -0.346
     - +0.094
     - 15 edges over the adjusted capacity, none over the full
     -
     - 340,599
     - *Release 2.1 implementation*, section The rclk_rst_n budget in the repairs
   * - release 2.1 slice 4, the repairs read ``rclk``'s mean arrival from its falling edge
     - slice 2.1
     - sign-off (``--record``), ``SIGNOFF PASS``
     - +0.252
     - 0
     - +0.098
     - 15 edges over the adjusted capacity, none over the full
     - 0
     - 341,938
     - *Release 2.1 implementation*; ``runs/release-2.1-signoff-excerpt.txt``
   * - release 2.1 top 9, on slice 4, not released
     - top 2.1
     - sign-off ``--only clocks,antenna``: antenna passed, clocks failed (``rclk0`` synchronizers 1.233 ns before ``tclk``'s mean in ``shift``)
     - +0.265
     - 0
     - +0.120
     - 250 edges over the adjusted capacity, none over the full
     -
     - 295,883
     - *Release 2.1 implementation*
   * - release 2.1 top 10, the longer delay gate behind both ``rclk`` muxes
     - top 2.1
     - sign-off (``--record``), ``SIGNOFF PASS``
     - +0.205; +0.143 flat ``func``, +1.276 flat ``shift``
     - 0
     - +0.117; +0.098 flat
     - 250 edges over the adjusted capacity, none over the full
     - 0
     - 295,760
     - *Release 2.1 implementation*; ``runs/release-2.1-signoff-excerpt.txt``
   * - release 2.1 top 11, on slice views written with ``scan_en`` free, not released
     - top 2.1
     - sign-off (``--record``), ``SIGNOFF PASS``; project clock tree check failed (``cclk`` 0.871 ns across the block)
     - +0.537; +0.244 flat ``func``, +2.465 flat ``shift``
     - 0
     - +0.123; +0.098 flat
     -
     - 0
     - 297,228
     - *Release 2.1 implementation*, section Flat setup into the slices' scan enables
   * - release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of 12120bd
     - all seven configurations
     - sign-off (``--release``), ``SIGNOFF PASS`` for each; project and hand-off checks of 1.0, 1.1, 2.0 and 2.1 passed; exit 0
     - +0.829, +0.364, +0.234, +0.160, +0.190, +0.252, +0.205 (in the order of the run)
     - 0
     - +0.068, +0.024, +0.059, +0.083, +0.104, +0.098, +0.117
     -
     - 0
     -
     - *Release 2.1 implementation*, section Release run; ``runs/release-2.1-signoff-excerpt.txt``
   * - record arbiter power of 2.1 against 2.0, ``make unit-power-2.1``
     - top 2.0, top 2.1
     - whole sign-offs' power, activity and layout, no layout built
     -
     -
     -
     -
     -
     -
     - *Record arbiter power of release 2.1*
   * - release 2.2 sources, ``make synth-2.2`` and ``make changes-2.2``, and the function part of both 2.2 sign-offs
     - slice 2.2, top 2.2
     - synthesis, proofs against the RTL and 2.1, ``--only lock,design,bench,mutants,coverage,faults`` (``SIGNOFF PARTIAL``, all run checks passed)
     - +0.135 slice, +1.020 top (cclk, synthesis)
     -
     -
     -
     -
     - 568,882 slice, 494,775 top
     - *Release 2.2 sources and testbench*
   * - release 2.2 slice ECO, plans 1 to 6, ``make slice-2.2``
     - slice 2.2
     - ECO stage and final timing; plans 5 and 6 also ``--only equiv,rtl,frozen`` and a whole sign-off
     - -1.427 to +0.252 (cclk, plan 2 to plan 5)
     -
     - +0.085 to +0.099
     -
     - 0 (each plan's detailed route)
     - 341,938
     - *Release 2.2 ECO*
   * - release 2.2 slice ECO, plan 7, and the top's ECO, ``make release-2.2``
     - slice 2.2, top 2.2
     - sign-off (``--record``), ``make checks-2.2``
     - +0.252 slice, +0.141 top
     - 0
     - +0.099 slice, +0.117 top
     -
     - 0
     - 341,938 slice, 295,760 top
     - *Release 2.2 ECO*
   * - release run of nine configurations, clean clone of d2404c4, then both 2.2 sign-offs with ``--release`` at 39e517f on the same build
     - all levels
     - sign-off (``--release``), checks and hand-off of every release
     - +0.252 slice 2.2, +0.141 top 2.2
     - 0
     - +0.099 slice 2.2, +0.117 top 2.2
     -
     - 0
     -
     - README, section Status; ``runs/release-2.2-signoff-excerpt.txt``
   * - release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of de70dfb
     - all nine configurations
     - sign-off (``--release``), ``SIGNOFF PASS`` for each; project and hand-off checks of 1.0 to 2.2 passed; exit 0 in 3 h 32 min; databases and DEF equal the previous release run's
     - +0.829, +0.364, +0.234, +0.160, +0.190, +0.252, +0.205, +0.252, +0.141 (in the order of the run)
     - 0
     - +0.068, +0.024, +0.059, +0.083, +0.104, +0.098, +0.117, +0.099, +0.117
     -
     - 0
     -
     - README, section Status; ``runs/release-2.2-signoff-excerpt.txt``
   * - Metal1 of the 2.2 change, ``scripts/route_diff.py`` on the released 2.1 and 2.2 DEF and GDS
     - slice 2.2, top 2.2
     - DEF and GDS comparison, no layout built
     -
     -
     -
     -
     -
     -
     - *Metal1 in the 2.2 change*
   * - plan figures of 1K, ``make synth-1k``, ``scripts/sram_budget.py`` and ``scripts/spare_sizing.py``
     - slice 1K, top 1K
     - synthesis, Liberty and spare sizing, no layout built
     - +0.217 slice, +1.463 top (synthesis)
     - 0
     -
     -
     -
     - 796,524 slice, 722,964 top, with the SRAMs
     - *Plan figures of release 3.0*
   * - release 3.0 testbench, ``make bench-1k THREADS=4`` twice, the second after the reset sweep's stale words
     - slice 1K, top 1K
     - ``--only lock,design,bench,mutants,coverage`` (``SIGNOFF PARTIAL``, all run checks passed); mutants 28 of 30 and 19 of 20 slice, 30 of 30 and 18 of 20 top
     -
     -
     -
     -
     -
     -
     - *Release 3.0 testbench*
   * - release 3.0 slice, slices 1 and 2: a 200 x 190 um spare grid of one mix, three north-west tiles kept out, ``make slice-1k``
     - slice 1K
     - sign-off, 25 checks passed; bench, coverage, mutants, gatesim and record failed on the 2.2 testbench
     - +0.370 (cclk, read data)
     - 0
     - +0.081
     - 0 (6 edges over the adjusted capacity)
     - 0
     - 343,894
     - *Release 3.0 slice*
   * - release 3.0 slice, slices 3 and 4: the planned spare grid and mixes, four north-west tiles kept out, ``make slice-1k``
     - slice 1K
     - sign-off with ``--record`` on the 1K testbench, ``SIGNOFF PASS`` (30 checks); ``make scan-shift-1k`` passed
     - +0.325 (asynchronous), +0.330 (cclk, read data)
     - 0
     - +0.077
     - 0 (9 edges over the adjusted capacity)
     - 0
     - 346,389
     - *Release 3.0 slice*
   * - checks of 1K, ``make checks-1k``, ``make handoff-1k`` and ``make spare-plan-1k`` on copies of the first placed and routed 1K layouts and of the slice on the planned spare grid
     - slice 1K, top 1K
     - project checks and hand-off views passed; spare plan failed, 2 of 59 slice gates over 200 um on the planned grid
     - +0.370 top, flat (``func``, slow)
     - 0
     - +0.081 slice, +0.082 top, flat (fast)
     -
     -
     - 343,894 slice, 298,511 top
     - *Checks of release 3.0*
   * - checks and hand-off of 2.2 again on a copy of the 2.2 release build, with the 1K changes to the shared scripts
     - slice 2.2, top 2.2
     - ``make checks-2.2 handoff-2.2``
     - +0.121 top, flat (``func``, slow)
     - 0
     - +0.099 (fast)
     -
     -
     -
     - *Checks of release 3.0*, section Releases 1.0 to 2.2
   * - 1K top on a stand-in slice abstract (the 2.2 abstract drawn 1,047.06 um tall) and on the 1K slice's provisional views
     - top 1K
     - final timing on the stand-in, global route on the provisional views
     - +0.485 stand-in; -0.18 ``func``, -1.66 ``shift`` provisional (into slice pins, ideal-clock views)
     - 0 stand-in
     - +0.124 stand-in
     - 88 stand-in, 12 provisional
     - 0 (router)
     -
     - *Release 3.0 top*
   * - 1K top on the 1K slice's routed views, routed 1
     - top 1K
     - final timing, project checks, sign-off ``--only slack,electrical,clocks,sdc,constrained,exceptions`` (all passed)
     - +0.509
     - 0
     - +0.123
     - 78
     - 0 (router)
     - 298,511
     - *Release 3.0 top*
   * - 1K top, routed 3 and 4, the spare tiles beside slice 3 left empty and the elbow's groups with a second multiplexer
     - top 1K
     - final timing, project checks, sign-off ``--only`` of the timing checks and of placement, macros, grid, routing and antenna (all passed)
     - +0.165 (flat +0.229)
     - 0
     - +0.096 (flat +0.082)
     - 62
     - 0 (router)
     - 297,721
     - *Release 3.0 top*
   * - 1K top, routed 5 and 6, on the 1K slice's final views; routed 6 with the slice pins balanced again at the global route
     - top 1K
     - routed 5 final timing and project checks (clock tree check failed, ``cclk`` 0.950 ns apart); routed 6 also sign-off ``--only`` as above and ``--only drc,lvs``, and the stricter antenna deck (all passed)
     - +0.194 (flat +0.195)
     - 0
     - +0.122 (flat +0.077)
     - 135
     - 0 (router)
     - 299,356
     - *Release 3.0 top*
   * - release 3.0 slice 5: four scan flops and four multiplexers in each register spare group
     - slice 1K
     - routed, ``make spare-plan-1k`` failed (3 of 59 gates 244 to 261 um from their spares, no ``cclk`` leaf with room near them)
     -
     -
     -
     -
     -
     -
     - *Release 3.0 closure*
   * - release 3.0 slice 6: ``cclk`` leaves of seven sinks, ``make slice-1k``
     - slice 1K
     - sign-off with ``--record``, ``SIGNOFF PASS`` (30 checks); ``make spare-plan-1k`` passed (farthest gate 194.6 um)
     - +0.349 (read data)
     - 0
     - +0.084
     - 8 edges over capacity
     - 0
     - 347,037
     - *Release 3.0 closure*
   * - 1K top 7 on slice 6's views, ``make top-1k``
     - top 1K
     - sign-off with ``--record``, ``SIGNOFF PASS`` (31 checks)
     - +0.588 (flat +0.349, in a slice)
     - 0
     - +0.098 (flat +0.085)
     - 47 edges over capacity
     - 0
     - 295,954
     - *Release 3.0 closure*
   * - checks and hand-off of 1K on slice 6 and top 7, ``make checks-1k handoff-1k spare-plan-1k top-flat-1k``
     - slice 1K, top 1K
     - every project check and hand-off view check passed
     - +0.349 flat
     - 0
     - +0.085 flat
     -
     -
     -
     - *Release 3.0 closure*
   * - the 1K lane of the release target, ``make signoff-1k THREADS=8 SIGNOFF_FLAGS=--release`` on the development build (layouts of d4665c0)
     - slice 1K, top 1K
     - ``SIGNOFF PASS`` with the release bars, 31 and 32 checks; 1K checks and views passed; exit 0 in 34 min
     - +0.349 slice, +0.588 top
     - 0
     - +0.084 slice, +0.098 top
     -
     - 0
     - 347,037 slice, 295,954 top
     - ``runs/release-3.0-signoff-excerpt.txt``
   * - FILL_LEVEL against ``rclk`` phase, ``make bench-2.2 THREADS=4`` and ``make bench-1k THREADS=4`` with the ``fill_phase`` run, and the run alone on 2.2 without the FILL_LEVEL patch, 2.1 and 1.0
     - slice 2.2, top 2.2, slice 1K, top 1K
     - ``--only lock,design,bench,mutants,coverage`` (``SIGNOFF PARTIAL``, all run checks passed); ``fill_phase`` failed before the mend at levels 5 to 7
     -
     -
     -
     -
     -
     -
     - *FILL_LEVEL against rclk phase*
   * - FILL_LEVEL gates on the routed 2.1 slice with the ``PIN_FAIL`` change, first gate list (inverter, NAND, NOR)
     - slice 2.2
     - ECO and final timing; plan moved two ``PIN_FAIL`` gates to other spares
     - +0.094 (``PIN_FAIL[7]`` through a NOR 653 um from its pins)
     - 0
     - +0.099
     -
     - 0
     -
     - *FILL_LEVEL layouts*
   * - FILL_LEVEL gates from NAND and ``a22oi`` spares on 2.2, and both 1K levels built again on the FILL_LEVEL sources; whole sign-offs with ``--record``
     - slice 2.2, top 2.2, slice 1K, top 1K
     - ``SIGNOFF PASS``, 31, 32, 30 and 31 checks; ``make checks-2.2``, ``make checks-1k``, ``make spare-plan-1k`` and the 2.2 and 1K views passed
     - +0.252 slice 2.2, +0.141 top 2.2, +0.195 slice 1K, +0.354 top 1K
     - 0
     - +0.099, +0.117, +0.085, +0.121
     -
     - 0
     - 341,938, 295,760, 348,245, 298,530
     - *FILL_LEVEL layouts*
   * - release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of 196ec35, stopped after 16 min
     - all eleven configurations
     - failed: with two jobs the 1K, 2.0 and 2.1 ``abstract.sdc`` rules ran before their level's folder existed, so those slices' views and the tops that read them were not built; each rule now makes its folder
     -
     -
     -
     -
     -
     -
     - this table
   * - release run, ``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` on a clean clone of e5f9e45, 1 h 52 min
     - all eleven configurations
     - ``SIGNOFF PASS`` for all eleven with the release bars; every project check and hand-off view of the six releases passed
     - +0.252 slice 2.2, +0.141 top 2.2, +0.195 slice 1K, +0.354 top 1K
     - 0
     - +0.099, +0.117, +0.085, +0.121
     -
     - 0
     - final DEF of all levels equal to the development build's
     - ``runs/release-3.0-signoff-excerpt.txt``
