Beckum-RCF integration notes
============================

Beckum-RCF is delivered as one hard block, ``beckum_rcf``, with its four slices (``rcf_slice``) placed and routed inside it. It takes the responses of 32 tester pins from the pin-electronics timing block across the faces of its notch, the expect stream on its north edge and the host link on its east edge, and drives 32 pass/fail flags back north. Ports and registers are specified in *Beckum-RCF interface*.

Both levels are signed off. A clean ``make signoff`` under the release bars, on commit 0f48f90, rebuilt both layouts byte for byte as in the third pass and gave ``SIGNOFF PASS`` at both levels, with every project check and every check of the views passing (run record *Third pass to sign-off*, section Clean run). This is release 1.0. Each figure below names the run that made it: the third pass's whole sign-off of a level, the project's checks on the same layouts, or the hand-off checks of the views.

Outline and notch
-----------------

The outline is an L, a rectangle of 4,299.34 x 4,109.88 um with a notch of 3,476.64 x 3,297.48 um cut from its south-west corner. Coordinates are in um from the south-west corner of the rectangle. The die polygon is

   (3,476.64, 0), (3,476.64, 3,297.48), (0, 3,297.48), (0, 4,109.88), (4,299.34, 4,109.88), (4,299.34, 0)

and covers 6,205,621 um2. The notch's inner corner is at (3,476.64, 3,297.48). It reaches 180 um past the east end of the west arm, because the top's logic needs that area in the elbow (*Beckum-RCF design review*, DR21).

The notch is left whole to the pin-electronics block. The block has no shape in it on any layer, and its abstract obstructs every layer over the die polygon up to both notch faces, so the chip's tools keep their spacing to the faces by themselves. The 66 ports on the notch faces can only be reached from inside the notch, on Metal2 at the north face and Metal3 at the east face. The pin-electronics block must therefore leave a route to each of them free, or place its own outputs straight across from them. The response budgets count at the block's pins, so those routes belong to the chip's side of the budget (section Port timing).

Signal pins
-----------

Each signal pin is a 0.2 um wide rectangle on the edge that reaches 0.72 um into the outline. Pins in a group are 3.36 um apart, with one free pitch between groups. The table gives the pin centres along the edge, read from the routed top's DEF. Each response pin lies straight across the 15 um strip from its slice pin, so each response group has one gap of 10.08 um between bits 8 and 7, and each arm's ``rclk`` pin lies midway between its two slices.

.. list-table:: Signal pins of the routed top, third pass
   :header-rows: 1

   * - Interface
     - Ports
     - Edge
     - Layer
     - Pin centres (um)
   * - Responses, west arm
     - ``rsp0[15:0]``
     - notch north face, y 3,297.48
     - Metal2
     - x 813.12 (bit 15) to 870.24 (bit 0)
   * -
     - ``rsp1[15:0]``
     - notch north face
     - Metal2
     - x 2,472.96 (bit 15) to 2,530.08 (bit 0)
   * - Responses, south arm
     - ``rsp3[15:0]``
     - notch east face, x 3,476.64
     - Metal3
     - y 813.96 (bit 15) to 871.08 (bit 0)
   * -
     - ``rsp2[15:0]``
     - notch east face
     - Metal3
     - y 2,473.80 (bit 15) to 2,530.92 (bit 0)
   * - Expect
     - ``exp_valid``, ``exp_ready``
     - north, y 4,109.88
     - Metal4
     - x 3,491.04 and 3,494.40
   * -
     - ``exp_data[143:72]``
     - north
     - Metal4
     - x 3,497.76 (bit 143) to 3,736.32 (bit 72)
   * -
     - ``exp_data[71:0]``
     - north
     - Metal4
     - x 3,759.84 (bit 71) to 3,998.40 (bit 0)
   * - Pass/fail
     - ``pf_fail[31:0]``
     - north
     - Metal4
     - x 4,001.76 (bit 31) to 4,105.92 (bit 0)
   * - Host link
     - ``host_req_valid``, ``host_req_ready``
     - east, x 4,299.34
     - Metal3
     - y 3,578.40 and 3,575.04
   * -
     - ``host_req_data[31:0]``
     - east
     - Metal3
     - y 3,571.68 (bit 31) to 3,467.52 (bit 0)
   * -
     - ``host_rsp_valid``, ``host_rsp_ready``
     - east
     - Metal3
     - y 3,460.80 and 3,457.44
   * -
     - ``host_rsp_data[31:0]``
     - east
     - Metal3
     - y 3,454.08 (bit 31) to 3,349.92 (bit 0)
   * - Clocks
     - ``cclk``, ``c2clk``, ``tclk``
     - north
     - Metal4
     - x 3,743.04, 3,746.40 and 3,749.76
   * -
     - ``hclk``
     - east
     - Metal3
     - y 3,585.12
   * -
     - ``rclk0``
     - notch north face
     - Metal2
     - x 1,653.12
   * -
     - ``rclk1``
     - notch east face
     - Metal3
     - y 1,653.12
   * - Resets
     - ``core_rst_n``
     - north
     - Metal4
     - x 3,753.12
   * -
     - ``host_rst_n``
     - east
     - Metal3
     - y 3,581.76
   * - Scan
     - ``scan_in[7:0]``
     - north
     - Metal4
     - x 3,457.44 (bit 7) to 3,480.96 (bit 0)
   * -
     - ``scan_en``, ``scan_mode``
     - north
     - Metal4
     - x 3,484.32 and 3,487.68
   * -
     - ``scan_out[7:0]``
     - north
     - Metal4
     - x 4,109.28 (bit 7) to 4,132.80 (bit 0)

``host_req_data[27:26]`` are reserved and connect to nothing inside the block. The pin order of each level is the committed pin table that the floorplan reads, and it is delivered with the views.

Signal routing inside the block goes no higher than TopMetal1. TopMetal2 carries only the supply straps.

Supply
------

The block has one supply, VDD and VSS, at 1.2 V nominal (1.08 to 1.32 V over the corners). Its supply pins are 94 TopMetal2 straps, 10 um wide and 33.68 um apart, that run east to west with VDD and VSS alternating at 87.36 um a pair. The same grid holds over the whole outline. VSS straps are centred at y 32.36 + 87.36 k and VDD straps at y 76.04 + 87.36 k.

.. list-table:: TopMetal2 supply pins of the routed top
   :header-rows: 1

   * - Place
     - Straps
     - West end (x)
     - East end (x)
     - Centres (y)
   * - Above the notch, whole width
     - 10 VDD, 9 VSS
     - 6.72
     - 4,292.16
     - 3,308.36 (VDD) to 4,094.60 (VDD)
   * - Beside the south arm
     - 37 VDD, 38 VSS
     - 3,481.64 (VDD), 3,478.78 (VSS)
     - 4,292.16
     - 32.36 (VSS) to 3,264.68 (VSS)

Inside the block the TopMetal2 straps are joined by vias to the top's TopMetal1 straps (4 um every 21.84 um) and to the slices' TopMetal1 straps, which are the slices' own supply pins. Over the south arm the TopMetal2 straps lie on the slices' TopMetal1 straps at the same pitch and are joined along the whole overlap.

The chip joins these straps with TopMetal2 of its own at the same pitch and offset, drawn onto the strap ends. TopMetal2 is the highest layer, so there is no way to reach the straps from above.

* Join every strap at its east end, and the 19 straps above the notch at their west end as well.
* The 75 straps beside the south arm end 2.14 um (VSS) and 5.00 um (VDD) inside the notch's east face. They can be joined there too if the pin-electronics block leaves TopMetal2 free along that face.
* The sign-off feeds each level's static drop over the whole of its supply pins. The block's figures therefore count from these straps, and the drop along the straps from the chip's feed points belongs to the chip.
* The block carries no metal fill. The densities of every layer over it are left to the chip's fill.

Supply current density
----------------------

The sign-off solves each level's static IR drop at the sustained workload's power at the typical corner, and writes the current of every segment of its VDD and VSS networks, but it does not judge those currents. The project's check ``scripts/current_density.py`` does. It finds the shape of each segment in the level's final DEF and in the LEF views of its cells and macros, divides the current by the shape's width or the via's cut count, and compares the result with the process's DC limit for the layer.

* A metal segment belongs to the shapes of its layer and net that hold both of its ends: special wires, via metal, and the supply pins of the placed cells and macros. Its width is the narrow side of the widest such shape. Where the ends lie in two overlapping shapes (a cell's rail and one of its tabs), the narrower shape counts.
* A via segment belongs to the placed via of its cut layer that holds one of its ends. The solver may tie a cut to a node up to a few microns off the via on the strap above or below, and such a segment goes to the nearest via whose metal reaches the shapes that hold its ends.
* The solver splits a via array into several segments, so the currents of all segments of one via are added and divided by the via's full cut count.
* A segment that matches no shape fails the check with its layer and ends named, as do a line that cannot be read, a missing file, a layer without a limit and any ratio over 1.

The limits are those of the SG13G2 process specification (Rev. 1.2, section 2.15 Maximum Current Densities), for 11 years of operation at 105 °C. Below the width where the density applies, a thin-metal line may carry the fixed current that the specification gives for its narrow range. The technology LEF gives the same densities without that range, so it is stricter on the cells' rail tabs, most of which are 0.26 um wide. We use the specification's.

.. list-table:: DC current limits at 105 °C
   :header-rows: 1

   * - Layer
     - Limit
   * - Metal1
     - 1 mA/um, and 0.36 mA for widths of 0.16 to 0.36 um
   * - Metal2 to Metal5
     - 2 mA/um, and 0.6 mA for widths of 0.2 to 0.3 um
   * - TopMetal1
     - 15 mA/um
   * - TopMetal2
     - 16 mA/um
   * - Contact
     - 0.3 mA a cut
   * - Via1 to Via4
     - 0.4 mA a cut
   * - TopVia1
     - 1.4 mA a cut
   * - TopVia2
     - 10 mA a cut

The solver sees each slice at the top as its abstract. The top's check therefore covers the top's own grid from the TopMetal2 pins down to the Metal1 rails of its cells and the pins of the log SRAMs, and the slices' TopMetal1 pin straps with the TopVia2 arrays that join them to the TopMetal2 straps. The grid inside a slice is judged by the slice's own check, on the slice's whole sign-off, which feeds the slice over the same straps. Neither level's check looks inside the SRAMs.

``make current-density-2.0`` and ``make current-density-2.1`` run the check on the slice and the top of each release and write ``build/checks/current_density_RELEASE_LEVEL.txt``. Each reads the level's final DEF and the currents of its whole sign-off, ``build/signoff-runs/LEVEL-RELEASE/ir/``, which must have run first. ``make checks-2.0`` and ``make checks-2.1`` run them with the release's other checks, and ``make signoff`` runs those after the sign-offs. The table gives the worst ratio of current to limit on each layer of the 2.0 layouts, from ``make current-density-2.0`` on the whole sign-offs ``rcf_slice-2.0`` and ``beckum_rcf-2.0`` of the clean 2.0 build (run record *Supply current density on release 2.0*). An empty cell marks a layer on which the solver has no segment of that level.

.. list-table:: Worst ratio of current to DC limit, releases 2.0 and 2.1
   :header-rows: 1

   * - Layer
     - ``rcf_slice`` 2.0
     - ``beckum_rcf`` 2.0
     - ``rcf_slice`` 2.1
     - ``beckum_rcf`` 2.1
   * - Metal1
     - 0.123
     - 0.223
     - 0.159
     - 0.243
   * - Via1, Via2, Via3, Via4
     - 0.066
     - 0.136
     - 0.053
     - 0.134
   * - Metal2
     - 
     - 0.021
     - 
     - 0.021
   * - Metal4
     - 0.0001
     - 0.0001
     - 0.0001
     - 0.0002
   * - Metal5
     - 0.0001
     - 0.0004
     - 0.0001
     - 0.0003
   * - TopVia1
     - 0.019
     - 0.039
     - 0.015
     - 0.038
   * - TopMetal1
     - 0.0000
     - 0.0034
     - 0.0000
     - 0.0028
   * - TopVia2
     - 
     - 0.0022
     - 
     - 0.0019
   * - TopMetal2
     - 
     - 0.0000
     - 
     - 0.0000

The 2.1 figures come from ``make current-density-2.1`` on the whole sign-offs ``rcf_slice-2.1`` and ``beckum_rcf-2.1`` of the released 2.1 layouts on the development build (*Release 2.1 implementation*, slice 4 and top 10).

No layer of either level comes within a factor of four of its limit. Metal3 appears only as via metal and carries no segment of its own.

Clocks
------

.. list-table:: Clock ports, with insertion delays of the third pass (project checks)
   :header-rows: 1

   * - Port
     - Mode
     - Period (ns)
     - Source required
     - Insertion to the registers, slow corner (ns)
   * - ``cclk``
     - ``func``
     - 8.474
     - Chip clock generator, 118 MHz.
     - 2.259 to 2.834, slice registers included
   * - ``c2clk``
     - ``func``
     - 16.948
     - ``cclk`` divided by two in the same generator, rising edges aligned with ``cclk`` at the ports.
     - 2.874 to 2.896
   * - ``rclk0``, ``rclk1``
     - ``func``
     - 8.474
     - Forwarded by the pin-electronics block with the responses of the west and the south arm. Same frequency as ``cclk``, any phase.
     - 1.389 to 1.612 (``rclk0``), 2.001 to 2.897 (``rclk1``)
   * - ``hclk``
     - ``func``
     - 10.0
     - Host link clock, asynchronous to the others.
     - 2.870 to 2.906
   * - ``tclk``
     - ``shift``
     - 40.0
     - Tester, 25 MHz. Used on every register while ``scan_mode`` is 1.
     - not measured

Insertion delays are those of the third pass's project clock tree check, from the port to the earliest and the latest register. ``tclk`` passes the same clock muxes and trees as the functional clocks, and the check does not measure it separately.

The constraints put ``cclk`` and ``c2clk`` edge-aligned at the ports with 50 ps of hold uncertainty, so skew between the two ports at the chip level comes out of that. ``rclk0``, ``rclk1`` and ``hclk`` are asynchronous inside the block. Each crossing goes through a synchronizer, a Gray-coded pointer or a handshake and is bounded by 8.0 ns without clock latency.

In ``shift`` the top brings ``tclk`` to each slice's ``cclk`` and ``rclk`` pins through different trees. The slices are built for up to 2.0 ns between their two pins, and the top keeps that budget itself (1.597 ns worst, section Hand-off figures). The chip has nothing to add for it.

All clocks must run while a reset is asserted, because each reset is released through synchronizers. A core reset needs ``cclk``, ``c2clk``, ``rclk0``, ``rclk1`` and ``hclk``, and a host reset needs ``hclk`` and ``cclk``.

Elastic buffer levels
~~~~~~~~~~~~~~~~~~~~~

Release 2.2 and Beckum-RCF 1K take ``FILL_LEVEL`` 2 to 4 and take a write outside that range as its nearer end (*Beckum-RCF interface*, section Responses and alignment). Releases 1.0, 1.1, 2.0 and 2.1 keep their layouts and take any value of the field, as do the 2.2 layouts handed off at commit de70dfb, so on them software must write 2 to 4 only. At 5 a first synchronizer stage that samples late fills all eight entries, at 6 an entry can be written again as it is read, and at 7 it is written again before it is read. Software can tell the layouts apart by writing 7 and reading it back, which gives 4 where the range is made and 7 where it is not, since the 2.2 IDs are the same on both 2.2 layouts.

The bench run ``fill_phase`` gives these smallest margins over the ``rclk`` phase, in 0.25 ns steps with ideal clocks, on the sources of 2.1 and 1.0 (run record *FILL_LEVEL against rclk phase*). Releases 2.0 and 1.1 have the buffer and the ``CTRL`` field of 2.1 and 1.0 at the same periods, and the run was not made on their sources. A level passes when every read finds its entry written two periods or more before it and not written again within one period and 2 ns after it.

.. list-table:: Smallest margins of the elastic buffer, written before the read / written again after it (ns)
   :header-rows: 1

   * - ``FILL_LEVEL``
     - 2.1, 7.5 ns
     - 1.0, 8.474 ns
     - Safe
   * - 2
     - 22.750 / 30.000
     - 25.659 / 33.909
     - yes
   * - 3
     - 30.250 / 22.500
     - 34.133 / 25.435
     - yes
   * - 4
     - 37.750 / 15.000
     - 42.607 / 16.961
     - yes
   * - 5
     - 45.250 / 7.500
     - 51.081 / 8.487
     - no, one period or less after a read at phases of 0 to 1.75 ns
   * - 6
     - 52.750 / 0.000
     - 59.555 / 0.013
     - no
   * - 7
     - 0.250 / 52.500
     - 0.237 / 59.331
     - no

The 2.2 and 1K sources give the 2.1 and 1.0 figures at levels 2 to 4. Levels 0 and 1 pass in simulation, where the read side starts on a synchronized fill of one or more, but they are outside the interface's range and are not a safe setting.

Resets
------

.. list-table:: Reset ports
   :header-rows: 1

   * - Port
     - Clears
     - Minimum assertion
   * - ``core_rst_n``
     - ``cclk``, ``c2clk``, ``rclk0`` and ``rclk1`` logic, slices, top registers, fail log
     - 120 ns
   * - ``host_rst_n``
     - Host link, fail log, host access in flight
     - 120 ns

Both are active low, asserted asynchronously and released inside the block. Either may be asserted alone, in any order and at any time. The other, running domain sees a reset through two synchronizer stages and a flush register, so it is flushed within 3 cycles of the port edge (25.4 ns on ``cclk``, 30 ns on ``hclk``). Its release takes the same 3 edges. The 120 ns minimum covers both domains. The effect of each reset alone is given in *Beckum-RCF interface*, section Resets. The first transfer after a reset may be offered in the first cycle in which ``exp_ready`` or ``host_req_ready`` is high.

In ``func`` the reset ports are bounded by 8.0 ns without clock latency and have no hold check. The chip must keep that bound in its own constraints, because the timing models carry the insertion delay inside their arcs and cannot hold it (section Model validation).

``scan_mode`` selects ``tclk`` through plain clock multiplexers, which can pass a short pulse while they switch. It may therefore change only while both resets are asserted.

Port timing
-----------

The budgets are those of the block's constraints. They count from the mean arrival of the clock at the block's registers, except the responses, which count from the arm's ``rclk`` pin. In the standalone constraints of the hand-off each budget is written as a number against a named register clock pin of that corner. Port registers lie within 300 ps of their domain's mean arrival.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay, min and max (ns)
     - Output delay, min and max (ns)
     - Load
   * - ``exp_data``, ``exp_valid``
     - ``c2clk``
     - 0.6, 7.6
     -
     -
   * - ``exp_ready``
     - ``c2clk``
     -
     - 0.0, 7.6
     - 10 fF
   * - ``pf_fail``
     - ``cclk``
     -
     - 0.0, 4.2
     - 10 fF
   * - ``host_req_data``, ``host_req_valid``, ``host_rsp_ready``
     - ``hclk``
     - 0.0, 5.0
     -
     -
   * - ``host_req_ready``, ``host_rsp_data``, ``host_rsp_valid``
     - ``hclk``
     -
     - 0.0, 5.0
     - 40 fF
   * - ``rsp0``, ``rsp1``
     - ``rclk0``
     - 1.0, 3.0 after ``rclk0`` at its pin
     -
     -
   * - ``rsp2``, ``rsp3``
     - ``rclk1``
     - 1.0, 3.0 after ``rclk1`` at its pin
     -
     -
   * - ``scan_in``, ``scan_out``
     - ``cclk``
     - 0.0, 5.0
     - 0.0, 5.0
     - 10 fF
   * - ``core_rst_n``, ``host_rst_n``
     - none
     - 8.0 at most, without clock latency
     -
     -

In ``shift`` ``tclk`` is the only clock. All inputs except the clocks and ``scan_mode``, the resets included, have an input delay of 0.0 to 10.0 ns and every output an output delay of 0.0 to 10.0 ns, both from ``tclk``'s mean arrival. Inputs are timed as driven by ``sg13g2_buf_4`` in both modes. The response window is measured at the notch pins, so the chip's routes of an arm's responses and of its ``rclk`` must keep the responses 1.0 to 3.0 ns behind the clock there. The scan ports carry nothing in ``func`` and are timed there only so that no port is left untimed. ``scan_en`` and ``scan_mode`` are static in ``func``.

``pf_fail`` flags of half 0 of an expect word leave 5 ``cclk`` cycles after the ``c2clk`` edge that accepted the word, and those of half 1 after 6 cycles. After every core reset the test program must align each slice's response delay before the first real pattern, as given in *Beckum-RCF interface*, section Responses and alignment.

Hand-off figures
----------------

All figures are from the third-pass layouts. Slack per mode and corner comes from the flow's final timing stage, which is the sign-off's analysis and gives the same worst setup and hold as the whole sign-offs.

.. list-table:: Hold cells against the 8% limit (third pass, project checks)
   :header-rows: 1

   * - Level
     - Hold cells
     - Area (um2)
     - Standard-cell area (um2)
     - Share
   * - ``rcf_slice``
     - 135
     - 1,647
     - 341,764
     - 0.48%
   * - ``beckum_rcf``, own logic
     - 879
     - 12,568
     - 282,645
     - 4.45%
   * - Block, four slices and the top
     - 1,419
     - 19,156
     - 1,649,701
     - 1.16%

.. list-table:: Worst hold slack in ns (third pass, whole sign-off for each level and project checks for flat timing)
   :header-rows: 1

   * - Level
     - ``func`` slow
     - ``func`` typical
     - ``func`` fast
     - ``shift`` slow
     - ``shift`` typical
     - ``shift`` fast
   * - ``rcf_slice``
     - 0.2850
     - 0.1745
     - 0.0803
     - 0.2575
     - 0.1567
     - 0.0680
   * - ``beckum_rcf``, slices as models
     - 0.3314
     - 0.1972
     - 0.1090
     - 0.3314
     - 0.1741
     - 0.0238
   * - Flat across both levels
     - 0.323
     - 0.179
     - 0.076
     - 0.323
     - 0.175
     - 0.025

Worst setup slack at the slow corner in ``func`` is 0.829 ns in the slice and 0.364 ns at the top, and the flat timing meets setup in both modes at every corner (third pass, whole sign-off and project checks).

.. list-table:: Static IR drop at the sustained workload's power, typical corner (third pass, whole sign-off)
   :header-rows: 1

   * - Level
     - VDD
     - VSS
     - Limit
   * - ``rcf_slice``
     - 0.1755%
     - 0.1387%
     - 1.5%
   * - ``beckum_rcf``
     - 0.519%
     - 0.517%
     - 1.5%
   * - Both levels, worst rails added
     - 0.69%
     -
     - 3%

.. list-table:: Power on the sustained workload, typical corner (third pass, whole sign-off)
   :header-rows: 1

   * - Level
     - Power (mW)
     - Note
   * - ``rcf_slice``
     - 12.59
     - Its two SRAMs included.
   * - ``beckum_rcf``
     - 62.44
     - The whole block. 50.38 mW of it is in the macros, the four slices and the two log SRAMs.

The SRAM power rests on the kit's SRAM model, so every power figure here is an estimate. At 1.2 V the block draws about 52 mA on the workload.

.. list-table:: Clock trees at the slow corner against their targets (third pass, project checks unless named)
   :header-rows: 1

   * - Item
     - Target
     - Measured
   * - Insertion from a block port
     - 5.1 ns
     - 2.906 ns worst (``hclk``), ``cclk`` 2.834 ns
   * - Insertion from a slice pin
     - 2.7 ns
     - ``cclk`` 1.190 ns, ``rclk`` 0.568 ns
   * - ``cclk`` skew across the block, slices included
     - 0.8 ns
     - 0.575 ns
   * - Skew of a domain within a slice
     - 0.5 ns
     - ``cclk`` 0.124 ns, ``rclk`` 0.009 ns
   * - Skew of the top's other domains
     - none
     - ``c2clk`` 0.022 ns, ``hclk`` 0.036 ns, ``rclk0`` 0.223 ns, ``rclk1`` 0.895 ns
   * - ``tclk`` between a slice's ``rclk`` and ``cclk`` pins in ``shift``
     - 2.0 ns
     - 1.597 ns (slice 1), flat timing
   * - Port registers from their domain's mean arrival, ``func``
     - 300 ps
     - ``cclk`` 0.090 ns, ``hclk`` 0.018 ns, ``c2clk`` 0.012 ns (whole sign-off)
   * - Port registers from ``tclk``'s mean arrival, ``shift``
     - 1.2 ns
     - 1.158 ns (whole sign-off)

.. list-table:: Cells and area (third pass, whole sign-off and project checks)
   :header-rows: 1

   * - Count
     - ``rcf_slice``
     - ``beckum_rcf``, own logic
     - Block
   * - Placed cells without fill and taps
     - 20,922
     - 11,960
     - 95,648
   * - Logic cells, by the sign-off
     - 16,195
     - 6,686
     - 71,466
   * - SRAMs
     - 2
     - 2
     - 10
   * - Standard-cell area (um2)
     - 341,764
     - 282,645
     - 1,649,701
   * - Utilization, cells and SRAMs over the core
     - 52.23%
     - 53.60%
     -

The placed counts include the port buffers, the slices' pin diodes, the clock trees and the repair and hold buffers. The top's utilization leaves the slice outlines out of its core.

Hand-off views
--------------

``make handoff`` builds the views of each level from its routed layout into ``build/handoff/beckum_rcf/`` and ``build/handoff/rcf_slice/``, and writes the report of every check of them to ``build/handoff/checks/``. ``make signoff`` runs it after both sign-offs and the project's checks. The figures in this section are those of the hand-off checks on the third-pass layouts, where every check passed.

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
     - The flow's final extraction, copied as it is
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``, for modes ``func`` and ``shift`` at each corner
     - The committed constraints, resolved on the routed netlist
   * - Pin order
     - ``LEVEL_pins.txt``
     - The committed pin table of the floorplan, copied unchanged

The three SPEF files of a level hold one extraction with the kit's rules and differ only in their capacitance unit line (1.12, 1 and 0.88 pF), which scales the wire capacitance by corner as the sign-off does. A tool that reads them must honour that line.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The committed constraints take their port budgets from the sign-off's procedure ``at_mean_arrival``, which measures the mean clock arrival of the routed layout. For the hand-off we read them in OpenSTA on the routed netlist and SPEF of one corner, with the clock tree marked as built and the clocks propagated, and write them back with ``write_sdc``. Each budget is then a plain number against a named reference pin. The driving cells are written without a library name, so that any Liberty of the corner serves.

There is one file for each mode and corner, because the sign-off reads the constraints one corner at a time and the slice's ``rclk_rst_n`` budget counts from the mean ``rclk`` arrival, which differs between corners. The reference pin can also differ between corners, since it is the register nearest the mean at that corner.

Every file is checked as follows:

* Every line is a constraint command, with no ``source``, no variable and no computed value.
* Every ``-reference_pin`` names an instance of the routed netlist and a pin that the instance connects.
* The file is read back in OpenSTA on the routed netlist (the top with the slice's Liberty), and any warning or error fails it.

.. list-table:: Standalone constraints (third pass, hand-off checks)
   :header-rows: 1

   * - Level
     - Mode
     - Commands in each file
     - Reference pins
     - Clocks read back
   * - ``rcf_slice``
     - ``func``
     - 353
     - 1
     - 2
   * - ``rcf_slice``
     - ``shift``
     - 348
     - 1
     - 1
   * - ``beckum_rcf``
     - ``func``
     - 1,019
     - 3 (``c2clk``, ``cclk``, ``hclk``)
     - 5
   * - ``beckum_rcf``
     - ``shift``
     - 1,002
     - 1
     - 1

All twelve files passed, for two levels, two modes and three corners.

Timing models
~~~~~~~~~~~~~

Each corner's model is written in a session of its own, because with several corners loaded the fast model takes the slow clock-to-output delays. It is written from that corner's standalone ``func`` constraints with two changes:

* The ``set_driving_cell`` lines are left out, since a driving cell would count into every arc of the model.
* The case analysis on ``scan_en`` is left out, so that the slice's model also has the arcs of ``scan_en`` and of the chains that the top's ``shift`` mode times. ``scan_mode`` stays at 0, so the top's model covers ``func`` only.

The models carry no derate. A model is timed with the chip's derates, like any other cell.

A check reads the models of every corner and fails unless each port has the arcs of its kind: insertion delays at a clock pin, setup and hold at an input, and a clock-to-output arc at an output.

.. list-table:: Arcs of every port (third pass, hand-off checks)
   :header-rows: 1

   * - Level
     - Ports
     - Clocks
     - Inputs
     - Outputs
     - Listed exceptions
   * - ``rcf_slice``
     - 115
     - 2
     - 70
     - 43
     - none
   * - ``beckum_rcf``
     - 336
     - 5
     - 252
     - 75
     - ``tclk`` and ``scan_mode`` without arcs (``shift`` only), ``host_req_data[27:26]`` without arcs (unread), ``core_rst_n`` and ``host_rst_n`` with setup arcs only

Model validation
~~~~~~~~~~~~~~~~

Each model is compared with timing of the layout that it stands for. For every boundary pin we take the worst setup slack and the worst hold slack of the paths through it, and the check fails when the two sides differ by more than the rule allows, or when only one side times a pin.

* The slice's model is timed inside the routed top with the top's standalone constraints, against flat timing of the same top with the slice's netlist and SPEF under each of the four instances. Both modes and all three corners are compared, at all four instances.
* The top's model is timed as the only cell of a netlist with the top's ports, against the top's own routed netlist and SPEF with the slice's Liberty views. Both sides read the top's standalone ``func`` constraints of the corner, without the case analysis on ``scan_en`` and with the reference pins taken out, since those pins lie inside the layout.

The rule weighs an error by the harm it can do. A model may be optimistic by up to 30 ps plus 2% of the layout's slack, because an optimistic model can hide a miss only where the slack is small, and 30 ps stays under the 50 ps hold uncertainty. It may be pessimistic by up to 0.1 ns, which costs the chip only margin. A difference in the tables is the model's slack less the layout's, so a negative one is pessimistic.

.. list-table:: ``rcf_slice`` model inside the top against flat timing (third pass, hand-off checks)
   :header-rows: 1

   * - Mode
     - Corner
     - Paths compared
     - Largest difference (ns)
     - At
   * - ``func``
     - slow
     - 896
     - -0.003
     - ``u_slice2/reg_rdata[3]`` setup
   * - ``func``
     - typical
     - 896
     - -0.004
     - ``u_slice3/reg_addr[9]`` setup
   * - ``func``
     - fast
     - 896
     - +0.003
     - ``u_slice2/reg_rdata[5]`` hold
   * - ``shift``
     - slow
     - 904
     - -0.005
     - ``u_slice2/scan_en`` setup
   * - ``shift``
     - typical
     - 904
     - -0.004
     - ``u_slice1/scan_en`` setup
   * - ``shift``
     - fast
     - 904
     - -0.005
     - ``u_slice1/scan_en`` setup

The four slices' ``scan_en`` pins are untimed on both sides in ``func``, where the top holds ``scan_en`` at 0.

.. list-table:: ``beckum_rcf`` model against the top's own timing at its ports (third pass, hand-off checks)
   :header-rows: 1

   * - Mode
     - Corner
     - Paths compared
     - Largest difference (ns)
     - At
   * - ``func``
     - slow
     - 648
     - -0.066
     - ``rsp0[11]`` setup
   * - ``func``
     - typical
     - 648
     - -0.055
     - ``rsp0[11]`` setup
   * - ``func``
     - fast
     - 648
     - -0.041
     - ``rsp0[11]`` setup

The top's largest differences are at the west arm's response ports. These run straight across the strip into slice pins, whose arcs depend on the slew there, and the model reads up to 66 ps from the layout on them. It is pessimistic in setup, and where it is optimistic in hold these paths have about 5 ns in hand. The two resets are not compared, because their bound ignores clock latency, which no Liberty arc can hold. ``scan_en``, ``scan_mode`` and ``host_req_data[27:26]`` are untimed on both sides, since the ``func`` constraints set no delay on them.

Abstract and GDS
~~~~~~~~~~~~~~~~

The abstract is written on the routed database with every used layer closed over the die and the pins left open. The outline script then cuts each closing obstruction into the rectangles of the die polygon and adds the polygon on the OVERLAP layer. A check compares the result with the routed DEF and netlist and fails unless the size is the die's bounding box, the OVERLAP polygon is the die polygon, no obstruction or pin shape leaves the outline, every port is a pin of the same direction, and every connected pin has its antenna figures.

A second check reads each GDS against its routed DEF. It fails unless there is one top cell of the level's name over the die, and every master that the DEF places has a cell with shapes, placed as often as in the DEF.

.. list-table:: Abstract and GDS (third pass, hand-off checks)
   :header-rows: 1

   * - Item
     - ``rcf_slice``
     - ``beckum_rcf``
   * - Size (um)
     - 1,630.08 x 767.34, 4 corners
     - 4,299.34 x 4,109.88, 6 corners
   * - Obstruction rectangles, outside the outline
     - 6, none
     - 22, none
   * - Signal pins, with antenna figures
     - 115, 115
     - 336, 334 (``host_req_data[27:26]`` connect to nothing)
   * - Supply pins
     - 2
     - 2
   * - Macros placed in the GDS
     - 2 SRAMs
     - 2 log SRAMs, 4 slices
   * - DEF masters and instances, all found in the GDS
     - 56 masters, 69,840 instances
     - 62 masters, 40,836 instances

Not checked
~~~~~~~~~~~

* Metal density. The block carries no fill, and neither the sign-off nor the hand-off checks judge density. It is left to the chip's fill and the chip's DRC.
* DRC and LVS inside the SRAM macros, which both treat as a black box. The block's DRC and LVS otherwise pass on both levels.
* A timing model of the top's ``shift`` mode. The chip times ``shift`` with the netlist, the SPEF and the ``shift`` constraints, and with the slice's views under the four instances.
* Whether a chip router can reach the TopMetal2 supply straps, which are pins under a TopMetal2 obstruction that covers the whole outline.
* The antenna figures of the abstract against the GDS.
* Drivers and loads other than the constraints' ``sg13g2_buf_4`` and output loads, which lie inside the models' tables but were not compared.

Scan
----

There are 8 chains, ``scan_in[k]`` to ``scan_out[k]``, with 14,194 scan flops in all (third pass, project checks), about 1,775 a chain. They shift on ``tclk`` with ``scan_en`` and ``scan_mode`` high, and capture cycles also run on ``tclk``. The chain order is set in the layout and is delivered with the netlist.

Release 1.1
-----------

Release 1.1 adds the pass/fail enables ``PF_ENABLE0`` and ``PF_ENABLE1`` to the top (*Beckum-RCF interface*, section Pass/fail) as a functional ECO on the routed 1.0 top. The slice is not rebuilt. The top keeps its module name ``beckum_rcf``, its ports, pins and outline, and the constraints of release 1.0, so the chip sees the same boundary as before.

``make handoff`` builds the views of every release. The 1.1 top has the key ``beckum_rcf_1_1``. Its views are built from ``build/beckum_rcf_1_1/`` into ``build/handoff/beckum_rcf_1_1/``, with the same file names as the 1.0 top's views (``beckum_rcf.lef``, ``beckum_rcf_slow.lib`` and so on), so that one folder can replace the other. ``HANDOFF_LEVELS`` selects the keys:

* ``make handoff`` builds ``rcf_slice``, ``beckum_rcf`` and ``beckum_rcf_1_1``.
* ``make handoff HANDOFF_LEVELS="rcf_slice beckum_rcf"`` builds release 1.0 alone.
* ``make handoff-beckum_rcf_1_1`` builds release 1.1, together with the 1.0 views that its checks compare with.

.. list-table:: Views of release 1.1 against release 1.0
   :header-rows: 1

   * - View
     - In release 1.1
   * - GDS
     - New, since the ECO changes the top's cells and wires. The four slices in it are the 1.0 slice's GDS (checked).
   * - LEF
     - Same pins, with the same names, directions, layers and shapes, and the same outline (checked). The antenna figures can differ at the pins whose nets the ECO changed. The supply pins come first in the file, because the 1.1 abstract is written from the routed DEF.
   * - Liberty
     - New models of the 1.1 top at the three corners.
   * - Verilog, SPEF
     - New netlists and parasitics of the 1.1 top.
   * - SDC
     - Written anew from the unchanged constraints. A reference pin can name another register where the ECO moves the mean clock arrival.
   * - Pin order
     - The same table, ``flow/beckum_rcf/pins.txt``.
   * - Slice views
     - The same files. ``build/handoff/rcf_slice/`` serves both releases and is neither rebuilt nor copied for 1.1.

The ECO leaves its routed DEF but no database of the router. We read the DEF into a database under the top's name, and the 1.0 view script writes the models and the abstract from it with the top's settings.

Every check of the 1.0 top runs on the 1.1 views, and the slice's model is compared again with flat timing inside the 1.1 top. One more check compares release 1.1 with release 1.0 and fails unless:

* every pin of the 1.0 abstract is in the 1.1 abstract with the same direction, use, layers and shapes, and there is no other pin,
* the macro name, size and outline polygon are the same,
* the four slices are placed where the 1.0 DEF places them, with the same orientation,
* the slice cell in the 1.1 GDS has the shapes and placements of the 1.0 slice's GDS,
* the slice's hand-off files equal the slice layout files that the 1.1 checks read.

Its report is ``build/handoff/checks/beckum_rcf_1_1/release.txt``. It refuses an abstract with one pin moved (*Bad inputs of the project's checks*).

.. list-table:: Checks of the 1.1 views (hand-off run on the ECO's layout)
   :header-rows: 1

   * - Check
     - Result
   * - Top model against the top's own timing, ``func``, slow / typical / fast
     - 648 paths each; largest difference -0.066 / -0.055 / -0.041 ns, at ``rsp0[11]`` setup (pessimistic), as in 1.0
   * - Slice model inside the 1.1 top against flat timing
     - 896 paths in ``func`` and 904 in ``shift`` a corner, within 5 ps
   * - Standalone constraints read back
     - 5 clocks on 336 ports in ``func``, 1 in ``shift``, at every corner
   * - Abstract
     - 336 signal pins and 2 supply pins, 334 with antenna figures (``host_req_data[27:26]`` are open in the netlist)
   * - GDS against the DEF
     - 63 masters, 40,907 instances, the four slices placed
   * - 1.1 keeps 1.0
     - pins, outline, slice placements, slice GDS and slice views the same

The reference pin of a standalone constraint file can be a new register, for example ``u_top_regs.pf_enable[26]`` in ``func`` at the fast corner, because the ECO moves the mean clock arrival. The budgets are unchanged.

Chip integration sees these differences in 1.1:

* ``pf_fail[n]`` stays low for a pin whose bit in ``PF_ENABLE1`` or ``PF_ENABLE0`` is 0. Both registers reset to 0xFFFF, so a chip that never writes them sees the behaviour of release 1.0.
* ``ID`` reads 0xBEC2.
* The top's timing models are new. Section *Timing models across releases* compares them with 1.0's arc by arc at the ports. Inside the block, the worst setup slack fell from +0.364 to +0.234 ns and the worst hold rose from +0.024 to +0.059 ns (whole sign-offs, run record *Release 1.1 ECO of the top*).
* Static IR drop is 0.52% at the top, 0.69% with the slice's, as in 1.0. The ``cclk`` insertion from the block port is 3.22 ns against 2.83 ns in 1.0, under the 5.1 ns limit, and the skew across the block 0.609 ns against 0.575 ns (project's clock tree check on the ECO's layout).
* The chains are 4 or 5 flops longer, 14,231 scan flops in all, since the 37 new registers joined the top's share of them. The chain order is delivered with the 1.1 netlist.

Release 2.0
-----------

Release 2.0 is the speed grade of 1.1 at 133 MHz. Both levels are implemented anew from the 1.1 RTL at 7.5 ns, on the 1.0 floorplans (*Release 2.0 implementation*). Chip integration puts it where 1.1 sits.

What stays as in 1.1:

* The top's module name ``beckum_rcf``, its ports, pins, pin order and outline, and the slice's pins, pin order and outline (checked against the 1.1 and 1.0 abstracts, below).
* The function, the latency of 5 and 6 cycles and the registers, with ``ID`` at 0xBEC2. A speed grade is the same part.
* The board's port budgets (responses 1.0 to 3.0 ns after ``rclk``, expect 7.6 ns, pass/fail 4.2 ns, host link 5.0 ns), the ``shift`` constraints and the minimum reset lengths of 120 ns.

What changes:

.. list-table:: Release 2.0 against 1.1 at the block's boundary
   :header-rows: 1

   * - Item
     - 1.1
     - 2.0
   * - ``cclk``, ``rclk0``, ``rclk1`` period
     - 8.474 ns
     - 7.5 ns
   * - ``c2clk`` period
     - 16.948 ns
     - 15.0 ns, ``cclk`` divided by two, edge-aligned
   * - Reset ports and every crossing, bound without clock latency
     - 8.0 ns
     - 7.0 ns, and ``cclk`` to ``rclk0``/``rclk1`` is bounded too
   * - ``scan_in``, ``scan_out`` in ``func``
     - 5.0 ns outside
     - 0.1 ns outside: the chip holds ``scan_in`` in ``func`` and samples no ``scan_out``
   * - ``cclk`` insertion from the port to the latest register, slow corner
     - 3.22 ns
     - 3.44 ns (project's clock tree check)
   * - Timing models
     - 1.1 models
     - new models at the three corners (section *Timing models across releases*)
   * - Power on the sustained workload, typical corner
     - 62.87 mW at 118 MHz (estimate)
     - 71.11 mW at 133 MHz (estimate, whole sign-off of the 2.0 top)

The chip must therefore time the block with the 2.0 models and constraints, keep the 7.0 ns bound on the reset ports in its own constraints, and supply ``cclk`` and ``c2clk`` at the 2.0 periods with the same edge alignment. ``make handoff`` builds the 2.0 views into ``build/handoff/rcf_slice_2_0/`` and ``build/handoff/beckum_rcf_2_0/``, under the same file names as the 1.0 and 1.1 views, and checks each one as it checks theirs. One more check holds the 2.0 top's abstract to the 1.1 top's pins, pin table and outline, and the 2.0 slice's to the 1.0 slice's (``build/handoff/checks/KEY/release.txt``).

Release 2.1
-----------

Release 2.1 is a lower-power implementation of both levels with the function, pins, pin order, outlines and periods of 2.0, so the chip takes it where 2.0 sits, with its own models and constraints (*Release 2.1 implementation*). Both 2.1 levels are signed off (``SIGNOFF PASS rcf_slice-2.1`` and ``beckum_rcf-2.1``).

What stays as in 2.0:

* The module names, ports, pins, pin order and outlines of both levels, held to 2.0's by a check of each 2.1 abstract (``build/handoff/checks/KEY/release.txt``).
* The function, the latency of 5 and 6 cycles and the registers, with ``ID`` at 0xBEC2. The 1.1 testbench passes on the 2.1 sources at 7.5 ns.
* The periods (``cclk``, ``rclk0``, ``rclk1`` at 7.5 ns, ``c2clk`` at 15.0 ns) and every constraint: the 2.1 constraint files are 2.0's.

What changes:

.. list-table:: Release 2.1 against 2.0 at the block's boundary
   :header-rows: 1

   * - Item
     - 2.0
     - 2.1
   * - Power on the testbench's workload, typical corner
     - 14.39 mW a slice, 71.11 mW for the block
     - 10.27 mW a slice and 54.26 mW for the block (whole sign-offs; *Power of release 2.1*)
   * - Clock gates
     - 8 a slice, 32 at the top
     - 21 a slice, 37 at the top; the compactor map, chain masks and register bridge bus registers are clocked only when written, and every gate opens on ``scan_en``
   * - Spare cells
     - none
     - 26 groups a slice (416 cells, 5,755 um2) and 49 at the top (564 cells, 6,895 um2), every input tied low, outputs open, not on a scan chain or clock tree (specification, section *Spare cells*)
   * - Timing models
     - 
     - the same 685 arcs at the top and 236 at the slice, with new values (section Timing models across releases)
   * - Antenna values of the slice's clock pins in its abstract
     - no diode area on ``rclk`` or ``cclk``: each pin's diode sat behind its tree's first buffer, and the pins reached 1.45 and 1.93 um2 of gate
     - ``rclk`` and ``cclk`` carry ``ANTENNADIFFAREA 2.0154``: the slice's port diodes stay on the pins after its tree is built, so a top's long wire into them is protected

A metal-only change can now use the spare groups: each is a set of cells in one place with its own tie cells, named ``spare_G_I_cell``, and ``scripts/spare_cells.tcl`` lists them from any layout of the level. ``make handoff`` builds the 2.1 views into ``build/handoff/rcf_slice_2_1/`` and ``build/handoff/beckum_rcf_2_1/`` under the same file names as those of earlier releases, and checks each one as it checks theirs. On the layouts described here every view check passed, both boundary checks included.

Release 2.2
-----------

Release 2.2 is the routed 2.1 slice and top changed in their metal and via layers on the 2.1 spare cells, so the chip takes it where 2.1 sits and keeps 2.1's base masks (specification, section *Release 2.2 ECO*). Release 2.2 is released at commit de70dfb: its release run of all nine configurations on a clean checkout gave ``SIGNOFF PASS`` for each, ``rcf_slice-2.2`` and ``beckum_rcf-2.2`` included, and passed every project check and hand-off view check (README, section Status).

What stays as in 2.1:

* Every layer below Metal1, the wells, active, poly, implants and contacts included, and every cell with its place, master and orientation. The project's mask list compares each 2.2 GDS with 2.1's layer by layer over the whole hierarchy and fails on any difference in those layers.
* The module names, ports, pins, pin order and outlines of both levels, held to 2.1's by a check of each 2.2 abstract (``build/handoff/checks/KEY/release.txt``).
* The function apart from the items below, the latency of 5 and 6 cycles, the periods (``cclk``, ``rclk0``, ``rclk1`` at 7.5 ns, ``c2clk`` at 15.0 ns) and the constraints: the 2.2 constraint files are 2.1's.
* The supply grid and the power: 10.35 mW a slice and 54.59 mW for the block on the testbench's workload (2.1: 10.27 and 54.26 mW), within the 2.1 goals.

What changes:

.. list-table:: Release 2.2 against 2.1 at the block's boundary
   :header-rows: 1

   * - Item
     - 2.1
     - 2.2
   * - Masks
     - 
     - eight new masks: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3 and Via4; Metal1 and the top metals keep their 2.1 masks (``reports/mask_list.rpt`` of each 2.2 level, from ``make mask-list-2.2``)
   * - Registers
     - slice address 0x003 reads 0
     - ``PIN_FAIL`` at slice address 0x003 (*Beckum-RCF interface*)
   * - ``ID``
     - slice 0x5C81, top 0xBEC2
     - slice 0x5C82, top 0xBEC3
   * - Timing models
     - 236 arcs a slice corner and 685 at the top
     - the 2.1 arcs, with the slice's ``pf_fail`` outputs up to 0.449 ns later from ``cclk`` at the slow corner, and four ``scan_en`` arcs more at the top, its setup and hold against the falling edges of ``rclk0`` and ``rclk1``, since the top's own views of the slices now leave ``scan_en`` free
   * - Scan chains
     - 
     - the eight ``PIN_FAIL`` registers of each slice are on its chains, which hold 1,394 and 1,395 flops (1,391 and 1,390 in 2.1)

The 2.2 top is timed on slice views written from the routed slice's extracted wires, where 2.0 and 2.1 used placement estimates. Its worst ``func`` setup path at the slow corner, into ``rclk0`` at a slice pin, reads +0.141 ns on them against +0.205 ns in 2.1, and flat timing across both 2.2 levels, which reads no view, gives +0.126 ns in ``func``. ``make handoff`` builds the 2.2 views into ``build/handoff/rcf_slice_2_2/`` and ``build/handoff/beckum_rcf_2_2/`` under the same file names as those of earlier releases, and checks each one as it checks theirs.

Release 3.0, Beckum-RCF 1K
--------------------------

Beckum-RCF 1K is a new part, not a replacement of 2.2 in its place. Its bitmaps and fail log are twice as deep, on ten ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` SRAMs, and both levels are built anew at 8.474 ns (118 MHz) on base layers and an outline of their own (specification, section Release 3.0, Beckum-RCF 1K). The figures below are those of the routed 1K levels and their whole sign-offs, ``rcf_slice_1k`` and ``beckum_rcf_1k`` (run record *Release 3.0 closure*). The timing models are those that ``make handoff-1k`` writes.

What stays as in 2.2:

* The module names ``beckum_rcf`` and ``rcf_slice``, the ports with their widths and directions, and the pin order of the 2.2 top (``flow/beckum_rcf/pins.txt``) on the same edges: expect and pass/fail on the north edge, the host link on the east edge, the responses and arm clocks on the two notch faces.
* The L topology, with the notch at the south-west corner for the pin-electronics timing block, the notch left whole and the 15 um strips along its faces.
* The function of 2.2 apart from the depths and the register fields below, ``PF_ENABLE``, ``PIN_FAIL`` and the latency of 5 and 6 cycles included.
* The board's port budgets (responses 1.0 to 3.0 ns after ``rclk``, expect 7.6 ns, pass/fail 4.2 ns, host link 5.0 ns, ``scan_in`` and ``scan_out`` 0.1 ns in ``func``), the ``shift`` constraints and the minimum reset lengths of 120 ns.
* One supply at 1.2 V, with TopMetal2 straps 10 um wide at an 87.36 um pair pitch over the whole outline as the block's supply pins, and 8 scan chains on ``tclk``.

What changes:

.. list-table:: Beckum-RCF 1K against release 2.2 at the block's boundary
   :header-rows: 1

   * - Item
     - 2.2
     - 1K
   * - Outline, bounding rectangle
     - 4,299.34 x 4,109.88 um
     - 4,428.82 x 4,389.60 um (19,440,748 um2, at most 19,800,000 um2)
   * - Notch, from the south-west corner
     - 3,476.64 x 3,297.48 um, 180 um past the west arm
     - 3,326.64 x 3,297.48 um, 30 um past the west arm
   * - Pin places
     - 
     - on the same edges in the same order, moved with the outline: the north edge about 280 um higher, the east edge about 130 um further east, the north notch face unchanged in height and the east notch face 150 um further west. The places come from the 1K layout's pin table
   * - Memories
     - ten ``RM_IHPSG13_2P_512x32_c2_bm_bist``, bitmap of 512 words, log of 512 records
     - ten ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, bitmap of 1,024 words, log of 1,024 records
   * - Register fields
     - ``BM_ADDR`` and the ``BM_CLEAR`` word in 8:0, ``LOG_LEVEL`` in 9:0
     - ``BM_ADDR`` and the ``BM_CLEAR`` word in 9:0, ``LOG_LEVEL`` in 10:0 (*Beckum-RCF interface*, section Release 3.0, Beckum-RCF 1K)
   * - ``ID``
     - slice 0x5C82, top 0xBEC3
     - slice 0x5D80, top 0xBED0
   * - ``cclk``, ``rclk0``, ``rclk1`` period
     - 7.5 ns (133 MHz)
     - 8.474 ns (118 MHz)
   * - ``c2clk`` period
     - 15.0 ns
     - 16.948 ns, ``cclk`` divided by two, edge-aligned
   * - Reset ports and every crossing, bound without clock latency
     - 7.0 ns
     - 7.97 ns
   * - Power
     - 54.59 mW on the testbench's workload at 133 MHz, typical corner
     - 51.28 mW on the testbench's workload at 118 MHz, typical corner, 9.84 mW of it in each slice. Every clocked cell toggles 11% less often at 118 MHz, and the ten SRAMs leak 6.4 uW against 3.2 uW (typical Liberty)

The chip must therefore reserve the larger outline and a notch that reaches 30 um past the west arm instead of 180 um, so the pin-electronics block loses 150 um of notch width along its whole height and gains none. The responses still enter across the notch faces and the block's figures still count at its pins. The chip times the block with the 1K models and constraints, keeps the 7.97 ns bound on the reset ports and supplies ``cclk`` and ``c2clk`` at the 1K periods. Software finds the depth in the ``ID`` registers.

Timing models across releases
-----------------------------

The Liberty models of releases 1.1 and 2.0 are compared with those of release 1.0 at every pin and corner, and those of release 2.1 with 2.0's, which it replaces at the same period. ``make model-compare-1.1`` compares the 1.1 top, ``make model-compare-2.0`` the 2.0 top and slice against 1.0, ``make model-compare-2.1`` the 2.1 top and slice against 2.0, and ``make model-compare`` all three. Each reads the models in ``build/handoff/`` as they stand, fails when one is missing, and writes ``report.txt`` and ``tables.csv`` into ``build/checks/models/KEY/``.

Arcs are paired by pin, related pin, timing type, timing sense, ``when`` and ``sdf_cond``. Each output has two clock-to-output arcs that differ only in ``sdf_cond``: the one with ``sdf_cond`` holds the early times and the other the late ones. Every delay, transition and constraint table of a pair is compared at the 1.0 table's index points. Where the later table has other points, it is interpolated linearly, and extrapolated linearly past its ends. The change of an arc is its largest difference over those points, later release less 1.0. The report lists the ten largest changes of each corner, the largest pin capacitance changes, a summary for each port group and every arc found in one model only.

Release 1.1
~~~~~~~~~~~

The 1.1 models have the same 336 pins and the same 685 arcs as 1.0's at each corner, and no arc was added or removed (run record *Timing models of release 1.1 against 1.0*).

.. list-table:: Largest changes of the 1.1 models against 1.0 (``make model-compare-1.1``)
   :header-rows: 1

   * - Corner
     - Arc
     - 1.0
     - 1.1
     - Change
   * - slow
     - ``cclk`` minimum period
     - 7.368 ns
     - 7.984 ns
     - +0.615 ns
   * - slow
     - ``core_rst_n`` setup to ``rclk1``
     - 3.077 ns
     - 3.371 ns
     - +0.294 ns
   * - slow
     - ``pf_fail[26]`` clock to output
     - 4.671 ns
     - 4.960 ns
     - +0.289 ns
   * - slow
     - ``cclk`` pin capacitance
     - 0.1035 pF
     - 0.2625 pF
     - +0.1590 pF
   * - typical
     - ``core_rst_n`` setup to ``rclk1``
     - 1.777 ns
     - 1.995 ns
     - +0.218 ns
   * - typical
     - ``cclk`` minimum period
     - 4.537 ns
     - 4.748 ns
     - +0.211 ns
   * - typical
     - ``pf_fail[26]`` clock to output
     - 2.567 ns
     - 2.766 ns
     - +0.199 ns
   * - typical
     - ``cclk`` pin capacitance
     - 0.0929 pF
     - 0.2349 pF
     - +0.1420 pF
   * - fast
     - ``core_rst_n`` setup to ``rclk1``
     - 0.969 ns
     - 1.141 ns
     - +0.172 ns
   * - fast
     - ``core_rst_n`` setup to ``hclk``
     - -0.630 ns
     - -0.483 ns
     - +0.147 ns
   * - fast
     - ``pf_fail[26]`` clock to output
     - 1.648 ns
     - 1.790 ns
     - +0.143 ns
   * - fast
     - ``cclk`` pin capacitance
     - 0.0824 pF
     - 0.2074 pF
     - +0.1250 pF

The ECO's router led the ``cclk`` port net 474 um further than in 1.0, which gives the larger pin load and, with a longer root net, up to 0.245 ns more ``cclk`` insertion delay at the slow corner. Every ``cclk`` output therefore leaves later at the slow corner: all 32 ``pf_fail`` bits by 0.20 to 0.29 ns, and ``scan_out`` in ``func`` by up to 0.26 ns. The setup of ``exp_data`` grew by up to 0.117 ns and its hold by at most 0.015 ns, the host link moved by at most 0.055 ns, and the responses by at most 4 ps. The ``cclk`` minimum period follows the worst path through the new logic and stays under the 8.474 ns period.

Chip integration must therefore replace the 1.0 models with the 1.1 models at all three corners and time the chip again with them. In particular:

* The chip's ``cclk`` branch must drive 0.26 pF at the slow corner, and be balanced again so that ``cclk`` and ``c2clk`` stay edge-aligned at the ports.
* The ``cclk`` slew at the port must stay under 2.361 ns at the slow corner, down from 2.491 ns.
* The paths from ``pf_fail`` have up to 0.289 ns less slack than with the 1.0 models.

The reset arcs move the most of any input, but the chip holds the resets to their 8.0 ns bound in its own constraints (section Resets), so they need nothing more. The slice models of 1.1 are the 1.0 files.

Release 2.0
~~~~~~~~~~~

The 2.0 models have the same pins and arcs as 1.0's at each corner, 685 arcs at the top and 236 at the slice, and none was added or removed (``make model-compare-2.0`` on the released 2.0 layouts). Since both levels were implemented anew at 7.5 ns, most arcs moved by more than 10 ps. The largest changes, over each table's points, lie at the tables' far ends (slews of 2.5 ns and loads of 0.3 to 1.2 pF):

.. list-table:: Largest changes of the 2.0 top's models against 1.0 (``make model-compare-2.0``)
   :header-rows: 1

   * - Port group
     - Slow
     - Typical
     - Fast
     - Largest at
   * - expect
     - +5.564
     - +3.588
     - +2.294
     - ``exp_ready`` rise transition at 1.2 pF; its maximum capacitance is now 0.3 pF
   * - pass/fail
     - +0.908
     - +0.570
     - +0.368
     - ``pf_fail[21]`` clock to output
   * - host link
     - +1.319
     - +0.804
     - +0.532
     - ``host_req_ready`` clock to output
   * - responses
     - +0.631
     - -0.385
     - +0.234
     - setup and hold of the ``rsp`` pins against ``rclk``
   * - resets
     - -0.578
     - -0.397
     - -0.316
     - ``host_rst_n`` setup
   * - clocks
     - +2.382
     - +1.341
     - +0.764
     - ``rclk0`` minimum pulse width

Chip integration must therefore time 2.0 with its own models at all three corners, keep the load on ``exp_ready`` under 0.3 pF, and allow for ``pf_fail`` and ``host_req_ready`` leaving up to 0.9 and 1.3 ns later at the slow corner than in 1.0, within their board budgets of 4.2 and 5.0 ns, which the 2.0 sign-off holds. The slice's 2.0 models moved most at its register bus (``reg_rdata`` clock to output 0.95 ns earlier at the slow corner) and at ``scan_en``, which is static in ``func``.

Release 2.1
~~~~~~~~~~~

``make model-compare-2.1`` pairs the arcs of the 2.1 models with those of 2.0 in the same way, with 2.0 as the reference. On the 2.1 layouts described in section Release 2.1, the 2.1 models have the same 685 arcs at the top and 236 at the slice as 2.0's at each corner, with none added or removed. The largest changes at the slow corner, over each table's points:

.. list-table:: Largest changes of the 2.1 models against 2.0 at the slow corner (``make model-compare-2.1``)
   :header-rows: 1

   * - Level
     - Arc
     - 2.0
     - 2.1
   * - top
     - ``pf_fail`` clock to output, falling, largest change over the table (bit 18, at 2.50 ns clock transition and 0.065 pF)
     - 4.096 ns
     - 5.499 ns
   * - top
     - ``host_req_ready`` clock to output, falling (1.26 ns clock transition, 0.023 pF)
     - 6.040 ns
     - 4.657 ns
   * - top
     - ``exp_data`` setup to ``c2clk`` (largest, bit 119)
     - -1.690 ns
     - -0.418 ns
   * - top
     - ``core_rst_n`` setup to ``cclk``
     - -0.991 ns
     - -0.053 ns
   * - top
     - ``rclk0`` minimum period
     - 5.438 ns
     - 6.531 ns
   * - slice
     - ``reg_rvalid`` and ``reg_rdata`` output transition at 0.6 pF
     - 1.879 ns
     - 3.739 ns, with the pin's maximum capacitance down from 0.6 to 0.3 pF
   * - slice
     - ``scan_en`` setup to the falling ``rclk`` edge
     - 1.473 ns
     - 2.803 ns

The 2.1 top's clock tree is later than 2.0's (``cclk`` insertion 3.79 against 3.44 ns at the slow corner), which moves its clock-to-output arcs later and its setup arcs toward zero. The top meets its constraints with these models, so each change stays within the board's budget at the port. The models carry no power: the block's power is in section Release 2.1.
