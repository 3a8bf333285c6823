First synthesis and slice sizing
================================

The first synthesis of the full RTL ran at the slow corner (1.08 V, 125 C) on
the committed sources of f1f2a20 with the bitmap's read-cancel timing change
that landed as 81ff523, using the project's synthesis script at four threads.
The slices were black boxes at the top.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Buffers
     - Cells without buffers
     - Registers
     - Plan
   * - ``rcf_slice`` (``CANDIDATES`` = 8)
     - 17,342
     - 1,143
     - 16,199
     - 2,781
     - 17,000
   * - ``rcf_slice`` (``CANDIDATES`` = 4, private run)
     - 12,897
     -
     -
     -
     - 17,000
   * - ``beckum_rcf`` own logic
     - 7,157
     - 474
     - 6,683
     - 3,053
     - 11,000

Sizing
------

Each candidate slot adds about 1,100 cells to a slice (eight pins, a
seven-bit map entry and its share of the hit decoder). With eight slots the
slice is 342 cells over the estimate; seven would put it about 760 under.
We keep ``CANDIDATES`` at 8, the planned value.

The top's own logic is 35% under its estimate in cells but not in area: 1,960
of its 3,053 registers are the record queues (four slices, eight records of 56
bits), so flip-flops make up 149,600 um2 of its 189,000 um2. This sets the
elbow's density, which the top floorplan record takes up.

Timing at synthesis
-------------------

Worst setup slack with ideal clocks and wires estimated by fan-out (ns):

.. list-table::
   :header-rows: 1

   * - Level
     - cclk
     - rclk
     - c2clk
     - hclk
     - Outputs
   * - ``rcf_slice``
     - 1.109
     - 0.776
     -
     -
     - 2.887
   * - ``beckum_rcf``
     - 1.967
     - 7.611
     - 6.181
     - 2.337
     - 3.719

The synthesized slice, the synthesized top and the placed, scan-stitched
slice were each proved equal to the RTL. A slice netlist with one NAND
changed to a NOR was reported as not equal.
