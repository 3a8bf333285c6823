Elastic buffer restart in the testbench
=======================================

Mutant 19 of the slice survived the third-pass sign-off (*Third pass to
sign-off*, section Slice after the testbench change). It inverts bit 3 of
the value that a restart loads into the elastic buffer's read data. That
value is seen only while a restarted read side is stopped, and neither the
interface nor the testbench said what a compare sees then. The RTL stays as
it is, and the testbench now tests the behaviour as built.

Behaviour as built
------------------

A restart is the write of 1 to bit 8 of ``CTRL``. For a write pulsed on the
slice bus in cycle ``k``, the register block decodes it in cycle ``k+1``
and registers the restart once more, so the read side stops at the end of
cycle ``k+2``. The read pointer then takes the synchronized write pointer,
which drops the entries not yet read, and the read data is cleared.
Reading starts again when the fill reaches the ``FILL_LEVEL`` written with
the restart. The cleared read data runs through the response delay like
any other, so the compare stage sees every comparator bit low in cycles
``k+4+RSP_DELAY`` to ``k+3+RSP_DELAY+FILL_LEVEL``. The compare does not know
that the buffer is stopped, and judges these halves as usual. This is now
written in *Beckum-RCF interface*, section Responses and alignment.

Test
----

The align run ends with one more step after its SLIP check:

* one map entry a pin, so that fails reach the counters and the bitmap;
* in-band restarts of the four slices at ``FILL_LEVEL`` 4, one a half,
  from the levels 2 and 6 that the run's last alignment left;
* one pattern of compared halves across the four stopped read sides.

Each slice is checked only where the interface makes its response certain.
The halves before its restart see its aligned responses, the first
``FILL_LEVEL - 1`` stopped cycles see all comparator bits low, and the
halves from the last stopped cycle on carry X codes, because that cycle is
known only to within one. The first stopped half of each slice expects Z on
every pin. In the other stopped halves the pins drive failing bits for Z
and passing bits for L and H, so a response that got through in place of
the low bits would turn every flag over. The run then drains the log and
reads the counters, the bitmap words of the stopped halves and each
slice's status.

The model takes a half's comparator bits from the same response plan that
drives the pins. The bench clears the plan's entries of the stopped cycles
after they have been driven and before the model takes their halves, and
the check ``restart_plan_in_time`` fails the run if that order cannot be
kept.

Results
-------

The slice's function checks ran through the sign-off command on the RTL of
release 1.0 and the testbench with the restart check (``signoff run
signoff/rcf_slice.toml --only bench,mutants``, into
``build/signoff-runs/rcf_slice-bench``)::

   PASS  bench        15 of 15 items passed, 136 s
   PASS  mutants      2 of 2 items passed, 323 s

Mutants 6, 14 and 20 still survive, for the reasons given in *Third pass
to sign-off*. The mutant list reads::

   19,all,caught,test=align,"rtl/rcf_elastic_buffer.sv:82: bit 3 of a constant inverted in 'end else if (restart) begin', in the logic of u_elastic_buffer.read_data (Yosys's $mux, pin B, bit 3 of 16)"

.. list-table:: Slice function checks
   :header-rows: 1

   * - Figure
     - Third pass, after the testbench change
     - With the restart check
   * - Mutant 19
     - survived
     - caught by the align run
   * - Mutants caught, all
     - 26 of 30 (86.7%)
     - 27 of 30 (90.0%)
   * - Mutants caught, control logic
     - 18 of 20
     - 18 of 20
   * - Simulated time of the align run
     - 97 us
     - 124 us
   * - Verilator time of the align run, three runs each
     - 0.57 to 0.76 s
     - 0.72 to 0.94 s
   * - Verilator time of all runs, sign-off (``rtl_simulation_s``)
     - 10.1 s (clean release run)
     - 12.0 s

The top's function checks ran on the same sources (``--only
design,bench,mutants,coverage``, into ``build/signoff-runs/beckum_rcf-bench``)
and gave the clean release run's figures: 30 of 30 mutants and 17 of 20 in
control logic caught, 99.77% of lines and 99.42% of branches covered.

All 11 runs passed in Verilator (``make sim-verilator``) and in the
four-state simulator (``make sim``) on the same sources. The Verilator
times come from a machine shared with other runs and vary by about a
quarter from run to run.

``tests/cases/restart_read_data_bit3.patch`` is mutant 19 as a patch. On a
copy of the RTL with it applied, the align run failed in Verilator with 35
errors and in the four-state simulator with 27, starting at the first
stopped half of slice 1, where pin 9 expects Z and sees its low comparator
bit set::

   97676.3 ns ERROR restart_stopped_compare: edge 11526 pf_fail 00000200 expected 00000000

On scratch copies of the bench, the checked cycles were also moved. A
window that starts one cycle early fails, and so does one that runs a cycle
past ``FILL_LEVEL``. A window of the full ``FILL_LEVEL`` passes at levels
2, 4 and 6, because the bench's response clocks never meet a ``cclk`` edge.

Not checked
-----------

* The last stopped cycle is not checked. Its uncertainty comes from a
  write pointer sampled as it changes, which the bench does not produce.
* A restart from the host, whose bus cycle the bench does not know, and a
  restart that changes ``RSP_DELAY`` were not tested.
* The slice's coverage and the other checks of both sign-offs were not
  run. The layouts are those of release 1.0, which the testbench does not
  change.
