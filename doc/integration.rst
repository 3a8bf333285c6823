Beckum-RCF integration notes
============================

Beckum-RCF is delivered as one hard block, ``beckum_rcf``, with its four slices already placed inside it. It sits in the chip with its notch around the pin-electronics timing block, takes the responses from that block across the notch faces, and talks to the tester expect stream on its north edge and to the host link on its east edge. These notes list what the chip has to provide and what it receives. Ports and registers are specified in *Beckum-RCF interface*.

The block is not signed off yet, and no layout run exists. Outline figures are estimates from the specification (*Beckum-RCF specification*, sections Floorplan and Power grid) and are fixed at RTL freeze.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Requirement
   * - ``cclk``
     - 118 MHz
     - From the chip clock generator.
   * - ``c2clk``
     - 59 MHz
     - ``cclk`` divided by two in the same generator, rising edges aligned with ``cclk`` at the ports. The block allows no skew between the two ports beyond its 50 ps hold uncertainty.
   * - ``rclk0``, ``rclk1``
     - 118 MHz
     - Forwarded by the pin-electronics block with the responses of the west and south arm. Same source as ``cclk``, any phase.
   * - ``hclk``
     - 100 MHz
     - Host link clock, asynchronous to the others.
   * - ``tclk``
     - 25 MHz
     - Scan clock, used on every register when ``scan_mode`` is 1.

All clocks must run while a reset is asserted, because each reset is cleared through synchronizers. A core reset needs ``cclk``, ``c2clk``, ``rclk0``, ``rclk1`` and ``hclk``, and a host reset needs ``hclk`` and ``cclk``.

``scan_mode`` selects ``tclk`` through plain multiplexers, which can pass a short pulse when they switch. Change it only while both resets are asserted.

Resets
------

.. list-table::
   :header-rows: 1

   * - Port
     - Clears
     - Minimum assertion
   * - ``core_rst_n``
     - ``cclk``, ``c2clk``, ``rclk0`` and ``rclk1`` logic, slices, top registers, fail log
     - 120 ns
   * - ``host_rst_n``
     - host link, fail log, host access in flight
     - 120 ns

Both are active low, asserted asynchronously and released inside the block. Either may be asserted alone, in any order and at any time. The effect of each alone on the other domain is given in *Beckum-RCF interface*, section Resets. The first transfer after a reset may be offered in the first cycle in which ``exp_ready`` or ``host_req_ready`` is high.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay (ns)
     - Load
   * - ``exp_data``, ``exp_valid``
     - ``c2clk``
     - 0.6, 7.6
     -
     -
   * - ``exp_ready``
     - ``c2clk``
     -
     - 7.6
     - 10 fF
   * - ``pf_fail``
     - ``cclk``
     -
     - 4.2
     - 10 fF
   * - ``host_req_data``, ``host_req_valid``, ``host_rsp_ready``
     - ``hclk``
     - 0.0, 5.0
     -
     -
   * - ``host_req_ready``, ``host_rsp_data``, ``host_rsp_valid``
     - ``hclk``
     -
     - 5.0
     - 40 fF
   * - ``rsp0`` to ``rsp3``
     - ``rclk0`` (0, 1), ``rclk1`` (2, 3)
     - 1.0, 3.0 after ``rclk`` at the block pin
     -
     -
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``tclk``
     - shift mode only
     -
     - 10 fF

Inputs are timed as driven by ``sg13g2_buf_4``. The budgets count from the mean arrival of the clock at the block's registers, not from the clock port, except the responses, which count from the ``rclk`` pin. The block's timing model carries the insertion delay, so the chip's own paths must be timed with that model and not against the ideal port clock. Port registers lie within 300 ps of their domain's mean arrival.

``pf_fail`` flags of half 0 of a word leave 5 ``cclk`` cycles after the ``c2clk`` edge that accepted it, and those of half 1 after 6 cycles.

Outline and pins
----------------

The outline is an L, a square of about 4,087 um with its south-west quadrant of 3,290 um removed. Coordinates below are in um from the south-west corner of the square.

.. list-table::
   :header-rows: 1

   * - Edge
     - Span
     - Ports
   * - north, over the elbow
     - x 3,290 to 4,087
     - ``cclk``, ``c2clk``, ``tclk``, ``core_rst_n``, ``exp_*``, ``pf_fail``, ``scan_*``
   * - east, over the elbow
     - y 3,290 to 4,087
     - ``hclk``, ``host_rst_n``, ``host_*``
   * - notch north face
     - y 3,290, x 0 to 3,290
     - ``rsp0`` centred at x 815, ``rsp1`` at x 2,475, ``rclk0`` at x 1,645
   * - notch east face
     - x 3,290, y 0 to 3,290
     - ``rsp3`` centred at y 815, ``rsp2`` at y 2,475, ``rclk1`` at y 1,645

The pin-electronics block abuts both notch faces, and each arm's ``rclk`` pin lies midway between its two slices so that both slices are equally far from it. The block has no shapes in the notch on any layer. The pin order within each edge is written at RTL freeze and delivered with the views.

Routing inside the block uses Metal1 to TopMetal1. TopMetal2 carries only the supply straps.

Power
-----

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 to 1.32 V over the corners). Its supply pins are TopMetal2 straps, 10 um wide, running east to west across the whole outline, VDD and VSS alternating every 41.5 um.

* Connect every strap at both ends, at the west and east edges of the block, or along its length from the chip's own TopMetal2 grid at the same pitch.
* The block's 3% static drop counts from these straps (1.5% in the slices and 1.5% at the top). The drop along the straps up to them belongs to the chip.
* At full activity the block draws up to about 140 mA (estimate). Fed at both ends, the longest strap (4,087 um) drops about 6 mV at its centre, and fed at one end about 24 mV.
* The block carries no metal fill. TopMetal1 and TopMetal2 densities are left to the chip's fill.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Whole block, slices merged
   * - LEF
     - Abstract with pins, obstructions and supply straps. Its size is the bounding square, and the notch is free.
   * - Liberty
     - Timing model of the ``func`` mode at the slow, typical and fast corners
   * - Verilog netlist
     - Top netlist with the slices as instances, and the slice netlist
   * - SPEF
     - Parasitics for each corner
   * - SDC
     - Constraints for ``func`` and ``shift``

With each hand-off we record the hold-buffer area of each level and the worst hold slack in each mode and corner. Until the block is signed off, each hand-off states which checks are still open.

Scan
----

There are 8 chains, ``scan_in[k]`` to ``scan_out[k]``, of about 1,660 cells each (estimate), shifted on ``tclk`` with ``scan_en`` high and ``scan_mode`` high. Capture cycles also run on ``tclk``. The chain order is set in the layout and is delivered with the netlist.

Alignment after core reset
--------------------------

After every core reset, the delay through each slice's elastic buffer is known only to within one cycle, and it can differ between the two slices of an arm. The test program must therefore align every slice before the first real pattern. A host reset alone does not change the alignment.

#. Wait until ``EB_RUNNING`` is set in the ``STATUS`` register of all four slices.
#. For each ``RSP_DELAY`` value from 0 to 15, write it into every slice's ``CTRL`` register and run one training pattern. The device drives a known sequence that does not repeat within 16 cycles (for example a PRBS7 on every pin), and the expects are that sequence.
#. Count the fails of each slice at each value, from ``pf_fail`` or the fail counters.
#. Set each slice's ``RSP_DELAY`` to the value at which it had no fails, and clear ``SLIP`` and the counters.

Exactly one value must pass for each slice. No passing value, or more than one, points to a response or clock fault and not to alignment. The rule itself is in *Beckum-RCF interface*, section Responses and alignment.
