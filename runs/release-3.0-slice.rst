Release 3.0 slice
=================

Release 3.0 (Beckum-RCF 1K) has the function of release 2.2 with both
bitmap memories of the slice on the ``RM_IHPSG13_2P_1024x32_c2_bm_bist``,
685.49 x 385.37 um where the 512x32 was 685.49 x 219.77 um. The slice is
implemented anew at 8.474 ns with the stage scripts of 2.1 and the
settings of ``flow/rcf_slice_1k/``, which start from those of 2.1. ``make
slice-1k THREADS=4`` builds it from the first 1K synthesis (16,870 cells,
796,524 um2 with the two SRAMs).

Floorplan
---------

The width stays at 1,630.08 um, because the top's arm pitch depends on it,
and the SRAMs keep their places on the south edge, mirrored so that their
pins face north. Only the height follows the deeper memories.

The routed 2.1 slice has 341,938 um2 of standard cells against 267,453 um2
of cells in its synthesis (568,753 um2 less two 512x32), which is 1.279
times as much. The 1K synthesis has 268,189 um2 of cells beside 528,335
um2 of SRAM, so we expected about 342,900 um2 of cells after routing and
871,200 um2 in all. At 52% that needs a core of 1,675,300 um2, 1,033.8 um
over the core width of 1,620.48 um, or 274 rows. We kept one more row for
the larger spare flops and the SRAM inputs' hold cells.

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
   * - utilization, placed
     - 51.58% (project's utilization script on ``6_detail_place.odb``)
   * - utilization, routed
     - 51.78% (project's utilization check on ``final.def``)

The height was not changed during the runs. The floorplan check passes on
the placed slice (``make place-slice-1k``) with 12.2% density in the SRAM
gap, against 75%.

Cells by stage
--------------

.. list-table::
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
     - 18,086
     - 322,395
     - 558 spare cells
   * - detailed placement
     - 20,110
     - 340,490
     - port buffers, electrical repair, port diodes
   * - clock tree
     - 20,342
     - 342,078
     - tree, 23 late clock cells, repair, 98 hold cells
   * - global route
     - 20,591
     - 343,880
     - repair on routed estimates
   * - route repair
     - 20,593
     - 343,894
     - 2 hold cells

The counts leave out fill, taps and diodes, as the utilization script does.

Read data and SRAM inputs
-------------------------

The 1024x32's clock to DOUT is 7.47 ns at the slow corner, 7.84 ns with the
5% derate, where the 512x32 took 6.95 ns. The read data registers sit at the
DOUT pins and are clocked after the SRAM through a delay cell behind their
leaves, as in 2.1 (``late_clock_pins``, ``sg13g2_dlygate4sd1_1``, at most
four clock pins a cell). The clock tree stage put in 23 such cells for the
64 registers. No path of the read data has an exception.

The worst DOUT path of the routed slice, final timing at the slow corner:

.. code-block:: text

   Startpoint: u_bitmap.u_sram_high.u_macro
   Endpoint: u_bitmap.memory_data[53]$_DFF_PN0_
      0.905    0.905   clock network delay (propagated)
      7.844    8.749 ^ u_bitmap.u_sram_high.u_macro/B_DOUT[21]
      1.184    9.658   clock network delay (propagated)
     -0.254    9.404   clock uncertainty
     -0.319    9.119   library setup time
      0.370   slack (MET)

The registers are clocked 0.28 ns after the SRAM. A later clock on these
registers delays their own launch, which only widens the hold of the
paths that start there, and the macro inputs that the SRAMs time against
their own clock pins are launched by registers on the normal leaves.
``make sram-paths-1k`` reports every DOUT pin and each SRAM input class at
each mode and corner.

.. list-table:: Read data setup over the 64 DOUT pins, func, slow corner (ns)
   :header-rows: 1

   * - Slice
     - Worst
     - Median
     - Best
   * - placed, after the clock tree (estimates)
     - +0.328
     - +0.401
     - +0.479
   * - routed (extracted)
     - +0.370
     - +0.452
     - +0.522

.. list-table:: Worst hold into an SRAM input, func and shift alike (ns)
   :header-rows: 1

   * - Slice
     - Slow
     - Typical
     - Fast
   * - placed, after the clock tree (estimates)
     - +0.324
     - +0.187
     - +0.099
   * - routed (extracted)
     - +0.309 (``A_DIN``)
     - +0.155 (``A_DIN``)
     - +0.081 (``A_DIN``)

On the routed slice the address inputs keep +0.424 (``A_ADDR``) and +0.526
ns (``B_ADDR``) at the slow corner, where the macro's own hold time is
largest, and +0.098 and +0.164 ns at the fast corner.

Spare cells
-----------

Release 2.2 was made in metal on the 2.1 spares, and two of its registers
took groups 470 and 478 um from the mean of their pins (*Release 2.2
ECO*). Each 2.1 group held one multiplexer, and the read data gates round
the register read data took those of the nearby groups before the
registers' scan multiplexers could. The 1K groups therefore hold scan flops
(``sg13g2_sdfrbp_1``), which join a chain in metal through their own scan
input, and two multiplexers:

.. code-block:: tcl

   set spare_cells {sg13g2_sdfrbp_1 2 sg13g2_mux2_1 2 sg13g2_a22oi_1 1 sg13g2_a21oi_1 1 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_inv_1 2 sg13g2_buf_2 1}

The 2.2 change would have needed 59 spares of this mix instead of 67, five
multiplexers instead of 13, and none for scan. A group is 13 cells and
five tie cells for their 34 inputs. The stitch leaves the spares out by
their names, and the floorplan and spare cell checks count spare scan
flops apart (``spare_scan_flops``). A copy of the routed DEF with one spare
flop's ``SCD`` moved onto a chain net fails the spare cell check, and a copy
of the placed database with a spare flop spliced into chain 0 fails the
floorplan check (``the chains hold 2800 of 2799 scan flops``).

The first placement put groups in all 34 tiles that hold one, and three of
them lay 290, 306 and 493 um from the nearest logic cell (the project's
spare reach script on ``6_detail_place.odb``), in the north-west corner,
which the placer leaves empty: the interface pins are east and the SRAM
pins face the logic from the south. ``spare_keepout`` leaves those tiles
empty.

.. list-table::
   :header-rows: 1

   * - Figure
     - First placement
     - Routed slice
   * - groups
     - 34
     - 31 (9 tiles empty: 6 over the SRAMs, 3 kept out)
   * - spare cells, area
     - 612, 9,500 um2
     - 558, 8,662 um2
   * - groups within 200 um of logic
     - 31 of 34
     - 31 of 31
   * - within 100, 50 and 20 um
     - 27, 24, 18
     - 28, 24, 18
   * - farthest group from logic
     - 493 um
     - 147 um

Six groups of the second grid line lie in the rows between the SRAMs'
north edges and the tiles' tops, beside the read data registers, and two
in the gap between the SRAMs.

Scan
----

Every one of the 2,799 registers is a scan flop. The slice has two
chains, of 1,400 and 1,399 flops, and no lockup latch, since all ``cclk``
flops share one tree root and the falling-edge ``rclk`` flops are spliced
in across an edge. The 62 spare scan flops are off the chains (floorplan
check of the placed slice).

Clock tree
----------

The tree has 494 buffers and inverters for 2,805 sinks. Arrivals at the
register clock pins of the routed slice, slow corner, ``func``:

.. list-table::
   :header-rows: 1

   * - Domain
     - Registers
     - Insertion (ns)
     - Skew (ns)
   * - ``cclk``, without the read data registers
     - 2,583
     - 1.057 to 1.222
     - 0.165
   * - ``cclk``, read data registers
     - 64
     - 1.298 to 1.429
     - 0.131
   * - ``cclk``, all
     - 2,647
     - 1.057 to 1.429
     - 0.372
   * - ``rclk``
     - 152
     - 0.785 to 0.793
     - 0.008

Every domain stays within the 0.5 ns target, with the read data registers'
useful skew included.

Timing and hold cells
---------------------

.. list-table:: Routed slice, final timing stage (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - +0.3700 (``cclk``, read data), +0.5273 (asynchronous)
     - +0.3088
   * - ``func``
     - typical
     - +0.8084 (asynchronous)
     - +0.1550
   * - ``func``
     - fast
     - +0.9577 (asynchronous)
     - +0.0814
   * - ``shift``
     - slow
     - +10.9663
     - +0.3088
   * - ``shift``
     - typical
     - +12.0435
     - +0.1550
   * - ``shift``
     - fast
     - +12.6450
     - +0.0814

The worst setup at each stage, slow corner:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
   * - detailed placement, ideal clocks
     - -1.45 (``rst_n`` recovery into the read data registers through a chain of slew buffers)
     - -0.41
   * - clock tree
     - +0.31 (asynchronous), +0.34 (``cclk``)
     - +0.10 (fast)
   * - global route
     - +0.45 (asynchronous), +0.48 (``cclk``)
     - +0.10 (fast)
   * - final timing
     - +0.370 (``cclk``)
     - +0.081 (fast)

The ``rst_n`` miss at placement is that of estimates before any timing
repair. The repair behind the tree rebuffered it. The global route
overflowed on no edge: 6 gcell edges went over the adjusted capacity with
free tracks left. The detailed route and the route repair left no marker
and no antenna violation.

The hold buffer check counts 99 hold cells, 1,250 um2, 0.36% of 343,894
um2 of standard cells.

Sign-off
--------

The whole sign-off of the routed slice, ``signoff run
signoff/rcf_slice_1k.toml -j 8``, took about 21 minutes and ended ``SIGNOFF FAIL
rcf_slice_1k (not signed off): 25 passed; failed: bench, coverage,
mutants, gatesim, record``. Every layout check passed:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  antenna      1 of 1 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       13 of 13 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed

Its figures: setup +0.370 ns and hold +0.081 ns (``func``, fast corner),
IR drop 0.138% (1.66 mV), 9.40 mW on the testbench's workload, clock slew
126 ps at the typical corner, port registers within 0.327 ns of their
domain's mean, no router or DRC marker, die area 1,706,792 um2 against the
goal of 1,750,000 um2.

The failures share one cause, which lies outside the layout. The
testbench of the 1K sources still expects the IDs and bitmap depth of
2.2, and seven of its sixteen runs fail on the RTL as on both netlists:

.. code-block:: text

   fail run/test=basic: BENCH FAIL, after: 531.3 ns ERROR slice_id:
     register 0:000 read 5d80 expected 5c82 (mask ffff)
   fail run/test=bitmap: BENCH FAIL, after: 224461.3 ns ERROR cell_range_status:
     register 0:002 read 0048 expected 0004 (mask 0107)

Coverage and mutants stop on the same run, and the record check finds no
row for the level in ``runs/signoff.csv``, which a signed-off run with
``--record`` would add. The gate-level runs fail the same seven tests on
the synthesized and on the routed netlist, and pass the other five on
both.

Older releases
--------------

The spare, stitch, floorplan check, spare check and picture scripts
changed, each behind a setting or an environment variable that the older
levels do not set. The 2.1 slice's global placement and scan stitch and
the 2.1 top's scan stitch, run on copies of the released build's
databases, gave databases byte for byte equal to it (sha256), and the
floorplan check of the placed 2.1 slice printed what it printed before.
