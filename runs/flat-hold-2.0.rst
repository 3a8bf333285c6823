Flat output hold across the 2.0 levels
======================================

The project's flat timing of the released 2.0 build (the top's netlist with
the 2.0 slice's netlist and parasitics under all four instances) reads
``func`` hold of +0.017 ns at the fast corner. The slice's whole sign-off
reads +0.083 ns there and the top's +0.124 ns, and the slice's models agree
with flat timing at the slice pins within 5 ps. We traced the flat worst
path, found the cause in the reference register of the output budgets, and
added a setting that lets the top's repairs see it. The setting was tried
by rerunning the top's last stage on a copy of the released top.

How it was run
--------------

Unless noted, every session ran in the router on 4 threads, from scratch
scripts in our own build folder, on copies of the clean release 2.0 build.
Extraction ran as the flow's extraction stage does.

* Flat view. The project's timing figures script with the inputs that
  ``make checks`` gives it, one mode and corner a session, with path
  reports and the worst hold of every output port added behind it.
* Top view. The top's final DEF, its extraction and the slice's Liberty
  view, read as the final timing stage reads them, with the same reports.
* In both views the output budgets were also set again against a named
  reference register, and the ``cclk`` register arrivals were averaged by
  level with the rules of the constraints' mean arrival.
* Trial. The top's route repair stage ran twice on a copy of the released
  ``10_route_repair.odb``, opened as that stage's input: once with the 2.0
  settings (control) and once with the new setting added. Each copy then
  went through extraction, the final timing stage, the flat timing figures
  and the hold buffer check.

The flat worst path
-------------------

The path lies in the top. Only the register that the budget counts from
lies in slice 1. From the flat view at the fast corner in ``func``::

   Startpoint: u_passfail_out.pf_fail[9]$_DFF_PP0_ (rising edge-triggered flip-flop clocked by cclk)
   Endpoint: pf_fail[9] (output port clocked by cclk)
       0.0013    1.1010 ^ u_passfail_out.pf_fail[9]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
       0.0009    1.3079 v pf_fail[9] (out)
       0.0443    0.5896 ^ slice_delay25014/X (sg13g2_buf_2)
       0.0005    1.2696 ^ u_slice1/u_bitmap.previous_data[50]$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
      -0.0284    1.2912   clock reconvergence pessimism
       0.0000    1.2912   output external delay
                 0.0168   slack (MET)

``cclk`` launches on ``u_passfail_out.pf_fail[9]`` at 1.101 ns (early
arrival through the top's tree) and the bit leaves through the port buffer
at 1.308 ns. The constraints give ``pf_fail`` a minimum output delay of
0.0 ns from the register nearest the mean ``cclk`` arrival. In the flat
view that register is ``u_slice1/u_bitmap.previous_data[50]``, reached at
1.270 ns (late arrival through the slice pin's delay buffers and slice 1's
tree). It shares only the trunk down to ``clkbuf_0__00341_`` with the
launching register, so 0.028 ns of common path comes back. ``shift`` at the
fast corner has the same worst endpoint, +0.037 ns against ``tclk``.

.. list-table:: Hold of ``pf_fail[9]``, ``func``, fast corner, in ns
   :header-rows: 1

   * - Run
     - Reference register
     - Slack
   * - Flat view
     - ``u_slice1/u_bitmap.previous_data[50]``
     - +0.017
   * - Top's final timing stage (top view)
     - ``u_record_arbiter.g_queue[0].g_entry[0].stored[7]``
     - +0.128
   * - Top's whole sign-off
     - ``u_record_arbiter.g_queue[1].g_entry[3].stored[42]``
     - +0.168
   * - Slice's whole sign-off
     - (no such endpoint)
     -

With the same reference register the two views agree to 0.1 ps
(+0.128 ns with ``stored[7]``, +0.145 ns with ``stored[42]``), so the slice
models are not at fault. The sign-off reads 0.023 ns more than the router
on ``stored[42]``, from its own extraction and timer, which we did not
follow up.

Cause
-----

The output budgets count from the mean arrival of the clock's registers,
which the integration notes (section Port timing) define over the block's
registers. The constraints find it when they are read, and a top alone has
only its own registers to average, because the slices are macros and no
sinks. Flat timing averages the slices' registers too, 10,532 of 13,254.

.. list-table:: Mean ``cclk`` register arrival, midway between early and late, flat view, in ns
   :header-rows: 1

   * - Corner
     - Top's own (2,722)
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
     - Block
   * - slow
     - 2.812
     - 2.928
     - 2.981
     - 2.766
     - 2.815
     - 2.860
   * - typical
     - 1.750
     - 1.864
     - 1.859
     - 1.757
     - 1.786
     - 1.803
   * - fast
     - 1.147
     - 1.266
     - 1.237
     - 1.190
     - 1.208
     - 1.209

At the fast corner the flat reference arrives 0.065 ns later than the top's
(1.270 against 1.205 ns, late arrivals), and it gives back 0.046 ns less
common path (0.028 against 0.074 ns). Together that is the 0.111 ns
between the two views.

The slices stand late for two reasons. The tree stage delays each slice's
``cclk`` pin until its late arrival plus ``slice_cclk_latency`` (1.05 ns)
meets the mean late arrival of the top's own registers, but 1.05 ns is the
slice's latency midway between early and late. Late, it is 1.092 to
1.098 ns at the slow corner in the flat view, so the slices land about
0.045 ns behind the top. The route then moved the pins. On the routed top
the same rule gives a target of 1.903 ns at the slow corner, and the pins
are reached at 1.979, 2.038, 1.811 and 1.858 ns (late).

Neither level sees the path. The slice holds no part of it but the
reference, and its own budgets count from its own registers. The top's
final timing, its sign-off and its route repair pick the reference among
the top's registers, so the repair found +0.128 ns against its 0.08 ns
margin and left ``pf_fail`` as it was.

Fix
---

The constraints are not changed, because the sign-off of a top can only
see its own registers. Instead the top's repairs may tighten the outputs
whose clock also reaches the slices. With ``output_hold_margin`` set, each
read of both modes' constraints behind the tree and on the route lowers the
minimum output delay of the outputs in ``output_hold_ports`` from 0.0 to
minus the margin, against the same reference register. Final timing and
the sign-off read the constraints unchanged. The setting defaults off, and
only the 2.0 stages read the changed script. Rerun on 8 threads from the
released inputs, the tree and route repair stages of both 2.0 levels wrote
databases, DEF and netlists identical to the released ones.

The margin is the largest gap between the two views over every output,
mode and corner of the released top, rounded up to 10 ps:

.. list-table:: Output hold, top view less flat view, in ns
   :header-rows: 1

   * - Outputs
     - ``func`` slow / typical / fast
     - ``shift`` slow / typical / fast
   * - ``pf_fail``
     - 0.051 / 0.105 / 0.111
     - 0.119 / 0.083 / 0.079
   * - ``scan_out``
     - 0.086 / 0.129 / 0.121
     - 0.119 / 0.083 / 0.079
   * - ``exp_ready``, host link
     - 0 (only the top's registers)
     - 0.041 at most

With 0.13 ns on top of the route stage's 0.08 ns the repair holds these
outputs to +0.21 ns in its own view, which leaves +0.08 ns in the flat
view. ``func`` lists ``pf_fail*`` and ``scan_out*`` on ``cclk``, and
``shift`` every output on ``tclk``.

Results
-------

.. list-table:: Route repair rerun on a copy of the released 2.0 top
   :header-rows: 1

   * - Figure
     - Released
     - Control
     - With the setting
   * - Flat hold, ``func`` slow / typical / fast (ns)
     - +0.307 / +0.125 / +0.017
     - +0.307 / +0.124 / +0.017
     - +0.307 / +0.170 / +0.084
   * - Flat hold, ``shift`` slow / typical / fast (ns)
     - +0.266 / +0.134 / +0.037
     - +0.266 / +0.134 / +0.037
     - +0.278 / +0.170 / +0.084
   * - Top's hold, final timing stage, worst (ns)
     - +0.104
     - +0.105
     - +0.105
   * - Top's setup, final timing stage, worst (ns)
     - +0.190
     - +0.192
     - +0.192
   * - Flat setup, worst (ns)
     - +0.143
     - +0.143
     - +0.143
   * - Hold buffers (cells, um2, share)
     - 1,539, 19,797, 6.66%
     - 1,561, 19,964, 6.72%
     - 1,569, 20,183, 6.78%
   * - Route repair cells added, moved or resized
     - 
     - 22, 35
     - 30, 77

With the setting the repair found 32 endpoints under its margin and
added 30 hold buffers, 13 of them straight at a ``pf_fail`` port. The
control's cells pad endpoints that meet hold narrowly, which the repair
does on any run. ``pf_fail[9]`` now reads +0.224 ns flat and +0.335 ns in
the top view. The flat worst hold in ``func`` at the fast corner is now the
slice's own worst path, ``u_bitmap.u_sram_high.u_macro/A_DIN[6]`` in every
slice (+0.0836 ns flat, +0.083 ns in the slice's sign-off). The router's
DRC and antenna reports of both copies are empty.

For 2.1 the late latency of the slice belongs in ``slice_cclk_latency``
(1.10 ns for the 2.0 slice), so that the tree stage compares late arrivals
with late arrivals. That cannot be shown without building the tree again,
and was not tried.

Not checked
-----------

* The sign-off was not run on either copy, and neither copy was streamed
  to GDS.
* The margin comes from the 2.0 layouts. A 2.1 top must measure the gap
  again on its own layouts.
* The hand-off's standalone constraints of the 2.0 top name
  ``u_fail_log.u_low.u_macro/A_CLK`` (slow) and ``scan_lockup_7_236/GATE_N``
  (typical) as the reference register of ``pf_fail``, where the sign-off
  names a flop. We did not look into why.
