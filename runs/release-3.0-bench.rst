Release 3.0 testbench
=====================

Release 3.0 (Beckum-RCF 1K) has the function of release 2.2 with every
memory doubled in depth. Each slice keeps 1,024 bitmap words of 64 bits
over two 1024x32 SRAMs, with a 10-bit ``BM_ADDR`` and a cell position that
stops at 1,024, and the top's fail log holds 1,024 records behind 11-bit
pointers. The slice ID is 0x5D80 and the top ID 0xBED0.
``patches/release_3_0_bench.patch`` brings the testbench and its model to
these sizes. ``make sources-1k`` applies it after the RTL patch into
``build/src_1k/tb``, since ``tb/`` and the earlier patches stay as they
are.

Testbench
---------

* The model takes its depths from ``CELLS`` and ``LOG_RECORDS`` (1,024
  each), with 10-bit word fields, and holds the new IDs. A core reset now
  empties its bitmap, as the slice's sweep does.
* The 2.2 runs take their depths from the model: the bitmap run's hit
  beyond the bitmap (position 1,027), the time a clear of all
  words stays busy and the log run's full log (1,052 records, 1,024 kept).
  ``pin_fail`` reads the IDs from the model. On the 1K sources without the
  patch, seven of the twelve entries failed, on the IDs, on ``LOG_LEVEL``
  (540 read where 512 was expected) and on ``CELL_RANGE``.
* Any run can now follow another in its process through ``+then=``. The
  run that follows starts from a core reset. ``underrun`` and
  ``host_reset`` share an entry, so the design files keep twelve entries
  with ``deep_memories`` added.

The entries of both 1K design files, and the Verilator time of each in the
slice's run of ``make bench-1k``:

.. list-table::
   :header-rows: 1

   * - Run
     - CPU (s)
   * - ``test=workload``
     - 0.52
   * - ``test=basic``
     - 1.58
   * - ``test=align``
     - 0.71
   * - ``test=underrun,then=host_reset``
     - 0.41
   * - ``test=mask``
     - 1.55
   * - ``test=bitmap``
     - 5.24
   * - ``test=core_reset``
     - 0.35
   * - ``test=resets``
     - 0.28
   * - ``test=log``
     - 1.01
   * - ``test=bus``
     - 0.79
   * - ``test=pf_enable,then=pin_fail``
     - 1.06
   * - ``test=deep_memories``
     - 3.19

The sign-off gives 16.68 s for all runs of the slice's configuration and
14.78 s for the top's, against 40 s. Every entry also passed in Verilator
with seeds 1 to 5, outside the sign-off.

The deep_memories run
---------------------

Each pin of a slice names one chain of its own, so a bitmap word shows
which pins hit it.

.. list-table::
   :header-rows: 1

   * - Part
     - What is checked
   * - IDs
     - 0x5D80 in every slice and 0xBED0 at the top; ``BM_ADDR`` reads 0x03FF
       after a write of 0xFFFF
   * - Positions up to 1,023
     - hits at 0, 1, 9, 511, 512, 513 and 1,023 on pins of their own, and at
       every 13th position between them; ``CELL_RANGE`` stays clear
   * - Positions of 1,024 and above
     - hits at 1,024, 1,025, 1,033 and 1,099 are counted and logged with
       their positions, set ``CELL_RANGE`` and are written nowhere; 17
       words of every slice are read back, 11 of them at 512 or above
   * - Reset sweep
     - a core reset with those hits still in the SRAMs; words 1,001 and
       1,023 read as empty before the sweep reaches them; a pattern hits in
       every half and then in every fourth while the sweep runs, and 18
       words read back as the model has them
   * - ``CLEAR_BUSY``
     - 48 in-band clears of all words, timed against ``MASK_PENDING``
       (below)
   * - Clears during a sweep
     - after a host clear of all words, a clear of word 4 during a pattern
       is refused with ``CLEAR_BUSY`` high, a clear of word 8 after the
       pattern is accepted with ``CLEAR_BUSY`` still high, and words 0 to
       13 read back
   * - Cancelled reads
     - 32 trials of a bitmap read cancelled by a host reset (below)
   * - Fail log
     - 1,100 records pass while the host reads; then 1,060 fill the log with
       no read (``LOG_LEVEL`` 1,024, ``DROP_COUNT`` 36, ``LOG_OVERFLOW``)
       and are read in order, both pointers passing 2,048 on the way; 200
       more pass after it

The interface refuses a clear only while a pattern is active or a hit is
in flight. A one-word clear during a sweep outside a pattern takes one slot
of the sweep and is not refused, and the run checks that.

Mutants 14 and 105
------------------

Both survived the 2.2 sign-off in the bitmap's host clear terms, and both
keep their numbers in the 1K draw of the slice.

Mutant 14 holds ``clear_all`` at 0 in the host operation register. A clear
of all words then also queues a one-word clear of its word field, which
takes the sweep's first slot, so the sweep and ``CLEAR_BUSY`` end one cycle
late. No data differs, and a host read alone does not tell its cycle to
within one. The run therefore reads ``CLEAR_BUSY`` against ``MASK_PENDING``
in the same ``STATUS`` read, both set by in-band packets of known halves. A
clear of all words whose packet ends in half ``a`` keeps ``CLEAR_BUSY``
high in cycles ``a+5`` to ``a+1028``, and a commit in half ``b`` raises
``MASK_PENDING`` from cycle ``b+5``. With ``b = a+1024`` no read may show
both bits or neither. A host read never samples cycle ``b+4``, because the
commit holds the slice's bus in the cycle before, and a read that would
is taken a cycle later, at ``b+5``. Every second trial uses ``b = a+1023``
instead, which must show both bits once at ``a+1028`` across the trials,
so that a sweep one cycle short fails too. The read between the two moves
2.1 ns a trial. On the mutant the run failed in 8 trials, the first::

   272801.3 ns ERROR clear_busy_exact: slice 2 trial 10: CLEAR_BUSY with MASK_PENDING

Mutant 105 inverts ``!host_is_clear`` in the term that drops a pending
operation on ``reg_cancel``. Its clear side cannot be reached: a one-word
clear is accepted only when no fail flag and no hit are on their way, so it
issues in the next cycle and is never pending when a cancel comes. On its
read side, a ``BM_DATA0`` read cancelled by a host reset stays pending
behind the hits and issues in the first free slot, and a new ``BM_DATA0``
read that reaches the slice in the three cycles from there is answered
with the old word. The interface (section Resets) says that the data of a
cancelled read never answers a later request. The run waits a read of word
3 behind hits in every half, cancels it with a host reset, and reads word 4
at a cycle that moves one cycle a trial across the end of the hits. On the
mutant 4 of the 32 trials read word 3::

   471381.3 ns ERROR stale_read_not_answered: register 3:014 read 0008 expected 0800 (mask ffff)

Both mutants were also run by hand, each in a copy of the 1K RTL, before
the sign-off drew them.

The first ``make bench-1k``, with the testbench of commit 0536c4d, left the
top's mutant 110,
``hit_word == sweep_word`` inverted in the sweep's advance, which moves the
sweep past words under hits without clearing them. The words that the reset
sweep passed in the run held no hits before the reset, so nothing showed.
The run now gives those words hits every 13 positions first, and the
mutant fails it on word 59 and the words around it::

   169211.3 ns ERROR deep_reset_sweep_hits: register 0:015 read 0101 expected 0001 (mask ffff)

Results
-------

``make bench-1k THREADS=4`` with the testbench of commit e755982 ran the
lock, design, bench, mutant and coverage checks of both 1K configurations
in 11 min 13 s, into
``build/signoff-runs/rcf_slice_1k-bench`` and
``build/signoff-runs/beckum_rcf_1k-bench``. Both ended ``SIGNOFF PARTIAL``
with every check that ran passing. The 2.2 figures are those of *Release
2.2 sources and testbench*.

.. list-table::
   :header-rows: 1

   * - Check
     - Slice 2.2
     - Slice 1K
     - Top 2.2
     - Top 1K, first run
     - Top 1K
   * - bench
     - 16 of 16
     - 16 of 16
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - mutants, all
     - 90%, 27 of 30
     - 93.3%, 28 of 30 (2 proved equivalent, 1 set aside)
     - 100%, 30 of 30
     - 100%, 30 of 30 (2 set aside)
     - 100%, 30 of 30 (2 set aside)
   * - mutants, control
     - 90%, 18 of 20
     - 95%, 19 of 20 (1 proved equivalent)
     - 85%, 17 of 20
     - 85%, 17 of 20 (1 proved equivalent)
     - 90%, 18 of 20 (1 proved equivalent)
   * - coverage, lines
     - 100% (395 of 395)
     - 100% (395 of 395)
     - 99.78% (892 of 894)
     - 99.78% (892 of 894)
     - 99.78% (892 of 894)
   * - coverage, branches
     - 99.30% (141 of 142)
     - 99.30% (141 of 142)
     - 99.43% (350 of 352)
     - 99.43% (350 of 352)
     - 99.43% (350 of 352)
   * - survivors
     - 6, 14, 22, 97, 105
     - 6, 22, 97
     - 97, 99, 110
     - 97, 99, 110
     - 97, 99

The slice's first run, before the sweep change, gave the same figures as
its final run. The uncovered lines and branches are those of 2.2: the top's
saturation of ``DROP_COUNT`` and the fill status of a wrapped buffer
pointer.

The survivors change nothing at the ports:

* Slice 6 leaves the elastic buffer's write pointer synchronizer unreset.
  The clocks run through every reset, and its two stages take the reset
  pointer within two cycles of the 120 ns minimum.
* Slice 22 holds ``shift_q`` at 1 in ``compare_valid``. The top raises a
  slice's compare input only with its shift input.
* Slice 97 leaves ``request_map`` unreset, and top 97 and 99 leave
  ``hit_any`` and ``merge2`` of a slice unreset. Each is loaded in every
  cycle from registers that are reset, so it holds a reset value when the
  reset ends, and ``request_map`` is read only with the reset request
  flags.

The fault of both configurations, ``tests/cases/bitmap_word_9_bits.patch``,
keeps 9 bits of a hit's word. The sign-off's fault check passed in both
configurations (``--only faults``, into
``build/signoff-runs/rcf_slice_1k-faults`` and
``build/signoff-runs/beckum_rcf_1k-faults``), the slice's with::

   caught by bench:run/test=deep_memories: BENCH FAIL, after: 46431.3 ns ERROR deep_cell_words: register 0:016 read 0001 expected 0000 (mask ffff)

Not run
-------

* The four-state simulator ran no 1K run. The sign-off and every figure
  here use Verilator.
* Gate-level simulation and every check after synthesis are left to the 1K
  layouts, which this run did not read.
* The reset sweep's length is not measured to the cycle, because
  ``CLEAR_BUSY`` does not show it. The run checks that unswept words read
  as empty and that every word is clear afterwards.
