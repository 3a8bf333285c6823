Release 1.1 ECO of the top
==========================

Release 1.1 adds the pass/fail enables PF_ENABLE0 and PF_ENABLE1 to the
top. We built it as a functional ECO on the routed 1.0 top database, with
``make eco THREADS=8``, and judged it with a
whole sign-off of ``signoff/beckum_rcf_1_1.toml``. The 1.0 RTL, constraints,
layout scripts, databases and the slice stayed as they are. The run's files
are in ``build/beckum_rcf_1_1/`` and the sign-off's in
``build/signoff-runs/beckum_rcf-1.1/``.

This was not a metal-only ECO. Release 1.0 holds no spare cells, so every
gate of the change is a new cell, placed in the free sites that the 1.0
fill cells held.

What changed
------------

Synthesis of the patched RTL under the 1.0 top's constraints gave 7,352
cells against 1.0's 7,180, and the equivalence checker proved that netlist
equal to the patched RTL. Comparing the 1.0 and 1.1 netlists register by
register then left 85 points that differ:

.. list-table:: Changed and new registers
   :header-rows: 1

   * - Registers
     - Count
     - Change
   * - ``u_passfail_out.pf_fail[31:0]``
     - 32
     - D is now ``elbow_fail & pf_enable``
   * - ``u_top_regs.reg_rdata[15:0]``
     - 16
     - read values of ID, PF_ENABLE0 and PF_ENABLE1
   * - ``u_top_regs.pf_enable[31:0]``
     - 32
     - new, reset to 1
   * - ``u_register_bridge.bus_wdata[67]``, ``[79:76]``
     - 5
     - new: write data bits of the top's bus that no 1.0 register read,
       so the 1.0 synthesis had removed them

The ECO stages then ran on the 1.0 router database:

* The fan-in cone of each changed and new register was copied from the 1.1
  netlist as 360 cells named ``eco_cell_N``, joined to the 1.0 nets at
  register outputs, ports and slice pins. The old cones went with them, 149
  cells that drove nothing any more (128 gates and 21 of 1.0's repair
  buffers).
* The 37 new registers are scan flops like their neighbours in
  ``u_top_regs`` and the bridge. They were placed with every 1.0 cell
  locked. The elbow has 1 to 7% of free sites in the 100 um squares round
  ``u_top_regs``, so 165 new cells landed over 12 rows from their first
  places, up to 342 um.
* Eight leaf clock buffers clock the new registers, each over at most eight
  registers within 100 um and on the ``cclk`` tree net at the leaves'
  depth whose pins come nearest.
* The new flops went into the top's share of the chains, each ahead of the
  nearest flop of its own tree, so no lockup latch was needed. The top's
  shares are now 388 or 389 flops, from 383 or 384.
* Setup and hold were repaired on the new nets with the flow's margins,
  first on the global route and again on the routed layout's extraction.
  The router then routed the touched nets again.

Cells and nets
--------------

The ECO stage's figures report (``reports/eco_figures.rpt``) and the
sign-off's frozen check agree on the cells.

.. list-table:: Cells and nets against the routed 1.0 top
   :header-rows: 1

   * - Figure
     - ECO stage
     - Sign-off
   * - Cells added
     - 606 (358 cone cells, since the repairs took 2 out again, 37
       registers, 8 leaf clock buffers, 116 repair buffers, 3 gates that
       the repair wrote anew, 84 hold cells)
     - 606
   * - Cells removed
     - 149
     - 149
   * - Cells moved
     - 0
     - 0
   * - Nets rerouted
     - 904 whose pins changed
     - 1,432
   * - Fill cells
     - 792 gave way, 406 added in the gaps
     -

The sign-off counts 528 more rerouted nets than the stages changed. These
are 1.0 nets that the router led round the new wires. In an earlier run
one of them, ``_03264_``, came out 5% over its slew limit at 898 um where
1.0 had 595 um, so the last repair may also buffer 1.0 nets that are over a
limit. In the final run that was ``_02627_``.

Timing
------

The global route foresaw the new nets well, but the detailed route led
some of them round the crowded elbow at up to three times their length.
Extracted after that route, setup stood at -4.67 ns at the slow corner and
the ``hclk`` to ``cclk`` bound at -4.94 ns. The repair on the routed
parasitics, 22 buffers, 29 resized cells and 71 hold cells, brought both
back. An earlier run without that repair ended its final timing at -2.45
ns.

.. list-table:: Final timing, worst slack in ns (final timing stage)
   :header-rows: 1

   * - Check
     - Release 1.0
     - Release 1.1
   * - Setup, ``func``, slow
     - +0.364
     - +0.234
   * - Hold, ``func``, slow / typical / fast
     - +0.331 / +0.197 / +0.109
     - +0.332 / +0.191 / +0.107
   * - Hold, ``shift``, slow / typical / fast
     - +0.331 / +0.174 / +0.024
     - +0.332 / +0.191 / +0.060

The worst setup path is still 1.0's, from ``scan_in[6]`` into slice 3. The
slack is 0.130 ns lower than in 1.0, and the router led the ``cclk`` port
net and the root net of its tree round the new wires, 474 um and 266 um
longer. The worst paths through the new logic, at the slow corner, are:

::

   0.4904 u_register_bridge.bus_addr[46]$_DFFE_PP0P_ -> u_top_regs.reg_rdata[11]$_DFFE_PP0P_ (cclk)
   0.4977 u_fail_log.write_pointer[1]$_DFFE_PP0P_ -> u_top_regs.reg_rdata[8]$_DFFE_PP0P_ (cclk)
   0.5142 u_host_link.request_target[2]$_DFFE_PP_ -> u_register_bridge.bus_wdata[77]$_DFFE_PP0P_ (8.0 ns bound)

The last repair's own timing read 126 ``shift`` endpoints at up to -0.80 ns
of hold, which the final timing stage does not see (+0.060 ns worst). We
did not find the cause, and 71 hold cells came of that repair.

Sign-off
--------

The whole sign-off of ``signoff/beckum_rcf_1_1.toml`` passed, with
``--record``, in about 21 minutes. It ran on the 1.1 testbench, the 1.0
slice's whole-run report beside it, and the frozen table against the
routed 1.0 top:

::

   PASS  frozen       6 of 6 items passed, 189 s
           note: placement: frozen.except allows 149 changes
   PASS  drc          3 of 3 items passed, 1205 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS beckum_rcf-1.1: 31 passed; not applicable: rebuilt, faults, record

The run was made without the release bars, so its DRC ran the kit's extra
rules, which a release run leaves out above 10,000 cells: 862 KLayout rules
against 590 in the release runs, with no violation::

   ran 862 KLayout rules; markers in build/signoff-runs/beckum_rcf-1.1/drc

.. list-table:: Whole sign-offs, release 1.0 (third pass) and 1.1
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Setup slack, worst (ns)
     - +0.364
     - +0.234
   * - Hold slack, worst (ns)
     - +0.024
     - +0.059
   * - Shift port registers from their mean ``tclk`` arrival (limit 1.2 ns)
     - 1.158 ns
     - 1.107 ns
   * - Clock slew, worst (ps)
     - 122.6
     - 125.3
   * - Standard-cell area (um2)
     - 282,645
     - 288,934
   * - Utilization
     - 51.50%
     - 51.56%
   * - Static IR drop
     - 0.519%
     - 0.519%
   * - Power, sustained workload, typical corner (mW)
     - 62.44
     - 62.87
   * - Placed cells
     - 11,960
     - 12,417
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0

Other targets
-------------

.. list-table:: Targets of 1.0 on the 1.1 layout
   :header-rows: 1

   * - Target
     - Release 1.0
     - Release 1.1
   * - ``cclk`` skew across the block, slow corner (limit 0.8 ns)
     - 0.575 ns
     - 0.609 ns
   * - ``cclk`` insertion from the port (limit 5.1 ns)
     - 2.83 ns
     - 3.215 ns
   * - Hold cells, share of standard-cell area (limit 8%)
     - 4.45% (879 cells)
     - 4.61% (963 cells, 13,310 um2 of 288,579 um2)

Skew and insertion come from the project's clock tree check
(``scripts/clock_tree.py``) on the 1.1 top's flat timing figures at the
slow corner, run by hand into ``build/checks/clock_tree/beckum_rcf_1_1/``.
The hold cell shares were counted from both final DEFs with the kit's cell
sizes.

Project checks
--------------

``make checks-1.1 THREADS=8`` ran every project check on the ECO's layout,
and ``make handoff-beckum_rcf_1_1`` built and checked its views; all
passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.1
   * - Scan shift
     - 14,231 scan flops on 8 chains, all shift correctly (1.0: 14,194)
   * - Known outputs after reset, on the 1.1 RTL
     - none unknown
   * - Utilization, routed
     - 54.18% against 54% (1.0: 53.60%)
   * - Hold cells
     - 963 cells, 13,310 um2, 4.61%
   * - Flat hold, ``shift``, slow / typical / fast
     - +0.323 / +0.179 / +0.061 ns (1.0: +0.323 / +0.175 / +0.025 ns)
   * - ``shift`` skew between a slice's ``rclk`` and ``cclk`` pins
     - 1.578 ns worst, slice 1 at the slow corner, budget 2.0 ns
   * - TopMetal2 spacing
     - pass
   * - Strict antenna deck
     - worst metal ratio 199.32, no net over 200 (*Strict antenna deck*)

Clean run
---------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` ran on a clean checkout
of commit bb62ffb with an empty build folder, in 51 minutes. It built both
1.0 levels, whose DEFs and netlists equal the release 1.0 build byte for
byte, then the ECO, whose DEF and netlists equal this record's run byte for
byte, and judged all three configurations under the release bars:

::

   SIGNOFF PASS rcf_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS beckum_rcf: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  frozen       6 of 6 items passed, 138 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS beckum_rcf-1.1: 32 passed; not applicable: rebuilt, faults

Every project check passed on the slice and on both tops, and the hand-off
views of the slice and both tops were built and passed their checks. The
lines are in ``runs/release-1.1-signoff-excerpt.txt``. The slice's mutant
check caught 27 of 30 and 18 of 20 control mutants with the testbench's
restart check, the 1.1 top's 30 of 30 and 17 of 20.

.. image:: ../doc/images/beckum_rcf_1_1.png
   :width: 400
   :alt: Routed 1.1 top, drawn from the ECO's DEF

Not checked
-----------

* The router's moves of 1.0 nets were not held back, so 528 of them were
  rerouted.
* The cause of the last repair's ``shift`` hold misses was not found.
