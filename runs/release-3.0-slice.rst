Release 3.0 slice
=================

Release 3.0 (Beckum-RCF 1K) has the function of release 2.2 with both
bitmap memories of the slice on the ``RM_IHPSG13_2P_1024x32_c2_bm_bist``,
685.49 x 385.37 um where the 512x32 was 685.49 x 219.77 um. The slice is
implemented anew at 8.474 ns with the stage scripts of 2.1 and the
settings of ``flow/rcf_slice_1k/``, which start from those of 2.1. ``make
slice-1k THREADS=4`` builds it from the first 1K synthesis (16,870 cells,
796,524 um2 with the two SRAMs) in about five minutes, the router on 8
threads.

Each build below decided something. Slack is that of the final timing
stage, setup at the slow corner and hold the worst over modes and
corners. Utilization is the project's check.

.. list-table::
   :header-rows: 1

   * - Build
     - Setup, hold (ns)
     - Hold cells
     - Utilization
     - What it showed
   * - slice 1, 200 x 190 um spare grid, one mix with two multiplexers
     - placed only
     -
     - 51.6% placed
     - 34 groups, three of them 290 to 493 um from any logic cell in the north-west corner, which the placer leaves empty.
   * - slice 2, those three tiles kept out (``spare_keepout``)
     - +0.370, +0.081
     - 99 cells, 0.36%
     - 51.78%
     - Every layout check of the whole sign-off passed. The specification's spare plan for 1K then gave another grid and a second mix.
   * - slice 3, the planned grid of 200 x 175 um, the full mix west of x = 1,000 um and the register mix east of it
     - placed only
     -
     - 51.6% placed
     - 36 groups, 696 cells, 10,930 um2 as planned, but four groups lay 213 to 500 um from any logic cell, again in the north-west corner.
   * - slice 4, those four tiles kept out
     - +0.325, +0.077
     - 121 cells, 0.44%
     - 51.93%
     - 32 groups, all within 180 um of logic. ``SIGNOFF PASS`` on the 1K testbench. This is the slice whose views the top reads.

Floorplan
---------

The width stays at 1,630.08 um, because the top's arm pitch depends on it,
and the SRAMs keep their places on the south edge, mirrored so that their
pins face north. Only the height follows the deeper memories. We built the
outline that the plan derives from the routed 2.1 slice's cell growth
(1.279 times its synthesis) and never changed it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 1,630.08 x 1,047.06 um (3,396 sites, 277 rows of 3.78 um), 1,706,792 um2 against the ceiling of 1,750,000 um2
   * - core
     - 1,620.48 x 1,039.50 um (275 rows), 1,684,489 um2
   * - gap between the SRAMs
     - 249.5 x 385.37 um
   * - east pins
     - from 1,021.44 um down (304 pin pitches of 3.36 um), 25.62 um below the north corner, pin order and table of 1.0
   * - utilization, slice 4 placed
     - 51.65% (project's utilization script on ``6_detail_place.odb``)
   * - utilization, slice 4 routed
     - 51.93% (project's utilization check on ``final.def``)

The routed slice holds 346,389 um2 of standard cells, where the plan
counted on 348,100 um2. The floorplan check passes on the placed slice
(``make place-slice-1k``) with 11.2% density in the SRAM gap, against
75%.

Cells by stage
--------------

.. list-table:: Slice 4
   :header-rows: 1

   * - Stage
     - Standard cells
     - Area (um2)
     - What was added
   * - synthesis
     - 16,870
     - 268,189
     -
   * - floorplan
     - 17,528
     - 273,105
     - 450 low and 212 high tie cells, one a load
   * - scan swap
     - 17,528
     - 313,733
     - 2,799 scan flops for plain ones
   * - global placement
     - 18,160
     - 323,647
     - 632 spare cells
   * - detailed placement
     - 20,168
     - 341,648
     - port buffers, electrical repair
   * - clock tree
     - 20,590
     - 345,146
     - 29 late clock cells, repair, 108 hold cells
   * - global route
     - 20,810
     - 346,389
     - repair on routed estimates, 13 hold cells
   * - route repair
     - 20,810
     - 346,389
     - nothing

The counts leave out fill, taps and diodes, as the utilization script does.

Read data and SRAM inputs
-------------------------

The 1024x32's clock to DOUT is 7.46 ns at the slow corner, 7.84 ns with the
5% derate, against 6.60 ns for the 512x32. The read data registers sit at
the DOUT pins and are clocked after the SRAM through a delay cell behind
their leaves, as in 2.1 (``late_clock_pins``, ``sg13g2_dlygate4sd1_1``, at
most four clock pins a cell). The clock tree stage put in 29 such cells
for the 64 registers. No path of the read data has an exception.

The worst DOUT path of slice 4, final timing at the slow corner:

.. code-block:: text

   Startpoint: u_bitmap.u_sram_low.u_macro
   Endpoint: u_bitmap.memory_data[28]$_DFF_PN0_
      0.934    0.934   clock network delay (propagated)
      7.831    8.764 ^ u_bitmap.u_sram_low.u_macro/B_DOUT[28]
      1.161    9.635   clock network delay (propagated)
     -0.254    9.381   clock uncertainty
      0.036    9.418   clock reconvergence pessimism
     -0.323    9.095   library setup time
      0.330   slack (MET)

The register is clocked 0.23 ns after the SRAM. The SRAMs stay on
ordinary leaves, so the later clock widens the hold of the paths that
start at the read data registers and leaves the macro inputs as the tree
builds them. ``make sram-paths-1k`` reports every DOUT pin and each SRAM
input class at each mode and corner.

.. list-table:: Read data setup over the 64 DOUT pins, func, slow corner (ns)
   :header-rows: 1

   * - Slice
     - Worst
     - Median
     - Best
   * - slice 4 placed, after the clock tree (estimates)
     - +0.272
     - +0.409
     - +0.483
   * - slice 4 routed (extracted)
     - +0.330 (``u_sram_low`` ``B_DOUT[28]``)
     - +0.493
     - +0.547
   * - slice 2 routed (extracted)
     - +0.370
     - +0.452
     - +0.522

.. list-table:: Worst hold into an SRAM input, slice 4, func and shift alike (ns)
   :header-rows: 1

   * - Slice
     - Slow
     - Typical
     - Fast
   * - placed, after the clock tree (estimates)
     - +0.351
     - +0.202
     - +0.102
   * - routed (extracted)
     - +0.315 (``A_DIN``)
     - +0.156 (``A_DIN``)
     - +0.077 (``A_DIN``)

On the routed slice 4 the address inputs keep +0.521 (``A_ADDR``) and
+0.633 ns (``B_ADDR``) at the slow corner, where the macro's own hold
time is largest, and +0.177 and +0.225 ns at the fast corner. The
enables keep at least +0.644 ns at the slow corner and +0.181 ns at the
fast one.

Spare cells
-----------

Release 2.2 was made in metal on the 2.1 spares, and two of its registers
took groups 470 and 478 um from the mean of their pins (*Release 2.2
ECO*). The spare flops of 1K are therefore scan flops
(``sg13g2_sdfrbp_1``), which join a chain in metal through their own scan
input, and the three tile columns east of x = 1,000 um, round the register
bus's read data, take the larger register mix of the specification
(section Spare cells of release 3.0). Slice 1 tried one mix with two
multiplexers everywhere before that plan was written.

.. code-block:: tcl

   set spare_cells {sg13g2_sdfrbp_1 2 sg13g2_mux2_1 1 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}
   set spare_cells_register {sg13g2_sdfrbp_1 3 sg13g2_mux2_1 2 sg13g2_a22oi_1 2 sg13g2_a21oi_1 2 sg13g2_nand2_1 2 sg13g2_nor2_1 4 sg13g2_inv_1 3 sg13g2_buf_2 1}
   set spare_register_from 1000.0
   set spare_pitch {200.0 175.0}

The stitch leaves the spares out by their names, and the floorplan and
spare cell checks count spare scan flops apart (``spare_scan_flops``). A
copy of the routed DEF of slice 2 with one spare flop's ``SCD`` moved onto
a chain net fails the spare cell check, and a copy of its placed database
with a spare flop spliced into chain 0 fails the floorplan check (``the
chains hold 2800 of 2799 scan flops``).

On the first placement of the planned grid (slice 3) four groups lay far
from any logic, in the north-west corner, which the placer leaves empty:
the interface pins are east and the SRAM pins face the logic from the
south.

.. code-block:: text

   group  cells   x_um   y_um  nearest_um
      12     16  106.1  608.6       212.9
      20     16  106.1  782.5       355.0
      28     16  106.1  956.3       499.8
      29     16  308.6  956.3       297.3

``spare_keepout`` leaves those tiles empty. The plan's sizing estimate,
``scripts/spare_sizing.py`` with the kept-out tiles added as blocked, still
finds a spare within 200 um for each of the 59 gates of the 2.2 change
(longest 199.1 um), since that change lies east and north of the
corner.

.. list-table:: Spare groups, project's spare reach script
   :header-rows: 1

   * - Figure
     - Slice 3, placed
     - Slice 4, routed
   * - groups
     - 36 (24 full, 12 register)
     - 32 (20 full, 12 register), 16 tiles empty (12 over the SRAMs, 4 kept out)
   * - spare cells, area
     - 696, 10,930 um2
     - 632, 9,914 um2 (0.59 points of the core)
   * - groups within 200 um of logic
     - 32 of 36
     - 32 of 32
   * - within 100, 50 and 20 um
     - 30, 25, 19
     - 28, 25, 18
   * - farthest group from logic
     - 500 um
     - 180 um

The project's spare cell check passes on the routed slice 4: 20 groups of
the full mix (16 cells, 5,080 um2) and 12 of the register mix (26 cells,
4,834 um2).

Scan
----

Every one of the 2,799 registers is a scan flop. The slice has two
chains, of 1,400 and 1,399 flops, and no lockup latch, since all ``cclk``
flops share one tree root and the falling-edge ``rclk`` flops are spliced
in across an edge. The 76 spare scan flops are off the chains (floorplan
check of the placed slice 4). The project's scan shift check on the routed
netlist (``make scan-shift-1k``) shifts a pattern through both chains and
reads none of the 256 compared bits of either chain wrong.

Clock tree
----------

The tree of slice 4 has 516 buffers and inverters for 2,805 sinks.
Arrivals at the register clock pins of the routed slice, slow corner,
``func`` (the project's timing figures on ``final.def``):

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - ``cclk``, without the read data registers
     - 2,583
     - 1.092 to 1.313
     - 0.221
   * - ``cclk``, read data registers
     - 64
     - 1.284 to 1.487
     - 0.203
   * - ``cclk``, all
     - 2,647
     - 1.092 to 1.487
     - 0.395
   * - ``rclk``
     - 152
     - 0.626 to 0.640
     - 0.015

Every domain stays within the 0.5 ns target, with the read data registers'
useful skew included.

Timing and hold cells
---------------------

.. list-table:: Routed slice 4, final timing stage (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - +0.3248 (asynchronous), +0.3300 (``cclk``, read data)
     - +0.3153
   * - ``func``
     - typical
     - +0.6850 (asynchronous)
     - +0.1558
   * - ``func``
     - fast
     - +0.8758 (asynchronous)
     - +0.0766
   * - ``shift``
     - slow
     - +11.0658
     - +0.3150
   * - ``shift``
     - typical
     - +12.0868
     - +0.1557
   * - ``shift``
     - fast
     - +12.6815
     - +0.0766

The worst setup path is the ``rclk_rst_n`` recovery into the elastic
buffer's write pointer, which takes 0.71 ns from the pin, 400 um up the
gap, against the 1.283 ns that the slice keeps of that budget.

.. list-table:: Slice 4 at each stage (ns)
   :header-rows: 1

   * - Stage
     - Setup, slow
     - Hold, fast
   * - detailed placement, ideal clocks
     - -1.67 (``rst_n`` recovery through a chain of slew buffers, before any timing repair)
     - -0.42
   * - clock tree
     - +0.22 (asynchronous), +0.27 (``cclk``)
     - +0.10
   * - global route
     - +0.46 (asynchronous), +0.42 (``cclk``)
     - +0.10
   * - final timing
     - +0.325 (asynchronous), +0.330 (``cclk``)
     - +0.077

The global route left 9 gcell edges over the adjusted capacity, each with
free tracks, and no overflow. The detailed route and the route repair
left no marker and no antenna violation. The hold buffer check counts 121
hold cells, 1,513 um2, 0.44% of 346,389 um2 of standard cells.

Sign-off
--------

``signoff run signoff/rcf_slice_1k.toml -j 8 --record`` on slice 4, after
the 1K testbench (*Release 3.0 testbench*) had come in, took 21 minutes
and gave ``SIGNOFF PASS rcf_slice_1k: 30 passed; not applicable: frozen,
rebuilt, levels, record``. It wrote the level's 15 figures into
``runs/signoff.csv``.

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  coverage     3 of 3 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          10 of 10 items passed
   PASS  bench        16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   PASS  faults       1 of 1 items passed

The same command without ``--record`` had run twice before, on slice 2
and on slice 4, while the 1K sources still carried the 2.2 testbench. Both
runs passed every layout check and failed bench, coverage, mutants,
gatesim and record: the testbench expected the 2.2 IDs and bitmap depth
(``register 0:000 read 5d80 expected 5c82``), and the gate-level runs
failed the same seven tests as the RTL run. Slice 4's layout was not
changed between its two runs.

.. list-table:: Sign-off figures
   :header-rows: 1

   * - Figure
     - Slice 2
     - Slice 4
   * - setup, hold (ns)
     - +0.370, +0.081
     - +0.325, +0.077
   * - IR drop
     - 0.138% (1.66 mV)
     - 0.142% (1.71 mV)
   * - power on the testbench's workload
     - 9.40 mW
     - 9.44 mW
   * - clock slew at the typical corner
     - 126 ps
     - 120 ps
   * - port registers from their domain's mean, worst over modes and corners
     - 0.327 ns
     - 0.538 ns (``tclk`` in ``shift``, limit 1.2 ns)
   * - ``cclk`` registers from their mean in ``func``, slow corner (limit 0.5 ns with macros)
     - not read
     - 0.252 ns (``u_bitmap.memory_data[5]``)
   * - mutants caught, all and control
     - not run
     - 28 of 30, 19 of 20
   * - line and branch coverage
     - not run
     - 100%, 99.30%
   * - router and DRC markers
     - 0
     - 0

``make equiv-placed-1k`` proves the placed netlist of slice 4 equal to the
RTL with ``scan_en`` held at 0 (verdict ``EQUIVALENT``, exit 0).

A second ``make slice-1k`` after a comment in the 1K settings changed gave
``final.def``, ``final.gds``, the placed database and the views byte for
byte again (sha256).

Older releases
--------------

The spare, stitch, floorplan check, spare check and picture scripts
changed, each behind a setting or an environment variable that the older
levels do not set. The 2.1 slice's global placement and scan stitch and
the 2.1 top's scan stitch, run on copies of the released build's
databases, gave databases byte for byte equal to it (sha256), and the
floorplan check of the placed 2.1 slice printed what it printed before.

Not run
-------

The hand-off views' checks and the project's checks that read a top.
