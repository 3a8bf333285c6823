Beckum-RCF integration notes
============================

Beckum-RCF is delivered as one hard block, ``beckum_rcf``, with its four slices already placed inside it. It sits in the chip with its notch around the pin-electronics timing block, takes the responses from that block across the notch faces, and talks to the tester expect stream on its north edge and to the host link on its east edge. These notes list what the chip has to provide and what it receives. Ports and registers are specified in *Beckum-RCF interface*.

The block is routed to GDS but not signed off. The figures below are those of the routed top on the 767.34 um slice (*Top clock trees and routing*, section Taller slice and sign-off), and the misses that remain are listed in *Beckum-RCF specification*, section Open points.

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

``cclk`` reaches the block's registers 3.02 ns after its port at the slow corner, with 0.306 ns of skew across the block. ``c2clk`` and ``hclk`` are balanced to the same mean arrival inside the block.

All clocks must run while a reset is asserted, because each reset is cleared through synchronizers. A core reset needs ``cclk``, ``c2clk``, ``rclk0``, ``rclk1`` and ``hclk``, and a host reset needs ``hclk`` and ``cclk``.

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

The block has one reset synchronizer for each domain, all at the top. The ``rclk`` synchronizers each drive the ``rclk_rst_n`` pins of their arm's two slices. In the recorded routed top the ``rclk0`` synchronizer is placed at the south end of the channel between slices 0 and 1, beside the ``rclk0`` pin. The channel between slices 2 and 3 has no rows, so the ``rclk1`` synchronizer is placed in the south outer channel, about 0.8 mm east and 0.6 mm north of the ``rclk1`` pin. Both meet their timing in the routed top.

Things the chip must not do
---------------------------

* Change ``scan_mode`` while either reset is released. It selects ``tclk`` through plain multiplexers, which can pass a short pulse when they switch, so it may change only while both resets are asserted.
* Time its own paths to the block against the ideal port clocks. The block's timing model carries the insertion delay.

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
   * - ``scan_in``, ``scan_out``
     - ``tclk`` in ``shift``, ``cclk`` in ``func``
     - 0.0, 5.0
     - 5.0
     - 10 fF

Inputs are timed as driven by ``sg13g2_buf_4``. The budgets count from the mean arrival of the clock at the block's registers, not from the clock port, except the responses, which count from the ``rclk`` pin. Port registers lie within 300 ps of their domain's mean arrival. The scan ports carry nothing in ``func`` and are timed there only so that no port is left untimed. ``scan_en`` and ``scan_mode`` are static in ``func``.

``pf_fail`` flags of half 0 of a word leave 5 ``cclk`` cycles after the ``c2clk`` edge that accepted it, and those of half 1 after 6 cycles.

Outline and pins
----------------

The outline is an L: a rectangle of 4,299.34 x 4,109.88 um with a notch of 3,476.64 x 3,297.48 um cut from its south-west corner. Coordinates are in um from the south-west corner of the rectangle. The die polygon is

   (3,476.64, 0), (3,476.64, 3,297.48), (0, 3,297.48), (0, 4,109.88), (4,299.34, 4,109.88), (4,299.34, 0)

and the notch's inner corner is at (3,476.64, 3,297.48). The notch reaches 180 um past the east end of the west arm (x 3,296.64), because the top's logic needs that area in the elbow (*Beckum-RCF design review*, DR21). The neighbouring block therefore gets a notch 3,476.64 um wide and 3,297.48 um tall, not the square of about 3,290 um that the plan offered.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Span
     - Ports, in order
   * - north, y 4,109.88
     - Metal4
     - x 3,457.44 to 4,132.80
     - west to east: ``scan_in[7:0]``, ``scan_en``, ``scan_mode``, ``exp_valid``, ``exp_ready``, ``exp_data[143:72]``, ``cclk``, ``c2clk``, ``tclk``, ``core_rst_n``, ``exp_data[71:0]``, ``pf_fail[31:0]``, ``scan_out[7:0]``
   * - east, x 4,299.34
     - Metal3
     - y 3,349.92 to 3,585.12
     - north to south: ``hclk``, ``host_rst_n``, ``host_req_valid``, ``host_req_ready``, ``host_req_data[31:0]``, ``host_rsp_valid``, ``host_rsp_ready``, ``host_rsp_data[31:0]``
   * - notch north face, y 3,297.48
     - Metal2
     - x 813.12 to 2,530.08
     - ``rsp0`` at x 813.12 to 870.24, ``rclk0`` at x 1,653.12, ``rsp1`` at x 2,472.96 to 2,530.08
   * - notch east face, x 3,476.64
     - Metal3
     - y 813.96 to 2,530.92
     - ``rsp3`` at y 813.96 to 871.08, ``rclk1`` at y 1,653.12, ``rsp2`` at y 2,473.80 to 2,530.92

Pins are 3.36 um apart within a group, with one free pitch between groups. Each response pin lies straight across the 15 um strip from its slice pin, and each arm's ``rclk`` pin lies midway between its two slices, so that both slices are equally far from it. The pin-electronics block abuts both notch faces. The block has no shapes in the notch on any layer. The pin order of each level is delivered with the views.

Routing inside the block uses Metal2 to TopMetal1. TopMetal2 carries only the supply straps.

Power
-----

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 to 1.32 V over the corners). Its supply pins are TopMetal2 straps, 10 um wide and 33.68 um apart, running east to west across the outline with VDD and VSS alternating (87.36 um a pair). Above the notch they run the whole width of the block, and beside the south arm from the notch's east face to the east edge. Each strap ends 5 to 7 um inside the outline (at x 3,481.64 and 4,292.16 beside the south arm).

* Connect every strap at both ends with the chip's own TopMetal2 straps at the same pitch, drawn onto the block's straps. TopMetal2 is the highest layer, so there is no way to reach the straps from above.
* The block's 3% static drop counts from these straps (1.5% in the slices and 1.5% at the top). The drop along the straps up to them belongs to the chip.
* A slice draws 12.6 mW on the workload at the typical corner (*Slice first pass to GDS*). The whole block draws up to about 140 mA at full activity (estimate).
* The block carries no metal fill. TopMetal1 and TopMetal2 densities are left to the chip's fill.

Hand-off views
--------------

``make handoff`` builds the views of each level from its routed layout into ``build/handoff/beckum_rcf/`` and ``build/handoff/rcf_slice/``, and writes the report of every check of them to ``build/handoff/checks/``. The figures in this section come from the second-pass layouts (the slice's sixth sign-off layout and the top's second pass), on which the scripts were written and tested. They will be replaced by those of the final layouts.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Built from
   * - GDS
     - ``LEVEL.gds``
     - The flow's merged GDS, with the SRAM layouts and, at the top, the slice's GDS
   * - LEF
     - ``LEVEL.lef``
     - Abstract of the routed database, with the obstructions cut to the die polygon and the polygon on the OVERLAP layer
   * - Liberty
     - ``LEVEL_slow.lib``, ``LEVEL_typ.lib``, ``LEVEL_fast.lib``
     - Timing model of the routed database with its extracted parasitics, one session a corner
   * - Verilog
     - ``LEVEL.v``, ``LEVEL_pg.v``
     - Routed netlist without and with supply connections. The top's netlist has the slices as instances.
   * - SPEF
     - ``LEVEL_slow.spef``, ``LEVEL_typ.spef``, ``LEVEL_fast.spef``
     - The flow's extraction of each corner, copied as it is
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, for modes ``func`` and ``shift`` at each corner
     - The committed constraints, resolved on the routed netlist
   * - Pin order
     - ``LEVEL_pins.txt``
     - The pin table of the floorplan at RTL freeze, copied unchanged

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints take their port budgets from the sign-off's helper, which measures the mean clock arrival of the routed layout. For the hand-off we read them in OpenSTA on the routed netlist and SPEF of one corner, with the clock tree marked as built and the clocks propagated, and write them back with ``write_sdc``. Each budget is then a plain number against a named reference pin, or a plain number against the clock where the constraint counts from ``mean_clock_arrival``. The driving cells are written without a library name, so that any Liberty of the corner serves.

There is one file for each mode and corner, because the sign-off reads the constraints one corner at a time, and since the slice's ``rclk_rst_n`` budget now counts from the mean ``rclk`` arrival, which is a different number at each corner. A session with all three corners loaded refuses that constraint. The reference pin can also differ between corners, since it is the register nearest the mean at that corner.

We used OpenSTA here because the layout tool runs another branch of the helper, which found no reference pin for ``rclk`` on the second-pass slice where the sign-off had found one.

Every file is checked as follows:

* Every line is a constraint command, with no ``source``, no variable and no computed value.
* Every ``-reference_pin`` names an instance of the routed netlist and a pin that the instance connects.
* The file is read back in OpenSTA on the routed netlist (the top with the slice's Liberty), and any warning or error fails it.

On the second-pass layouts all twelve files passed. The slice's files name one reference pin each, the top's ``func`` files three (one for each of ``cclk``, ``c2clk`` and ``hclk``) and its ``shift`` files one.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output delays. It is written from that corner's standalone ``func`` constraints with two changes:

* The ``set_driving_cell`` lines are left out, since a driving cell would count into every arc of the model.
* The case analysis on ``scan_en`` is left out, so that the slice's model also has the arcs of ``scan_en`` and of the chains that the top's ``shift`` mode times. ``scan_mode`` stays at 0, so the top's model covers ``func`` only.

The models carry no derate. A model is timed with the chip's derates, like any other cell. In the slice check below, timing the slice model at a derate of 1.0 made it up to 0.153 ns optimistic against flat timing, while the constraints' 5% derates applied to its arcs brought it within 3 ps.

A check reads the models of every corner and fails unless each port has the arcs of its kind: insertion delays at a clock pin, setup and hold at an input, and a clock-to-output arc at an output. The slice's models passed with 2 clocks, 70 inputs and 43 outputs. The top's models passed with 5 clocks, 252 inputs and 75 outputs, and with these listed exceptions:

* ``tclk`` and ``scan_mode`` have no arcs, because the model covers ``func`` only.
* ``host_req_data[27:26]`` have no arcs, because they are reserved and unread.
* ``core_rst_n`` and ``host_rst_n`` have setup arcs and no hold arcs, because the constraints bound them without a hold check.

Model validation
~~~~~~~~~~~~~~~~

Each model is compared with timing of the layout that it stands for. For every boundary pin we take the worst setup slack and the worst hold slack of the paths through it, and the check fails when the two sides differ by more than the tolerance, or when only one side times a pin.

* The slice's model is timed inside the routed top with the top's standalone constraints, against flat timing of the same top with the slice's netlist and SPEF under each of the four instances. The flat slack of a slice input is the worst at its loads inside the slice, and that of an output the worst at its loads in the top. Both modes and all three corners are compared, at all four instances.
* The top's model is timed as the only cell of a netlist with the top's ports, against the top's own routed netlist and SPEF, with the slice's Liberty views. Both sides read the top's standalone ``func`` constraints of the corner, without the case analysis on ``scan_en`` and with the reference pins taken out, since those pins lie inside the layout.

We hold every compared slack to 30 ps. That is under the 50 ps hold uncertainty and about an eighth of the 254 ps setup uncertainty of the constraints, so a model error within it stays inside the margins that the block is timed with. It also leaves room for the interpolation of the model's tables between their slew and load points.

.. list-table:: ``rcf_slice`` model inside the top against flat timing, second-pass layouts (``build/handoff/checks/rcf_slice/model.txt``)
   :header-rows: 1

   * - Mode
     - Corner
     - Paths compared
     - Largest difference, either sign (ns)
     - Tolerance (ns)
   * - ``func``
     - slow
     - 896
     - 0.003
     - 0.030
   * - ``func``
     - typical
     - 896
     - 0.003
     - 0.030
   * - ``func``
     - fast
     - 896
     - 0.002
     - 0.030
   * - ``shift``
     - slow
     - 904
     - 0.003
     - 0.030
   * - ``shift``
     - typical
     - 904
     - 0.003
     - 0.030
   * - ``shift``
     - fast
     - 904
     - 0.002
     - 0.030

The four slices' ``scan_en`` pins are untimed on both sides in ``func``, where the top holds ``scan_en`` at 0.

.. list-table:: ``beckum_rcf`` model against the top's own timing at its ports, second-pass layouts (``build/handoff/checks/beckum_rcf/model.txt``)
   :header-rows: 1

   * - Mode
     - Corner
     - Paths compared
     - Largest difference, either sign (ns)
     - Tolerance (ns)
   * - ``func``
     - slow
     - 648
     - 0.025
     - 0.030
   * - ``func``
     - typical
     - 648
     - 0.024
     - 0.030
   * - ``func``
     - fast
     - 648
     - 0.023
     - 0.030

The top's largest differences are at the response inputs ``rsp0`` and ``rsp1``, where the model is up to 25 ps pessimistic for setup and about as much optimistic for hold, with more than 4 ns of hold slack. We did not trace the cause. The two resets are not compared, because their bound of 8.0 ns ignores clock latency, which no Liberty arc can hold. Against that bound the model was 2.10 ns (``core_rst_n``) and 2.77 ns (``host_rst_n``) optimistic at the slow corner, since the insertion delay inside the block is part of its arcs. The chip must therefore keep the bound in its own constraints. ``scan_en``, ``scan_mode`` and ``host_req_data[27:26]`` are untimed on both sides, since the ``func`` constraints set no delay on them.

Abstract and GDS
~~~~~~~~~~~~~~~~

The abstract is written on the routed database with every used layer closed over the die and the pins left open. The outline script then cuts each closing obstruction into the rectangles of the die polygon and adds the polygon on the OVERLAP layer. A check compares the result with the routed DEF and netlist and fails unless the size is the die's bounding box, the OVERLAP polygon is the die polygon, no obstruction or pin shape leaves the outline, every port is a pin of the same direction, and every connected pin has its antenna figures (partial metal area, and gate area at an input or diffusion area at an output). Both levels passed. The top has 336 signal pins and 22 obstruction rectangles, and 334 pins carry antenna figures after the outline script. The other two, ``host_req_data[27:26]``, connect to nothing. The slice's 115 signal pins all carry them.

A second check reads each GDS against its routed DEF. It fails unless there is one top cell of the level's name over the die, and every master that the DEF places has a cell with shapes, placed as often as in the DEF. Both levels passed. The top places its 2 log SRAMs and the 4 slices, and each slice its 2 SRAMs.

Not checked
~~~~~~~~~~~

* Metal density. The block carries no fill, and its densities are left to the chip's fill and the chip's DRC, as stated under Power.
* DRC, LVS and antennas of the GDS, and the equivalence of the netlists. The sign-off runs these on each level, and the top's second pass has not passed them (see *Beckum-RCF specification*, section Open points).
* The SPEF files. They are the flow's extraction, copied as they are. In the second-pass layouts the three corners' files are identical copies of one extraction.
* Whether a chip router can reach the TopMetal2 supply straps, which are pins under a TopMetal2 obstruction that covers the whole outline.
* The antenna figures themselves, against the GDS.
* A timing model of the top's ``shift`` mode. The chip times ``shift`` with the netlist, SPEF and ``shift`` constraints.
* Drivers and loads other than the constraints' ``sg13g2_buf_4`` and output loads, which lie inside the models' tables but were not compared.

With each hand-off we also record the hold-buffer area of each level and the worst hold slack in each mode and corner. Until the block is signed off, each hand-off states which checks are still open.

Scan
----

There are 8 chains, ``scan_in[k]`` to ``scan_out[k]``, of about 1,770 cells each, shifted on ``tclk`` with ``scan_en`` high and ``scan_mode`` high. Capture cycles also run on ``tclk``. The chain order is set in the layout and is delivered with the netlist.

Alignment after core reset
--------------------------

After every core reset, the delay through each slice's elastic buffer is known only to within one cycle, and it can differ between the two slices of an arm. The test program must therefore align every slice before the first real pattern. A host reset alone does not change the alignment.

#. Wait until ``EB_RUNNING`` is set in the ``STATUS`` register of all four slices.
#. For each ``RSP_DELAY`` value from 0 to 15, write it into every slice's ``CTRL`` register and run one training pattern. The device drives a known sequence that does not repeat within 16 cycles (for example a PRBS7 on every pin), and the expects are that sequence.
#. Count the fails of each slice at each value, from ``pf_fail`` or the fail counters.
#. Set each slice's ``RSP_DELAY`` to the value at which it had no fails, and clear ``SLIP`` and the counters.

Exactly one value must pass for each slice. No passing value, or more than one, points to a response or clock fault and not to alignment. The rule itself is in *Beckum-RCF interface*, section Responses and alignment.
