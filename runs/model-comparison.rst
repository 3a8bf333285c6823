Timing models of release 1.1 against 1.0
========================================

Release 1.1 hands off new Liberty models of the top, which had not been
compared with the 1.0 models at the ports. We compared them arc by arc at
the slow, typical and fast corners with ``make model-compare-1.1``.
No pin or arc was added or removed, and the response arcs are within 4 ps
of 1.0. The changes that matter to the chip are on ``cclk`` and
on the registers that it clocks: the ``cclk`` pin load is 2.5 times that of
1.0, its insertion delay is up to 0.245 ns longer, and the pass/fail
outputs leave up to 0.289 ns later.

Run
---

The models were those of the clean release run of commit bb62ffb, copied
from its hand-off folders into our own build folder:
``build/handoff/beckum_rcf/beckum_rcf_CORNER.lib`` (1.0) and
``build/handoff/beckum_rcf_1_1/beckum_rcf_CORNER.lib`` (1.1). The report is
``build/checks/models/beckum_rcf_1_1/report.txt``, and every compared table
is listed in ``tables.csv`` beside it.

``scripts/compare_models.py`` reads both models of a corner and pairs the
timing groups of each pin by related pin, timing type, timing sense,
``when`` and ``sdf_cond``. The models give each output two clock-to-output
groups that differ only in ``sdf_cond``: the one with ``sdf_cond`` holds the
early times and the other the late ones. Without ``sdf_cond`` in the key
the two would be taken for one arc, so the script refuses a model in which
two groups of a pin share a key. Every delay, transition and constraint
table of a pair is compared, and so are the pin capacitances, the output
``max_capacitance`` and the ``max_transition`` limits.

The index points of a table differ between the releases in 1,255 of the
1,665 tables at the slow corner. The last slew point of a table is the
pin's ``max_transition`` and the first load point the output's own
capacitance, and both moved with the layout. We compare at the 1.0
table's points and interpolate the 1.1 table linearly, as a timer would. A 1.0 point beyond the ends of the 1.1 index is extrapolated
linearly, at most 0.129 ns of slew past the end (``cclk``, whose
``max_transition`` fell from 2.491 to 2.361 ns) and 0.0052 pF of load. The
change of an arc is the largest difference over the points of its tables.

.. list-table:: Arcs compared (``make model-compare-1.1``)
   :header-rows: 1

   * - Corner
     - Arcs compared
     - Tables
     - Tables interpolated
     - Arcs in one model only
     - Arcs over 10 ps
   * - slow
     - 685
     - 1,665
     - 1,255
     - 0
     - 177
   * - typical
     - 685
     - 1,665
     - 1,252
     - 0
     - 152
   * - fast
     - 685
     - 1,665
     - 1,250
     - 0
     - 130

The 685 arcs cover all 336 pins but ``tclk``, ``scan_mode`` and
``host_req_data[27:26]``, which have no arcs in either model.

Results
-------

.. list-table:: Largest change in each port group (ns, 1.1 less 1.0)
   :header-rows: 1

   * - Group
     - Arc
     - Slow
     - Typical
     - Fast
   * - Clocks
     - ``cclk`` minimum period
     - +0.615
     - +0.211
     - +0.045
   * - Clocks
     - ``cclk`` insertion, late
     - +0.245
     - +0.150
     - +0.119
   * - Pass/fail
     - ``pf_fail[26]`` clock to output
     - +0.289
     - +0.199
     - +0.143
   * - Scan
     - ``scan_out[1]`` clock to output
     - +0.262
     - +0.177
     - +0.126
   * - Resets
     - ``core_rst_n`` setup to ``rclk1``
     - +0.294
     - +0.218
     - +0.172
   * - Expect
     - ``exp_data[5]`` setup to ``c2clk``
     - +0.117
     - +0.076
     - +0.051
   * - Host link
     - ``host_rsp_data[15]`` clock to output
     - +0.055
     - +0.032
     - +0.018
   * - Responses
     - ``rsp2`` hold to ``rclk1``
     - +0.004
     - +0.003
     - +0.002

Lines of the slow corner's report, the first three of its largest arc
changes and one of its capacitance changes::

   pin                  related  type                 sense/cond       table                  1.0       1.1   change  at
   cclk                 cclk     minimum_period       -                rise_constraint     7.3685    7.9836  +0.6151  scalar
   core_rst_n           rclk1    setup_rising         -                rise_constraint     3.0771    3.3711  +0.2941  related pin transition 0, constrained pin transition 0.6408
   pf_fail[26]          cclk     rising_edge          -                cell_rise           4.6709    4.9596  +0.2887  input net transition 0, total output net capacitance 0.3

   pin                  attribute                1.0       1.1    change
   cclk                 capacitance         0.103500  0.262500 +0.159000

Every one of the 64 pass/fail arcs moved by more than 10 ps at each corner,
and ``pf_fail[26]`` moved by the same 0.289 ns at the constraints' 10 fF
load (3.386 to 3.674 ns). The ``cclk`` pin capacitance rose from 0.1035 to
0.2625 pF at the slow corner (0.093 to 0.235 pF typical, 0.082 to 0.207 pF
fast). No other pin changed by more than 0.0052 pF (``scan_out[5]``).

Cause
-----

The ECO's router led the ``cclk`` port net round the new wires, 474 um
longer than in 1.0, and the root net of its tree 266 um longer (run record
*Release 1.1 ECO of the top*). In the slow parasitics the port net's
capacitance rose from 0.100 to 0.259 pF, which with the two gate pins on it
is the pin capacitance of the model. The longer nets delay every ``cclk``
register, so the clock-to-output arcs of the ``cclk`` outputs (``pf_fail``,
and ``scan_out`` in ``func``) grew with the insertion delay. The insertion
delays of ``c2clk``, ``hclk``, ``rclk0`` and ``rclk1`` moved by less than
9 ps.

The ``cclk`` minimum period of the 1.1 model, 7.984 ns at the slow corner,
is the 8.474 ns period less the 0.490 ns slack of the worst path through
the new logic, into ``u_top_regs.reg_rdata[11]``, which that run record
lists. It stays under the period.

The reset arcs are the largest input changes, but the chip holds the reset
ports to their 8.0 ns bound in its own constraints and does not time them
by the model (*Beckum-RCF integration notes*, section Resets). The scan
inputs moved by up to 0.231 ns (``scan_en`` hold at the slow corner), but
the scan ports carry nothing in ``func``, and ``shift`` is timed with the
netlist and parasitics, not with the model.

Bad input
---------

``make model-cases`` runs the script on ``tests/cases/truncated_block.lib``,
the small block's model cut short inside the timing group of output ``q``.
It printed ``FAIL: tests/cases/truncated_block.lib:37: file ends inside
timing() opened at line 35`` and exited 1. By hand the script also failed
on a missing corner file, on two arcs of one pin with the same key, on an
unknown pin attribute, on a table whose value count does not match its
index and on models without an arc to compare. Those inputs were not kept.

Not done
--------

* The 2.0 models did not exist yet. ``make model-compare-2.0`` compares the
  2.0 top and slice with 1.0 once ``build/handoff/beckum_rcf_2_0/`` and
  ``build/handoff/rcf_slice_2_0/`` hold them, and fails until then. It was
  run once on copies of the 1.1 top's and the 1.0 slice's models put in
  those folders, which gave 2,055 and 708 arcs compared.
* The slice models of 1.1 are the 1.0 files and were not compared.
* The comparison says how far the models moved, not whether they are
  right. That is the hand-off's model check against the layout.
* Mode ``shift`` has no top model, so its changes are not seen here.
