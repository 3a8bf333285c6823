Release 2.0 first timing
========================

Release 2.0 closes both levels at 7.5 ns. Before any 2.0 layout we timed
the routed 1.0 slice and the routed 1.1 top at that period, to see which
path classes break first and to derive the 2.0 budgets. Nothing was
re-optimized, so every miss below belongs to a layout built for 8.474 ns.

Each run used the flow's final timing script on the routed DEF and the
extracted SPEF of the clean 1.0 and 1.1 build, in a scratch folder with
links to those files, one mode and one corner a session::

   LEVEL=rcf_slice MODE=func CORNER=slow THREADS=4 openroad -no_init -no_splash -exit -threads 4 flow/final_timing.tcl
   LEVEL=beckum_rcf_1_1 MODE=func CORNER=slow THREADS=4 openroad -no_init -no_splash -exit -threads 4 flow/final_timing.tcl

The top reads the slice through the slice's 1.0 Liberty views. Three sets
of constraints were timed:

* the 1.0 constraints as they are (8.474 ns), for the figures before
* the 1.0 constraints with the periods changed to 7.5 ns (15.0 ns for
  ``c2clk``) and nothing else, at the slow corner (the first timing)
* the release 2.0 constraints (``constraints/*_2_0_func.sdc`` beside this
  record), at the slow and the fast corner.

In the first timing the crossing and reset bounds stayed at the 1.0 value
of 8.0 ns, as its reports show (``8.0000 max_delay``). The 2.0 constraints
bound them at 7.0 ns.

First timing
------------

The summaries at the slow corner read::

   rcf_slice                              beckum_rcf_1_1
   setup  asynchronous       0.0817       setup  asynchronous       1.9670
   setup  path delay         6.1289       setup  path delay         0.5142
   setup  cclk               0.1214       setup  c2clk              1.8540
   setup  rclk               0.5586       setup  cclk              -0.7402
                                          setup  hclk               1.0791
                                          setup  rclk0             -0.0894
                                          setup  rclk1              0.3017
                                          setup  total negative    -4.1683

Hold is the same as at 8.474 ns at both levels. By path class:

* Scan input in ``func``: ``scan_in[6]`` into ``u_slice3`` -0.740 ns,
  ``scan_in[7]`` -0.676 ns, ``scan_in[5]`` into ``u_slice2`` -0.281 ns,
  all against the 1.0 budget of 5.0 ns on ``scan_in``. These paths lose
  1.6 ns of wire from the north pins to the south arm on top of it.
* Register bridge and top registers: ``u_register_bridge.bus_addr[46]`` to
  ``u_top_regs.reg_rdata[11]`` -0.484 ns, ``u_fail_log.write_pointer[1]``
  to ``u_top_regs.reg_rdata[8]`` -0.476 ns, ``host_down_bridge`` to
  ``u_register_bridge.bus_wdata[77]`` -0.225 ns. All run through the cone
  cells of the 1.1 ECO.
* Record arbitration into the log:
  ``u_record_arbiter.queue_pending[1]`` to ``u_fail_log.write_data[24]``
  -0.205 ns.
* ``rclk`` reset into the slices: ``u_rclk0_reset.stage[1]`` to
  ``u_slice0`` (``rclk_rst_n``) -0.089 ns, and +0.302 ns into slice 3.
* Responses: ``rsp0[11]`` into ``u_slice0`` +0.004 ns.
* Slice: the SRAM read (``u_bitmap.u_sram_high`` to
  ``u_bitmap.memory_data``) +0.121 ns, the recovery of the ``rst_n``
  fan-out against the 1.0 top budget of 5.0 ns +0.082 ns, and the
  responses +0.559 ns.
* Crossings at the 1.0 bound of 8.0 ns: +0.514 ns at the top, on the
  register bridge's held request fields.

The ``c2clk`` (+1.854 ns) and ``hclk`` (+1.079 ns) groups do not bind. At the top, the classes that break first are the paths through
the 1.1 ECO's cells and the arbiter's grant fan-out (each about 0.2 to
0.5 ns short), the ``scan_in`` budget (0.74 ns short, which a budget and
not the layout must fix) and the ``rclk`` reset (0.09 ns). In the slice
nothing breaks, but the SRAM read keeps only 0.121 ns.

Interface figures
-----------------

To split each slice pin's cycle between the levels we measured both sides
on the layouts at 8.474 ns, at the slow corner, in sessions with the same
inputs as the final timing script. For the top, the arrival at each input
pin of each slice (``report_checks -to`` the pin) less the mean ``cclk``
arrival of 2.9295 ns, and for each output pin the time from the pin to
the setup of the top's register, taken from the worst path through it.
For the slice, 3.22 ns less the worst slack from each input port or to
each output port, which under the 1.0 budget of 5.0 ns is the time
between the pin and the register against the mean.

.. list-table:: Worst side of each pin class, slow corner, ns
   :header-rows: 1

   * - Class
     - Top, routed 1.1, worst slice
     - Slice, routed 1.0
   * - ``rst_n``
     - 3.944 (slice 3)
     - 2.164
   * - ``exp_compare``, ``exp_first``, ``exp_shift``, ``exp_code``, ``pat_active``
     - 3.565 (slice 3)
     - 0.805
   * - ``reg_addr``, ``reg_valid``, ``reg_write``, ``reg_wdata``, ``reg_cancel``
     - 3.093 (slice 3)
     - 1.699
   * - ``scan_in``
     - 6.600 from the mean with the 5.0 ns port budget, so 1.600 of wire
     - 1.128
   * - ``reg_rdata``
     - 4.736 (slice 3)
     - 1.253
   * - ``reg_rvalid``
     - 6.101 (slice 0), 5.794 (slice 3)
     - 0.729
   * - ``pf_fail``
     - 1.632 (slice 3)
     - 0.660
   * - ``fail_rsp``
     - 2.372 (slice 0)
     - 0.747
   * - ``scan_out``
     - 3.084 (slice 3, into a flip-flop), 5.745 (slice 0, into lockup latch ``scan_lockup_0_0``)
     - 1.181

The latch figure counts to the full period, but the latch opens on the
falling edge and is timed to that edge, so it is not a need of the top's
wire. For ``rclk_rst_n`` the top took 2.218 ns to slice 0 and 1.983 ns to
slice 3, from the slices' mean ``rclk`` arrival (their ``rclk`` pin plus
0.537 ns). The slice took 1.154 ns of the half period, and its
``rclk_rst_n`` recovery had +0.829 ns under the 1.0 budget of 2.0 ns.

On the clean 1.0 top's final timing report (slow corner, 8.474 ns) the
worst crossing path runs from ``u_host_link.request_target[0]`` to
``u_register_bridge.bus_wdata[16]`` with +1.184 ns against 8.0 ns.

The specification derives the 2.0 budgets from these figures, in section
*Release 2.0 clocking and budgets*.

With the 2.0 constraints
------------------------

The 2.0 constraints give the slice 4.5 ns input and 5.5 ns output delays
(6.3 ns on ``reg_rvalid``), 2.28 ns for ``rclk_rst_n``, and all crossing
and reset bounds 7.0 ns. At the top ``scan_in`` and ``scan_out`` take 0.0
ns in ``func``. Worst setup slack by group, ns:

.. list-table::
   :header-rows: 1

   * - Level, group
     - 8.474 ns, 1.0 constraints, slow
     - 7.5 ns, 1.0 budgets, slow
     - 7.5 ns, 2.0 constraints, slow
     - 7.5 ns, 2.0 constraints, fast
   * - slice, ``cclk``
     - +1.095
     - +0.121
     - +0.121
     - +0.691
   * - slice, ``rclk``
     - +1.046
     - +0.559
     - +0.559
     - +0.520
   * - slice, asynchronous
     - +0.829
     - +0.082
     - +0.062
     - +0.750
   * - slice, crossings
     - +6.129
     - +6.129
     - +5.129
     - +6.301
   * - top, ``cclk``
     - +0.234
     - -0.740
     - -0.484
     - +1.989
   * - top, ``rclk0``
     - +0.398
     - -0.089
     - -0.089
     - +0.416
   * - top, ``rclk1``
     - +0.789
     - +0.302
     - +0.302
     - +1.095
   * - top, ``c2clk``
     - +2.341
     - +1.854
     - +1.854
     - +2.677
   * - top, ``hclk``
     - +1.079
     - +1.079
     - +1.079
     - +3.262
   * - top, asynchronous
     - +2.941
     - +1.967
     - +1.967
     - +5.046
   * - top, crossings
     - +0.514
     - +0.514
     - -0.486
     - +4.225
   * - top, total negative
     - 0
     - -4.168
     - -4.982
     - 0

Hold is met in ``func`` at both corners with the 2.0 constraints. The
least is at the fast corner, +0.080 ns in the slice and +0.107 ns at the
top (``cclk``).

The ``scan_in`` paths now have +4.260 ns (``scan_in[0]`` of slice 3), so
the top's worst ``cclk`` path is the register bridge's read into
``u_top_regs.reg_rdata[11]`` at -0.484 ns. The crossings fall to
-0.486 ns, on the same held bridge fields as before, under the new bound.
In the slice the asynchronous group moves from ``rst_n`` (+0.582 ns at the
4.5 ns budget) to ``rclk_rst_n`` (+0.062 ns at 2.28 ns). The slice's pins
keep +0.217 ns (``reg_rvalid``) to +1.941 ns (expect pins). The top's other
classes at 7.5 ns, slow corner, from ``report_checks`` on the same
session's inputs:

.. list-table::
   :header-rows: 1

   * - Class, top
     - Worst path
     - 8.474 ns
     - 7.5 ns
   * - splitter half select
     - ``u_expect_split.second`` to ``u_expect_split.half[60]``
     - +1.136
     - +0.162
   * - fail log write pointer into ``hclk``
     - ``u_fail_log.write_gray[7]`` to its synchronizer
     - +6.610
     - +5.610
   * - fail log read pointer into ``cclk``
     - ``u_fail_log.read_gray[4]`` to its synchronizer
     - +6.484
     - +5.484
   * - reset ports
     - ``core_rst_n`` to ``u_rclk1_reset.stage[1]``
     - +2.379
     - +1.379
   * - pass/fail from slice 3
     - ``u_slice3`` to ``u_passfail_out.elbow_fail[29]``
     - +5.638
     - +4.664
   * - scan link between trees
     - ``scan_lockup_7_231`` to ``u_rclk0_reset.stage[0]``
     - +0.439
     - -0.048

Not run
-------

* ``shift`` mode and the typical corner. The ``shift`` constraints do not
  change in 2.0.
* Any re-optimization. Resizing, buffering and the clock trees are those of
  1.0 and 1.1, so these figures show the classes to treat, not what a 2.0
  layout reaches.
* The sign-off command. The final timing script equals its timing on these
  layouts at 8.474 ns (*Third pass to sign-off*), but at 7.5 ns only the
  script ran.
* The slice's Liberty views at 7.5 ns. The top reads the 1.0 views, whose
  arcs do not depend on the period.
