Shift hold across the slice boundary
====================================

The project's flat timing of the top's second pass (the top's netlist with
each slice's netlist and parasitics under all four instances) missed hold in
``shift`` at every corner. Each slice's own timing and the top's timing
against the slice views met hold, so the miss lay in what neither level saw
of the other. The worst paths ran into ``u_elastic_buffer.captured[15]/SCD``
of slices 1 to 3, launched by the slice's lockup latch (``sg13g2_dllrq_1``)
on the ``rclk`` root.

Cause
-----

There were two causes, one in the scan stitch and one in the slice's
``shift`` constraints.

The lockup latch was transparent low, as on every chain crossing. Behind a
rising-edge tree that is the right latch, but here it fed the elastic
buffer's entries, which capture on the falling edge of ``rclk``. The latch
opens on that same falling edge, so the data it passed reached the capture
flop in the cycle it was captured, with no hold at all beyond the tree's
own skew.

The slice's ``shift`` constraints put ``tclk`` on its ``cclk`` and ``rclk``
pins as one clock with one arrival. At the top the two pins are reached
through different trees, and on the second pass ``tclk`` reached ``rclk``
up to 1.4 ns later than ``cclk``. The slice's hold repair could not see
that difference, so it left no hold between its two trees for it.

Fix
---

* A lockup latch now stands only where a chain changes tree on the same
  edge, and it is open in the launching tree's idle phase: transparent low
  (``sg13g2_dllrq_1``) behind a rising-edge tree and transparent high
  (``sg13g2_dlhrq_1``) behind a falling-edge one. Where a chain changes
  edge it is wired straight, since the change already gives half a period
  (20 ns in ``shift``). The slice now has no lockup latch and the top has
  five. The floorplan check fails a chain that breaks the rule, and the scan
  shift check reads both latch kinds.
* The slice's ``shift`` scenes in the flow give ``rclk`` a source latency of
  -2.0 ns early and +2.0 ns late, so its repairs keep 2.0 ns of skew between
  the slice's ``rclk`` and ``cclk`` pins in hand. Paths within one tree get
  it back as common path pessimism. The sign-off refuses a latency on a
  port, so the budget stays in the flow and not in the constraints.
* Flat timing measures ``tclk``'s arrival at each slice's ``cclk`` and
  ``rclk`` pins, from the cells behind each pin, and fails where the two are
  further apart than 2.0 ns. Its bad input case is kept with the others.
* With no latch left in the slice every ``rclk`` register is on the falling
  edge, so the slice's ``rclk_rst_n`` input budget now counts from the mean
  arrival of ``rclk`` as a number.

Results
-------

The flat timing of the third pass (``make checks``) reads at the slow corner in
``shift``::

   shift  slow       1.348      0.000     0.323      0.000  extracted
   shift  slow   u_slice1     1.597
   flat timing: PASS

.. list-table:: Flat timing across both levels, worst hold slack in ns. Before is the second pass, after the third pass.
   :header-rows: 1

   * - Mode
     - Corner
     - Before
     - After
   * - ``shift``
     - slow
     - -0.137
     - +0.323
   * - ``shift``
     - typical
     - -0.198
     - +0.175
   * - ``shift``
     - fast
     - -0.248
     - +0.025
   * - ``func``
     - slow
     -
     - +0.323
   * - ``func``
     - typical
     -
     - +0.179
   * - ``func``
     - fast
     -
     - +0.076

.. list-table:: ``tclk`` arrival at each slice's ``rclk`` pin against its ``cclk`` pin, third pass, in ns (budget 2.0)
   :header-rows: 1

   * - Corner
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - slow
     - 1.130
     - 1.597
     - 1.401
     - 1.443
   * - typical
     - 0.655
     - 1.073
     - 0.896
     - 0.878
   * - fast
     - 0.408
     - 0.778
     - 0.602
     - 0.559

Not checked
-----------

* No ``func`` figure of the second pass's flat timing was recorded, so that
  column has no before value.
* The budget holds the worst slice with 0.40 ns to spare at the slow
  corner. A top whose trees spread further than that fails flat timing and
  needs the slice rebuilt with a larger budget.
