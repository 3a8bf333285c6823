Top clock trees and routing
===========================

These runs take the top from the legal placement of the kept floorplan (see
*Top floorplan against the 54% target*) through the clock trees, repair,
global and detailed route to the merged GDS. They used the slice views
written from the routed slice (LEF, and Liberty at the slow, typical and
fast corners), the stages behind placement at all three corners and in both
modes, and four threads (eight for the detailed route). Slacks are the
stage reports on extracted wires, one session with every scene loaded. The
clock and utilization figures come from the project's own checks, run by
hand on the final layout, with the slice's netlist and parasitics under
each instance.

First trees
-----------

With the slice abstract from its placement, the slice clock pins loaded
cclk with 4.8 pF each, so that tree reached the registers at 8.3 ns. We
built the stages on a private abstract of the routed slice instead, and
later on the slice's own routed views. Three faults then showed:

* The builder balanced cclk against the slices, but c2clk stayed at 0.5 ns
  while the splitter's registers sat at 3.1 ns, so 146 paths from the expect
  input register needed 2.6 ns of hold cells each. In shift mode the same
  held between the hclk and cclk trees. Hold repair stopped at its cap
  (8% of the cells) with the worst end at -6.3 ns.
* The builder had copied the c2clk mux 21 times, so a delay behind the mux
  reached only part of the tree.
* The scan inputs run from the north edge straight to the far slices'
  pins, up to 2.9 mm. The placement stage kept every such port net free of
  buffers, meant for the response ports across the strips, and slice 3's
  scan input missed setup by 1.13 ns with a 2.9 ns edge.

Fixes:

* The clock tree stage adds buffers behind the c2clk mux until the c2clk
  registers reach the mean arrival of the splitter's registers, and behind
  the hclk mux until the hclk registers reach the mean of cclk, both at the
  slow corner. That took 22 and 17 buffers. tclk passes through the same
  muxes, so shift mode is balanced as well.
* The builder makes no copies of the clock muxes.
* Only port nets that reach a slice pin within twice the strip width stay
  free of buffers.

Hold margin
-----------

The first route on the slice's own views met setup everywhere, but one end
missed hold by 0.05 ns at the slow corner, the data input of a log SRAM,
which had 0.10 ns at global route.
A margin of 0.2 ns, and then 0.15 ns, on every end reached the cap on hold
cells (1,759 ends under 0.15 ns), so only the SRAMs' clock pins take 0.15 ns
more hold uncertainty during the tree's repair. That left three expect input
registers 0.01 ns short in shift mode at the slow corner, whose data comes
straight from their ports, and their clock pins now take the same. The same run holds the top's
trees to 0.3 ns of skew, because cclk across the block had come to 0.797 ns
against its 0.8 ns limit.

.. list-table:: Routed top, worst slack at the slow corner, functional mode (ns)
   :header-rows: 1

   * - Clock
     - Setup, first route
     - Setup, kept
     - Hold, first route
     - Hold, kept
   * - cclk
     - -0.08
     - 0.91
     - 0.21
     - 0.06
   * - c2clk
     - 2.82
     - 3.13
     - 0.47
     - 0.53
   * - hclk
     - 0.20
     - 1.33
     - 0.34
     - 0.39
   * - rclk0
     - 1.04
     - 1.20
     - 0.45
     - 0.50
   * - rclk1
     - 0.58
     - 0.80
     - 0.56
     - 0.67

The first route in the table is the one on the private abstract, at the
slow and fast corners only. The kept run used the slice's own views at all
three corners. In the kept run every setup and hold check is met in both
modes at all three corners, the closest being hold on cclk at the fast
corner (0.02 ns).

.. list-table:: Kept run
   :header-rows: 1

   * - Figure
     - Value
   * - utilization, routed (project's script)
     - 54.35%
   * - hold cells of the tree's repair
     - 10,567 um2, 3.79% of the standard cells
   * - cclk skew across the block, slow corner
     - 0.518 ns (limit 0.8)
   * - cclk insertion from the port, slow corner
     - 2.92 ns (limit 5.1)
   * - flat timing, functional mode, slow corner
     - setup met, worst hold 0.06 ns
   * - global route overflow behind repair and diodes
     - 205 tracks
   * - antenna violations after the detailed route
     - 0
   * - router markers
     - 66

Taller slice and sign-off
-------------------------

The whole sign-off ran on the kept run above (slices 729.54 um tall). It
passed 23 checks, among them placement, routing, grid, equivalence, slack
in both modes at every corner, clocks, DRC, LVS, power and IR drop, and
failed these:

::

   FAIL  antenna      fail nets: 2 nets break an antenna rule: clknet_leaf_0__00306_
         on Metal4 at u_slice3/rclk (ratio 222.69, at most 200.00), clknet_leaf_1__00306_
         on Metal4 at u_slice2/rclk (ratio 220.34, at most 200.00)
   FAIL  electrical   fail slew/func/slow_1p08V_125C: 2 pins over; worst _06835_/A
         2.742 ns (at most 2.507)
         fail port_buffers: 64 ports meet logic with no buffer or pad between: rsp0[0] ...
   FAIL  gatesim      fail final/test=basic: fails from seed2: ... register 1:090 read
         fdbd expected 0000

The clock tree put new nets on the slices' clock pins, and the diodes that
placement had set beside those pins stayed on the old nets, so the clock
tree stage now gives each slice clock pin a diode on its own net. The slew
miss is a net from the log band to a gate above the upper SRAM, which the
detailed route led round the SRAM (918 um of wire), so the global route
stage repairs with 20% of each slew and load limit in hand. The response
ports are wired across the notch strips, which have no rows. The gate-level
failure shows only on the final netlist at one seed, in slices 1 and 3, and
its cause is not known. The structure, crossing, mutant and record failures
belong to the configuration and the testbench, and stand in the pending
list.

The slice then grew to 767.34 um, and the floorplan record gives the new
gap. On the slice views of the taller slice, the expect input registers and
the host link lost up to 0.26 ns of hold in shift mode between the global
and the detailed route, and the host link's clock pins now take the same
hold reserve as the others. The run on the taller slice (the latest in
build/beckum_rcf):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - worst setup slack, slow corner, functional mode
     - cclk 0.39, hclk 1.26, rclk1 0.59, rclk0 1.10, c2clk 3.01 ns
   * - worst hold slack over all modes and corners
     - 0.02 ns (shift mode, fast corner)
   * - utilization, routed (project's script)
     - 53.85%
   * - hold cells of the tree's repair
     - 11,572 um2, 4.16% of the standard cells
   * - cclk skew across the block, insertion, slow corner
     - 0.306 ns, 3.02 ns
   * - flat timing, functional mode, slow corner
     - setup met, worst hold 0.18 ns
   * - antenna violations, router markers
     - 0, 66

A partial sign-off of this layout (antenna, electrical and routing) shows
that the two fixes above did not hold. The rclk pins and the rclk_rst_n
pins of the south slices face the notch strip, which has no rows, so their
diodes are placed away from the pins, and the router sees no antenna area
on them:

::

   fail nets: 2 nets break an antenna rule: clknet_leaf_0__00306_ on Metal4 at
   u_slice3/rclk (ratio 219.33, at most 200.00), net16803 on Metal4 at
   u_slice2/rclk_rst_n (ratio 780.90, at most 200.00)
   fail slew/func/slow_1p08V_125C: 2 pins over; worst _06801_/A 2.734 ns (at most 2.507)

Routing passed again. The other checks have not run on this layout.

What failed or was not checked
------------------------------

* The 66 router markers are one for each port on the notch faces. The router
  counts the notch as an obstruction that the pins abut::

     [WARNING DRT-9950] 66 violations lie between ports or fixed metal and a
     notch of the die, which counts as an obstruction (first: rclk0).

  The sign-off routing check, run alone on the first routed layout, passed
  all six of its items with them.
* The flat timing was run for the functional mode at the slow corner only.
  The sign-off command's own timing, DRC and LVS had not run on the top when
  this was written.
