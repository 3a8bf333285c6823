Beckum-RCF specification
========================

Beckum-RCF is the response compare and fail capture block of a 32-pin scan-test channel ASIC, built on IHP SG13G2 for 118 MHz. Four identical eight-pin slices compare the responses of their pins with the expect stream in every ``cclk`` cycle. A failing compressed output is mapped to its candidate scan chains, and each slice keeps a fail bitmap and a fail counter for every chain. The top splits the half-rate expect stream, decodes the configuration packets that ride in it, drives the 32 pass/fail flags and logs fail records, which the host reads on its own clock.

The ports, registers and visible behaviour are specified in the note *Beckum-RCF interface*. This document covers how the block is built and the sizes and margins behind the floorplan. A measured figure names the run record in ``runs/`` that it comes from, by title. Figures from before the first runs are marked as estimates and are kept only where no run has measured them.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells, first synthesis (plan)
     - Registers
     - Macros
   * - slice
     - ``rcf_slice``
     - ``u_slice0`` to ``u_slice3``
     - 17,342 (17,000)
     - 2,781
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - top
     - ``beckum_rcf``
     -
     - 7,157 of its own (11,000)
     - 3,053
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 4 x ``rcf_slice``

Cell and register counts are those of *First synthesis and slice sizing*, at the slow corner. The slice is hardened once and placed four times. It is instantiated with no parameter override, so its only sizing parameter, ``CANDIDATES`` (candidate chains per pin, 4 to 8 accepted), is set in its own package. We keep it at 8. Each candidate slot costs about 1,100 cells, and a private synthesis at 4 gave 12,897 cells (same record). A slice always has 64 chains, one bit each across its two 32-bit bitmap memories.

The timed modes are ``func`` and ``shift``. In ``shift`` every clock is ``tclk``.

Operation
---------

The tester sends one 144-bit expect word per ``c2clk`` cycle. Each word holds two halves of 72 bits, one for each ``cclk`` cycle, with a two-bit expect code per pin and an eight-bit control field. The control field marks shift and compare halves, the pattern start and end, and carries three bits of the narrow packet stream. Configuration therefore travels beside the expects and never takes a compare slot. ``exp_ready`` stays high while the core is out of reset, because the compare path never stalls.

In each slice the responses cross from the arm's ``rclk`` into ``cclk`` through an elastic buffer and a programmable delay. The compare stage checks each pin's two comparator bits against its code and registers the fail flags. These flags go to the top for ``pf_fail`` and the fail records. The chain map turns the failing pins of a compared half into a 64-bit hit vector, less the chains masked for the pattern. Each hit chain's counter is incremented, and its bit is set in the bitmap word of the half's cell position.

At the top the record arbiter takes one record per ``cclk`` cycle from the five record queues (one per slice and one for underruns) and writes it into the fail log. The host reads the log and every register through its own link on ``hclk``. Host accesses reach the slices through the register bridge and share each slice bus with in-band writes, which always win.

Special cases (underruns, late chain-mask commits, resets of one domain alone, bitmap clears during a pattern) are defined in the interface note, sections Patterns, Underrun, Chain masks and the deadline, and Resets.

Pipeline
--------

Stage numbers are ``cclk`` cycles after the ``c2clk`` edge that loads the expect input register.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placed
     - Half 0
     - Half 1
   * - expect input register (``c2clk``)
     - top, at the north pins
     - 0
     - 0
   * - split register
     - top, elbow
     - 1
     - 2
   * - slice expect register
     - slice, at its interface pins
     - 2
     - 3
   * - compare register (fail flags)
     - slice
     - 3
     - 4
   * - pass/fail elbow register
     - top, elbow centre
     - 4
     - 5
   * - pass/fail output register
     - top, at the north pins
     - 5
     - 6

The requirement allows 7 cycles, so one cycle is spare. The splitter starts half 0 on the first ``cclk`` edge after the toggle bit of the expect input register changes. The half order is then set by the data, not by which ``cclk`` edge left reset first.

If a further register is ever needed on the way to the elbow, it is added on all four slices' pass/fail and record paths, so that every pin keeps the same latency and the 32 flags of one half still leave together. The routed top does not need it: its worst ``cclk`` setup slack at the slow corner is 0.364 ns (*Third pass to sign-off*, whole sign-off).

The slice constraints split the interface cycle into 5.0 ns for the top's wire and 3.22 ns inside the slice. The plan's budget for the longest pass/fail path (slice 3 to the elbow register, about 3.7 mm) came to 3.82 ns of the 8.47 ns period (estimate, repeated wire at 0.5 ns/mm).

Units
-----

.. list-table:: Slice
   :header-rows: 1

   * - Unit
     - Function
   * - ``rcf_elastic_buffer``
     - Eight entries of 16 bits, written on ``rclk`` and read on ``cclk``, Gray-coded pointers. Reading starts at ``FILL_LEVEL`` (2 to 4) and the fill is then checked against that level plus or minus one. The response delay of 0 to 15 cycles follows it.
   * - ``rcf_compare``
     - Code against comparator bits for 8 pins, registered fail flags.
   * - ``rcf_chain_map``
     - ``CANDIDATES`` six-bit chain indices for each pin, chain mask staging, pending and active copies, 64-bit hit vector.
   * - ``rcf_bitmap``
     - Read-modify-write over two ``rcf_sram_2p_512x32`` wrappers. Read on port B in cycle t, merge in t+1, write on port A in t+2. Words in flight are forwarded, so repeat hits merge without a stall. Host reads and clears enter the same pipeline.
   * - ``rcf_fail_counters``
     - 64 saturating 16-bit counters, clock-gated in groups.
   * - ``rcf_slice_regs``
     - Register bus target.

.. list-table:: Top
   :header-rows: 1

   * - Unit
     - Function
   * - ``rcf_expect_in``
     - ``c2clk`` input register, toggle bit, ``exp_ready``.
   * - ``rcf_expect_split``
     - Two halves onto ``cclk``, control field decode.
   * - ``rcf_config_decoder``
     - Narrow and wide packets to register bus writes, mask deadline check.
   * - ``rcf_pattern_tracker``
     - Pattern number, cell position, pattern-active state.
   * - ``rcf_passfail_out``
     - Elbow and output registers.
   * - ``rcf_record_arbiter``
     - A record builder and eight-record queue for each slice, the underrun queue, round-robin into the log.
   * - ``rcf_fail_log``
     - 512 records of 64 bits in two ``rcf_sram_2p_512x32``, written on ``cclk``, read on ``hclk``.
   * - ``rcf_host_link``
     - ``hclk`` request and response channels.
   * - ``rcf_register_bridge``
     - ``hclk`` to ``cclk`` handshake onto the slice buses and the top registers.

Clock gates, clock muxes, synchronizers and SRAMs appear only through the wrappers ``rcf_clock_gate``, ``rcf_clock_mux``, ``rcf_sync``, ``rcf_reset_sync`` and ``rcf_sram_2p_512x32``.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Uncertainty, hold and setup (ns)
     - Source
     - Drives
   * - ``cclk``
     - 8.474
     - 0.05, 0.254
     - chip clock generator
     - compare, bitmap, counters, records, log write side
   * - ``c2clk``
     - 16.948
     - 0.05, 0.508
     - ``cclk`` divided by two in the generator, rising edges aligned
     - expect input register and ``exp_ready`` only
   * - ``rclk0``, ``rclk1``
     - 8.474
     - 0.05, 0.254
     - forwarded with each arm's responses
     - elastic buffer write side of the arm's two slices
   * - ``hclk``
     - 10.000
     - 0.05, 0.3
     - host link
     - host link, log read side, bridge host side
   * - ``tclk``
     - 40.000
     - 0.05, 1.2
     - tester
     - every register in ``shift``

``c2clk`` is timed with ``cclk`` as a related clock. It never enters a slice, so ``c2clk`` to ``cclk`` paths exist only from the expect input register into the splitter. ``rclk0``, ``rclk1`` and ``hclk`` are asynchronous to ``cclk``. Every crossing goes through a synchronizer, a Gray-coded pointer or a handshake behind a wrapper. Its constraint is ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns, with ``set_false_path -hold``, because the receiving side only samples a value after its synchronizer has passed it. There is no multicycle path.

Each functional clock passes one ``rcf_clock_mux`` at the top, which selects ``tclk`` when ``scan_mode`` is 1. The slice therefore has plain clock pins ``cclk`` and ``rclk``, and its ``shift`` constraints put ``tclk`` on both.

Shift skew at the slice pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In ``shift`` the top brings ``tclk`` to a slice's ``cclk`` and ``rclk`` pins through different trees, so the two pins see it at different times. The slice is built for up to 2.0 ns between them, either way. Paths between the slice's two trees, such as the scan chain's link into the elastic buffer, see that difference as skew.

* The flow's ``shift`` scenes of the slice give ``rclk`` a source latency of -2.0 ns early and +2.0 ns late (``shift_pin_skew``), so hold repair leaves that much between the slice's two trees. Paths within one tree get it back as common path pessimism.
* The budget is not in the constraints, because the sign-off refuses a clock latency on a port. The sign-off therefore times the slice with both pins at one arrival.
* The top holds the budget. The project's flat timing measures ``tclk``'s arrival at each slice's two pins, from the cells behind each pin, and fails where they are more than 2.0 ns apart.

On the third pass the pins are at most 1.597 ns apart (slice 1, slow corner), and flat hold across both levels is met by +0.025 ns in ``shift`` at the fast corner (*Shift hold across the slice boundary*, project's flat timing of the third pass).

Response capture
~~~~~~~~~~~~~~~~

Responses are valid from 1.0 to 3.0 ns after the rising ``rclk`` edge at the block pin and are captured on the falling edge. These budgets are timed from the ``rclk`` pin, so the capture window depends on the insertion delay L from the ``rclk`` pin to the capture registers. Data is stable from 3.0 to 9.47 ns after the rising edge, and the capture edge is at 4.237 ns + L. Setup then has about L + 0.5 ns at the slow corner and hold about 5.1 ns - L at the fast corner (estimate, from the cell Liberty), so any L between 0 and about 5 ns works.

Inside the slice every ``rclk`` register is reached 0.559 to 0.568 ns after the slice's ``rclk`` pin at the slow corner (*Third pass to sign-off*, project's clock tree check). The routed top meets setup on ``rclk0`` with 0.398 ns and on ``rclk1`` with 0.794 ns at the slow corner, and hold everywhere (*Third pass to sign-off*, final timing stage).

Elastic buffer levels
~~~~~~~~~~~~~~~~~~~~~

The read side compares ``FILL_LEVEL`` with a write pointer that has passed two synchronizer stages, so the pointer that it sees is two ``rclk`` writes old, or three when the first stage samples just before a change. When reading starts at level L the buffer therefore holds L + 2 or L + 3 entries, and it keeps that fill while the phase holds. With ideal clocks and the falling ``rclk`` edge d after a ``cclk`` edge (0 <= d < T):

* the entry read was written (L + 2)T - d before the read, at least (L + 1)T;
* the next write into it comes (6 - L)T + d after the read, and a period less after a late first stage, which happens only where d is close to T.

At level 4 the entry was written five periods or more before the read and is written again two periods or more after it, or one period less the first stage's sampling window after a late sample. That period covers the path through the read multiplexer, the registers' hold and the skew within each tree, since d is taken at the registers. At level 5 a late first stage would fill all eight entries, and at 6 the next write follows the read by d, which is a race at some phases. ``CTRL`` therefore takes 2 to 4, and takes a write outside that range as its nearest end. At level 2 the entry read was written three periods or more before.

The bench run ``fill_phase`` checks this margin. For every level that ``CTRL`` takes it sweeps both arms' ``rclk`` phases over the ``cclk`` period in 0.25 ns steps, and at every read that its probe patterns see from the ports it checks that the entry was written two periods or more before the read and is not written again within one period and 2 ns after it. The period in the second bar stands for a late first stage, which a zero-delay simulation never shows.

Resets
------

``core_rst_n`` resets the ``cclk``, ``c2clk``, ``rclk0`` and ``rclk1`` logic and ``host_rst_n`` the ``hclk`` logic. Both assert asynchronously and release through one ``rcf_reset_sync`` per domain, all at the top. The slice receives ``rst_n`` and ``rclk_rst_n`` already synchronized. In ``shift`` each synchronizer output follows its reset port.

The fail log and the register bridge span both domains. A reset of one domain reaches the other through a synchronizer, and that side then blocks its ports and the register bus before it clears, so it never clears a register that running logic reads in the same cycle. No port accepts a transfer while the logic behind it is in reset. The effects of each reset alone, the response to a host access in flight and the minimum reset lengths (120 ns each) are given in *Beckum-RCF interface*, section Resets.

RTL freeze
----------

The RTL is frozen at the commit named in the README. The pin order of each level is the pin order table of its layout (``flow/rcf_slice/pins.txt`` and ``flow/beckum_rcf/pins.txt``), which the floorplan scripts read and the hand-off copies. After the freeze an RTL change needs a reason from a run report, a review finding or a failing test, and the run that follows it is recorded.

The reset flush was registered after the freeze, at commit 84068c1. The top's second whole sign-off missed setup by 0.052 ns at the slow corner in ``func`` under its 5% derates, on the path from ``u_host_reset_sync.stage[1]`` to ``u_record_arbiter.drop_count[2]`` (*Top sign-off, second pass*). The synchronized host reset fanned out through gates into the record arbiter, the fail log and the register bridge, and two weak gates on that path drove slews of 1.55 and 1.73 ns. Each of these units now takes the flush from its own register behind the synchronizer, and the core reset's flush on ``hclk`` is built the same way for the fail log and the bridge. The flush is set one cycle later than before, within 3 cycles of the port edge, which the 120 ns minimum resets still cover. The fail log now registers its decoded write pointer on ``hclk`` and the bridge's request and acknowledge synchronizers have four stages, so that both still see the other side's reset one edge after the flush. The testbench passes on this change through the sign-off command, and a synthesis of the top keeps the five flush registers apart. Both levels were then rebuilt on it. The top's third-pass whole sign-off meets setup by 0.364 ns at the slow corner in ``func``, where the same path had failed, and its bench caught 30 of 30 mutants (*Third pass to sign-off*).

Each level's die and core are derived from its utilization target, where utilization is (standard cells + SRAMs) over the core, less the slice outlines at the top.

* Slice. The width is fixed by the two SRAMs side by side with the gap between them, 1,630.08 um (3,396 sites). The routed slice measured 54.79% on a core 721.98 um tall (*Slice first pass to GDS*), so 52% needs 721.98 x 54.79 / 52 = 760.7 um. That is 201 rows of 3.78 um (759.78 um), and with 3.78 um above and below the die is 767.34 um tall. The routed slice then measured 52.10% (*Slice second pass to GDS*) and 52.23% on the third pass (*Third pass to sign-off*).
* Top. The elbow's height, 812.40 um, is fixed by the west arm (a slice height, the 15 um strip and the 30 um outer channel, snapped to the tracks). The one free size is the corner gap, by which the notch reaches past the west arm. The core less the slices is 4,285.90 x 4,096.44 - 3,476.64 x 3,297.48 - 4 x 1,250,826 = 1,089,480 um2, and at 54% it holds 0.54 x 1,089,480 - 301,300 = 287,000 um2 of standard cells beside the log SRAMs. With a 180 um gap the routed top measured 53.85% (*Top clock trees and routing*) and 53.60% on the third pass (*Third pass to sign-off*).

Area
----

.. list-table:: First synthesis against the plan
   :header-rows: 1

   * - Level
     - Registers, plan (estimate)
     - Registers, synthesized
     - Cells, plan (estimate)
     - Cells, synthesized
   * - slice
     - 2,500
     - 2,781
     - 17,000
     - 17,342
   * - top
     - 3,300
     - 3,053
     - 11,000
     - 7,157

The top's own logic came out 35% under its cell estimate but not under its area estimate. Of its 3,053 registers, 1,960 are the record queues (four slices, eight records of 56 bits), so flip-flops make up 149,600 um2 of its 189,000 um2 (*First synthesis and slice sizing*). After the clock trees and repair, the routed top's standard cells take 282,645 um2 on the third pass, 12,568 um2 of them hold cells (*Third pass to sign-off*).

Floorplan
---------

The die is an L, a rectangle with its south-west corner cut out for the pin-electronics timing block. The west arm holds slices 0 and 1 side by side, and the south arm holds slices 2 and 3 one above the other. The top logic sits in the elbow, the north-east corner. Slices 1 and 2 are next to the elbow.

Slice
~~~~~

.. list-table:: Slice outline as built
   :header-rows: 1

   * - Item
     - Value
   * - SRAM, from its LEF
     - 685.49 x 219.77 um, 150,650 um2
   * - die
     - 1,630.08 x 767.34 um (3,396 sites of 0.48 um, 203 rows of 3.78 um)
   * - core
     - inset 3.78 um at top and bottom and 4.8 um at the sides, 1,620.48 x 759.78 um, 1,231,208 um2
   * - gap between the SRAMs
     - 1,620.48 - 2 x 685.49 = 249.5 um
   * - utilization, routed at 729.54 um
     - 54.79% (*Slice first pass to GDS*)
   * - utilization, routed at 767.34 um
     - 52.10% (*Slice second pass to GDS*)

The slice was first built 729.54 um tall, with the plan's 52.9% at the estimated area. The routed slice measured 54.8%, so we grew it by ten rows. The width stays, because it is set by the SRAMs and the gap.

Both SRAMs are mirrored about the x axis, so their pin edges face north into the logic. The read data registers sit at their DOUT pins, and the merge logic runs in a band along both pin edges. The compare, map and counters fill the area between. The gap between the SRAMs (249.5 x 219.77 um) holds the elastic buffer and the 18 pins of ``rsp``, ``rclk`` and ``rclk_rst_n`` on the south edge. Its density after detailed placement is 19.8% against a limit of 75% (*Slice second pass to GDS*), and was 37.2% on the first slice placement at 729.54 um (the project's floorplan check, not in a run record).

The 97 interface pins (96 signals and ``cclk``) sit on the east edge on Metal3, running down from 742.56 um, about 25 um below the north corner, with one free pitch between groups. The pitch is 3.36 um, which is 7 tracks of 0.48 um and 8 of 0.42 um, so a pin stays on the top's grid in both slice orientations.

Top outline
~~~~~~~~~~~

West arm slices are placed R0, so their response edge faces the notch's north face. South arm slices are transposed (``MXR90``), so their response edge faces the notch's east face and their interface corner faces the elbow. The two slices of an arm are 29.76 um apart, which makes the slice step 1,659.84 um. Each arm has a 15 um strip along the notch face for the responses and the arm's clock, and an interface channel on its outer edge (north for the west arm, east for the south arm) that carries only the far slice's bus to the elbow.

.. list-table:: Top outline as built
   :header-rows: 1

   * - Item
     - Value
   * - die, bounding rectangle
     - 4,299.34 x 4,109.88 um
   * - notch, from the south-west corner
     - 3,476.64 x 3,297.48 um, corner at (3,476.64, 3,297.48)
   * - elbow
     - 1,002.70 x 812.40 um, from x 3,296.64 and y 3,297.48
   * - corner gap, notch past the west arm
     - 180 um
   * - outer channels, west and south
     - 30 um, 40 um
   * - edge space, notch strips, channel between the slices of an arm
     - 6.72 um, 15 um, 29.76 um
   * - utilization, legal placement
     - 51.6% (run ``tall_w50_s40``, *Top floorplan against the 54% target*)
   * - utilization, routed
     - 53.60% (*Third pass to sign-off*)

The plan's outline was a square with a square notch, and all of the top's freedom went into the width of the elbow. That does not work. The elbow's height is fixed by the west arm, and widening the elbow also widens the south outer channel, which runs the 3.3 mm length of the south arm. At 729.54 um slices each micron of elbow width added 774.6 um2 to the elbow but 3,297 um2 to that channel. At an 840 um elbow the placer spread about 140,000 um2 of logic along the channel and the global route overflowed by 21,409 tracks, 14,019 of them in the south outer channel. We therefore grow the elbow into the notch corner instead, where every micron lands in the elbow, and keep both outer channels narrow.

.. list-table:: Top floorplan runs (*Top floorplan against the 54% target*)
   :header-rows: 1

   * - Run
     - Slice height (um)
     - Floorplan
     - Utilization, placed
     - Overflow (tracks)
   * - ``base960``
     - 729.54
     - elbow 960 um wide, no corner gap
     - 35.2%
     - 411
   * - ``base840``
     - 729.54
     - elbow 840 um wide, no corner gap
     - 51.0%
     - 21,409
   * - ``chosenA``
     - 729.54
     - corner gap 260.16 um, band 80 um, density 0.70, south channel 40 um
     - 51.9%
     - 0
   * - ``tall_g180.0``
     - 767.34
     - corner gap 180 um, log 20 um east of slice 1
     - 51.7%
     - 287
   * - ``tall_w50_s40``
     - 767.34
     - corner gap 180 um, log 50 um east of slice 1 and 40 um above slice 2
     - 51.6%
     - 0

The routed top also depends on a placement density of 0.70 (at 0.60 the logic spread into the south outer channel again, 2,131 tracks of overflow in ``x_dens60``) and on the router keeping 80% of the tracks on every layer.

Channels
~~~~~~~~

A slice bus has 97 nets. Slices route only up to Metal5, so every top net between slices runs in a channel. The plan's track count found the channel between the slices of an arm the tightest place, at up to 78% of its raw tracks where the far slice's bus leaves it (estimate). The runs measured it instead.

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - Rows
     - Measured
   * - outer channel, west arm
     - 30
     - none
     - no overflow at the west elbow entry in ``tall_w50_s40``
   * - outer channel, south arm
     - 40
     - yes, for the repeaters of slice 3's bus
     - no overflow in ``tall_w50_s40``; at 34 um, 1,255 tracks in ``s34clean``
   * - between the slices of an arm
     - 29.76
     - west arm only
     - no overflow in ``tall_w50_s40``; at a 0.3 layer cut, 67 and 7 tracks in ``x_adj30``
   * - notch strip
     - 15
     - none in the recorded runs
     - responses and the arm clock only

All figures are from *Top floorplan against the 54% target*. The detailed route of the third-pass top left no marker (*Third pass to sign-off*). The earlier routes had one at each of the 66 ports on the notch faces, where a pin met the notch obstruction edge to edge, and the obstructions of the two pin layers are now pulled back from the faces by the layer spacing (*Top router markers at the notch ports*).

Elbow
~~~~~

The expect input registers and pass/fail output registers sit at the north pins, and the host link at the east pins. The two log SRAMs are unrotated and stacked, the lower one mirrored, so their pin edges face each other across an 80 um band of log registers. The stack is 685.49 x 519.54 um. It stands 50 um east of slice 1, which leaves room for slice 1's lower bus pins, and 40 um above the notch, where the westmost 19 pins of slice 2 pass under it. With the corner gap most of slice 2's pins meet the elbow east of the stack. At a 60 um band the nets from the log registers to the east half of the elbow overflowed the band's east mouth (231 tracks in ``x_band60``). The record arbiter fills the elbow east of the stack and north-east of it, and the splitter and the configuration decoder sit north of the stack, near the expect pins.

Power grid
----------

There is one supply, VDD and VSS, at 1.2 V nominal. The SRAMs' VDDARRAY joins VDD.

* Slice: Metal1 rails, Metal5 stripes over the SRAMs (2 um wide every 20 um) to reach their Metal4 supply pins, and TopMetal1 straps 10 um wide and 33.68 um apart, VDD and VSS alternating (87.36 um a pair). The TopMetal1 straps are the slice's supply pins. The pitch is 26 pin pitches and divides the 1,659.84 um slice step into 19, so the straps of both slices of an arm fall on one grid.
* Top: Metal1 rails in the channels with rows and the elbow, TopMetal1 straps 4 um wide every 21.84 um, and TopMetal2 straps 10 um wide at the same 87.36 um pair pitch over the whole outline, which are the block's supply pins.
* West arm: the top's TopMetal2 straps cross the slices' TopMetal1 straps.
* South arm: both run east to west, so the TopMetal2 straps lie on the slices' TopMetal1 straps and are joined along the overlap. The TopMetal1 straps are therefore sized to TopMetal2's rules as well. Lines 10 um wide and 33.68 um apart meet TM2.bR (5 um between lines wider than 5 um that run side by side for over 50 um) with a wide margin.

The 3% static drop is split between the levels, 1.5% (18 mV) each, because a slice's drop adds to the top's. At the typical corner the routed slice draws 12.59 mW and drops 0.1755% on VDD and 0.1387% on VSS, and the top draws 62.44 mW and drops 0.519% on VDD and 0.517% on VSS, which makes 0.69% for both levels (*Third pass to sign-off*, whole sign-offs).

Clock tree
----------

.. list-table:: Targets and routed results at the slow corner, third pass, from the project's clock tree check and, for the port registers, the top's whole sign-off (*Third pass to sign-off*)
   :header-rows: 1

   * - Item
     - Target
     - Measured
   * - skew, each domain within a slice
     - 0.5 ns
     - ``cclk`` 0.124 ns, ``rclk`` 0.009 ns
   * - skew, ``cclk`` across the block
     - 0.8 ns
     - 0.575 ns
   * - insertion from a slice clock pin
     - 2.7 ns
     - ``cclk`` 1.19 ns, ``rclk`` 0.568 ns
   * - insertion from a block clock port
     - 5.1 ns
     - ``cclk`` 2.834 ns
   * - port registers against their domain's mean arrival
     - 300 ps
     - top, ``func``: 0.090 ns (``cclk``), 0.018 ns (``hclk``), 0.012 ns (``c2clk``)
   * - fanout of any clock net
     - 8 (the Liberty limit)
     - cluster size 8 at both levels

Inside the slice the ``cclk`` registers are reached 1.065 to 1.190 ns after the pin. The block's ``cclk`` registers, the slices' included, are reached 2.259 to 2.834 ns after the port. In ``shift`` the top's port registers stand up to 1.158 ns from ``tclk``'s mean arrival at the slow corner (``u_rclk1_reset.stage[1]``), against the sign-off's limit of 1.2 ns. The sign-off's own slice skew figure is not the spread of the registers, since its worst pair is a clock gate of the fail counters against a chain map register, with the setup uncertainty added (*Slice second pass to GDS*).

The top's ``cclk`` tree drives the four slice pins and the elbow's registers to one mean arrival, and the top's trees are held to 0.3 ns because at 0.4 ns ``cclk`` spread over 0.797 ns across the block. The tree builder made 21 copies of the ``c2clk`` mux at first, so it now makes no copies of the clock muxes. Buffers behind the ``c2clk`` mux bring the ``c2clk`` registers to the mean arrival of the splitter's registers, and buffers behind the ``hclk`` mux bring the ``hclk`` registers to the mean of ``cclk``, which took 22 and 17 buffers. ``tclk`` passes the same muxes, so ``shift`` is balanced as well.

Timing
------

The final timing stage of the flow extracts a routed level from its DEF with the kit's rules, scales the wire capacitance by corner and times one mode and one corner a session with the platform's cell Liberty. That is the sign-off's analysis. On the second-pass top its figures equal the sign-off's to 0.1 ps (*Flow and sign-off timing correlation*), and on the third pass its worst setup and hold are those of the whole sign-offs (*Third pass to sign-off*). The tables give the worst slack over the path groups in ns. In ``shift`` every group is ``tclk`` or asynchronous.

.. list-table:: Routed slice, third pass, final timing stage (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - 0.8286 (asynchronous)
     - 0.2850 (``cclk``)
   * - ``func``
     - typical
     - 1.0147 (``rclk``)
     - 0.1745 (``cclk``)
   * - ``func``
     - fast
     - 1.0072 (``rclk``)
     - 0.0803 (``cclk``)
   * - ``shift``
     - slow
     - 10.3175
     - 0.2575
   * - ``shift``
     - typical
     - 11.6133
     - 0.1567
   * - ``shift``
     - fast
     - 12.3522
     - 0.0680

.. list-table:: Routed top, third pass, final timing stage (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - ``func``
     - slow
     - 0.3637 (``cclk``)
     - 0.3314 (``cclk``)
   * - ``func``
     - typical
     - 0.7635 (``rclk0``)
     - 0.1972 (``cclk``)
   * - ``func``
     - fast
     - 0.9031 (``rclk0``)
     - 0.1090 (``cclk``)
   * - ``shift``
     - slow
     - 2.1547
     - 0.3314
   * - ``shift``
     - typical
     - 4.8687
     - 0.1741
   * - ``shift``
     - fast
     - 6.4087
     - 0.0238

The slice has no lockup latch any more, so no latch borrows and its worst setup is the recovery of a reset at the slow corner. Its worst ``cclk`` setup is 1.095 ns there. At the top the worst setup path runs from ``scan_in[6]`` into slice 3, and hold is tightest in ``shift`` at the fast corner.

The repair margins come from the gap between the flow's estimates and the sign-off.

* Setup is repaired with 0.05 ns in hand behind the clock tree and 0.15 ns on the global route. On the second-pass top the router's extraction differed from the sign-off's by 0.15 ns on the worst path, and by no more over the worst 20 endpoints.
* Hold is repaired with 0.10 ns in hand at all three corners in both modes, because the SRAM inputs need most of their hold at the slow corner (section Hold).
* The estimates scale the wire capacitance by corner as the sign-off does (1.12, 1.0 and 0.88), so only the extraction's gap remains.

SRAM read
~~~~~~~~~

The bitmap read is the tightest path in a slice, so the read data register sits at the DOUT pins with nothing else on the path. The plan left 0.835 ns for the DOUT wire and the SRAM clock's lateness after B_CLK to B_DOUT (6.70 ns at the highest load), its 5% derate, the register's setup and the uncertainty (estimate, from the SRAM's slow Liberty). The routed slice meets it, with 1.095 ns of worst ``cclk`` setup slack at the slow corner (third pass, final timing stage).

Hold
~~~~

Hold buffers must stay under 8% of the standard-cell area of each level. Three places were known to need them.

* SRAM inputs. The macro's input hold is up to 1.03 ns (A_DIN) and 0.85 ns (address) at the slow corner, which therefore binds. Hold is repaired at all three corners and in both modes together, with 0.1 ns in hand. At the top the log SRAMs' data inputs lost 0.15 ns between the global and the detailed route, so the SRAMs' clock pins take 0.15 ns more hold uncertainty while the tree's repair runs. A margin of 0.15 ns on every end instead reached the 8% cap.
* ``c2clk`` to ``cclk``. Only at the splitter, where the two trees end at the same mean. Before the balancing buffers above, these 146 paths needed 2.6 ns of hold cells each.
* Shift paths across trees. Each chain segment is ordered within one clock tree. Where a chain passes to another tree on the same edge, a lockup latch is put that is open in the launching tree's idle phase, transparent low (``sg13g2_dllrq_1``) behind a rising-edge tree and transparent high (``sg13g2_dlhrq_1``) behind a falling-edge one. Where a chain passes between edges it is wired straight, since that already gives half a ``tclk`` period (20 ns). A transparent-low latch in front of the falling-edge elastic buffer opened on its capture edge and gave no hold at all (*Shift hold across the slice boundary*).

At the top the response nets are kept out of hold repair (``set_dont_touch`` while it runs). They are captured on the falling edge with over 4 ns of hold, and delay cells put on them landed far from the strips and broke ``rclk1`` setup (*Flow and sign-off timing correlation*, section Repair against the sign-off's corners).

.. list-table:: Hold cells, routed
   :header-rows: 1

   * - Level
     - Hold cells
     - Share of the standard cells
     - Plan (estimate)
     - Record
   * - slice
     - 135 cells, 1,647 um2
     - 0.48%
     - 1.4%
     - *Third pass to sign-off*, project's hold buffer check
   * - top
     - 879 cells, 12,568 um2
     - 4.45%
     - 2.1%
     - *Third pass to sign-off*, project's hold buffer check

The top's share is above the plan because the expect input registers, the host link and the log SRAMs take the extra hold reserve described above, but it stays under 8%.

Hold repair across corners
^^^^^^^^^^^^^^^^^^^^^^^^^^

Repairs behind placement time all three corners and both modes in one session, while final timing and the sign-off time one mode at one corner a session. The shift scenes of that session must therefore carry their own corner's wires. In 1.0 and 1.1 they did not: estimates gave every shift scene the slow corner's wire capacitance, and a parasitics file read for a corner reached only the functional scene, so the 1.1 ECO's last repair timed shift mode on pin loads alone. Without wires the ``cclk`` tree arrives up to 1.9 ns earlier at the slow corner, while the ``hclk`` and ``c2clk`` branches, mostly lightly loaded delay buffers, lose less than 1 ns. Paths from ``cclk`` registers into those branches then read up to 0.80 ns of hold that final timing does not see, and the repair added 71 hold cells (604 um2) for them. Release 1.1 keeps these cells, since they cost no slack.

The 2.0 levels set ``hold_scenes_per_corner``. Each shift scene then takes its corner's wire estimates and parasitics files, and both modes' constraints are read again after each file, so that the port budgets choose their reference register on the routed wires. On the routed 1.1 top this gives the shift hold of one-corner timing (``tclk`` exactly, port paths within 5 ps), and the last repair adds 7 hold cells where it added 71, with the same final timing (*Hold repair across corners*). No clock of either level is generated inside the block, so the corner mixing of a divided clock's latency does not apply.

Scan
----

Every register is a scan register. There are 8 chains. Chains 2s and 2s+1 pass through slice s and then through a share of the top's registers. The third pass has 4 x 2,781 + 3,070 = 14,194 scan flops (the project's scan shift check), about 1,775 a chain or 71 us a load at 25 MHz. Scan flops are swapped in after the floorplan and the chains are stitched by location after a first global placement, both by database scripts. A chain never starts or ends on a falling-edge flop, and no chain ends on the first stage of a synchronizer. Lockup latches follow the rule in section Hold, so the slice has none and the top has five. The floorplan check fails a chain that breaks the rule, and the scan shift check shifts through both latch kinds. ``scan_en`` gets its own buffer tree.

Open points
-----------

Nothing stands in the sign-off's pending list. On the third pass the slice's mutant check caught 25 of 30 (83.3% against 85%). The RTL stayed as it was, and the align run of the testbench now restarts the elastic buffers at the odd fill levels 3 and 5, which catches the inverted low bit of the Gray write pointer (26 of 30). The slice's whole sign-off then passed, and both levels passed with the project's checks and the hand-off views in one ``make signoff`` on a clean checkout (*Third pass to sign-off*, section Clean run).

Three slice mutants still survive, each for a reason given in *Third pass to sign-off*. A fourth, in the restart value of the elastic buffer's read data, is caught since the interface says what a compare sees while the read side is stopped and the testbench checks it (*Elastic buffer restart in the testbench*).

The kit's stricter antenna deck, which gives no credit for diodes, ran on the slice and on both tops with no net over the kit's limit of 200 (*Strict antenna deck*).

Not run on either level:

* Metal density rules (the chip's fill is done at the chip).
* DRC and LVS inside the SRAM, which both treat as a black box.
* The kit's extra DRC rules in the release run, which leaves them out above 10,000 cells; the third pass's whole sign-offs ran them and passed.

Release 2.0 clocking and budgets
--------------------------------

Release 2.0 is a new implementation of both levels at 7.5 ns (133.3 MHz), with the function of release 1.1 and the same pins, pin order and outlines. It must close in every mode and corner. The RTL stays as it is, and the budgets below come before any RTL change for speed. None is planned.

The 7.5 ns figures come from *Release 2.0 first timing*, which timed the routed 1.0 slice and the routed 1.1 top at 7.5 ns at the slow and fast corners in ``func``, without re-optimizing them. Misses there are expected, and they show which path classes a 2.0 layout must treat first. The 8.474 ns figures come from the same record, timed on the same layouts with the 1.0 constraints.

Clocks
~~~~~~

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in 1.1 (ns)
     - Period in 2.0 (ns)
     - Uncertainty, hold and setup (ns)
     - Relation
   * - ``cclk``
     - 8.474
     - 7.5
     - 0.05, 0.254
     -
   * - ``c2clk``
     - 16.948
     - 15.0
     - 0.05, 0.508
     - ``cclk`` divided by two, rising edges aligned
   * - ``rclk0``, ``rclk1``
     - 8.474
     - 7.5
     - 0.05, 0.254
     - asynchronous to ``cclk``
   * - ``hclk``
     - 10.0
     - 10.0
     - 0.05, 0.3
     - asynchronous to ``cclk``
   * - ``tclk``
     - 40.0
     - 40.0
     - 0.05, 1.2
     - only clock in ``shift``

The setup uncertainty stays at the specification's least of 0.254 ns, which is 3.4% of 7.5 ns and so stricter than 3%. Derates stay at 5% early and late on cells and wires, so every slack below includes them. The interface delays are the board's and stay in ns, so a path from or to a board port loses the whole period change inside the block.

.. list-table:: Board port budgets at 7.5 ns, slow corner (setup slack from *Release 2.0 first timing*)
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Left inside (ns)
     - Slack at 8.474 ns
     - Slack at 7.5 ns
   * - ``exp_data``, ``exp_valid``
     - ``c2clk``
     - 0.6 to 7.6
     - 6.892
     - +6.652
     - +4.704
   * - ``exp_ready``
     - ``c2clk``
     - 7.6
     - 6.892
     - +7.980
     - +6.032
   * - ``pf_fail``
     - ``cclk``
     - 4.2
     - 3.046
     - +2.786
     - +1.812
   * - host link inputs, outputs
     - ``hclk``
     - 5.0
     - 4.7
     - +1.079, +3.221
     - +1.079, +3.221
   * - ``rsp0`` to ``rsp3``
     - arm's ``rclk``, at the pin
     - 1.0 to 3.0
     - section Response capture at 7.5 ns
     - +0.491
     - +0.004

Crossing bounds
~~~~~~~~~~~~~~~

Every crossing keeps ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``. The bound counts the data path and the first stage's setup time, and no clock latency. A Gray pointer needs its bits to arrive within one period of the receiving clock, so that no sample window sees two of them change. It also needs them within one period of the sending clock, so that bits sent on successive edges cannot pass one another. Levels and held fields behind a synchronizer need less, so the pointer sets the bound of each clock pair.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Carries
     - Must be shorter than
     - Bound (ns)
     - Slack at 7.5 ns
   * - ``rclk`` to ``cclk``, slice
     - elastic buffer write pointer (Gray), entries read behind it
     - 7.5 ns, both clocks
     - 7.0
     - +5.129
   * - ``hclk`` to ``cclk``, top
     - fail log read pointer (Gray), bridge request level and held fields
     - 7.5 ns, the receiving ``cclk``
     - 7.0
     - +5.484 (pointer), -0.486 (fields)
   * - ``cclk`` to ``hclk``, top
     - fail log write pointer (Gray), bridge acknowledge and held read data
     - 7.5 ns, the sending ``cclk``, although ``hclk`` would allow 10 ns
     - 7.0
     - +5.610 (pointer)
   * - ``cclk`` to ``rclk0`` and ``rclk1``, top
     - scan links into each arm's ``rclk`` reset synchronizer, which carry nothing in ``func``
     - 7.5 ns, as any crossing into an asynchronous clock
     - 7.0
     - not timed in the first timing, where the link was timed as a ``cclk`` path (``scan_lockup_7_231`` to ``u_rclk0_reset.stage[0]``, -0.048 ns)
   * - ``core_rst_n``, ``host_rst_n``
     - release to every reset synchronizer
     - 7.5 ns, so that each flush follows the port edge by a fixed count of ``cclk`` cycles
     - 7.0
     - +1.379

The 0.5 ns under the period covers the 0.254 ns of uncertainty and the spread of the synchronizers' clock pins, which the bound does not see. 1.0 used 8.0 ns. The bridge's held fields run through the 1.1 ECO's cells (section Path classes at 7.5 ns). On the 1.0 top the same fields had +1.184 ns against 8.0 ns, that is +0.184 ns against 7.0 ns (*Release 2.0 first timing*).

Slice interface split
~~~~~~~~~~~~~~~~~~~~~

Every ``cclk`` pin of the slice is registered on both sides, so a pin path has 7.5 - 0.254 = 7.246 ns. The slice constraints split it into an input or output delay for the top, counted from the mean register arrival, and the rest for the slice between its pin and its register. We took the top's side from the routed 1.1 top, as the worst over the four slices of the time from the mean ``cclk`` arrival to the slice pin (inputs), or from the slice pin to the setup of the top's register (outputs). Both include the offset of the top's register clock from the mean. The slice's side came from the routed 1.0 slice, as the time from its pin to its register's setup or from its register to its pin, again against the mean. Both were measured at the slow corner at 8.474 ns (*Release 2.0 first timing*, section Interface figures).

.. list-table:: Interface split (ns)
   :header-rows: 1

   * - Class
     - Top side, routed 1.1
     - Slice side, routed 1.0
     - Budget, top and slice
     - Margin, top and slice
   * - ``rst_n``
     - 3.944 (slice 3)
     - 2.164
     - 4.5, 2.746
     - 0.556, 0.582
   * - expect pins (``exp_*``, ``pat_active``)
     - 3.565 (slice 3)
     - 0.805
     - 4.5, 2.746
     - 0.935, 1.941
   * - register bus inputs
     - 3.093 (slice 3)
     - 1.699
     - 4.5, 2.746
     - 1.407, 1.047
   * - ``scan_in``
     - 1.600 (wire from the north pins to slice 3)
     - 1.128
     - 4.5, 2.746
     - 2.900, 1.618
   * - ``reg_rdata``
     - 4.736 (slice 3)
     - 1.253
     - 5.5, 1.746
     - 0.764, 0.493
   * - ``reg_rvalid``
     - 6.101 (slice 0)
     - 0.729
     - 6.3, 0.946
     - 0.199, 0.217
   * - ``pf_fail``
     - 1.632 (slice 3)
     - 0.660
     - 5.5, 1.746
     - 3.868, 1.086
   * - ``fail_rsp``
     - 2.372 (slice 0)
     - 0.747
     - 5.5, 1.746
     - 3.128, 0.999
   * - ``scan_out``
     - 3.084 (slice 3)
     - 1.181
     - 5.5, 1.746
     - 2.416, 0.565

The inputs fit one figure. ``rst_n`` binds on both sides, with a mux, 13 buffers and two inverters from the top's synchronizer to the far south slice, and 1.79 ns of buffered fan-out plus 0.23 ns of recovery time in the slice. The outputs do not fit one figure, because ``reg_rvalid``'s top side and ``reg_rdata``'s slice side add up to 7.354 ns, 0.108 ns over the cycle. ``reg_rvalid`` selects which slice's read data the bridge takes, so behind the pin it passes 11 gates and buffers on its way to the bridge's read registers. It therefore gets its own budget. Slice 0's ``scan_out`` goes into a lockup latch, which opens on the falling edge and may borrow after it. At 7.5 ns its data arrives 0.447 ns before the latch opens, so the table gives the worst link into a flip-flop.

The slice's ``rclk_rst_n`` leaves the top's synchronizer on a rising ``rclk`` edge and is checked at the falling edge. Half a period less the uncertainty is 3.75 - 0.254 = 3.496 ns. The routed 1.1 top took 2.22 ns to slice 0 and the routed 1.0 slice 1.15 ns, so 0.124 ns was spare. We split it evenly, 2.28 ns for the top and 1.216 ns for the slice. In 1.1 the top's synchronizer is clocked 0.71 ns after slice 0's ``rclk`` pin, and a mux and a small buffer drive the net over about 0.5 pF, with a slew of 0.81 ns at the pin. That slew also slows the slice's own fan-out beyond what the budget's ``sg13g2_buf_4`` driver gives, so flat timing at 7.5 ns misses by 0.089 ns. The 2.0 top must place each arm's ``rclk`` synchronizers at the arm's clock entry, clock them no later than the slices' ``rclk`` pins and buffer the net.

Scan ports in ``func``
~~~~~~~~~~~~~~~~~~~~~~

The worst path of the 1.0 and 1.1 tops runs from ``scan_in[6]`` into slice 3 in ``func``, against a 5.0 ns budget on ``scan_in`` that the constraints set only so that no port is left untimed. It had +0.234 ns on the 1.1 top and -0.740 ns at 7.5 ns. That budget assumed a register outside, clocked by ``cclk``, that launches a new value 5.0 ns after each edge. Nothing does.

* In ``func``, ``scan_mode`` and ``scan_en`` are 0. The chip's test access drives ``scan_in`` only in ``shift``, on ``tclk``, and ``scan_mode`` may change only while both resets are asserted (*Beckum-RCF integration notes*, section Resets). While ``cclk`` runs in ``func`` no edge changes ``scan_in``, so its value is present at every clock edge.
* The top therefore times ``scan_in`` as a value present at the edge, with an input delay of 0.1 ns, the least that the sign-off takes. ``scan_out`` is not sampled in ``func``, so it gets the same least budget of 0.1 ns and its path may take the rest of the period.
* In the slice, what reaches ``scan_in`` in ``func`` is that static value through the top's wire from the north pins, 1.60 ns to slice 3 in 1.1, so the pin takes the interface input budget. The slice's ``scan_out`` feeds the top's next chain register, which ``cclk`` clocks in ``func`` like any interface register, so it takes the interface output budget.

Both are budgets, so the paths stay timed and need no proof, as a false path would. With them the ``scan_in[6]`` path has +4.260 ns at 7.5 ns under an input delay of 0.0 ns (*Release 2.0 first timing*), 0.1 ns less under the committed 0.1 ns, and the slice's ``scan_in`` and ``scan_out`` pins +1.618 ns and +0.565 ns. The ``shift`` constraints do not change, since none of their budgets depends on ``cclk``'s period.

Response capture at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~~~~~

Responses are valid 1.0 to 3.0 ns after the rising ``rclk`` edge at the block pin, so at 7.5 ns they are stable from 3.0 to 8.5 ns, a 5.5 ns eye against 6.47 ns in 1.0. The falling edge captures them at 3.75 ns + L, where L is the insertion delay from the ``rclk`` port to the capture registers. With w the delay of the response from the port to the slice pin and d the slice's path from its pin to the register's setup, setup has 3.75 - 3.0 - 0.254 + L - w - d = 0.496 + L - w - d at the slow corner. Hold has about 4.6 ns - L + w at the fast corner (estimate, the 1.0 figure of 5.1 ns less the change of the half period). In the slice alone (w = 0) the routed 1.0 slice has +0.559 ns, against +1.046 ns at 8.474 ns.

At the top the setup side binds. On the 1.1 top, slice 0's ``rclk`` pin is reached 0.825 ns after the port, and ``rsp0[11]`` reaches its slice pin 1.111 ns after the port through a weak port buffer driving 0.22 pF, so the path has +0.004 ns (*Release 2.0 first timing*). The 2.0 top must drive each response net with a strong port buffer in the notch strip and bring ``rclk`` to the slice pins no earlier than the responses. Both trees follow the strip, so no useful skew is needed beyond that.

Path classes at 7.5 ns
~~~~~~~~~~~~~~~~~~~~~~

The budget column gives what must fit in the period at the slow corner, from the worst path of each class. Slack is the setup slack of the worst path at the slow corner, at 8.474 ns with the 1.0 constraints and at 7.5 ns with the 2.0 constraints (*Release 2.0 first timing*).

.. list-table::
   :header-rows: 1

   * - Class
     - Budget at 7.5 ns (ns)
     - Slack at 8.474 ns
     - Slack at 7.5 ns
     - Closed by
   * - bitmap read at the SRAM pins (slice, ``u_bitmap.u_sram_high`` to ``u_bitmap.memory_data``)
     - SRAM clock to output 6.98 (6.65 and 5% derate), setup 0.32, uncertainty 0.254, total 7.55
     - +1.095
     - +0.121
     - clock tree, with useful skew. The SRAM's clock leads the read register by 0.14 ns in 1.0, and 2.0 keeps a lead of at least 0.1 ns, because the macro's clock to output is fixed
   * - bitmap merge and write (slice)
     - clock to output 0.48, 14 gates 4.1, setup 0.34, uncertainty 0.254
     - +3.145 (registers), +3.953 (SRAM inputs)
     - +2.171, +2.979
     - synthesis at 7.5 ns
   * - elastic buffer to compare (slice)
     - clock to output 0.56, four gates and a buffer 1.35, setup 0.47, uncertainty 0.254
     - +5.720
     - +4.746
     - as it is
   * - chain map (slice, ``u_compare.fail_map`` to ``u_chain_map.hit_any``)
     - clock to output 0.37, 18 gates and buffers 5.80, setup 0.33, uncertainty 0.254
     - +1.674
     - +0.700
     - synthesis at 7.5 ns
   * - expect input register to splitter (top, ``c2clk`` to ``cclk``)
     - one ``cclk`` period, since the rising edges align
     - +3.804
     - +2.830
     - as it is
   * - splitter half select (top, ``u_expect_split.second`` to 144 half registers)
     - clock to output 0.40, 12 buffers and inverters 3.26, a weak gate on a long wire and its inverter 2.71, setup 0.55, uncertainty 0.254, launch clock 0.31 late
     - +1.136
     - +0.162
     - synthesis and repair at 7.5 ns for the fan-out, clock tree for the 0.31 ns
   * - splitter to the slice pins (top)
     - the top's side of the interface split, 4.5
     - +3.405
     - +2.431
     - as it is
   * - pass/fail from slice 3 across the elbow (top)
     - slice clock to output 2.33, wire 1.07, setup 0.52, uncertainty 0.254
     - +5.638
     - +4.664
     - as it is, with no repeater register, so the latency stays 6 cycles
   * - pass/fail elbow to output register, and to the pins (top)
     - 3.046 inside the board's 4.2 ns for the output register and the north pin
     - +4.901, +2.786
     - +3.927, +1.812
     - as it is
   * - record arbitration into the log (top, ``u_record_arbiter.queue_pending`` to ``u_fail_log.write_data``)
     - clock to output 0.46, 17 gates and buffers 4.06, a weak gate on a long wire 1.46 and one more gate 0.85, setup 0.45, uncertainty 0.254, launch clock 0.31 late
     - +0.769
     - -0.205
     - synthesis and repair at 7.5 ns for the grant's fan-out, clock tree for the 0.31 ns
   * - register bridge and top registers (top, ``u_register_bridge.bus_addr`` to ``u_top_regs.reg_rdata``)
     - clock to output 0.50, 13 gates and buffers 6.80, setup 0.51, uncertainty 0.254
     - +0.490
     - -0.484
     - synthesis and placement at 7.5 ns
   * - bridge write data (top, ``host_down_bridge`` to ``u_register_bridge.bus_wdata``)
     - one period, through the 1.1 ECO's cells
     - +0.750
     - -0.225
     - synthesis and placement at 7.5 ns
   * - slice read return (top, slice 0 ``reg_rvalid`` to the bridge's read registers)
     - the top's side of the split, 6.3
     - +1.252
     - +0.278
     - placement of the read multiplexer near the elbow entry of the west arm

The bridge and top register paths run through the cone cells that the 1.1 ECO placed in the elbow's free sites, up to 342 um from their first places (*Release 1.1 ECO of the top*). A new synthesis and placement of the 1.1 RTL at 7.5 ns replaces them. Two classes outside this table also miss on the same layouts, and both are treated above. These are ``rclk_rst_n`` into slice 0 (-0.089 ns) and the bridge's held fields against the 7.0 ns bound (-0.486 ns).

In ``func`` the top times the scan link from lockup latch ``scan_lockup_7_231`` into ``u_rclk0_reset.stage[0]`` as a ``cclk`` to ``rclk0`` path over half a period, because the top bounds no ``cclk`` and ``rclk`` pair. It has -0.048 ns at 7.5 ns (+0.439 ns at 8.474 ns). In 2.0 the synchronizers take their ``rclk`` at the mux, ahead of the slices (section Clock tree of release 2.0), which makes that link 1.1 ns short when timed so. The 2.0 constraints therefore bound every ``cclk`` to ``rclk`` path as a crossing at 7.0 ns without clock latency, as ``rclk`` is asynchronous to ``cclk``. Only the scan links take that bound, and in ``shift`` they are timed on ``tclk`` as before.

Clock tree of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

The 2.0 levels build their trees as 1.0 does, with four changes that their settings select (*Release 2.0 implementation*).

* Slice. The bitmap's read data registers are clocked one delay cell (``sg13g2_dlygate4sd1_1``) after their tree leaves, 0.22 to 0.33 ns at the slow corner, so that the SRAM's 6.95 ns access fits the period. The read path has +0.160 ns, and the registers' paths onward about 4 ns. The slice's ``cclk`` registers are reached 0.973 to 1.414 ns after its pin, a skew of 0.440 ns against 0.5 ns.
* Top, ``rclk``. Each arm's reset synchronizers and the lockup latches on its ``rclk`` tree hang on one delay cell (``sg13g2_dlygate4sd3_1``) and an ``sg13g2_buf_8`` behind it at the clock mux, ahead of the slices' ``rclk`` pins, because ``rclk_rst_n`` must reach the slices' falling edge within half a period and the tree builder had balanced these few sinks among themselves, up to 1.9 ns late. The delay keeps them within 1.2 ns of ``tclk``'s mean arrival in ``shift``, where they are port registers, and sinks over 300 um from the mux take an ``sg13g2_buf_8`` beside them.
* Top, ``tclk``. The buffers between the ``tclk`` port and the clock muxes are ``sg13g2_buf_8``, because in ``shift`` that net is the root of every tree. The slices' ``rclk`` pins then stay within 0.56 ns of their ``cclk`` pins in ``shift``, against the 2.0 ns budget.
* Top, slice pins. Each slice's ``cclk`` pin is delayed until the pin's arrival plus 1.05 ns, the slice's mean latency, meets the mean arrival of the top's own ``cclk`` registers. The builder balances a slice pin by its model's latest path (1.41 ns, the read data registers), which had left the slices' registers up to 0.9 ns ahead of the top's.

Across the block ``cclk`` reaches its registers 2.771 to 3.437 ns after the port at the slow corner, a skew of 0.667 ns against 0.8 ns (project's clock tree check on the released 2.0 layouts).

Both 2.0 levels end with a hold repair on the extracted route, with 0.03 ns in hand in the slice and 0.08 ns at the top. The top's margin covers flat timing, which takes the ``shift`` port budgets from a later mean ``tclk`` arrival than the top alone does. At the top that stage also repairs slew and setup, with 0.05 ns in hand, because the detailed route can leave a weak gate on a long wire round the elbow.

Power budget of release 2.1
---------------------------

Release 2.1 keeps the function, pins, outlines and periods of release 2.0 and must draw at least 10% less on the testbench's sustained workload at 7.5 ns and the typical corner, as the sign-off's ``power_mw``. The slice must stay at or under 12.95 mW (2.0: 14.39 mW) and the block at or under 64.0 mW (2.0: 71.11 mW, of which 57.54 mW are the four slices). We budget each level about 10% under its target, so that a change of workload, tree or repair does not take the release over.

The 2.0 figures come from *Power of release 2.0*, which broke both levels' whole sign-offs down by unit. A unit's figure holds its registers (clock pins and data), the logic, hold cells and repair buffers that drive them, and their leakage. The clock tree's buffers, inverters and muxes form a row of their own, and clock gates count in their unit.

Levers
~~~~~~

* Clock gating of the registers that hold. In 2.0 the compactor map, the mask staging and the waiting and active masks are clocked every cycle, although no bit of them toggles more than twice in the 12,663 cycles of the workload. They take 3.45 mW of clock pin power in each slice. The register bridge's bus registers take 0.70 mW at the top. In 2.1 the compactor map is gated per pin, the mask staging per word and the active mask by a gate of its own, and the register bridge's bus registers per target, all through the existing clock gate wrapper ``rcf_clock_gate``. The waiting mask loads with the last staging word and shares its gate (*Beckum-RCF design review*, DR37). That adds 13 gates a slice and five at the top, at about 2.5 uW each on the 2.0 figures. The gates move their registers in the slice's ``cclk`` tree, whose skew must stay within 0.5 ns (DR38).
* Clock tree. The tree leaves behind a gate stop with it, so the slice's tree is budgeted 0.20 mW under its 2.0 figure. The top's tree keeps its 2.0 figure.
* Hold cells. They drew 0.00 mW in the slice and 0.11 mW at the top in 2.0, inside the units' figures. Hold repair must stay inside the budgets below and inside the area limit of the hold cells.
* Spare cells. Spares have their inputs tied off and draw leakage only, 0.01 mW a level at most.

The SRAMs (0.10 mW a slice, 0.01 mW at the top), the logic and the leakage are too small to be levers.

Slice
~~~~~

.. list-table:: Power budget of ``rcf_slice`` 2.1 (mW, sustained workload, typical corner, 7.5 ns)
   :header-rows: 1

   * - Unit
     - 2.0
     - 2.1 budget
     - Lever
   * - ``u_chain_map``
     - 3.83
     - 0.85
     - gating of the compactor map, mask staging and masks (3.45 mW)
   * - ``u_elastic_buffer``
     - 3.78
     - 3.85
     -
   * - Clock tree
     - 3.15
     - 2.95
     - leaves behind the new gates
   * - ``u_bitmap``
     - 2.67
     - 2.75
     -
   * - ``u_regs``
     - 0.40
     - 0.40
     -
   * - ``rcf_slice`` own registers
     - 0.28
     - 0.30
     -
   * - ``u_compare``
     - 0.25
     - 0.26
     -
   * - ``u_fail_counters``
     - 0.03
     - 0.03
     -
   * - Spare cells
     -
     - 0.01
     - leakage only
   * - Total
     - 14.39
     - 11.40
     - 1.55 mW (12.0%) under 12.95 mW

Block
~~~~~

.. list-table:: Power budget of ``beckum_rcf`` 2.1 (mW, sustained workload, typical corner, 7.5 ns)
   :header-rows: 1

   * - Unit
     - 2.0
     - 2.1 budget
     - Lever
   * - Four slices
     - 57.54
     - 45.60
     - 4 x 11.40
   * - Clock tree
     - 3.56
     - 3.56
     -
   * - ``u_record_arbiter``
     - 2.63
     - 2.65
     -
   * - ``u_passfail_out``
     - 1.79
     - 1.80
     -
   * - ``u_fail_log``
     - 1.28
     - 1.30
     -
   * - ``u_register_bridge``
     - 1.02
     - 0.35
     - gating of the bus registers per target (0.70 mW)
   * - ``u_expect_split``
     - 0.67
     - 0.68
     -
   * - ``u_config_decoder``
     - 0.59
     - 0.60
     -
   * - ``u_top_regs``
     - 0.53
     - 0.55
     -
   * - ``u_expect_in``
     - 0.46
     - 0.47
     -
   * - Port buffers to the slices
     - 0.33
     - 0.33
     -
   * - ``u_host_link``
     - 0.31
     - 0.32
     -
   * - ``u_pattern_tracker``
     - 0.28
     - 0.29
     -
   * - ``beckum_rcf`` own registers and reset synchronizers
     - 0.12
     - 0.12
     -
   * - Spare cells
     -
     - 0.01
     - leakage only
   * - Total
     - 71.11
     - 58.63
     - 5.37 mW (8.4%) under 64.0 mW

Units that keep their function get their 2.0 figure and a few hundredths of a milliwatt for a rebuilt layout. The gated units keep the power of their remaining registers, their gates and their enable logic. ``make power-table-2.1`` breaks the 2.1 sign-offs down the same way, unit by unit against this budget.

On the released 2.1 layouts the slice's whole sign-off gives 10.27 mW, within its budget of 11.40 mW, and the block's 54.26 mW, within 58.63 mW, with the top's own cells and log SRAMs at 13.19 mW (*Power of release 2.1*, from ``make power-table-2.1``). Four units exceed their own line while both totals hold: the top's clock tree (3.73 against 3.56 mW), ``u_record_arbiter`` (2.82 against 2.65 mW), the port buffers to the slices (0.36 against 0.33 mW) and the slice's ``u_regs`` (0.41 against 0.40 mW). The slice's clock tree (2.43 against 2.95 mW) and ``u_chain_map`` (0.41 against 0.85 mW) came in under theirs. The record arbiter rose by 0.18 mW over 2.0 in its repair buffers, which carry the elbow response registers to its queues, most of them behind four of slice 0's elbow registers that the 2.1 placement put beside slice 0. Its clock pins, clock gates and toggle rates are those of 2.0, so neither the clock gating nor the workload caused it (*Record arbiter power of release 2.1*).

Release 2.1 clock gating
------------------------

From release 2.1 the registers of the compactor map, the mask staging, the waiting mask, the active mask and the register bridge's bus registers are clocked through gates. Releases 1.0, 1.1 and 2.0 keep their free-running clocks, since the change is a patch of the 2.1 sources (``patches/release_2_1_clock_gates.patch``) and ``rtl/`` is unchanged. Every gate is an ``rcf_clock_gate`` with ``scan_en`` as its test enable, as the fail counters' gates have it, so in ``shift`` every gate is open.

.. list-table:: Clock gates of release 2.1
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
     - Gates
   * - ``u_chain_map.g_pin[p].u_gate``
     - ``entry_enable[p]`` and ``entry_chain[p]``, 56 a pin
     - ``map_write && map_pin == p``
     - 8 a slice
   * - ``u_chain_map.g_word[w].u_gate``
     - ``mask_stage[16w+15:16w]`` for words 0 to 2, 16 a word
     - ``stage_write && stage_word == w``
     - 3 a slice
   * - ``u_chain_map.u_commit_gate``
     - ``mask_stage[63:48]`` and ``mask_waiting``, 80
     - ``commit`` (``stage_write && stage_word == 3``)
     - 1 a slice
   * - ``u_chain_map.u_active_gate``
     - ``mask_active``, 64
     - ``pattern_first && mask_pending``
     - 1 a slice
   * - ``u_register_bridge.g_target[t].u_gate``
     - ``bus_write[t]``, ``bus_addr[t]`` and ``bus_wdata[t]``, 27 a target
     - ``inband_valid[t] || bus_state == BUS_PENDING``
     - 5 at the top

The gates take 640 registers of each slice and 135 at the top off the free clock. ``mask_pending``, ``bus_valid`` and the hit registers stay on it. Inside the gated registers the candidate select of the map and the bridge's choice between an in-band write and a host access stay as data enables. The bridge's gates open on ``cclk`` registers alone, because ``host_issue`` decodes ``held_target``, an ``hclk`` register of the host link, and would make the enable a crossing path (DR35). A pending host access therefore opens all five gates for its one or two cycles. Every enable is an ordinary timed path to its gate, with no timing exception.

The budget above counts on 3.45 mW of clock pin power in each slice and 0.70 mW at the top, less the gates' own power. Synthesis at 7.5 ns (``make synth-2.1``, against the 2.0 synthesis of the released build) gives 16,955 cells and 568,753 um2 for the slice (2.0: 17,325 cells, 573,360 um2), with 21 clock gates against 8, and 7,374 cells and 494,474 um2 for the top (2.0: 7,352 cells, 494,294 um2), with 37 clock gates against 32. The slice thus gives back 4,606 um2, where section Spare cells counted on up to 11,600 um2 from the removed enable multiplexers. The power and the slice's ``cclk`` skew with the gates (DR38) come from the 2.1 layouts.

Spare cells
-----------

Releases 1.0 to 2.0 have no spare cells, so none of them can take a fix in the metal layers alone. Release 2.1 places groups of spare cells on both levels. A level's settings give the mix of a group and the pitch of the group grid (``spare_cells`` and ``spare_pitch``), and the global placement stage places the groups before the placer runs. The top also gives a smaller mix for its groups outside the elbow (``spare_cells_outside``). Levels without these settings are built as before.

Capacity
~~~~~~~~

The spares are sized for the largest fix we expect of this logic, and the 1.1 functional ECO is the model (*Release 1.1 ECO of the top*). It added two 16-bit enable registers with their write decode and read-back, and an AND gate on each of the 32 pass/fail flags. Made in metal, one bit of such a change needs a flop with reset, a load multiplexer, a read-back AND-OR term and a gate on the output. A decode term needs a few two-input gates, and a pipeline fix a flop and often a buffer for each bit. A group holds one bit of each kind. A field that resets to 1, as the 1.1 enables do, takes the flop with an inverter on each side.

.. list-table:: One group
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_dfrbp_1``
     - 2
     - a register field bit and a pipeline bit
   * - ``sg13g2_mux2_1``
     - 1
     - the field bit's load multiplexer
   * - ``sg13g2_a22oi_1``
     - 1
     - the field bit's read-back term
   * - ``sg13g2_a21oi_1``
     - 1
     - a decode term, or an enable on an output
   * - ``sg13g2_nand2_1``
     - 2
     - decode terms, and with an inverter a gate on an output
   * - ``sg13g2_nor2_1``
     - 2
     - decode terms
   * - ``sg13g2_inv_1``
     - 2
     - polarity, or a constant high from the tie-low net
   * - ``sg13g2_buf_2``
     - 1
     - a driver for a long wire, or a hold delay
   * - ``sg13g2_tielo``
     - 4
     - the group's ties, eight inputs each at most

A group is 16 cells and 221.4 um2, of which the four tie cells take 29.0 um2. Each level must hold one fix of 16 bits, the width of one register of the interface, within reach of the logic that it changes. That needs 16 groups in reach. On the routed 2.1 slice 25 of its 26 groups lie within reach of a logic cell, but only 18 have logic within 50 um, because the slice's west part holds almost no logic (section Reach). The top's registers and pass/fail outputs lie in the elbow, which has 27 of the top's 49 groups, all 27 within reach of logic and 24 within 50 um.

The other 22 groups of the top lie in the channel between slices 0 and 1 and in the channel east of the south arm. The logic there is the far slices' buses, their repeaters and the port buffers. A metal-only fix there re-drives, inverts or gates a bus bit, which takes an inverter, a buffer and a two-input gate but no register field. These groups hold the outside mix, 6 cells and 41.7 um2, whose seven inputs need one tie cell.

.. list-table:: One group of the top's outside mix
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - ``sg13g2_inv_1``
     - 2
     - polarity of a bus bit, or a constant high
   * - ``sg13g2_buf_2``
     - 1
     - a repeater for a bus bit, or a hold delay
   * - ``sg13g2_nand2_1``
     - 1
     - a gate on a bus bit
   * - ``sg13g2_nor2_1``
     - 1
     - a gate on a bus bit of the other polarity
   * - ``sg13g2_tielo``
     - 1
     - the group's tie

Reach
~~~~~

A spare wired into a path lengthens two nets, the driver's out to the spare and the spare's own back to the load. With the spare d um from the logic each net gains 0.194 d fF at the slow corner (the platform's 0.173 fF/um, scaled by 1.12), and at these lengths the wire's own RC delay stays under 0.01 ns. ``sg13g2_nand2_1`` is the weakest spare and drives about 4.5 ns/pF at the slow corner. At d = 200 um its delay becomes about 0.21 ns with an output slew of 0.28 ns, and a driver of the same strength loses 0.17 ns to the wire out. A spare 200 um away therefore costs about 0.4 ns a stage, about 5% of the 7.5 ns period, so a two-stage fix needs a path with 0.8 ns of slack. We bound the reach at 200 um, Manhattan, from any row to the centre of a group.

On a grid of tiles P\ :sub:`x` by P\ :sub:`y` with a group at each centre, no point is more than (P\ :sub:`x` + P\ :sub:`y`)/2 from one, so the pitch is chosen to keep that at 200 um or less.

The grid bounds the distance from a row to a group, not from logic to a group, and a tile without logic still gets a group. ``make spare-reach-2.1`` measures the routed 2.1 levels the other way round. For each group it gives the Manhattan distance from the group's centre to the nearest cell that a fix could join, which is any standard cell other than a spare, a fill, tie, antenna or decap cell or a buffer or inverter of the clock tree, and the number of such cells within 50 and 100 um. It takes a level's routed DEF or the database of its route repair stage, which give the same table, and fails on a level without spares. Given the list of spares that a fix uses, it also gives each one's distance to every cell and port that it is wired to.

.. list-table:: Groups of the routed 2.1 levels within a distance of logic (``make spare-reach-2.1`` on the released 2.1 layouts)
   :header-rows: 1

   * - Level
     - Groups
     - Within 20 um
     - Within 50 um
     - Within 100 um
     - Within 200 um
   * - slice
     - 26
     - 15
     - 18
     - 23
     - 25
   * - top, elbow (full mix)
     - 27
     - 21
     - 24
     - 25
     - 27
   * - top, outside mix
     - 22
     - 12
     - 12
     - 13
     - 14

In the slice the logic fills the middle columns and thins out towards the west edge. The six groups west of x = 400 um (2, 3, 10, 11, 18 and 19) have at most 17 logic cells each within 100 um, and group 18 in the north-west corner is 261.6 um from the nearest, outside the reach. Group 0, between the two SRAMs, is 62.4 um from logic. A 16-bit fix in the slice must therefore take its groups among the 18 that lie within 50 um of logic. In the top's elbow, groups 20, 21 and 25, along the south and west edges of the lower log SRAM, have at most two logic cells each within 100 um. Groups 0 to 7 of the outside mix, in the southern half of the channel east of the south arm, are 292 to 1,495 um from any cell of the top, so a fix there can only cut a bus wire that passes them.

The table below is ``build/spare_reach/rcf_slice_2_1/groups.rst`` as the script writes it, unchanged.

.. Generated by scripts/spare_reach.tcl from build/rcf_slice_2_1/final.def, level rcf_slice_2_1.

.. list-table:: Spare groups of rcf_slice_2_1 and the logic round them (Manhattan distances from the group's centre)
   :header-rows: 1

   * - Group
     - Cells
     - x (um)
     - y (um)
     - Nearest logic cell (um)
     - Logic cells within 50 um
     - Logic cells within 100 um
   * - 0
     - 16
     - 713.5
     - 98.3
     - 62.4
     - 0
     - 50
   * - 1
     - 16
     - 916.1
     - 98.3
     - 20.9
     - 5
     - 20
   * - 2
     - 16
     - 106.8
     - 289.2
     - 58.2
     - 0
     - 10
   * - 3
     - 16
     - 309.4
     - 289.2
     - 23.1
     - 3
     - 17
   * - 4
     - 16
     - 511.9
     - 289.2
     - 15.5
     - 70
     - 362
   * - 5
     - 16
     - 714.5
     - 289.2
     - 12.5
     - 163
     - 691
   * - 6
     - 16
     - 917.0
     - 289.2
     - 10.7
     - 146
     - 492
   * - 7
     - 16
     - 1119.6
     - 289.2
     - 11.0
     - 52
     - 351
   * - 8
     - 16
     - 1322.2
     - 289.2
     - 24.8
     - 41
     - 300
   * - 9
     - 16
     - 1524.7
     - 289.2
     - 54.8
     - 0
     - 8
   * - 10
     - 16
     - 106.8
     - 478.2
     - 71.6
     - 0
     - 1
   * - 11
     - 16
     - 309.4
     - 478.2
     - 107.9
     - 0
     - 0
   * - 12
     - 16
     - 511.9
     - 478.2
     - 10.7
     - 145
     - 690
   * - 13
     - 16
     - 714.5
     - 478.2
     - 10.7
     - 159
     - 729
   * - 14
     - 16
     - 917.0
     - 478.2
     - 10.8
     - 263
     - 876
   * - 15
     - 16
     - 1119.6
     - 478.2
     - 10.4
     - 329
     - 1247
   * - 16
     - 16
     - 1322.2
     - 478.2
     - 14.4
     - 33
     - 369
   * - 17
     - 16
     - 1524.7
     - 478.2
     - 11.8
     - 100
     - 420
   * - 18
     - 16
     - 105.8
     - 669.1
     - 261.6
     - 0
     - 0
   * - 19
     - 16
     - 308.4
     - 669.1
     - 132.0
     - 0
     - 0
   * - 20
     - 16
     - 511.0
     - 669.1
     - 11.6
     - 178
     - 482
   * - 21
     - 16
     - 713.5
     - 669.1
     - 12.0
     - 189
     - 710
   * - 22
     - 16
     - 916.1
     - 669.1
     - 10.2
     - 294
     - 1168
   * - 23
     - 16
     - 1118.6
     - 669.1
     - 10.7
     - 302
     - 1064
   * - 24
     - 16
     - 1321.2
     - 669.1
     - 18.1
     - 28
     - 171
   * - 25
     - 16
     - 1523.8
     - 669.1
     - 63.8
     - 0
     - 42

Pattern
~~~~~~~

The core is cut into tiles as close to the pitch as whole tiles allow. Each group takes the free sites nearest its tile's centre, over several rows where a channel is narrow. A tile whose rows cannot hold a whole group is left empty, such as one over an SRAM or a slice. The top's strip rows are left to the port buffers.

At the top a tile that reaches into the elbow takes the full mix and every other tile the outside mix. The elbow is taken from the placed slices, east of the west arm and north of the south arm (3296.64 um and 3297.48 um on this floorplan). The tiles along the elbow's west and south edges straddle a slice, and their groups land on the elbow's rows, so they keep the full mix.

.. list-table:: Spares of each level
   :header-rows: 1

   * - Level
     - Pitch setting (um)
     - Tiles (um)
     - Farthest row from a group (um)
     - Groups
     - Cells
     - Area (um2)
     - Share of the utilization core
     - Run
   * - slice
     - 200 x 190
     - 8 x 4 of 202.56 x 189.94
     - 196.3
     - 26 (6 tiles over the SRAMs are empty)
     - 416
     - 5,755
     - 0.47 points of 1,231,208 um2
     - trial on a copy of the 2.0 slice (*Spare cells on the 2.0 levels*); the 2.1 slice's global placement prints the same groups, cells and area
   * - top, full mix everywhere
     - 190 x 190
     - 23 x 22 of 186.32 x 186.08
     - 186.2
     - 49 (27 in the elbow, 5 between slices 0 and 1, 17 east of the south arm)
     - 784
     - 10,847
     - 1.00 point of 1,089,479 um2 (the core less the slice outlines)
     - trial on a copy of the 2.0 top (*Spare cells on the 2.0 levels*)
   * - top, outside mix beyond the elbow
     - 190 x 190
     - 23 x 22 of 186.32 x 186.08
     - not measured
     - 49: 27 of the full mix in the elbow, 22 of the outside mix
     - 564 (432 and 132)
     - 6,895 (5,977 and 918)
     - 0.63 points of 1,089,479 um2
     - global placement of the 2.1 top (*Spare cell mix outside the 2.1 elbow*)

The spares count as standard cells in the utilization figure. The trial slice routed at 52.57%, within one point of 52%, and the trial top at 55.95%, which fails the one-point check (*Spare cells on the 2.0 levels*). The released 2.0 levels stand at 52.41% and 54.92%, and the 2.0 top's hold cells take 19,797 um2 (project's utilization and hold buffer checks on the released 2.0 layouts). The 2.1 top must therefore give back at least 0.95 points, about 10,400 um2, for example from its hold cells. The outside mix gives back 3,952 um2 of that, 0.36 points, which the utilization script reads on the 2.1 top's global placement as 50.55% against 50.91% with the full mix everywhere (*Spare cell mix outside the 2.1 elbow*). In the 2.1 slice, clock gating of the 640 registers that hold (*Power of release 2.0*) removes their enable multiplexers, up to 11,600 um2 where each is an ``sg13g2_mux2_1``, less the 13 clock gates (section Power budget of release 2.1). That is twice the slice's spares.

Ties, chains and trees
~~~~~~~~~~~~~~~~~~~~~~

* Every input of a spare, clock and reset included, is tied low through a tie cell of its own group, at most eight inputs a tie cell (the sign-off's fanout limit on this kit). A spare flop thus has its clock held low and its reset asserted, so it holds 0, is on no clock tree and starts or ends no timed path. The outputs are left open.
* The spare flops are plain ``sg13g2_dfrbp_1``. Scan flops are swapped in before the spares exist, and the stitch takes only flops with a scan input, so no spare is on a chain. The scan shift and floorplan checks count scan flops only.
* Each spare is placed fixed and marked do-not-touch, so the placer and legalizer work round it, repair neither resizes it nor buffers its tie nets, and the tree builder, the stitch and the router leave it as placed.
* With every input tied, the spares draw leakage only, 0.057 uW for the 416 spares of the trial slice (*Spare cells on the 2.0 levels*).
* A spare is named ``spare_GROUP_INDEX_CELL`` and its tie net ``spare_GROUP_INDEX_tielo_low``. The project's spare cell check holds every group to one of its level's mixes, fixed, out of the chains, tied low to its own tie cells and with open outputs. The placement check takes a spare flop's clock pin off its list of unclocked pins only when a tie cell of the flop's own group drives it.

The sign-off takes the spares as they are, with no allowed exception: on the trial slice its structure, electrical, constrained, equivalence, clock, gate-level simulation, power, DRC and LVS checks passed with the open outputs, the shared tie cells and the tied clocks (*Spare cells on the 2.0 levels*).

Metal-only fixes
~~~~~~~~~~~~~~~~

A fix takes the groups nearest the logic that it changes. For each spare that it uses, the input's via to the tie net is removed and the input is wired to the logic, and the output is wired to its loads. Inputs that the fix does not need stay tied. A spare flop takes its clock from a leaf net of its domain's tree next to the flops that it works with, and its reset from that domain's reset. It stays out of the scan chains, and the fix's record states the flops that the chains lose. The cells and their places do not change, so the sign-off's frozen table keeps the base layers against the released layout, and the fix is timed and checked as a release is.

Spare flops and the scan chains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare flop of release 2.1 is a plain ``sg13g2_dfrbp_1``, without a scan input. A register that a metal-only fix builds from spares is therefore outside the chains, and it is neither loaded nor observed in shift. It can be brought onto a chain only when a spare ``sg13g2_mux2_1`` serves as its scan multiplexer, with ``scan_en`` on the select, the functional data on one input and the previous cell of a chain on the other, and the next cell of that chain rewired to its output. Each group holds one multiplexer, which is also the field bit's load multiplexer, so a field bit on a chain takes the multiplexers of two groups.

A release that changes the base layers should place ``sg13g2_sdfrbp_1`` as the spare flop instead. The kit's LEF gives it 68.95 um2 against 52.62 um2 for ``sg13g2_dfrbp_1`` (18.24 um and 13.92 um wide on the 3.78 um row), and 18.14 um2 for ``sg13g2_mux2_1``. The scan multiplexer is then inside the cell, so a flop joins a chain in metal alone, by wiring ``SCE`` to ``scan_en``, ``SCD`` to the previous cell of a chain and its ``Q`` to the next one, and the group's multiplexer stays free for the load. The cost is 16.33 um2 a flop, 849 um2 for the 52 spare flops of the slice and 882 um2 for the 54 of the top's elbow, under 0.1 point of either level's utilization core. The typical corner's Liberty gives 825 pW of leakage against 567 pW, about 13 nW more for the slice's spares. While unused, ``SCE`` and ``SCD`` are tied low with the other inputs, so the full mix needs 31 tied inputs instead of 27, which its four tie cells still serve at eight inputs each. The reset stays as it is, because ``RESET_B`` is the same active-low asynchronous clear, held asserted by the tie until a fix wires it to its domain's reset. The flow would then have to keep the spares out of the stitch, which now takes every flop with a scan input, and the spare cell check, which refuses a scan flop among the spares, would change with it.

Release 2.2 ECO
---------------

Release 2.2 adds ``PIN_FAIL`` to each slice, moves both IDs on and limits the slice's ``FILL_LEVEL`` to 2 to 4 (*Beckum-RCF interface*, and section Elastic buffer levels above). It is made in the metal and via layers of the routed 2.1 levels on their spare cells, so that the 2.1 base masks stay. The RTL change is synthesized and proved as a release is, and the 2.1 and 2.2 netlists are compared register by register for the registers whose next state changed: the eight ``PIN_FAIL`` bits, ``reg_rdata[7:0]`` and ``fill_level[1:0]`` of the slice, and ``reg_rdata[0]`` of the top. The change itself is written as a gate list of the spare types for each level. The list names the 2.1 nets that it reads, and a net check confirms the function of each one on the 2.1 netlist by random simulation. A plan then gives each gate the nearest free spare of its type, and the ECO stage connects the spares and routes only the nets whose pins changed.

The change in gates
~~~~~~~~~~~~~~~~~~~

.. list-table:: Slice, 70 spares
   :header-rows: 1

   * - Function
     - Gates
     - Spares
   * - Read and clear decode
     - ``request_read`` and ``request_low`` with no bitmap answer due (``nand2``, ``a21oi``, ``inv``), the address 0x003 from the 2.1 nets of ``request_addr[2:0] == 3`` and ``request_addr[4:3] == 0`` (``nand2``), two copies each of the read select and the clear (``nor2``), its complement and the ID read (``inv``, ``nand2``)
     - 10
   * - ``PIN_FAIL[p]``, for each bit
     - keep = Q and not (clear and ``request_data[p]``) (``a21oi``, or ``a22oi`` with its second term on one net), next = keep or ``u_compare.fail[p]`` (``nor2``, ``inv``), scan multiplexer (``mux2``), register (``dfrbp``)
     - 40
   * - Read data
     - the term of bits 0, 4 and 6 inside their last 2.1 gate (``nor2``, ``mux2`` with one input tied low), bits 1 and 5 behind the 2.1 value (``mux2`` with its select on its 1 input, ``nand2`` or ``nor2``), bits 2, 3 and 7 behind it (``a21oi`` or ``a22oi``, ``inv``)
     - 17
   * - ``FILL_LEVEL`` 2 to 4
     - bit 1 from the complement of data bit 2 (``nand2`` with both inputs on one net) into the 2.1 ``a22oi`` of that bit, bit 0 from data bits 0 and 1 with bit 2 low (``nand2``, ``a22oi`` with each term on one net) into the 2.1 ``mux2`` of that bit
     - 3

The RTL ORs the value of ``PIN_FAIL`` into the read data at its address, beside the map and counter terms of the other select registers, and each bit does the same to its 2.1 value. The equivalence checks compare next states from any state of those registers, so a gate that put the bit in place of the 2.1 value, which is 0 at that address in every state that the slice reaches, would fail them. Where the last gate of a bit's 2.1 path has an input with slack, the term goes into that input and stays off the late one. Bits 4 and 6 end in a NAND gate, and bit 0 in an OR-AND-invert gate, whose input C, D or B1 is pulled low by the term through a multiplexer with one input on a tie net. The ID's address reaches bit 0 through input B1 of one AND-OR-invert gate of the 2.1 slice, and that input is tied low, which drops the old 1 without a gate. Bit 1 takes the ID read and its ``PIN_FAIL`` term behind its 2.1 value.

The top's change is two ``nand2`` gates in two elbow groups. One decodes a read of ``TOP_ID`` from the 2.1 nets of the bus read and of the address, and the other ORs it into bit 0 of the read data from the complement of that bit's 2.1 next value. The 2.1 inverter that made the next value from its complement is left without a load, so its input is tied low and it becomes a spare.

Spares, reach and timing
~~~~~~~~~~~~~~~~~~~~~~~~

Each group holds one ``mux2``, one ``a21oi`` and one ``a22oi``, so the gates of one bit cannot share a group. The plan therefore takes the spares for the gates on 2.1 timing paths first, nearest their pins and the bits with the least slack first, then the registers, each beside a group multiplexer that is still free so that its scan multiplexer stands next to it, and then the rest by type, nearest first. The change takes 70 spares in 13 of the slice's 26 groups (7 ``a21oi``, 6 ``a22oi``, 8 ``dfrbp``, 13 ``inv``, 13 ``mux2``, 7 ``nand2``, 16 ``nor2``) and two of two elbow groups at the top. The ``FILL_LEVEL`` gates are of the types that the rest of the change leaves most of, and are planned with it, so that every other gate takes the spare that it takes alone. They stand 91 to 227 um from their pins. The gates on 2.1 paths sit 98 to 224 um from their pins, and a register's gates up to 478 um from the mean of the pins that they join, since the groups east of the read data registers run out of multiplexers. The project's spare reach run on the 2.2 levels gives every used spare's wire to each pin that it joins, and its timing run gives each spare's stage delay and worst setup slack at the slow corner.

.. list-table:: Setup slack of the read data registers, func, slow corner (ns)
   :header-rows: 1

   * - Bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 2.1
     - 1.209
     - 1.000
     - 1.656
     - 1.475
     - 1.405
     - 1.062
     - 1.572
     - 1.550
   * - 2.2
     - 0.666
     - 0.444
     - 0.688
     - 0.868
     - 0.261
     - 0.325
     - 0.722
     - 0.860

The slice's worst ``cclk`` setup path is that of 2.1, +0.252 ns, and hold is unchanged (+0.099 ns at the fast corner). The top's own timing equals 2.1's in ``func``, and its read data bit 0 keeps 3.09 ns of setup.

Registers, clocks and resets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each ``PIN_FAIL`` register joins the nearest ``cclk`` leaf that no clock gate or delay cell lies behind, that has room under the fanout limit of 8 and that clocks a scan register it can stand in front of. A leaf gains one ``sg13g2_dfrbp_1`` clock pin and the wire to it, and a sink 179 um from a leaf of six gave every sink of that leaf 172 ps of clock slew at the typical corner, over the limit of 150 ps, so a register joins only a leaf with a sink within 120 um of it. Leaf ``clknet_leaf_60_cclk`` takes two registers. Each register takes the nearest buffered ``rst_n`` net with room, traced back to the port.

.. list-table:: Registers of ``PIN_FAIL`` (from the ECO plan's report of the 2.2 slice)
   :header-rows: 1

   * - Bit
     - Spare
     - Clock leaf (sinks before)
     - Reset net
     - In front of, on its chain
   * - 0
     - ``spare_16_1_dfrbp_1``
     - ``clknet_leaf_92_cclk`` (5)
     - ``net14493``
     - ``u_regs.count_index[5]``
   * - 1
     - ``spare_9_0_dfrbp_1``
     - ``clknet_leaf_113_cclk`` (5)
     - ``net14474``
     - ``u_elastic_buffer.delay_line[8][3]``
   * - 2
     - ``spare_8_0_dfrbp_1``
     - ``clknet_leaf_93_cclk`` (2)
     - ``net14248``
     - ``u_bitmap.write_word2[2]``
   * - 3
     - ``spare_23_0_dfrbp_1``
     - ``clknet_leaf_60_cclk`` (4)
     - ``net14269``
     - ``u_compare.fail_map[7]``
   * - 4
     - ``spare_25_0_dfrbp_1``
     - ``clknet_leaf_104_cclk`` (5)
     - ``net14176``
     - ``code_q[14]``
   * - 5
     - ``spare_24_0_dfrbp_1``
     - ``clknet_leaf_88_cclk`` (4)
     - ``net15420``
     - ``u_compare.fail_map[4]``
   * - 6
     - ``spare_17_1_dfrbp_1``
     - ``clknet_leaf_139_cclk`` (7)
     - ``net14502``
     - ``u_elastic_buffer.delay_line[5][7]``
   * - 7
     - ``spare_22_0_dfrbp_1``
     - ``clknet_leaf_60_cclk`` (5)
     - ``net14171``
     - ``u_chain_map.hit_chains[51]``

Scan
~~~~

Every ``PIN_FAIL`` register is on a chain. A spare multiplexer selects, under the nearest ``scan_en`` net with room, between its functional next state and what fed the scan input of the scan register that it stands in front of, and the register's Q takes over that scan input. Each register stands in front of a scan register on its own clock leaf, so the shift path into the next register sees the skew of one leaf. The slice's chains grow from 1,391 and 1,390 flops to 1,394 and 1,395, 2,789 scan flops in all, and no flop is left off them (the project's scan shift check of the 2.2 slice).

Release 3.0, Beckum-RCF 1K
--------------------------

Beckum-RCF 1K is release 2.2 with every memory doubled in depth. Each slice keeps a bitmap of 1,024 cell positions and the top a fail log of 1,024 records, so all ten SRAMs become ``RM_IHPSG13_2P_1024x32_c2_bm_bist``. Both levels are implemented anew at 8.474 ns (118 MHz), on base layers and outlines of their own, with the configurations ``rcf_slice_1k`` (placed four times) and ``beckum_rcf_1k``. The function is otherwise that of 2.2, ``PF_ENABLE``, ``PIN_FAIL`` and the 2.1 clock gating included. ``CANDIDATES`` stays at 8, and the top keeps the ports and pin order of 2.2. The RTL is the 2.2 sources with ``patches/release_3_0_deep_memories.patch`` applied last.

Two limits are locked for 1K: a die area of at most 1,750,000 um2 for the slice and a bounding box of at most 19,800,000 um2 for the top. The utilization targets stay at 52% for the slice and 54% for the top, by the project's check (standard cells and SRAMs over the core, less the slice outlines at the top), within one point.

Figures here come from the first synthesis of both 1K levels (``make synth-1k``), from the kit's Liberty and LEF views through ``scripts/sram_budget.py`` and ``scripts/spare_sizing.py`` (run record *Plan figures of release 3.0*), and from the released 2.1 and 2.2 layouts. Everything that depends on the 1K layouts is left to their runs.

Size
~~~~

The plan's size is corrected to the first synthesis of both 1K levels (``make synth-1k``) and to the routed levels (run record *Release 3.0 closure*).

.. list-table:: Cells of release 3.0
   :header-rows: 1

   * - Count
     - ``rcf_slice`` 1K
     - ``beckum_rcf`` 1K (own logic)
     - Block (four slices and the top)
   * - First synthesis
     - 16,870 (2,799 registers)
     - 7,526 (3,121 registers)
     - 75,006
   * - Routed, standard cells that the utilization check counts
     - 20,822
     - 13,214
     - 96,502
   * - Macros
     - 2 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist``
     - 2 x ``RM_IHPSG13_2P_1024x32_c2_bm_bist``, 4 x ``rcf_slice``
     - 10 SRAMs

Units
~~~~~

.. list-table:: Changes of release 3.0 against 2.2
   :header-rows: 1

   * - Unit
     - 2.2
     - 1K
   * - ``rcf_slice_pkg``
     - ``WORDS`` 512, ``WORD_BITS`` 9, ``CELL_BITS`` 10, ``ID_VALUE`` 0x5C82
     - ``WORDS`` 1024, ``WORD_BITS`` 10, ``CELL_BITS`` 11 (bit 10 marks a position beyond the bitmap), ``ID_VALUE`` {8'h5D, 4'(``CANDIDATES``), 4'h0} = 0x5D80
   * - ``rcf_slice``, cell position
     - 10 bits, stops at 512
     - 11 bits, stops at 1024. A hit at a position with bit 10 set is counted and raises ``cell_range`` instead of entering the bitmap
   * - ``rcf_bitmap``
     - words, sweep position and forwarding compares of 9 bits, over two ``rcf_sram_2p_512x32``
     - all of 10 bits, over two ``rcf_sram_2p_1024x32``. The sweep after a core reset and a clear of all words end at word 1023, so each takes 1,024 free cycles
   * - ``rcf_slice_regs``
     - ``bm_addr`` 9 bits, ``BM_CLEAR`` word in 8:0
     - ``bm_addr`` 10 bits, read back as {6'b0, ``bm_addr``}; ``BM_CLEAR`` word in 9:0, all words with bit 15
   * - ``rcf_sram_2p_1024x32``
     - 
     - new wrapper of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` with 10-bit addresses, port A writing and port B reading, ``DLY`` tied high and the BIST ports tied off; it replaces ``rcf_sram_2p_512x32``
   * - ``rcf_pkg``
     - ``LOG_ADDR_BITS`` 9
     - ``LOG_ADDR_BITS`` 10
   * - ``rcf_fail_log``
     - 512 records; write and read pointers, their Gray codes and the three-stage pointer synchronizers of 10 bits; ``level`` 0 to 512
     - 1,024 records; pointers, Gray codes and synchronizers of 11 bits; ``level`` 0 to 1024 in 11 bits. The log is full, and the arbiter drops a record and raises ``LOG_OVERFLOW``, only after 1,024 unread records
   * - ``rcf_top_regs``
     - ``LOG_LEVEL`` in 9:0, ``ID`` 0xBEC3
     - ``LOG_LEVEL`` in 10:0, ``ID`` 0xBED0

The record arbiter, the record format (``CELL`` keeps 16 bits) and every other unit are unchanged. The cell position counts one word a shift half and never wraps, so in a pattern longer than 1,024 shift halves every hit at 1,024 and above sets ``CELL_RANGE`` and none writes over word 0. A half without a hit there leaves ``CELL_RANGE`` as it is.

The pointer synchronizers widen by one bit each. The extra bit is a Gray code bit like the others, so the 1K constraints' crossing bound of 7.97 ns between ``cclk`` and ``hclk`` and the Gray code argument behind it hold unchanged.

Slice floorplan
~~~~~~~~~~~~~~~

The slice keeps 1.0's layout: the two SRAMs side by side along the south edge, mirrored about the x axis with their pin edges facing north into the logic, the elastic buffer and the response pins in the gap between them, and the 97 interface pins on the east edge. The width stays at 1,630.08 um, because it is the pitch of the arms at the top, so the slice grows in depth only.

The depth is derived from the 2.1 slice, the last one built from RTL.

* The 2.1 synthesis gave 568,753 um2 with two 512x32 SRAMs (301,300 um2), which is 267,453 um2 of standard cells. The routed 2.1 slice holds 341,938 um2 of them (the project's utilization check on the released 2.1 slice), 1.279 times as much, for port buffers, the clock tree, repair and hold cells and spares.
* The 1K synthesis gives 796,524 um2 with two 1024x32 SRAMs of 685.49 x 385.37 um (264,167 um2 each, 528,335 um2 both), which is 268,189 um2 of standard cells. At 1.279 the routed slice holds about 342,900 um2, and the larger spare plan below adds 5,200 um2 (10,930 against 5,755 um2), so we plan for 348,100 um2.
* At 52%, (348,100 + 528,335) / 0.52 = 1,685,450 um2 of core over a core width of 1,620.48 um gives 1,040.1 um. The nearest row count is 275 rows of 3.78 um, a core of 1,039.5 um at 52.0%, and with 3.78 um above and below the die is 1,047.06 um deep.

.. list-table:: 1K slice outline (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - SRAM, from its LEF
     - 685.49 x 385.37 um, 264,167 um2 (512x32: 685.49 x 219.77 um)
   * - die
     - 1,630.08 x 1,047.06 um (3,396 sites of 0.48 um, 277 rows), 1,706,792 um2
   * - core
     - inset 3.78 um at top and bottom and 4.8 um at the sides, 1,620.48 x 1,039.50 um, 1,684,489 um2
   * - gap between the SRAMs
     - 249.5 x 385.37 um
   * - utilization, planned
     - 52.0%
   * - die area ceiling
     - 1,750,000 um2

The ceiling leaves the check's full point of tolerance. A slice that routes at 51% needs 1,718,500 um2 of core, 281 rows and a die of 1,743,762 um2, still under 1,750,000 um2. One row more than planned costs 0.19 points of utilization.

The logic above the SRAMs is 654 um deep against 540 um in 2.1, and the gap between the SRAMs is 165.6 um taller, so the elastic buffer keeps its place at the response pins. The interface pins stay on the east edge, from about 25 um below the north corner downwards as in 1.0, so they move 280 um away from the SRAMs. The read data registers stay at the DOUT pins and the merge band along the pin edges of the SRAMs.

Top outline
~~~~~~~~~~~

The top keeps 1.0's topology: the L with the notch at its south-west corner, slices 0 and 1 side by side in the west arm (R0), slices 2 and 3 transposed in the south arm (``MXR90``), the 15 um strips along the notch faces, the outer channels of 30 um (west arm, north) and 40 um (south arm, east), 29.76 um between the slices of an arm and 6.72 um of edge space. Each arm thickens by the slice's growth, 279.72 um. The arms' lengths are slice widths and do not change, so the notch's north face stays at 3,297.48 um.

With the top's floorplan rules, a slice depth D and a corner gap g:

* the die is 3,312.54 + D + 30 = 4,389.60 um tall, and the elbow 1,092.12 um, where 1.0's was 812.40 um,
* the die is 3,296.64 + g + 15 (snapped to the 0.48 um grid) + D + 40 um wide,
* the utilization core is the L's core less the four slice outlines, 4 x 1,706,792 um2.

The corner gap is again the one free size. The top's standard cells are derived as the slice's are. The 2.1 synthesis gave 494,474 um2 with the two log SRAMs, 193,174 um2 of cells, and the routed 2.1 top holds 295,760 um2 (the project's utilization check, 54.80%), 1.531 times as much. The 1K synthesis gives 722,964 um2, 194,630 um2 of cells, so we plan for 298,000 um2 routed. The spares of the top cost about what 2.1's did (section Spare cells of release 3.0).

.. list-table:: 1K top outline against the corner gap (estimate, 298,000 um2 of cells and 528,335 um2 of log SRAMs)
   :header-rows: 1

   * - Corner gap (um)
     - Bounding box (um)
     - Bounding box (mm2)
     - Utilization core (um2)
     - Utilization
   * - 180, as in 1.0
     - 4,579.06 x 4,389.60
     - 20.10
     - 1,688,566
     - 48.9%
   * - 60
     - 4,459.06 x 4,389.60
     - 19.57
     - 1,559,125
     - 53.0%
   * - 30, chosen
     - 4,428.82 x 4,389.60
     - 19.44
     - 1,525,714
     - 54.2%
   * - 10
     - 4,409.14 x 4,389.60
     - 19.35
     - 1,505,541
     - 54.9%

Keeping 1.0's 180 um gap with 1,047 um slices would leave the top at 48.9%, five points under target, and a ceiling of 20.7 mm2, as first drafted, would have passed that outline. We close the gap to 30 um, which puts the top at 54.2% in a bounding box of 19.44 mm2. At the locked 19.8 mm2 the gap could reach 112 um, where the top would stand at 51.2%. A top that routes one point low (53%) needs a gap of 60 um and 19.57 mm2, so the ceiling leaves the check's tolerance on this level too.

.. list-table:: 1K top outline (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - die, bounding rectangle
     - 4,428.82 x 4,389.60 um
   * - die polygon
     - (3,326.64, 0), (4,428.82, 0), (4,428.82, 4,389.60), (0, 4,389.60), (0, 3,297.48), (3,326.64, 3,297.48); 8,471,219 um2
   * - notch, from the south-west corner
     - 3,326.64 x 3,297.48 um
   * - elbow
     - 1,132.18 x 1,092.12 um, from x 3,296.64 and y 3,297.48
   * - corner gap
     - 30 um
   * - slice places (lower left)
     - slice 0 (6.72, 3,312.54), slice 1 (1,666.56, 3,312.54), slice 2 (3,341.76, 1,667.40), slice 3 (3,341.76, 7.56)
   * - utilization, planned
     - 54.2%

Elbow
~~~~~

The log SRAMs keep their arrangement: unrotated and stacked, the lower one mirrored, with their pin edges facing each other across the 80 um band of log registers. The stack is 685.49 x 850.74 um (1.0: 519.54 um) and stands where 1.0's did, 50 um east of slice 1 and 40 um above the notch, from (3,346.64, 3,337.48) to (4,032.13, 4,188.22). That leaves 195 um north of the stack for the splitter and the configuration decoder (1.0: 246 um) and 390 um east of it for the record arbiter (1.0: 260 um).

Slice 2 now starts 150 um further west, but its interface pins lie 280 um further from its south-west corner, which faces the elbow's south edge. They reach the elbow 130 um further east of the stack than in 1.0, so fewer of them pass under the stack, where 1.0 had 19.

Channels
~~~~~~~~

The channels keep their widths: 29.76 um between the slices of an arm, 30 um and 40 um outside, 15 um in the strips. A slice bus still has 97 nets. The channel between slices 0 and 1 and the strips are 280 um longer across the arm's depth, and the south outer channel keeps its length, since the arms do not lengthen. Each arm's far slice bus runs the same distance along the outer channel to the elbow as in 1.0, plus the 280 um that the elbow has grown in height or width.

Read path at the slow corner
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bitmap read sets the speed grade. The macro's clock to ``B_DOUT`` is longer for 1,024 words, and no multicycle path can take it, because the read-modify-write pipeline reads one word in every cycle and forwards every write that is in flight. The budget below is for the read data register (``u_bitmap.memory_data``, an ``sg13g2_sdfrbpq_1`` after the scan swap) at the DOUT pin with nothing between, at the clock slew of 0.097 ns and the DOUT load of 0.0057 pF that the 2.2 slice's sign-off shows at the macro.

.. list-table:: Read path budget, slow corner (ns, from the kit's Liberty)
   :header-rows: 1

   * - Item
     - 2.0, 512x32 at 7.5 ns
     - 1K, 1024x32 at 8.474 ns
   * - period
     - 7.500
     - 8.474
   * - setup uncertainty
     - 0.254
     - 0.254
   * - setup of the read data register
     - 0.326
     - 0.326
   * - ``B_CLK`` to ``B_DOUT``
     - 6.603
     - 7.463
   * - the same with the 5% late derate
     - 6.933
     - 7.836
   * - left for the DOUT wire and the derate on the unshared clock paths
     - -0.013
     - +0.058

The 1K grade stands where 2.0 stood, a few tens of picoseconds either side of zero before any wire. 2.0 closed by clocking the read data registers one ``sg13g2_dlygate4sd1_1`` after their tree leaves (section Clock tree of release 2.0), and 1K does the same. That delay cell gives 0.216 to 0.244 ns at the slow corner with 5 fF on it, 0.205 to 0.232 ns under the 5% early derate of a capture clock, so the read path plans on about +0.26 ns before the wire and the clock paths' derate. The 2.2 slice's read path, built the same way on the 512x32 at 7.5 ns, signed off at +0.252 ns. The registers behind the delay lose the same time on their paths onward, into the merge and the write port, which had 2.2 ns of slack in 2.0 at 7.5 ns and gain 0.974 ns at 8.474 ns.

The fail log reads its SRAMs on ``hclk`` at 10 ns with 0.3 ns of uncertainty, which leaves 10.0 - 0.3 - 0.326 - 7.836 = +1.538 ns, so the top's log needs no late clock.

Macro input hold
~~~~~~~~~~~~~~~~

The macro's input hold is longest at the slow corner, where the cells that must cover it are slowest too. On ``A_ADDR`` it runs from 0.849 ns at the table's smallest slews to 1.380 ns at a clock slew of 0.595 ns. The 1024x32 has the same input constraints as the 512x32 at every corner.

.. list-table:: Input hold of ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` and the cells that cover it (ns, clock slew 0.097 ns, data slew 0.05 ns, 5 fF loads)
   :header-rows: 1

   * - Corner
     - ``A_ADDR``, ``B_ADDR``
     - ``A_DIN``
     - ``A_MEN``, ``A_WEN``
     - ``B_MEN``, ``B_REN``
     - ``sg13g2_sdfrbpq_1`` clock to Q, least
     - ``sg13g2_dlygate4sd1_1``
     - ``sg13g2_dlygate4sd3_1``
   * - slow
     - 0.892
     - 1.024
     - 0.420
     - 0.454
     - 0.337
     - 0.216 to 0.244
     - 0.579 to 0.609
   * - typical
     - 0.562
     - 0.608
     - 0.292
     - 0.312
     - 0.223
     - 0.141 to 0.161
     - 0.375 to 0.390
   * - fast
     - 0.377
     - 0.377
     - 0.217
     - 0.225
     - 0.156
     - 0.096 to 0.110
     - 0.263 to 0.269

A register that drives a macro input straight, with no gate or wire, must be delayed by the hold, plus 0.05 ns of hold uncertainty and the repair's 0.1 ns in hand, less its clock to Q under the 5% early derate. The delay cells count at their least delay, also derated.

.. list-table:: Delay-cell budget of one input net
   :header-rows: 1

   * - Input
     - Needed, slow / typical / fast (ns)
     - Cells
     - They give, slow / typical / fast (ns)
   * - ``A_DIN``
     - 0.854 / 0.546 / 0.379
     - two ``sg13g2_dlygate4sd3_1`` (32.66 um2)
     - 1.100 / 0.712 / 0.500
   * - ``A_ADDR``, ``B_ADDR``
     - 0.722 / 0.500 / 0.379
     - two ``sg13g2_dlygate4sd3_1``
     - 1.100 / 0.712 / 0.500
   * - ``A_MEN``, ``A_WEN``, ``B_MEN``, ``B_REN``
     - 0.250 to 0.284 / 0.230 to 0.250 / 0.219 to 0.227
     - one ``sg13g2_dlygate4sd3_1`` (16.33 um2)
     - 0.550 / 0.356 / 0.250

An ``sg13g2_dlygate4sd3_1`` with an ``sg13g2_dlygate4sd1_1`` would cover the addresses at the slow corner (0.755 ns) but not at the typical corner (0.490 against 0.500 ns), and two ``sg13g2_dlygate4sd1_1`` would cover the enables except at the fast corner. This is why hold is repaired and checked at all three corners together.

Counted per net, a slice has 84 data and address nets into its SRAMs (``A_DIN`` 64, ``A_ADDR`` 10 and ``B_ADDR`` 10, each shared by both macros where they are the same) and two enable nets, so the bound is 170 delay cells and 2,776 um2, 0.8% of the slice's planned standard cells. The top's log has 60 data nets (four bits of the high macro are tied), 20 address nets and two enables, 162 cells and 2,645 um2. Most nets need less, because the merge gates ahead of ``A_DIN`` and the read multiplexer ahead of ``B_ADDR`` already delay them. The routed 2.1 slice held 112 hold cells in all (1,381 um2). Both bounds stay far under the 8% of standard-cell area that hold cells may take.

Clock skew at the macros moves these figures. A macro clock later than the registers that launch into it adds its lateness to the hold above. An earlier one relieves that hold, costs setup at its inputs (whose setup is negative, -0.637 ns on ``A_ADDR`` and -0.847 ns on ``A_DIN`` at the slow corner) and shortens the hold margin at the read data registers, which the macro's clock to ``B_DOUT`` of about 2.7 ns at the fast corner covers many times over. The 1K levels keep the macros on ordinary leaves and put the delay on the read data registers, and the tree's skew at every macro is timed for hold in both modes at all three corners.

Clock tree of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Both 1K levels build their trees as 2.1 does, with 2.1's settings as their base:

* the read data registers of each bitmap SRAM behind ``sg13g2_dlygate4sd1_1`` cells after their tree leaves, at most four clock pins a delay cell (``late_clock_fanout``), since one driving eight broke the clock slew limit of the first 2.1 slice,
* the slice's port diodes kept on its clock ports after the tree is built,
* at the top, the ``rclk`` reset synchronizers and lockup latches hung on a ``sg13g2_dlygate4sd3_1`` behind each ``rclk`` mux, the ``tclk`` trunk on ``sg13g2_buf_8`` and the slices' ``cclk`` pins delayed to the top's mean arrival,
* every clock gate of 2.1 in place, with ``scan_en`` as its test enable,
* the slice's ``cclk`` leaves of at most seven sinks, so that every leaf can take one more in a change in metal, which holds a leaf to eight.

.. list-table:: Clock targets of release 3.0, slow corner
   :header-rows: 1

   * - Item
     - Target
   * - skew, each domain within a slice
     - 0.5 ns
   * - skew, ``cclk`` across the block, slices included
     - 0.8 ns
   * - insertion from a slice clock pin
     - 2.7 ns
   * - insertion from a block clock port
     - 5.1 ns
   * - ``shift`` skew between a slice's ``rclk`` and ``cclk`` pins
     - 2.0 ns
   * - port registers against their domain's mean arrival
     - 300 ps in ``func``, 1.2 ns in ``shift``

The delay cells make the read data registers the latest ``cclk`` sinks of the slice, so they set the late end of its 0.5 ns skew, as in 2.1 (0.424 ns). The top's tree balances a slice pin by the slice's mean latency, not by its latest path. The arms are 280 um deeper, which lengthens the top's ``cclk`` branches to the far slices and its ``rclk`` strips by about that much, within the 5.1 ns of insertion that 2.1 met with 3.79 ns.

Scan chains of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are those of 2.2: two a slice and eight in all, chain 2s and 2s+1 through slice s and then through a share of the top's registers, with ``scan_en`` on a buffer tree of its own and the top timed on slice views with ``scan_en`` free. Scan flops are swapped in after the floorplan and stitched by location after the first global placement. A lockup latch stands wherever a chain passes between two trees on the same edge, transparent low behind a rising-edge tree and transparent high behind a falling-edge one. The floorplan check fails a chain that breaks that rule, and the scan shift check shifts through every chain.

The synthesized levels hold 2,799 registers a slice and 3,121 at the top, 14,317 in all. On the routed levels (project's scan shift check, run record *Release 3.0 closure*) a slice's chains hold 1,400 and 1,399 flops with no lockup latch, and the block's eight chains 1,789 to 1,791 flops, with five lockup latches at the top. The spare scan flops stand off the chains, their scan inputs tied.

The spare flops of 1K are scan flops (section Spare cells of release 3.0). The stitch must leave them out, so that no chain runs through a spare before a fix wires it, and the spare cell check must take ``sg13g2_sdfrbp_1`` as the spare flop.

Spare cells of release 3.0
~~~~~~~~~~~~~~~~~~~~~~~~~~

1K changes the base layers, so its spare flop is ``sg13g2_sdfrbp_1`` (section Spare flops and the scan chains). A register built from a spare then joins a chain in metal alone, and the group's multiplexer stays free for the fix.

The mix and its places follow what the 2.2 metal change needed. Its 67 gates took 13 groups of the 2.1 slice, 12 of them east of x = 900 um, round the register bus's read data registers. Each group held one multiplexer, which both the read data gates and the registers' scan multiplexers wanted, so two ``PIN_FAIL`` registers took groups 470 and 478 um from their logic. The 1K plan is sized so that the 2.2 change finds a spare of its type within 200 um for every gate.

.. list-table:: Groups of the 1K slice
   :header-rows: 1

   * - Mix
     - Where
     - Cells
     - Ties
     - Area (um2)
   * - full
     - every tile west of x = 1,000 um
     - 2 ``sdfrbp_1``, 1 ``mux2_1``, 1 ``a22oi_1``, 1 ``a21oi_1``, 2 ``nand2_1``, 2 ``nor2_1``, 2 ``inv_1``, 1 ``buf_2``
     - 4 ``tielo`` for 31 inputs
     - 254.0
   * - register
     - every tile east of x = 1,000 um, the three columns at the interface pins
     - 4 ``sdfrbp_1``, 4 ``mux2_1``, 2 ``a22oi_1``, 2 ``a21oi_1``, 2 ``nand2_1``, 4 ``nor2_1``, 3 ``inv_1``, 1 ``buf_2``
     - 8 ``tielo``
     - 515.3

The pitch is 200 x 175 um. On the 1K core that makes tiles of 202.56 x 173.25 um, so no row is more than 187.9 um from a group, where a 190 um setting would round to five rows of 207.9 um and 205.2 um. Of the 48 tiles, the 12 over the SRAMs stay empty, which leaves 24 groups of the full mix and 12 of the register mix: 696 cells and 10,930 um2, 0.65 points of the slice's core.

We sized the mix with the 2.2 change itself. Its 59 gates, less the eight scan multiplexers that ``sg13g2_sdfrbp_1`` makes unnecessary, were matched type by type to the groups within 200 um of their target places in the ECO's spare plan report (run record *Plan figures of release 3.0*):

.. list-table:: The 2.2 slice change on candidate spare plans (estimate)
   :header-rows: 1

   * - Plan
     - Groups, cells, area
     - Gates without a spare within 200 um
   * - 2.1 mix with ``dfrbp_1``, 2.1 slice, as released
     - 26, 416, 5,755 um2
     - 12 of 67
   * - full mix with ``sdfrbp_1`` everywhere, 2.1 slice
     - 26, 416, 6,604 um2
     - 11 of 59
   * - full and register mix, 2.1 slice
     - 26, 506, 7,943 um2
     - none
   * - full and register mix, 1K slice, targets moved 280 um north with the interface pins
     - 36, 696, 10,930 um2
     - none

The register mix needs its third flop and its four ``nor2_1``. Without the flop two ``PIN_FAIL`` registers find no spare in reach, and with one ``nor2_1`` fewer a register's next-state gate and a read data gate find none.

The top keeps 2.1's pattern. The elbow's groups take the full mix with ``sg13g2_sdfrbp_1`` and a second ``sg13g2_mux2_1``, near the top's register read data, and the groups in the channels the outside mix. The 1K elbow has room for fewer groups than 2.1's, since the taller log SRAMs cover more of its tiles, so the top's spares cost about 2.1's 6,895 um2. The 2.2 top change, two ``nand2_1`` gates, needs one group in reach.

The estimate places the 2.2 targets on a floorplan that they were not placed on. The spare plan is judged on the 1K levels themselves: the gate lists of the 2.2 change, with their 2.1 nets replaced by the 1K nets of the same function (``eco/release_3_0/``), are mapped by ``eco/spare_plan.py`` onto each level's spares without routing (``make spare-plan-1k``), and every gate must find a spare within 200 um.

On the routed slice that held three scan flops and two multiplexers in a register group, one ``PIN_FAIL`` register and one read data multiplexer found theirs 224 and 239 um away, because the change's eight registers stand within 110 um of one another and five of its multiplexers round x = 1,075 um. The register mix therefore holds four of each, as in the table. A register of the change also joins a ``cclk`` leaf within 120 um of its spare that has fewer than eight sinks, so the slice's leaves are built with seven (section Clock tree of release 3.0). With leaves of eight, three registers found their spares 244 to 261 um away on the routed slice.

.. list-table:: Spares of the routed 1K levels (run record *Release 3.0 closure*)
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - groups, cells, area
     - 32, 680, 11,264 um2 (20 full, 12 register)
     - 42, 576, 8,170 um2 (27 in the elbow, 15 outside)
   * - tiles left empty
     - the 12 over the SRAMs and four in the north-west corner, 213 to 500 um from any logic on the first placement
     - the tiles over the slices and beside slice 3
   * - farthest group from logic
     - 182 um
     - 107 um
   * - 2.2 change, farthest gate from its spare
     - 194.6 um (59 gates)
     - 86.5 um (2 gates)
