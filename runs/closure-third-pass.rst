Third pass to sign-off
======================

Both levels were rebuilt by make from the sources to GDS on the flow and RTL
of commit eff00dd, which include the registered reset flush (commit
84068c1), and each was judged by a whole sign-off with ``--record``. These
are the third pass of each level. The slice's run took 20.8 min at six jobs
and the top's about 20 min at eight.

What changed
------------

The second pass left the top with a setup miss under the sign-off's
derates, one antenna net, 66 router markers at the notch and flat hold
misses in ``shift``. Each was fixed at its cause before this pass.

* The flow now times and repairs against the sign-off's corners. Estimates
  scale wire capacitance by corner, every stage reads the platform's cell
  Liberty, and a final timing stage extracts and times a routed level as
  the sign-off does (*Flow and sign-off timing correlation*).
* The synchronized host reset fanned out through gates into the record
  arbiter, the fail log and the bridge. Each unit now takes the flush from a
  register of its own behind the synchronizer (specification, section RTL
  freeze).
* Lockup latches follow the launching edge, and the slice keeps 2.0 ns of
  skew between its ``rclk`` and ``cclk`` pins in ``shift``
  (*Shift hold across the slice boundary*).
* Every slice input has a diode at its pin inside the slice
  (*Antennas at the slice pins*).
* The notch obstructions of Metal2 and Metal3 are pulled back from the notch
  faces by the layer spacing (*Top router markers at the notch ports*).
* The top's hold repair leaves the response nets alone. In a trial build
  before this pass it had put delay cells on them far from the strips, and
  ``rclk1`` missed setup by 1.329 ns. These paths are captured on the
  falling edge and have over 4 ns of hold.
* ``make signoff`` judges the slice first, then the top, which reads the
  slice's report beside its own, then runs the project's checks and builds
  the hand-off views. It fails if any part failed.

Slice
-----

Every check passed but the mutants::

   FAIL  mutants      1 of 2 items passed, 1243 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 1 set aside)
   SIGNOFF FAIL rcf_slice (not signed off): 28 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults, record

The layout and its timing passed. Five mutants of the slice's RTL survive
the top testbench, which the slice is tested through:

.. list-table:: Surviving mutants of the slice, third pass
   :header-rows: 1

   * - Mutant
     - Change
   * - 1
     - ``u_elastic_buffer.write_gray[0]`` inverted
   * - 6
     - ``u_elastic_buffer.u_write_ptr_sync.stage`` never reset
   * - 14
     - ``clear_all`` stuck at 0 in ``host_is_clear`` of the bitmap
   * - 19
     - bit 3 of the restart value of ``read_data`` in the elastic buffer
       inverted
   * - 20
     - ``shift_q`` stuck at 1 in ``compare_valid``

The sixth sign-off caught 86.7% of its draw. The rule is that a survivor
gets a better test and the RTL stays as it is. A testbench change that
catches more of these survivors followed, and the slice's whole sign-off
ran again on it (section Slice after the testbench change). The layout did
not change with it.

Top
---

The top passed every check of its own. Three checks failed only on rows of
the pending list that had nothing left to fail, and the levels check read
the slice's report, which said FAIL::

   FAIL  antenna      1 of 2 items passed, 44 s
           fail pending/*: nothing fails under the pending row beckum_rcf:antenna: remove the row
   FAIL  slack        48 of 49 items passed, 231 s
           fail pending/*: nothing fails under the pending row beckum_rcf:slack: remove the row
   FAIL  lvs          11 of 12 items passed, 672 s
           fail pending/*: nothing fails under the pending row beckum_rcf:lvs: remove the row
   FAIL  levels       0 of 1 items passed, 0 s
   SIGNOFF FAIL beckum_rcf (not signed off): 26 passed; failed: antenna, lvs, slack, levels; not applicable: frozen, rebuilt, faults, record

The three rows were removed, and with the project's checks passing the
pending list is now empty. The top bench caught 30 of 30 mutants and 17 of
20 controls, with 99.77% line and 99.42% branch coverage. The worst setup
path runs from ``scan_in[6]`` into slice 3::

   Startpoint: scan_in[6] (input port clocked by cclk)
   Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by cclk)
                                           0.3637   slack (MET)

Figures
-------

Timing figures are those of the whole sign-off. The final timing stage of the
same layouts gives the same worst setup and hold to 0.1 ps. The project's
checks ran with ``make checks`` on the same layouts.

.. list-table:: Third pass, slice (``rcf_slice``)
   :header-rows: 1

   * - Figure
     - Sixth sign-off
     - Third pass
   * - Verdict
     - ``SIGNOFF PASS``
     - ``SIGNOFF FAIL``, mutants only; ``SIGNOFF PASS`` after the testbench change
   * - Worst setup slack (ns)
     - 0.000 (a lockup latch borrows)
     - +0.829 (recovery, ``func``, slow)
   * - Worst hold slack (ns)
     - +0.075
     - +0.068 (``tclk``, ``shift``, fast)
   * - Lockup latches
     - in the chains
     - none
   * - Hold cells (project's check)
     - 139 cells, 1,617 um2, 0.48%
     - 135 cells, 1,647 um2, 0.48%
   * - Cell area (um2)
     - 337,295
     - 341,764
   * - Placed cells
     -
     - 20,922
   * - Utilization (project's check)
     - 51.87%
     - 52.23%
   * - Static drop, VDD / VSS
     - 0.21%
     - 0.1755% / 0.1387%
   * - Power, typical corner
     -
     - 12.59 mW
   * - DRC, LVS, router markers
     - 0, clean, 0
     - 0, clean, 0
   * - Mutants caught
     - 86.7%
     - 83.3% (25 of 30)

.. list-table:: Third pass, top (``beckum_rcf``)
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - Verdict
     - none, the run ended in DRC
     - ``SIGNOFF FAIL`` on stale pending rows and the slice's report; ``SIGNOFF PASS`` in the clean run
   * - Worst setup slack (ns)
     - -0.052 (``cclk``, ``func``, slow)
     - +0.364 (``cclk``, ``func``, slow)
   * - Worst hold slack (ns)
     - +0.09 (flow's report)
     - +0.024 (``tclk``, ``shift``, fast)
   * - Flat hold across both levels, ``shift`` (ns)
     - -0.248
     - +0.025
   * - Antenna nets over the limit
     - 1
     - 0
   * - Router markers
     - 66
     - 0
   * - Hold cells (project's check)
     - 4.73%
     - 879 cells, 12,568 um2, 4.45%
   * - Cell area (um2)
     - 289,036
     - 282,645
   * - Placed cells
     -
     - 11,960
   * - Utilization (project's check)
     - 54.19%
     - 53.60%
   * - Static drop, VDD / VSS
     - passed, no figure
     - 0.519% / 0.517%
   * - Power, typical corner
     -
     - 62.44 mW, of which 50.38 mW in the slices and log SRAMs
   * - Port registers against ``tclk``'s mean arrival, ``shift``, slow
     -
     - 1.158 ns (``u_rclk1_reset.stage[1]``), at most 1.2 ns
   * - DRC, LVS
     - not reached, error
     - 0, clean

The sign-off's own utilisation of the top, 51.50%, counts the core
differently from the project's check, which takes the cells and SRAMs over
the core less the slice outlines. Together with the slice the static drop
is 0.69% against 3%.

.. list-table:: Project checks on the third pass, all PASS
   :header-rows: 1

   * - Check
     - Slice
     - Top
   * - scan shift
     - 2,781 flops, 2 chains
     - 14,194 flops, 8 chains
   * - clock tree, skew at the slow corner
     - ``cclk`` 0.124 ns, ``rclk`` 0.009 ns
     - ``cclk`` 0.575 ns across the block
   * - clock tree, insertion at the slow corner
     - ``cclk`` 1.19 ns, ``rclk`` 0.568 ns from the pin
     - ``cclk`` 2.834 ns from the port
   * - flat timing, worst hold
     -
     - +0.025 ns (``shift``, fast)
   * - reset, TM2.bR, utilization, hold buffers
     - pass
     - pass

The block places 4 x 20,922 + 11,960 = 95,648 cells without fill and taps,
diodes and hold and repair buffers included. The sign-off counts 4 x 16,195
+ 6,686 = 71,466 logic cells and synthesis 4 x 17,340 + 7,174 = 76,534,
against the requirements' estimate of about 79,000. The block has 10 SRAMs,
two in each slice and two at the top.

Slice after the testbench change
--------------------------------

The align run of the testbench now restarts the elastic buffers at the odd
fill levels 3 and 5 and checks that alignment finds no slip (commit
ccd85b5). An inverted low bit of the Gray write pointer (mutant 1) then
fails it. The RTL and the layout stayed as they were. The slice's whole
sign-off on the same layout passed::

   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rcf_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It caught 26 of 30 mutants (86.7%) and 18 of 20 controls. Four survive.
Mutant 20 (``shift_q`` stuck at 1 in ``compare_valid``) cannot show at the
top, which raises a slice's compare input only for shifted halves. Mutant
14 makes a clear of all words one cycle longer, which no port shows to the
cycle. Mutant 19 changes the read data only while the read side is stopped
after a restart, where the interface does not say what a compare sees.
Mutant 6 leaves a synchronizer stage unreset, which the running clocks
flush within the 120 ns reset.

Clean run
---------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout
of commit 0f48f90, with an empty build folder, in 35.5 minutes. It rebuilt
both levels from the sources, and their DEF and netlists came out equal, byte
for byte, to those of this pass. Both levels passed under the release bars,
and so did every project check and every hand-off view::

   SIGNOFF PASS rcf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beckum_rcf: 31 passed; not applicable: frozen, rebuilt, faults
   flat timing: PASS
   beckum_rcf_model: PASS

Under ``--release`` the sign-off leaves the kit's extra DRC rules out of a
block of over 10,000 cells. The whole sign-offs above ran them on the same
layouts and passed. The log's check lines are kept in
``runs/release-signoff-excerpt.txt``.

What failed or was not checked
------------------------------

* The top's first run of this pass failed its levels check on the slice's
  mutant miss and three stale pending rows. It was not run again on its
  own; the clean run judged the same layout and passed.
* Metal density was not checked, and the kit's stricter antenna deck was not
  run. The SRAM is a black box to DRC and LVS.
* The top's ``tclk`` port registers stand 1.158 ns from their mean arrival
  in ``shift`` at the slow corner, 0.042 ns inside the sign-off's 1.2 ns,
  led by ``u_rclk1_reset.stage[1]``. It passes, with little room.
* The 1.329 ns ``rclk1`` miss comes from a trial build whose reports were
  not kept. Only its final timing figure and path are known.
* The project's hold check reads the slice's ``shift`` hold as 0.285 /
  0.174 / 0.080 ns, the same as ``func``, where the sign-off reads 0.258 /
  0.157 / 0.068 ns. The check times with the layout tool and the sign-off
  with OpenSTA; both pass, and the difference was not traced.
