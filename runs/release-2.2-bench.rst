Release 2.2 sources and testbench
=================================

Release 2.2 adds one slice register, ``PIN_FAIL`` at 0x003, and new IDs
(slice 0x5C82, top 0xBEC3) to release 2.1. It is to be made in metal on the
routed 2.1 levels, on their spare cells. ``make sources-2.2`` builds its
sources in ``build/src_2_2`` from the 2.1 patches and two of its own:
``patches/release_2_2_pin_fail.patch`` for the RTL and
``patches/release_2_2_bench.patch`` for the testbench and its model, since
``tb/`` and the 1.1 testbench patch stay as they are.

Bit ``p`` of ``PIN_FAIL`` is set by the slice's fail register for pin ``p``
(the flags on ``pf_fail`` before the top's enables and without the chain
masks), and a write of 1 clears it. A fail that reaches the register at the
edge at which a clear acts wins, so no fail is lost between a read and the
clear of what it saw.

Testbench
---------

The model keeps ``PIN_FAIL`` for each slice and the new IDs. A new run,
``pin_fail``, checks the IDs and the reset value, fails of pins whose
enables are off under full chain masks (no counter moves), writes of 0,
of 1 and to bits 15:8, both resets with bits set, and a clear swept across
a fail of each pin. The sign-off takes twelve runs at most, and the 1.1
bench already has twelve, so ``+then=pin_fail`` runs it after ``pf_enable``
in the same process (``+test=pf_enable +then=pin_fail`` in both design
files). ``+test=pin_fail`` still runs it alone.

The sweep needs the exact edge of an in-band clear. A packet whose last
half is in the split register in cycle ``n`` is pulsed on the slice bus in
cycle ``n+3`` and clears at the end of cycle ``n+4``. The slice's fail
register holds the fails of half ``m`` in cycle ``m+2``, so they reach
``PIN_FAIL`` at the end of cycle ``m+2``. The fail of half ``n+2`` therefore
meets the clear at one edge and must stay set, and that of half ``n+1`` is
cleared. The first version of the run counted the fail register at ``m+3``,
which is the top's elbow register, and failed on the unchanged RTL at every
clear (28 errors, the pin that failed in half ``n+1`` read as cleared). The run and
the model now use ``n+2``.

The bus run also sweeps a host read of ``MASK_STAGE2`` across in-band writes
of ``MASK_STAGE0`` on every slice. Mutant 107 of the top's draw (slice 3
answers a write as a read) survived the whole sign-off of 2.1 and the first
2.2 run, and this sweep catches it.

Results
-------

Every run passed in Verilator at 7.5 ns on ``build/src_2_2``, built as the
sign-off builds the bench: the eleven other runs of 1.1, ``pf_enable``
followed by ``pin_fail``, and ``pin_fail`` alone. ``pin_fail`` and ``bus``
also passed four-state in the simulator (seed 1), and ``pin_fail``, the
combined run, ``bus`` and ``basic`` passed in Verilator with seeds 2 to 25.
The function part of both sign-off configurations was run with ``signoff
run signoff/LEVEL_2_2.toml -j 4 --only
lock,design,bench,mutants,coverage,faults``:

.. list-table::
   :header-rows: 1

   * - Check
     - ``rcf_slice-2.2``
     - ``beckum_rcf-2.2``
   * - design
     - PASS, 12 runs
     - PASS, 12 runs
   * - bench
     - PASS, 16 of 16 items, through the top as ``dut.u_slice0`` to ``3``
     - PASS, 20 of 20 items
   * - RTL simulation of all runs
     - 9.98 s
     - 10.05 s
   * - coverage, lines
     - 100% (395 of 395)
     - 99.78% (892 of 894)
   * - coverage, branches
     - 99.30% (141 of 142)
     - 99.43% (350 of 352)
   * - mutants, all
     - 90%, 27 of 30 (2 proved equivalent, 2 set aside)
     - 100%, 30 of 30 (1 set aside)
   * - mutants, control
     - 90%, 18 of 20 (1 proved equivalent)
     - 85%, 17 of 20 (1 proved equivalent)
   * - faults
     - PASS
     - PASS

The bad input (``tests/cases/pin_fail_clear_first.patch``) gives the clear
priority over a fail at the same edge. The sign-off's fault check caught it
in both configurations::

   caught by bench:run/test=pf_enable,then=pin_fail: BENCH FAIL, after: 143871.3 ns ERROR
   pin_fail_clear_at_fail_edge: slice 0 pin 3 lost its fail to a clear at the same edge, read 0011

The uncovered lines and branches are those of 2.1: the top's saturation of
``DROP_COUNT`` and the fill status of a wrapped buffer pointer. The draws
put mutant 15 of the slice on ``u_regs.pin_fail[2]``, which the combined
run caught, and two mutants of the top on ``rcf_top_regs``, which ``basic``
and ``underrun`` caught.

Nine more mutants of the changed lines were made by hand, each a copy of
the 2.2 sources run with ``pin_fail`` in Verilator, and the run failed on
every one: the clear decoded at 0x002, read-back of the set input, a reset
value of 0xFF, a write that clears every bit, a set held off by any write,
bits 15:8 read as bits 7:0, a clear by bits 15:8, and the 2.1 IDs of the
slice and of the top.

Synthesis and proofs
--------------------

``make synth-2.2 THREADS=4`` synthesized both levels under constraints
equal to those of 2.1, and ``make changes-2.2 THREADS=4`` proved each
netlist against its RTL and compared it with the 2.1 netlist of the
development build, register by register.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice 2.1
     - Slice 2.2
     - Top 2.1
     - Top 2.2
   * - Cells
     - 16,955
     - 16,860
     - 7,374
     - 7,468
   * - Registers
     - 2,781
     - 2,789
     - 3,107
     - 3,107
   * - Area (um2)
     - 568,753
     - 568,882
     - 494,474
     - 494,775
   * - ``cclk`` setup slack of synthesis (ns)
     - +0.135
     - +0.135
     - +0.921
     - +1.020

Both proofs against the RTL ended ``Verdict: EQUIVALENT (exit 0)``. The
comparison lists 16 registers of the slice and one of the top:

* slice: ``u_regs.pin_fail[0]`` to ``[7]``, which only 2.2 has, and
  ``u_regs.reg_rdata[0]`` to ``[7]``, which read ``PIN_FAIL`` and the ID's
  low bits;
* top: ``u_top_regs.reg_rdata[0]``, the one bit in which 0xBEC3 differs from
  0xBEC2.

The lists are ``build/eq/rcf_slice_2_2-changes/points.txt`` and
``build/eq/beckum_rcf_2_2-changes/points.txt``. No 2.1 stage ran again: on
a copy of the development build, ``make sources-2.1 synth-2.1 equiv-2.1
release-2.1 place-slice-2.1 check-floorplan-top-2.1`` from this branch ran
only stamps and the checks that the development build had never run
(``equiv-2.1``, which ended ``EQUIVALENT`` on both levels, and the 2.1
placement checks). The synthesized 2.1 netlists kept their dates.

Not run
-------

* The 2.2 layouts come from the ECO stages, which were not built here, so
  gate-level simulation, the netlist checks, ``frozen``, the layout and
  timing checks and the goals of the 2.2 configurations were not run. The
  ``[frozen]`` layer list (the kit's ``Metal1`` to ``Metal5`` and ``Via1``
  to ``Via4``) and its clock tree exceptions are still to be fitted to the
  change in metal.
* The other survivors are those of the 2.1 sign-off runs, with the same
  numbers. Slice: 6 (a pointer synchronizer stage without reset), 14 and
  105 (the bitmap's host clear terms), 22 (``shift_q`` stuck at 1 in
  ``compare_valid``) and 97 (``request_map`` without reset). Top: 97
  (``hit_any`` without reset), 99 (``merge2`` without reset) and 110 (the
  bitmap sweep's word compare, inverted). None of them is in the changed
  lines, and no better test was written for them here.
* Only ``pin_fail`` ran four-state; the other runs ran in Verilator alone.
