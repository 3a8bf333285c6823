Hold rows of the project's hold check
=====================================

The project's hold check prints each level's hold-buffer share and its
worst hold slack in each mode and corner. On the clean run of commit
cd94683 its slice rows gave the same figures in ``shift`` as in ``func``
(0.285 / 0.174 / 0.080 ns at slow / typical / fast), where the slice's
sign-off gives 0.257 / 0.157 / 0.068 ns in ``shift``. Its top rows were the
flat timing figures, not the top's own.

Cause
-----

Both came from the timing session that the check read. The check took its
rows from the flat timing figures (``scripts/timing_figures.tcl``), which
count port budgets from the mean clock arrival as the sign-off's
constraint helper does, but through a fallback that averages ``tclk``'s
arrival over rising-edge registers only. In ``shift`` that leaves out the
slice's 152 falling-edge ``rclk`` registers, so the mean came out at
1.067 ns against the sign-off's 1.038 ns. The worst hold path of the
slice, ``reg_wdata[15]`` into ``u_regs.request_data[15]``, is a port path,
and its budget started 29 ps late: 0.2846 ns against 0.2575 ns. In
``func`` every ``cclk`` register is rising-edge, so the same path read the
same, and the two modes printed alike. For the top, the check read the
flat session, which holds the slices' netlists, not the top with the
slice's models that the sign-off times.

Fix
---

Each level's rows now come from its final timing reports
(``build/LEVEL/reports/final_timing_MODE_CORNER.rpt``, run record *Flow and
sign-off timing correlation*), which time the level as its sign-off does.
A top also prints the flat figures, as rows of their own. Every row names
the file it was read from, and the check fails on a missing report, an
unparsed line or a header of another mode or corner.

.. list-table:: Rows against the whole sign-offs of the third pass (ns)
   :header-rows: 1

   * - Level, mode
     - Check, slow / typical / fast
     - Sign-off
   * - ``rcf_slice``, ``func``
     - 0.2850 / 0.1745 / 0.0803
     - the same to 0.05 ps
   * - ``rcf_slice``, ``shift``
     - 0.2575 / 0.1567 / 0.0680
     - the same to 0.05 ps
   * - ``beckum_rcf``, ``func``
     - 0.3314 / 0.1972 / 0.1090
     - the same to 0.05 ps
   * - ``beckum_rcf``, ``shift``
     - 0.3314 / 0.1741 / 0.0238
     - the same to 0.05 ps

The flat rows stayed as they were: 0.323 / 0.179 / 0.076 ns in ``func`` and
0.323 / 0.175 / 0.025 ns in ``shift``. They still use the fallback's mean;
the flat ``shift`` fast figure read 0.0252 ns there against 0.0238 ns in a
one-off flat session with the sign-off's helper, 1.4 ps apart.

A copy of the slice's reports with a ``shift`` fast hold of -0.0310 ns
(``tests/cases/reports/``) makes the check fail with ``FAIL: hold slack
-0.0310 ns in mode shift at the fast corner`` (``make check-cases``).
