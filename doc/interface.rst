Beckum-RCF interface
====================

This note specifies what is seen at the ports and registers of ``beckum_rcf`` and of its slice ``rcf_slice``. It is the reference for the RTL, the reference model and the testbench. Pin ``n`` of the block is pin ``n mod 8`` of slice ``n / 8``.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``cclk``
     - in
     - 1
     -
     - Core clock, 118 MHz
   * - ``c2clk``
     - in
     - 1
     -
     - Expect clock, ``cclk`` divided by two, rising edges aligned with ``cclk``
   * - ``rclk0``, ``rclk1``
     - in
     - 1 each
     -
     - Response clocks of the west arm (slices 0 and 1) and the south arm (slices 2 and 3), 118 MHz, phase unknown
   * - ``hclk``
     - in
     - 1
     -
     - Host link clock, 100 MHz, asynchronous
   * - ``tclk``
     - in
     - 1
     -
     - Scan shift clock, 25 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``host_rst_n``
     - in
     - 1
     - async
     - Host link reset, active low
   * - ``exp_data``
     - in
     - 144
     - ``c2clk``
     - Expect word: half 0 in bits 71:0, half 1 in bits 143:72
   * - ``exp_valid``
     - in
     - 1
     - ``c2clk``
     - Expect word offered
   * - ``exp_ready``
     - out
     - 1
     - ``c2clk``
     - Expect word accepted when high together with ``exp_valid``
   * - ``pf_fail``
     - out
     - 32
     - ``cclk``
     - Pass/fail flag of each pin, one half per cycle
   * - ``rsp0`` to ``rsp3``
     - in
     - 16 each
     - ``rclk0`` (0, 1), ``rclk1`` (2, 3)
     - Comparator bits of slice ``s``, captured on the falling edge of the arm's ``rclk``
   * - ``host_req_data``
     - in
     - 32
     - ``hclk``
     - Host request word
   * - ``host_req_valid``, ``host_req_ready``
     - in, out
     - 1 each
     - ``hclk``
     - Request handshake
   * - ``host_rsp_data``
     - out
     - 32
     - ``hclk``
     - Host response word
   * - ``host_rsp_valid``, ``host_rsp_ready``
     - out, in
     - 1 each
     - ``hclk``
     - Response handshake
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - ``tclk``
     - Scan chain ports, chains ``2s`` and ``2s+1`` through slice ``s``
   * - ``scan_en``
     - in
     - 1
     - ``tclk``
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - static
     - Selects ``tclk`` on every clock and bypasses the reset synchronizers

Both handshakes follow the usual valid/ready rule: a transfer happens on a clock edge at which valid and ready are both high, and a source that raises valid keeps it and its data unchanged until the transfer. ``scan_out`` is driven low by the RTL; the chains are stitched in the layout.

Expect stream
-------------

An expect word carries two halves, half 0 in bits 71:0 and half 1 in bits 143:72. Half 0 is compared in the first ``cclk`` cycle of the word and half 1 in the second. A word belongs to the ``c2clk`` cycle in which it transfers.

Each half holds 32 expect codes and an 8-bit control field.

.. list-table:: Bits of a half
   :header-rows: 1

   * - Bits
     - Name
     - Meaning
   * - ``2n+1:2n`` (n = 0 to 31)
     - ``CODE[n]``
     - Expect code of pin ``n``, or packet data in a wide half
   * - 65:64
     - ``KIND``
     - 0 idle, 1 shift, 2 wide packet, 3 shift and compare
   * - 66
     - ``START``
     - First half of a pattern
   * - 67
     - ``END``
     - Last half of a pattern
   * - 68
     - ``PKT_VALID``
     - The narrow packet bits are valid
   * - 71:69
     - ``PKT``
     - Three bits of the narrow packet stream

.. list-table:: Expect codes and comparator bits
   :header-rows: 1

   * - Code
     - Expect
     - Passes when (``rsp[2p+1]`` low comparator, ``rsp[2p]`` high comparator)
   * - 0
     - X, not compared
     - always
   * - 1
     - L
     - low = 1 and high = 0
   * - 2
     - H
     - low = 0 and high = 1
   * - 3
     - Z (between thresholds)
     - low = 0 and high = 0

A half with ``KIND`` 1 or 3 is a shift half: it is one scan cell position of the running pattern. Only shift halves advance the cell position. A half with ``KIND`` 3 is also compared. Idle and wide halves (``KIND`` 0 and 2) are neither shifted nor compared, for example while the tester pauses the shift to load a packet.

Patterns
~~~~~~~~

A pattern runs from a half with ``START`` set to a half with ``END`` set, both included. ``START`` and ``END`` may be set in the same half. A pattern is active from its ``START`` half until its ``END`` half has passed, and halves outside a pattern are never compared. ``START`` in a half of an active pattern ends that pattern and starts a new one.

The cell position counts shift halves from the start of the pattern:

* the cell position of a half is 0 if it carries ``START``, else the position that the previous half left;
* after a shift half the position advances by one, after any other half it stays.

So the first shift half of a pattern is cell 0, whether ``START`` comes with it or in an idle half before it. The pattern number is 0 for the first pattern after a core reset and increases by one at each ``START``, wrapping at 16 bits.

Underrun
~~~~~~~~

A ``c2clk`` cycle without a transfer while a pattern is active is an underrun. Both halves of that cycle are missing. Comparing stops at once and stays off until the next ``START``; cell positions of later halves in the same pattern are not counted. The block logs one underrun record, for the first missing cycle of the pattern, and sets ``UNDERRUN`` in the top status register. Later missing cycles of the same pattern log none but set ``UNDERRUN`` again. The block compares normally again from the next ``START``. An ``END`` after an underrun still ends the pattern. A cycle without a transfer outside a pattern is not an underrun. ``exp_ready`` is high whenever the core is out of reset, so an underrun is always the producer's.

Configuration packets
~~~~~~~~~~~~~~~~~~~~~

A packet is one register write of 30 bits: data in bits 15:0, address in bits 25:16, target in bits 28:26, and bit 29 reserved (0). Targets 0 to 3 are the slices and target 4 the top's registers. Packets with other targets are counted and discarded.

Packets arrive in two ways:

* Narrow: three bits in the control field of each half with ``PKT_VALID`` set, least significant bits first, ten halves a packet. Packets may follow each other without a gap. A half of any kind other than wide with ``PKT_VALID`` clear ends the framing: a partial packet is discarded and sets ``PKT_ERROR``. Wide halves do not take part: their narrow bits are not read and they leave the framing as it is.
* Wide: a half with ``KIND`` 2 carries one packet in ``CODE`` bits 29:0, valid when bit 31 is set. Bits 63:32 and bit 30 are reserved.

At most one packet completes in any half, so the configuration path has a fixed latency and never waits.

Chain masks and the deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice has an active chain mask of 64 bits, written through four staging registers (``MASK_STAGE0`` to ``MASK_STAGE3``). A write to ``MASK_STAGE3`` commits the whole staged mask, including its own new word, as the pending mask. At each ``START`` that reaches the slice, a pending mask becomes active for that pattern's first half and is no longer pending. A partly written staging mask is never used, so a pattern always runs with one complete mask.

An in-band commit takes effect at a ``START`` only if the commit packet's last half leaves the splitter at least 4 cycles before the ``START`` half does (in halves of a running stream: at least 4 halves earlier). A later commit stays pending and takes effect at the following ``START``. The top then sets ``MASK_LATE`` for that slice. A commit from the host is not held to this rule, since its timing is not tied to the stream.

Register bus sharing
~~~~~~~~~~~~~~~~~~~~

In-band writes and host accesses share each slice's register bus and the top's registers. In-band writes have priority and are never delayed. A host access that meets an in-band write in the same cycle waits for the next cycle that has no in-band write to the same target. So an in-band write and a host write to one address in the same cycle leave the host's value, and a host read returns the value after every in-band write that was issued before it.

Pass/fail
---------

``pf_fail[n]`` is high for one ``cclk`` cycle when pin ``n`` failed in a compared half and the pin is enabled. The flags of half 0 of a word appear 5 ``cclk`` cycles after the ``c2clk`` edge that accepted the word (that edge counts as 0), those of half 1 after 6 cycles. Flags of the 32 pins of one half always leave in the same cycle. Chain masks do not apply to ``pf_fail``. All 32 pins are compared in every compared half, with no back-pressure.

From release 1.1, bit ``n`` of ``PF_ENABLE1`` and ``PF_ENABLE0`` (pins 16 to 31 and 0 to 15) enables ``pf_fail[n]``. A pin whose bit is 0 keeps its flag low. The enables act on the flags only: fail records, fail counters, the bitmap and ``FAIL_MASK`` see every fail of a disabled pin. Both registers reset to 0xFFFF, so after reset the flags behave as in release 1.0.

A write of an enable register changes the flags of one whole half at a time, never part of a half:

* In-band, the new value applies from the half that follows the packet's last half (the half in the split register in cycle ``n+1``, in the terms of *Timing inside the block*). The packet's last half and every half before it use the old value, whatever the kind of the halves around it.
* From the host, the new value applies to every half whose flags leave after the write's response word is offered, and to no half whose flags left before the request was accepted. Between the two, the write applies from one half on, which the host cannot choose.

A core reset sets both registers to 0xFFFF. A host reset alone leaves them unchanged.

Responses and alignment
-----------------------

Each slice captures its 16 response bits on the falling edge of its arm's ``rclk`` into an eight-entry elastic buffer. Reading starts once the synchronized fill reaches ``FILL_LEVEL`` and then takes one entry each ``cclk`` cycle. ``CTRL`` takes ``FILL_LEVEL`` 2 to 4 (4 after reset). A write of 0 or 1 sets 2, a write of 5 to 7 sets 4, and ``CTRL`` reads back the level taken. The synchronized write pointer lags by two or three ``rclk`` edges, so at a read the buffer holds the level plus 2 or 3 entries, at most seven of its eight. Releases 1.0 to 2.1 take any level (integration notes, section Elastic buffer levels). A programmable delay of ``RSP_DELAY`` cycles (0 to 15) follows the buffer. The compare of a half uses the response that leaves the delay in the same cycle as the half's expect codes reach the compare stage.

After every core reset, the fill at which reading starts, and so the delay through the buffer, is known only to within one cycle, and the two slices of an arm can differ. The fill status cannot resolve this, because reading always starts at the set level. Alignment is therefore found from data:

#. Wait until ``EB_RUNNING`` is set in every slice.
#. For each ``RSP_DELAY`` value from 0 to 15, run a training pattern in which the device under test drives a known, non-repeating sequence and the expects are that sequence, and count the fails of each slice (``pf_fail`` or the fail counters).
#. Set each slice's ``RSP_DELAY`` to the value with no fails.

The step must be repeated after every core reset. While reading, the fill is checked each cycle against ``FILL_LEVEL`` plus or minus one (1 to 3 at level 2, 3 to 5 at level 4), and a fill outside that range sets ``SLIP``.

A write of 1 to bit 8 of ``CTRL`` restarts the read side. Reading stops and the entries not yet read are dropped. The fill is then counted again from the synchronized write pointer, and reading starts once it reaches the level that ``CTRL`` took from the write with the restart. Until then the buffer gives a response with every comparator bit low, which passes through the delay like any other. For a restart pulsed on the slice bus in cycle ``k``, this response reaches the compare stage in cycles ``k+4+RSP_DELAY`` to ``k+3+RSP_DELAY+FILL_LEVEL``, two to four cycles, with the ``RSP_DELAY`` and ``FILL_LEVEL`` taken with the restart. The last of these cycles can come one cycle earlier or later, because the write pointer crosses from ``rclk``. ``EB_RUNNING`` is low and the fill is not checked while reading is stopped.

A compared half that reaches the compare stage in these cycles is judged like any other, and nothing marks it:

* a pin that expects X or Z passes, and a pin that expects L or H fails and raises ``pf_fail``;
* a slice with a failing pin produces a fail record with ``RSP`` 0 when ``RECORD_EN`` is set;
* the failing pins hit their mapped chains, which count the fail and set their bits in the bitmap.

After a restart, the delay through the buffer is again known only to within one cycle, so alignment must be repeated.

Host link
---------

Each request is one word. A request is accepted only when no earlier request is still in progress: ``host_req_ready`` falls with the accepted request and rises again after its last response word has transferred.

.. list-table:: Host request word
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - ``WRITE``
   * - 30:28
     - ``TARGET``: 0 to 3 slice, 4 top registers, 5 fail log, 6 and 7 none
   * - 27:26
     - reserved, 0
   * - 25:16
     - ``ADDR``
   * - 15:0
     - ``WDATA``

Every request gets one response word, except a read of the fail log, which gets two.

.. list-table:: Host responses
   :header-rows: 1

   * - Request
     - Response
   * - register write
     - ``STATUS`` in bits 31:30, zeros below
   * - register read
     - ``STATUS`` in bits 31:30, zeros in 29:16, register value in 15:0
   * - fail log read
     - record bits 31:0, then record bits 63:32; a record of type 0 when the log is empty
   * - fail log write, targets 6 and 7
     - ``STATUS`` 0, data 0

``STATUS`` is 0 (done) or 1 (aborted: a core reset ended the access, data 0).

Fail records and the log
------------------------

A slice produces a fail record for each compared half in which any of its pins failed, when ``RECORD_EN`` is set. The top also produces underrun records. ``RECORD_EN`` gates fail records only, and underrun records are logged whatever its value. Records pass through a queue of eight records for each slice and one for underruns, are taken in round-robin order, one each ``cclk`` cycle, into the fail log of 512 records, and are read by the host in the order they entered the log. Records of one slice enter in the order of their halves. A record that finds its queue or the log full is dropped and counted in ``DROP_COUNT``. While the log is full, the arbiter still takes one record a cycle, which is dropped and sets ``LOG_OVERFLOW``. ``RECORD_DROP`` is set only by a record that finds its slice's queue full.

.. list-table:: Fail record
   :header-rows: 1

   * - Bits
     - Field
   * - 63:60
     - ``TYPE``: 0 none (log empty, every field 0), 1 fail, 2 underrun
   * - 59:58
     - ``SLICE`` (0 for underrun)
   * - 57:56
     - 0
   * - 55:40
     - ``PATTERN``: pattern number
   * - 39:24
     - ``CELL``: low 16 bits of the cell position (for an underrun, of the position of the first missing half)
   * - 23:16
     - ``FAIL_MASK``: failing pins of the slice, bit ``p`` for pin ``8s+p`` (0 for an underrun)
   * - 15:0
     - ``RSP``: the slice's comparator bits in that half (0 for an underrun)

Chain mapping, bitmap and counters
----------------------------------

For each failing pin of a compared half, each enabled candidate of that pin's compactor map names a chain. The hit vector of the half is the set of named chains, less the chains that the active mask masks (mask bit 1). Each hit chain's fail counter increases by one, saturating at 65535, and the chain's bit is set in the bitmap word of the half's cell position. A hit at a cell position of 512 and above is counted but not written into the bitmap, and sets ``CELL_RANGE``. A half without a hit there leaves ``CELL_RANGE`` as it is. Hits are never lost or delayed by host reads, clears or repeat hits on the same word. ``CANDIDATES`` is 8: map entries 0 to 7 of each pin.

The bitmap accumulates over patterns until it is cleared. A core reset clears it: the slice sweeps all 512 words in the 512 cycles after the reset ends, and a word not yet swept reads as empty. The sweep does not set ``CLEAR_BUSY``, and hits during it are kept. Bitmap reads and clears enter the same read-modify-write pipeline as hits, in cycles without a hit, so they are ordered with hits: a read returns every hit of the halves compared before it. A clear (one word, or all 512 words over 512 cycles) and a counter clear are accepted only while no pattern is active and no update of an earlier half is in flight. Otherwise they are refused and set ``CLEAR_REFUSED``. A clear while a clear of all words runs is accepted by the same rule, and a further clear of all words starts the sweep again from word 0. During a clear of all words, as during the reset sweep, a word not yet swept reads as empty. A bitmap read during a pattern waits for a cycle without a hit.

Registers
---------

Each slice and the top have 1024 addresses of 16 bits. Unlisted addresses read 0 and ignore writes. Bits that a table does not name read 0 (for example bits 3 and 15:8 of the slice's ``CTRL``), and write-only registers read 0. Sticky status bits are cleared by writing 1 to them.

.. list-table:: Slice registers (targets 0 to 3)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x5C82
     - 0x5C in 15:8, ``CANDIDATES`` in 7:4, slice revision in 3:0: 1 up to release 2.1 (0x5C81), 2 from release 2.2
   * - 0x001
     - ``CTRL``
     - RW
     - 0x0004
     - ``FILL_LEVEL`` in 2:0 (2 to 4, a write under 2 sets 2 and one over 4 sets 4), ``RSP_DELAY`` in 7:4; writing 1 to bit 8 restarts the buffer's read side at the new level
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 0
     - ``SLIP`` 0, ``CLEAR_REFUSED`` 1, ``CELL_RANGE`` 2 (sticky); ``EB_RUNNING`` 3, ``FILL`` 6:4, ``CLEAR_BUSY`` 7, ``MASK_PENDING`` 8 (live). ``CLEAR_BUSY`` is high while an accepted bitmap clear, of one word or of all words, is in progress
   * - 0x003
     - ``PIN_FAIL``
     - RO, W1C
     - 0
     - Bit ``p`` (7:0) set when pin ``p`` failed in a compared half (sticky, release 2.2); 15:8 read 0
   * - 0x004 to 0x007
     - ``MASK_STAGE0`` to ``3``
     - RW
     - 0
     - Staging mask, chains ``16k`` to ``16k+15``; a write to 0x007 commits
   * - 0x008 to 0x00B
     - ``MASK_ACTIVE0`` to ``3``
     - RO
     - 0
     - Active mask
   * - 0x010
     - ``BM_ADDR``
     - RW
     - 0
     - Bitmap word address, 8:0
   * - 0x011
     - ``BM_CLEAR``
     - WO
     -
     - Clears word 8:0, or all words if bit 15 is set
   * - 0x014 to 0x017
     - ``BM_DATA0`` to ``3``
     - RO
     - 0
     - A read of ``BM_DATA0`` reads word ``BM_ADDR`` and returns chains 15:0; ``BM_DATA1`` to ``3`` return chains 16 to 63 of that read
   * - 0x018
     - ``CNT_CLEAR``
     - WO
     -
     - Clears all fail counters
   * - 0x040 + 8p + c
     - ``MAP``
     - RW
     - 0
     - Candidate ``c`` of pin ``p``: ``ENABLE`` in 6, ``CHAIN`` in 5:0
   * - 0x080 + n
     - ``COUNT``
     - RO
     - 0
     - Fail counter of chain ``n``

.. list-table:: Top registers (target 4)
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0xBEC3
     - ``BLOCK`` 0xBEC in 15:4, ``REVISION`` in 3:0: 1 in release 1.0 (0xBEC1), 2 in releases 1.1 to 2.1 (0xBEC2), 3 from release 2.2
   * - 0x001
     - ``CTRL``
     - RW
     - 0x0001
     - ``RECORD_EN`` in 0
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - 0
     - ``UNDERRUN`` 0, ``PKT_ERROR`` 1, ``LOG_OVERFLOW`` 2, ``MASK_LATE`` 7:4 (one bit a slice), ``RECORD_DROP`` 11:8 (one bit a slice) (sticky); ``PATTERN_ACTIVE`` 12 (live)
   * - 0x003
     - ``PATTERN_COUNT``
     - RO
     - 0
     - Pattern starts since core reset, wrapping
   * - 0x004
     - ``DROP_COUNT``
     - RO, write clears
     - 0
     - Records dropped, saturating
   * - 0x005
     - ``PKT_COUNT``
     - RO
     - 0
     - Packets received, wrapping
   * - 0x006
     - ``LOG_LEVEL``
     - RO
     - 0
     - Records in the log as seen from ``cclk``
   * - 0x008
     - ``PF_ENABLE0``
     - RW
     - 0xFFFF
     - Pass/fail enable of pins 15:0, bit ``n`` for pin ``n`` (release 1.1)
   * - 0x009
     - ``PF_ENABLE1``
     - RW
     - 0xFFFF
     - Pass/fail enable of pins 31:16, bit ``n`` for pin ``16+n`` (release 1.1)

Slice register bus
~~~~~~~~~~~~~~~~~~

The top drives each slice's bus on ``cclk``. A request is a one-cycle pulse of ``reg_valid`` with ``reg_write``, ``reg_addr`` and ``reg_wdata``. Writes have no response. A write pulsed in cycle ``k`` holds its new value from the clock edge that ends cycle ``k+1``. A read is answered by a one-cycle pulse of ``reg_rvalid`` with ``reg_rdata``: two cycles after the request, or later for ``BM_DATA0``. At most one read is outstanding on each bus. A pulse of ``reg_cancel`` drops the outstanding read, and no ``reg_rvalid`` follows for it. After a cancelled ``BM_DATA0`` read, ``BM_DATA1`` to ``3`` are undefined until the next ``BM_DATA0`` read.

Pin fail register
~~~~~~~~~~~~~~~~~

From release 2.2 each slice keeps in ``PIN_FAIL`` which of its pins have failed since their bits were last cleared. Bit ``p`` is set by the fails that raise the slice's ``pf_fail[p]``, before the top's pass/fail enables, so a pin whose ``PF_ENABLE`` bit is 0 still sets its bit. The slice's ``rst_n`` clears the register. Before release 2.2 address 0x003 reads 0 and ignores writes.

In the cycles of the slice register bus:

* A bit reads 1 from the edge that ends a cycle in which ``pf_fail[p]`` is high.
* A write pulsed in cycle ``k`` clears each bit written with 1 at the edge that ends cycle ``k+1``, as every write takes effect. Bits written with 0 are left as they are.
* A fail wins over the clear. When ``pf_fail[p]`` is high in cycle ``k+1``, bit ``p`` is still set after that edge.

Timing inside the block
~~~~~~~~~~~~~~~~~~~~~~~

These cycle rules join the top and the slices. They set the chain-mask deadline and the first half that uses a written setting. Cycle ``m`` is the cycle in which a half is in the split register and presented to the slices.

* The slice expect register loads the half at the end of cycle ``m``. A ``START`` half makes the mask that was pending in cycle ``m+1`` active from the end of that cycle.
* An in-band packet whose last half is in the split register in cycle ``n`` is pulsed on the slice bus in cycle ``n+3``, so a commit is pending from the end of cycle ``n+4``. It is therefore in time for a ``START`` half in cycle ``m`` exactly when ``m - n >= 4``.
* The top sets ``MASK_LATE`` for a slice when an in-band commit to it has ``0 <= m - n < 4`` for some ``START`` half ``m``.
* A top register written in-band holds its new value from cycle ``n+4`` and a slice register from cycle ``n+5``. The half in cycle ``m`` therefore uses the new value of a map entry exactly when ``m - n >= 3`` (the entry is read for the hit vector in cycle ``m+2``), of ``RECORD_EN`` exactly when ``m - n >= 1`` (read as the record is produced in cycle ``m+3``), and of ``RSP_DELAY`` exactly when ``m - n >= 5`` (read in cycle ``m`` to select the response for the compare in cycle ``m+1``).
* A host write of a map entry, ``RECORD_EN`` or ``RSP_DELAY`` applies from one half on, which the host cannot choose. Every half in the split register before the request is accepted uses the old value, and every half there after the response word is offered uses the new one.

Resets
------

``core_rst_n`` resets the ``cclk``, ``c2clk``, ``rclk0`` and ``rclk1`` logic, the slices and the top registers. ``host_rst_n`` resets the host link. Each is asserted asynchronously and released through a synchronizer in each domain that it resets.

The fail log and the register bridge span both domains. A reset of either domain alone empties the log and ends any host access in flight. It reaches the other, running domain through a synchronizer, and there first blocks the ports and the register bus and then clears that side. So a reset of one domain never changes a register, a map entry or a counter of the other, and never produces a register access.

The running domain sees the other reset port through two synchronizer stages and a flush register. The flush is therefore set on the third edge of its clock after the port edge, at most 3 cycles later (25.4 ns on ``cclk``, 30 ns on ``hclk``), and that side's registers are cleared on the fourth edge. A first stage that resolves late adds one cycle. The release of the reset takes the same 3 edges. Only ``host_req_ready`` is blocked by the synchronizer itself, one edge before the flush.

* ``core_rst_n`` alone: the log is emptied, and ``host_req_ready`` stays low until the core is out of reset and the log is empty on both sides. A response offered by the fourth ``hclk`` edge after ``core_rst_n`` falls (the fifth when a first stage resolves late) can carry ``STATUS`` done, and every later response of a register access in flight is aborted. A response already offered stays valid until it transfers. Records being written during the reset are lost.
* ``host_rst_n`` alone: the log and the record queues are emptied, an outstanding slice read is cancelled with ``reg_cancel``, and its data never answers a later request. A host write in flight when ``host_rst_n`` falls is performed whole or not at all. Patterns, compares, counters and the bitmap go on unchanged. Records produced from the fall of ``host_rst_n`` until its release has reached ``cclk`` are lost, and only those that found their queue or the log full count in ``DROP_COUNT``.

While the logic behind it is in reset, a port accepts nothing:

* ``exp_ready`` is low while the core is in reset.
* ``host_req_ready`` is low from the second ``hclk`` edge at which ``core_rst_n`` is low, while the host link is in reset, and while either side is being cleared.
* ``host_rsp_valid`` is low while the host link is in reset.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum
     - Derivation
   * - ``core_rst_n``
     - 120 ns
     - 3 periods of ``c2clk`` plus a 2-stage synchronizer on ``c2clk`` (85 ns); the clear of the ``hclk`` side, 2 synchronizer stages, the flush register and 3 cycles of ``hclk`` (60 ns)
   * - ``host_rst_n``
     - 120 ns
     - 3 periods of ``hclk`` plus 2 synchronizer stages (50 ns); the clear of the ``cclk`` side, 3 synchronizer stages, the flush register and the cancel and drain of a slice read, 8 cycles of ``cclk`` (102 ns)

The first request after a reset may be offered in the first cycle in which ``exp_ready`` or ``host_req_ready`` is high.

Shift mode
----------

With ``scan_mode`` high, every clock is ``tclk`` and every reset synchronizer output follows its reset port. ``scan_en`` selects shift. There are 8 chains, ``scan_in[k]`` to ``scan_out[k]``. Chains ``2s`` and ``2s+1`` pass through slice ``s`` and then through a share of the top's registers.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``cclk``, ``rclk``
     - in
     - 1 each
     -
     - Core clock and the arm's response clock
   * - ``rst_n``, ``rclk_rst_n``
     - in
     - 1 each
     - ``cclk``, ``rclk``
     - Resets, already synchronized at the top
   * - ``rsp``
     - in
     - 16
     - ``rclk`` falling
     - Comparator bits
   * - ``exp_code``
     - in
     - 16
     - ``cclk``
     - Expect codes of the slice's 8 pins
   * - ``exp_shift``
     - in
     - 1
     - ``cclk``
     - The half is a shift half
   * - ``exp_compare``
     - in
     - 1
     - ``cclk``
     - The half is compared (only with ``exp_shift``)
   * - ``exp_first``
     - in
     - 1
     - ``cclk``
     - The half carries ``START``
   * - ``pat_active``
     - in
     - 1
     - ``cclk``
     - A pattern is active, presented with the halves: high from the ``START`` half to the ``END`` half, both included
   * - ``reg_valid``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_cancel``
     - in
     - 1, 1, 10, 16, 1
     - ``cclk``
     - Register bus requests
   * - ``reg_rdata``, ``reg_rvalid``
     - out
     - 16, 1
     - ``cclk``
     - Register bus read responses
   * - ``pf_fail``
     - out
     - 8
     - ``cclk``
     - Fail flags of the compare register
   * - ``fail_rsp``
     - out
     - 16
     - ``cclk``
     - Comparator bits of the same half
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2 each
     - ``tclk``
     - Scan chains
   * - ``scan_en``
     - in
     - 1
     - ``tclk``
     - Scan shift enable

Release 3.0, Beckum-RCF 1K
--------------------------

Beckum-RCF 1K is release 2.2 with a bitmap of 1,024 cell positions in each slice and a fail log of 1,024 records, on ``RM_IHPSG13_2P_1024x32_c2_bm_bist`` SRAMs, at 118 MHz (``cclk`` at 8.474 ns). The ports, their widths and clocks, the pin order and the expect stream, packets, records and cycle rules are those of 2.2 at both levels. What software and the testbench see differently is listed here, and every section above holds for 1K with these numbers in place of 512.

* Hits at cell positions 0 to 1023 are written into the bitmap. A hit at a position of 1024 and above is counted, not written, and sets ``CELL_RANGE``, as one at 512 and above did. A half without a hit there leaves ``CELL_RANGE`` as it is.
* A core reset sweeps all 1,024 words in the first 1,024 cycles without a hit after the reset ends, 8.7 us at 118 MHz, and a clear of all words takes 1,024 such cycles. As before, ``CLEAR_BUSY`` is high while an accepted clear of one word or of all words is in progress, the reset sweep does not set it, and a word not yet swept reads as empty.
* The fail log holds 1,024 records. A record that finds it full, with 1,024 records unread, is dropped, counted in ``DROP_COUNT`` and sets ``LOG_OVERFLOW``.

.. list-table:: Registers that change in 1K
   :header-rows: 1

   * - Target, address
     - Name
     - 2.2
     - 1K
   * - slice, 0x000
     - ``ID``
     - 0x5C82
     - 0x5D80: 0x5D in 15:8 marks the 1K slice, ``CANDIDATES`` in 7:4, revision 0 in 3:0
   * - slice, 0x010
     - ``BM_ADDR``
     - word address in 8:0, 15:9 read 0
     - word address in 9:0, 15:10 read 0
   * - slice, 0x011
     - ``BM_CLEAR``
     - clears word 8:0, or all words if bit 15 is set
     - clears word 9:0, or all words if bit 15 is set; bits 14:10 are ignored
   * - top, 0x000
     - ``ID``
     - 0xBEC3
     - 0xBED0: ``BLOCK`` 0xBED in 15:4 marks Beckum-RCF 1K, ``REVISION`` 0 in 3:0
   * - top, 0x006
     - ``LOG_LEVEL``
     - records in the log, 0 to 512, in 9:0
     - records in the log, 0 to 1024, in 10:0; 15:11 read 0

Software that takes the depth from the ``ID`` registers finds 512 words and records where ``BLOCK`` reads 0xBEC and 1,024 where it reads 0xBED. A 2.2 driver that writes a word address of 512 or more into ``BM_ADDR`` reached word ``n - 512`` before and reaches word ``n`` now. Every other register, field, reset value and access is as in 2.2.
