FILL_LEVEL against rclk phase
=============================

Each slice's elastic buffer has eight entries. The write side writes one
entry on every falling edge of ``rclk``, and the read side takes one on
every ``cclk`` edge once the synchronized fill has reached ``FILL_LEVEL``.
The read side sees the write pointer two writes late, three when the first
synchronizer stage samples just before a change, so at ``FILL_LEVEL`` 6 an
entry can be written again less than a period after it is read. RTL
simulation passes there, because zero delay resolves the race. Release 2.2
and the 1K derivative therefore take ``FILL_LEVEL`` 2 to 4 only, and a
level written under 2 or over 4 is taken as 2 or 4. The testbench had no
check that showed the hazard, and this note records the one that was added.

Margins
-------

At every read of an entry, with ideal clocks:

* the entry was last written at least two ``cclk`` periods before the read;
* the entry is not written again until at least one ``cclk`` period plus
  2 ns after the read.

The period in the second margin is kept for a first synchronizer stage that
samples before a change, which makes the real fill one higher and which
zero-delay simulation never shows. The 2 ns cover the difference between
the ``rclk`` and ``cclk`` trees at the buffer and the registers' hold.

Let ``T`` be the period and ``d`` the time from the falling ``rclk`` edge
of a write to the next ``cclk`` edge (``0 < d <= T``). An entry is then
read ``(FILL_LEVEL+1)T+d`` after its write and written again
``(7-FILL_LEVEL)T-d`` after the read. Where the falling edge meets a
``cclk`` edge, the first synchronizer stage takes the old pointer, and
``d`` is a whole period.

Test
----

``patches/release_2_2_fill_level_bench.patch`` follows the FILL_LEVEL patch
in the 2.2 sources, and so also reaches the 1K sources. A new run,
``fill_phase``, first writes each value from 0 to 7 to every slice's
``CTRL`` with the restart bit and reads it back, which must give 2 for 0
and 1, 4 for 5 to 7, and the value itself otherwise. The levels that were
read back are then swept one at a time. At every step both arms' ``rclk``
phase moves by 0.25 ns, so each arm crosses the whole period (30 steps at
7.5 ns, 34 at 8.474 ns), the second arm half a sweep behind the first. Each
step takes a core reset, restarts every slice in band at the level with
``RSP_DELAY`` 0, and runs a probe pattern of 24 compared halves.

The sign-off's design check fails a testbench that reaches into the
design, so the run sees the buffer from the ports alone. Every response
carries its own index. Pin ``p`` drives comparator bits 00 or 11 for bit
``p`` of the index's low seven bits with bit 7 set. The probe expects Z on
every pin, so each slice's flags give the index of the response that it
read, and a stopped read side gives flags with bit 7 low. A response read
at ``cclk`` edge ``R`` loads ``pf_fail`` at edge ``R+4``, through the
response output, compare, elbow and output registers. The response
captured on one falling ``rclk`` edge is written into its entry on the
next, and the eighth falling edge after that writes the entry again. The
bench records the time of every ``cclk`` edge and every falling ``rclk``
edge, and checks both margins at every read that the probe sees (at least
12 a slice and step). It prints the smallest margins of each level, and
``+verbose`` also prints them for each step and arm.

The existing runs now keep to the accepted range:

* the align run restarts at level 3 in its seventh step, and at levels 0
  and 7 in its eighth, which must act as 2 and 4;
* its ``SLIP`` part writes a level two away without a restart (2 and 4),
  which is outside the fill plus or minus one;
* the restart while comparing writes level 6, and the stopped cycles are
  checked as those of level 4;
* the model reads ``CTRL`` back with the accepted level.

The sign-off takes twelve runs at most, so ``fill_phase`` follows ``align``
in its process (``+test=align +then=fill_phase``) in the four 2.2 and 1K
design files. ``patches/release_3_0_bench.patch`` no longer applied and was
made again on top of the new patch. The 1K testbench it gives differs from
the previous one only by the new run and the changes above.

Results
-------

Smallest margins over the sweep, in ns, from the ``fill_phase`` run alone
in Verilator. Before the mend every level was reached through ``CTRL``,
which took any value. The 2.2 RTL without the FILL_LEVEL patch and the 2.1
RTL gave the same figures at 7.5 ns, and the 1.0 RTL gave those at
8.474 ns. With the mend, the 2.2 and 1K sources take levels 2 to 4 alone,
with the figures of the same levels before it.

.. list-table:: Margins at 7.5 ns
   :header-rows: 1

   * - ``FILL_LEVEL``
     - Written before, 2.1 and 2.2 before
     - Written again after, 2.1 and 2.2 before
     - Written before, 2.2 after
     - Written again after, 2.2 after
     - Before the mend
   * - 0
     - 15.250
     - 37.500
     - taken as 2
     - taken as 2
     - pass
   * - 1
     - 15.250
     - 37.500
     - taken as 2
     - taken as 2
     - pass
   * - 2
     - 22.750
     - 30.000
     - 22.750
     - 30.000
     - pass
   * - 3
     - 30.250
     - 22.500
     - 30.250
     - 22.500
     - pass
   * - 4
     - 37.750
     - 15.000
     - 37.750
     - 15.000
     - pass
   * - 5
     - 45.250
     - 7.500
     - taken as 4
     - taken as 4
     - fails at 8 steps
   * - 6
     - 52.750
     - 0.000
     - taken as 4
     - taken as 4
     - fails at every step
   * - 7
     - 0.250
     - 52.500
     - taken as 4
     - taken as 4
     - fails at every step

.. list-table:: Margins at 8.474 ns
   :header-rows: 1

   * - ``FILL_LEVEL``
     - Written before, 1.0
     - Written again after, 1.0
     - Written before, 1K
     - Written again after, 1K
     - Before the mend
   * - 0
     - 17.185
     - 42.383
     - taken as 2
     - taken as 2
     - pass
   * - 1
     - 17.185
     - 42.383
     - taken as 2
     - taken as 2
     - pass
   * - 2
     - 25.659
     - 33.909
     - 25.659
     - 33.909
     - pass
   * - 3
     - 34.133
     - 25.435
     - 34.133
     - 25.435
     - pass
   * - 4
     - 42.607
     - 16.961
     - 42.607
     - 16.961
     - pass
   * - 5
     - 51.081
     - 8.487
     - taken as 4
     - taken as 4
     - fails at 8 steps
   * - 6
     - 59.555
     - 0.013
     - taken as 4
     - taken as 4
     - fails at every step
   * - 7
     - 0.237
     - 59.331
     - taken as 4
     - taken as 4
     - fails at every step

The bounds are 15.000 and 9.500 ns at 7.5 ns, and 16.948 and 10.474 ns at
8.474 ns. Level 5 fails where the falling ``rclk`` edge comes less than
2 ns after a ``cclk`` edge (8 of 30 steps at 7.5 ns, 8 of 34 at 8.474 ns).
At level 6 the entry is written again within a period of the read at every
phase, and at the phase where the falling edge meets a ``cclk`` edge, in
the same time step. At level 7 the entry has already been written again
when it is read, so the read takes the response of eight cycles later.

Level 0 gives the figures of level 1. After a restart, the synchronized
fill is already 1 at the first edge, because the write pointer moves once
in every ``cclk`` cycle at equal periods. Reading therefore starts there,
as at level 1, and never at a fill of 0. The run does not show the case in
which a synchronizer stage misses a change and reading starts at a fill of
0, where the first margin would fail.

On the 2.2 sources without the FILL_LEVEL patch the run failed with 5,236
errors. Of the 32 ``CTRL`` read-backs 20 failed. The second margin failed
at 2,996 reads (656 at level 5 and all 2,340 at level 6), and the first at
all 2,220 reads of level 7::

   701.3 ns ERROR fill_level_accepted: slice 0 FILL_LEVEL 0 read 0000
   FILL_LEVEL 6: 2340 reads, written 52.750 ns before (phase 3.50), written again 0.000 ns after (phase 3.75)
   FILL_LEVEL 7: 2220 reads, written 0.250 ns before (phase 3.50), written again 52.500 ns after (phase 3.75)
   BENCH FAIL

The four-state simulator gave the same figures as Verilator on the
pre-mend 2.2, 2.1, 1.0, mended 2.2 and 1K sources (seed 1).

The function part of the sign-off passed for all four configurations. The
earlier figures are those of *Release 3.0 testbench*, taken before the
FILL_LEVEL patch, which adds 7 lines and 3 branches to the slice.

.. list-table::
   :header-rows: 1

   * - Configuration
     - bench
     - mutants, all
     - mutants, control
     - coverage, lines
     - coverage, branches
     - survivors
   * - slice 2.2, earlier
     - 16 of 16
     - 90%, 27 of 30
     - 90%, 18 of 20
     - 100% (395 of 395)
     - 99.30% (141 of 142)
     - 6, 14, 22, 97, 105
   * - slice 2.2
     - 16 of 16
     - 90%, 27 of 30
     - 90%, 18 of 20
     - 100% (402 of 402)
     - 99.31% (144 of 145)
     - 6, 14, 22, 97, 105
   * - top 2.2, earlier
     - 20 of 20
     - 100%, 30 of 30
     - 85%, 17 of 20
     - 99.78% (892 of 894)
     - 99.43% (350 of 352)
     - 97, 99, 110
   * - top 2.2
     - 20 of 20
     - 100%, 30 of 30
     - 85%, 17 of 20
     - 99.78% (899 of 901)
     - 99.44% (353 of 355)
     - 97, 99, 110
   * - slice 1K, earlier
     - 16 of 16
     - 93.3%, 28 of 30
     - 95%, 19 of 20
     - 100% (395 of 395)
     - 99.30% (141 of 142)
     - 6, 22, 97
   * - slice 1K
     - 16 of 16
     - 93.3%, 28 of 30
     - 95%, 19 of 20
     - 100% (402 of 402)
     - 99.31% (144 of 145)
     - 6, 22, 97
   * - top 1K, earlier
     - 20 of 20
     - 100%, 30 of 30
     - 90%, 18 of 20
     - 99.78% (892 of 894)
     - 99.43% (350 of 352)
     - 97, 99
   * - top 1K
     - 20 of 20
     - 100%, 30 of 30
     - 90%, 18 of 20
     - 99.78% (899 of 901)
     - 99.44% (353 of 355)
     - 97, 99

The survivors are those of the earlier runs, for the reasons given there,
and the uncovered lines and branches are the same. ``make bench-2.2`` took
6 min 47 s and ``make bench-1k`` 7 min 30 s, into
``build/signoff-runs/rcf_slice-2.2-bench``,
``build/signoff-runs/beckum_rcf-2.2-bench``,
``build/signoff-runs/rcf_slice_1k-bench`` and
``build/signoff-runs/beckum_rcf_1k-bench``, each ending ``SIGNOFF
PARTIAL`` with every check that ran passing. The entry
``test=align,then=fill_phase`` took 0.53 to 0.63 s of CPU, and all runs of a
configuration 7.0 to 9.6 s against 40 s.

None of the four draws holds a mutant in the new clamp lines, so three were
made by hand in copies of the 2.2 RTL. Each failed ``fill_phase``:

.. list-table::
   :header-rows: 1

   * - Change
     - First error
   * - lower bound never applied
     - ``fill_level_accepted: slice 0 FILL_LEVEL 0 read 0000`` (8 errors)
   * - upper bound never applied
     - ``fill_level_accepted: slice 0 FILL_LEVEL 5 read 0055``, and the
       margins at levels 5 to 7
   * - ``FILL_LEVEL_MAX`` set to 5
     - ``fill_level_accepted: slice 0 FILL_LEVEL 5 read 0055``, and the
       second margin at level 5

The align run also fails on the first two, and passes on the third, since
the restart while comparing leaves its last stopped cycle unchecked.

Commands
--------

::

   make sources-2.2 sources-1k
   make bench-2.2 THREADS=4
   make bench-1k THREADS=4

The pre-mend sources were built by hand in the build folder, with every
2.2 patch but ``patches/release_2_2_fill_level.patch``. The 2.1 and 1.0
runs used the RTL of those releases with the 2.2 testbench and the new
patch. Each was built as the sign-off builds the bench and run with
``+test=fill_phase`` and ``+period_ns`` of its release (7.5 or 8.474).

Not run
-------

* Gate-level simulation and every check after synthesis. The run reads
  only the ports, so it should also serve on netlists.
* ``fill_phase`` on the 1.1 and 2.0 sources, which have the same buffer.
* Clocks other than ideal ones. The margins stand in for the trees and the
  synchronizer, and no timing run measured them.
