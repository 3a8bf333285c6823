Beckum-RCF specification
========================

Beckum-RCF is the response compare and fail capture block of a 32-pin scan-test channel ASIC, built on IHP SG13G2 for 118 MHz. Four identical eight-pin slices compare the responses of their pins with the expect stream in every ``cclk`` cycle. A failing compressed output is mapped to its candidate scan chains, and each slice keeps a fail bitmap and a fail counter for every chain. The top splits the half-rate expect stream, decodes the configuration packets that ride in it, drives the 32 pass/fail flags and logs fail records, which the host reads on its own clock.

The ports, registers and visible behaviour are specified in the note *Beckum-RCF interface*. This document covers how the block is built and the sizes and margins behind the floorplan. No layout run exists yet, so every figure below is an estimate, and the source of each is named. Measured figures will replace them in the run records.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Cells (estimate)
     - Macros
   * - slice
     - ``rcf_slice``
     - ``u_slice0`` to ``u_slice3``
     - 17,000
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``
   * - top
     - ``beckum_rcf``
     -
     - 11,000 of its own
     - 2 x ``RM_IHPSG13_2P_512x32_c2_bm_bist``, 4 x ``rcf_slice``

The slice is hardened once and placed four times. It is instantiated with no parameter override, so its only sizing parameter, ``CANDIDATES`` (candidate chains per pin, 8 planned, 4 to 8 accepted), is set in its own package. A slice always has 64 chains, one bit each across its two 32-bit bitmap memories.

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

If a further register is ever needed on the way to the elbow, it is added on all four slices' pass/fail and record paths. Every pin then keeps the same latency and the 32 flags of one half still leave together. The budget below shows that it is not needed.

.. list-table:: Pass/fail path from slice 3 to the elbow register, slow corner (estimate)
   :header-rows: 1

   * - Item
     - ns
   * - clock to Q of the compare register (``sg13g2_sdfrbp_1``)
     - 0.45
   * - slice, register to interface pin, about 0.7 mm
     - 0.35
   * - top, pin to elbow register, about 3 mm
     - 1.50
   * - 5% late derate on the data path
     - 0.12
   * - setup of the elbow register
     - 0.35
   * - ``cclk`` skew across the block, all against the path
     - 0.80
   * - setup uncertainty
     - 0.25
   * - total
     - 3.82
   * - period
     - 8.47

The wire figure assumes repeated Metal3 to Metal5 wire at 0.5 ns/mm. That rate follows from the flow's wire RC (2.07 ohm/um, 0.173 fF/um) driven by ``sg13g2_buf_8`` every 500 um at the slow corner. The slice constraints split the interface cycle into 5.0 ns for the top's wire and 3.22 ns inside the slice, and both parts above fit with room.

Units
-----

.. list-table:: Slice
   :header-rows: 1

   * - Unit
     - Function
   * - ``rcf_elastic_buffer``
     - Eight entries of 16 bits, written on ``rclk`` and read on ``cclk``, Gray-coded pointers. Reading starts at ``FILL_LEVEL`` and the fill is then checked against that level plus or minus one. The response delay of 0 to 15 cycles follows it.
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

``c2clk`` is timed with ``cclk`` as a related clock. It never enters a slice, so ``c2clk`` to ``cclk`` paths exist only from the expect input register into the splitter. ``rclk0``, ``rclk1`` and ``hclk`` are asynchronous to ``cclk``. Every crossing goes through a synchronizer, a Gray-coded pointer or a handshake behind a wrapper. Its constraint is ``set_max_delay -ignore_clock_latency`` of at most 8.0 ns, with ``set_false_path -hold``, because the receiving side only samples a value after its synchronizer has passed it. No multicycle path is planned.

Each functional clock passes one ``rcf_clock_mux`` at the top, which selects ``tclk`` when ``scan_mode`` is 1. The slice therefore has plain clock pins ``cclk`` and ``rclk``, and its ``shift`` constraints put ``tclk`` on both.

Response capture
~~~~~~~~~~~~~~~~

Responses are valid from 1.0 to 3.0 ns after the rising ``rclk`` edge at the block pin and are captured on the falling edge. These budgets are timed from the ``rclk`` pin, so the capture window depends on the insertion delay L from the ``rclk`` pin to the capture registers.

.. list-table:: Capture window (estimate, from the slow and fast cell Liberty)
   :header-rows: 1

   * - Item
     - Value
   * - stable data at the pin
     - 3.0 to 9.47 ns after the rising edge (6.47 ns)
   * - capture edge
     - 4.237 ns + L
   * - setup margin, slow corner
     - about L + 0.5 ns
   * - hold margin, fast corner
     - about 5.1 ns - L
   * - capture at the centre of the data
     - L = 2.0 ns

Any L between 0 and about 5 ns works. We plan about 1 to 2 ns at the slow corner, made up of 0.8 mm of top wire from the arm's ``rclk`` pin to each slice and the small tree of the elastic buffer.

Resets
------

``core_rst_n`` resets the ``cclk``, ``c2clk``, ``rclk0`` and ``rclk1`` logic and ``host_rst_n`` the ``hclk`` logic. Both assert asynchronously and release through one ``rcf_reset_sync`` per domain, all at the top. The slice receives ``rst_n`` and ``rclk_rst_n`` already synchronized. In ``shift`` each synchronizer output follows its reset port.

The fail log and the register bridge span both domains. A reset of one domain reaches the other through a synchronizer, and that side then blocks its ports and the register bus before it clears, so it never clears a register that running logic reads in the same cycle. No port accepts a transfer while the logic behind it is in reset. The effects of each reset alone, the response to a host access in flight and the minimum reset lengths (120 ns each) are given in *Beckum-RCF interface*, section Resets.

Area
----

We estimate area from the register count of each unit and the slow Liberty (``sg13g2_stdcell_slow_1p08V_125C``). Every register is a scan register with reset, ``sg13g2_sdfrbp_1`` at 68.95 um2. The other cells average 10 um2, between ``sg13g2_nand2_1`` (7.26 um2) and ``sg13g2_mux2_1`` (18.14 um2), which covers the buffers that the clock tree and repair add.

.. list-table:: Registers (estimate)
   :header-rows: 1

   * - Slice group
     - Registers
   * - fail counters, 64 x 16
     - 1,024
   * - compactor map, 8 pins x 8 candidates x 7 bits
     - 448
   * - response delay, 15 x 16
     - 240
   * - chain masks, staging, pending and active
     - 193
   * - elastic buffer with pointers
     - 160
   * - bitmap pipeline and forwarding
     - 290
   * - expect, compare and register bus
     - 145
   * - slice total
     - 2,500

.. list-table::
   :header-rows: 1

   * - Top group
     - Registers
   * - record builders and queues, 4 x 8 x 58 bits with builders and the underrun queue
     - 2,150
   * - fail log pointers and data
     - 275
   * - expect input and split
     - 226
   * - configuration decoder, pattern tracker, top registers
     - 220
   * - register buses to four slices
     - 190
   * - host link and bridge
     - 164
   * - pass/fail registers
     - 64
   * - reset synchronizers
     - 20
   * - top total
     - 3,300

.. list-table:: Standard-cell area (estimate)
   :header-rows: 1

   * - Level
     - Registers
     - Other cells
     - Area (um2)
   * - slice
     - 2,500 x 68.95
     - 14,500 x 10.0
     - 317,000
   * - top
     - 3,300 x 68.95
     - 7,700 x 10.0
     - 305,000

Note that the record queues are about half of the top. A top of about 205,000 um2 would reach 54% with 30 um outer channels, so the top's first synthesis decides which of the outlines below is taken.

Floorplan
---------

The die is an L, a square with its south-west quadrant cut out for the pin-electronics timing block. The west arm holds slices 0 and 1 side by side, and the south arm holds slices 2 and 3 one above the other. The top logic sits in the elbow, the north-east quadrant. Slices 1 and 2 are next to the elbow.

Slice
~~~~~

Its width is set by the two SRAMs side by side on the south edge, with a gap between them for the elastic buffer and the response pins. Its depth then follows from the 52% target, where utilization is (standard cells + SRAMs) over the core.

.. list-table:: Slice outline (estimate)
   :header-rows: 1

   * - Item
     - Value
   * - SRAM, from its LEF
     - 685.49 x 219.77 um, 150,650 um2
   * - die
     - 1,630.08 x 729.54 um (3,396 sites of 0.48 um, 193 rows of 3.78 um)
   * - core
     - inset 3.78 um at top and bottom and 4.8 um at the sides, 1,620.48 x 721.98 um, 1,169,950 um2
   * - gap between the SRAMs
     - 1,620.48 - 2 x 685.49 = 249.5 um
   * - utilization at the estimate
     - (317,000 + 301,300) / 1,169,950 = 52.9%

The gap is 249.5 x 219.77 um, about 54,800 um2. The elastic buffer needs about 12,400 um2 of it, so the gap stays below 25% local density with room for the 18 pins of ``rsp``, ``rclk`` and ``rclk_rst_n``.

Both SRAMs are mirrored about the x axis, so their pin edges face north into the logic. The read data registers sit at their DOUT pins, and the merge logic runs in a band along both pin edges. The compare, map and counters fill the area between.

The 97 interface pins (96 signals and ``cclk``) sit on the east edge, on Metal3, running down from 24 um below the north corner with one free pitch between groups, which spans about 343 um. The pitch is 3.36 um, which is 7 tracks of 0.48 um and 8 of 0.42 um, so a pin stays on the top's grid in both slice orientations.

Top outline
~~~~~~~~~~~

West arm slices are placed R0, so their response edge faces the notch's north face. South arm slices are transposed (mirrored and rotated by 90 degrees), so their response edge faces the notch's east face and their interface corner faces the elbow. The two slices of an arm are 29.92 um apart, which makes the slice step 1,660 um. Each arm has a 15 um strip along the notch face for the responses and the arm's clock, and an interface channel of width w on its outer edge (north for the west arm, east for the south arm). That channel carries only the far slice's bus to the elbow.

With the arm length 3,290.08 um and the elbow side E = 729.54 + 15 + w, the top's area outside the slices is

   A(E) = (3,290.08 + E)^2 - 3,290.08^2 - 4 x 1,189,209 um2

and the top utilization is (top cells + 301,300 um2) / A(E).

.. list-table:: Top outline against the top's cell area (estimate)
   :header-rows: 1

   * - Top cells (um2)
     - w (um)
     - E (um)
     - Die bounding square (um)
     - Utilization
   * - 205,000
     - 30.0
     - 774.5
     - 4,064.6
     - 53.9%
   * - 305,000
     - 30.0
     - 774.5
     - 4,064.6
     - 64.5%
   * - 305,000
     - 52.5
     - 797.0
     - 4,087.1
     - 54.0%

At our estimate the outline is 4,087 um square with 52.5 um outer channels. The floorplan script recomputes E from the synthesized area at RTL freeze by the same rule. The other channels keep their widths, so a change of the top's area moves only the outer channels.

Channels
~~~~~~~~

A slice bus has 97 nets. Slices route only up to Metal5, so every top net between slices runs in a channel. We count tracks on the two routing layers that run along a channel (Metal3 and Metal5 at 0.42 um, or Metal2 and Metal4 at 0.48 um). The derated figure applies the flow's global route adjustments (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and adds TopMetal1 where the run is north to south.

.. list-table:: Track capacity (estimate)
   :header-rows: 1

   * - Channel
     - Width (um)
     - Direction of run
     - Tracks, raw and derated
     - Nets
     - Use, raw and derated
   * - outer channel, west arm
     - 52.5
     - east-west
     - 250, 169
     - 97
     - 39%, 57%
   * - outer channel, south arm
     - 52.5
     - north-south
     - 218, 144
     - 97
     - 44%, 67%
   * - outer channel at 30 um
     - 30.0
     - either
     - 142 or 124, 96 or 82
     - 97
     - up to 78%, over 100%
   * - between the slices of an arm
     - 29.92
     - along the far slice's pin row
     - 124 to 142, 82 to 96
     - 97 at its exit
     - up to 78%, over 100%
   * - notch strip
     - 15
     - along the arm
     - 70, 47
     - under 10
     - low

The channel between the slices of an arm is the tightest place. It may not be wider than 30 um, and the far slice's whole bus leaves its pin row through it. The Metal2 derating stands for pin access in rows of cells, so in a channel without cells the raw figure is the one that counts. The global route of the top floorplan measures both channels and both elbow entries.

Elbow
~~~~~

The expect input registers and pass/fail output registers sit at the north pins, and the host link at the east pins. The two log SRAMs are unrotated and stacked, with their pin edges facing each other across a 70 um band of log registers, 685.49 x 509.54 um in all. They sit against the elbow's west edge, lifted about 40 um off its south edge. Slice 2's pins meet the elbow's south edge between 378 and 721 um from its west corner, so that band carries them east under the SRAMs. A column of about 100 um stays free east of the SRAMs for both south arm buses, which need 194 nets against about 420 raw tracks there. Slice 1's pins meet the elbow's west edge between 378 and 721 um from its south corner, and those that face the SRAM stack continue over it on Metal5 and TopMetal1, since the SRAMs use only Metal1 to Metal4. The record arbiter and the splitter sit north of the SRAMs, where both arms' buses arrive.

At E = 797 um the elbow holds about 290,000 um2 for standard cells beside the SRAMs and the routing bands. That is less than our 305,000 um2 estimate for the top, so the elbow alone cannot hold the top at that estimate. This is the main open point of the floorplan (see Open points).

Power grid
----------

There is one supply, VDD and VSS, at 1.2 V nominal. The SRAMs' VDDARRAY joins VDD.

* Slice: Metal1 rails, Metal5 stripes over the SRAMs (2 um wide every 20 um) to reach their Metal4 supply pins, and TopMetal1 straps 10 um wide, VDD and VSS alternating every 41.5 um (83 um a pair). The TopMetal1 straps are the slice's supply pins. The pitch divides the 1,660 um slice step into 20, so the straps of both slices of an arm fall on one grid.
* Top: its own rails and stripes in the elbow and channels, and TopMetal2 straps 10 um wide at the same 83 um pair pitch over the whole outline, which are the block's supply pins.
* West arm: the top's TopMetal2 straps cross the slices' TopMetal1 straps.
* South arm: both run east to west, so the TopMetal2 straps lie on the slices' TopMetal1 straps and are joined by TopVia2 arrays along the overlap. The TopMetal1 straps are therefore sized to TopMetal2's rules as well. With 10 um lines, 31.5 um apart, they meet TM2.bR (5 um between lines wider than 5 um that run side by side for over 50 um) with a wide margin.

The 3% static drop is split between the levels, because a slice's drop adds to the top's.

.. list-table:: IR drop shares
   :header-rows: 1

   * - Level
     - Share
     - At 1.20 V
   * - slice, from its TopMetal1 straps
     - 1.5%
     - 18 mV
   * - top, from its TopMetal2 straps
     - 1.5%
     - 18 mV

A slice draws about 10 to 33 mW at 118 MHz (estimate). The clock of 2,500 registers takes about 25 fJ a register a cycle (``sg13g2_sdfrbp_1``, typical Liberty), with the counters gated, and the logic adds 2 to 3 mW. The two SRAMs add up to 22.5 mW when the bitmap is updated in every cycle (47.6 pJ an access from the SRAM datasheet, four accesses a cycle). At 28 mA the drop along a Metal1 rail between straps 41.5 um apart and through the via stacks stays well under 1 mV, so the share leaves a wide margin. The sign-off IR check measures each level on the workload's activity.

Clock tree
----------

.. list-table:: Targets
   :header-rows: 1

   * - Item
     - Target
   * - skew, each domain within a slice
     - 0.5 ns
   * - skew, ``cclk`` across the block
     - 0.8 ns
   * - insertion from a slice clock pin
     - 2.7 ns
   * - insertion from a block clock port
     - 5.1 ns
   * - port registers against their domain's mean arrival
     - 300 ps
   * - fanout of any clock net
     - 8 (the Liberty limit)

The top's ``cclk`` tree drives the four slice pins through matched branches and the elbow's registers at the same mean arrival. The far slices' ``cclk`` pins are 2.1 mm (slice 0) and 2.8 mm (slice 3) from the port, at most about 1.8 ns of repeated wire, mux and buffers at the slow corner. With up to 2.7 ns inside the slice, their registers are reached within about 4.5 ns, under the 5.1 ns limit. The near slices' branches are delayed to match. ``c2clk`` is balanced to ``cclk`` at the splitter.

The read data registers need the SRAM clock pin no later than about 0.7 ns after their own clock (see the SRAM read budget below). An early SRAM clock costs nothing, because port A's inputs have setup to spare, and it shortens the hold padding.

Timing budgets
--------------

SRAM read
~~~~~~~~~

The bitmap read is the tightest path in a slice, so the read data register sits at the DOUT pins with nothing else on the path.

.. list-table:: Read path, slow corner (estimate, from the SRAM's slow Liberty)
   :header-rows: 1

   * - Item
     - ns
   * - period
     - 8.474
   * - setup uncertainty
     - -0.254
   * - B_CLK to B_DOUT at the highest load in the table
     - -6.70
   * - 5% late derate on it
     - -0.335
   * - setup of ``sg13g2_sdfrbp_1``
     - -0.35
   * - left for the DOUT wire and the SRAM clock's lateness
     - 0.835

Hold
~~~~

Hold buffers must stay under 8% of the standard-cell area of each level. Three places were known to need them.

* SRAM inputs. The macro's input hold is 0.3 to 0.4 ns at the fast corner but up to 1.03 ns (A_DIN) and 0.85 ns (address) at the slow one, which therefore binds. The wrapper ties the bit masks and BIST inputs, so each macro has 54 timed inputs (A_DIN, A_ADDR, A_MEN, A_WEN, B_ADDR, B_MEN, B_REN), 108 at each level. Hold is repaired at all three corners together.
* ``c2clk`` to ``cclk``. Only at the splitter, where the two trees end at the same mean. The fast clock to Q (0.11 ns with derate) does not quite cover the flop's hold (up to 0.09 ns) and the 0.05 ns uncertainty, so some of the 146 paths will take a small delay cell.
* Shift paths across trees. Each chain segment is ordered within one clock tree, and a lockup latch (``sg13g2_dllrq_1``) is put where a chain passes from one tree to another. The latch gives half a ``tclk`` period of hold margin against any skew between the trees, so these paths need no buffers.

.. list-table:: Delay to add on an SRAM data input, slow corner (estimate)
   :header-rows: 1

   * - Item
     - ns
   * - A_DIN hold at the fastest slews
     - 1.03
   * - hold uncertainty
     - 0.05
   * - repair margin
     - 0.10
   * - clock to Q of the launching register with 5% early derate
     - -0.26
   * - to add
     - 0.92

One ``sg13g2_dlygate4sd3_1`` gives about 0.51 ns at the slow corner with the early derate, so each input takes two.

.. list-table:: Hold buffers (estimate)
   :header-rows: 1

   * - Level
     - Place
     - Cells
     - Area (um2)
     - Share of the level
   * - slice
     - SRAM inputs
     - 216 x ``sg13g2_dlygate4sd3_1``
     - 3,530
     - 1.1%
   * - slice
     - inputs from the top (minimum delay 0)
     - about 70
     - 1,000
     - 0.3%
   * - top
     - SRAM inputs
     - 216 x ``sg13g2_dlygate4sd3_1``
     - 3,530
     - 1.2%
   * - top
     - splitter
     - up to 146 x ``sg13g2_dlygate4sd1_1``
     - 2,120
     - 0.7%
   * - top
     - host inputs (minimum delay 0)
     - about 35
     - 510
     - 0.2%

This leaves over 5% of each level for ordinary hold repair in both modes. The measured area per level and the worst hold slack per mode and corner are recorded with each routed run.

Scan
----

Every register is a scan register. There are 8 chains. Chains 2s and 2s+1 pass through slice s and then through a share of the top's registers. At about 13,300 registers this is about 1,660 a chain (1,250 in the slice and 410 at the top), or 66 us a load at 25 MHz. Scan flops are swapped in after the floorplan and the chains are stitched by location after a first global placement, both by database scripts. No chain ends on the first stage of a synchronizer. ``scan_en`` gets its own buffer tree.

Open points
-----------

* The top's area. At our estimate of 305,000 um2 the 54% target needs 52.5 um outer channels, and the elbow then has about 290,000 um2 for cells beside the log SRAMs. The top's logic would not fit there, and the channels next to the elbow can take only a little. The first synthesis of the top settles the figure. If it is near our estimate, the record queue storage must shrink, or the elbow must grow and the top utilization fall below 54%.
* The channel between the slices of an arm reaches 78% of its raw tracks at its exit.
* Every figure in this document is an estimate from the kit's LEF, Liberty and the SRAM datasheet. None has been measured yet.
