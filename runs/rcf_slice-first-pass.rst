Slice first pass to GDS
=======================

We took the slice from its placed database through the clock tree, global
and detailed routing, fill and the GDS merge, and started the whole
sign-off on the result three times. The second run was stopped once its
timing checks had failed. The layout itself came out clean at the first
attempt: no router or antenna violation, and DRC and LVS passed. What the
passes decided lay in the scan chains, in how the two modes are loaded for
repair, and in one constraint that depends on the scan stitch.

Scan chain into the falling-edge tree
-------------------------------------

After detailed placement the slice missed setup by 1.88 ns at the slow
corner. The path ran from ``scan_in[0]``, which the functional SDC times on
cclk with 5.0 ns of input delay, to the scan input of an elastic buffer
entry, which captures on the falling edge of rclk::

   Startpoint: scan_in[0] (input port clocked by cclk)
   Endpoint: u_elastic_buffer.entry[6][6]$_DFFE_NP_
             (rising edge-triggered flip-flop clocked by rclk')
                                    -1.88   slack (VIOLATED)

The stitch put the falling-edge tree first in the chain, so a scan port
faced a half-period path. The falling-edge flops are now spliced into the
first rising-edge tree beside its nearest flop, and the stitch stops if a
chain would start or end on a falling-edge flop. The setup miss is gone.

Shift mode read before its scenes
---------------------------------

Hold is repaired with both modes loaded in one session, the shift mode as
a second mode with a scene at each corner. In the first try the shift SDC
was read before those scenes existed, so its port budgets found no mean
arrival and fell back to the ideal clock edge. Hold repair then saw
-1.33 ns at every input and padded them all. The scenes now come first.

The same fault made one functional input miss setup by 0.01 ns
(``reg_addr[8]`` behind five delay cells). After the fix that miss is gone.

Lockup latch behind the falling-edge tree
-----------------------------------------

The lockup latch between the elastic buffer's entries and the next cclk
flop is clocked by the rclk root and is open while rclk is low, that is,
right after the entries launch. It borrows time, and the rclk group shows
a setup slack of exactly 0 in both modes, which is met. We moved the
latch onto the inverted clock, which cleared the borrowing (rclk setup
1.16 ns at the slow corner in the flow's own report). The second sign-off then stopped in every
timing check::

   Error: constraints/rcf_slice_func.sdc:35: at_mean_arrival: rclk reaches
   every register inverted; use mean_clock_arrival

The budget of ``rclk_rst_n`` takes its reference from the mean arrival of
uninverted rclk registers, and the latch was the only one. We put the
latch back on the root. A budget that does not lean on the latch would
let it move, but that is a change of the constraints.

Results
-------

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup after detailed placement, slow
     - -1.88 ns (``scan_in[0]`` to an entry)
     - met
   * - Hold cells behind the tree
     - 409 cells, 5,862 um2 (1.70%)
     - 107 cells, 1,214 um2 (0.36%)
   * - Timing checks of the sign-off, latch on the inverted clock
     - stopped at the rclk reset budget
     - ran, latch on the root

The third sign-off ran on the committed flow (``build/signoff-runs/rcf_slice``).
Slacks are those of the sign-off's own extraction.

.. list-table:: Routed slice, third sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow
     - 0.000
     - 0.238
   * - func
     - typical
     - 0.000
     - 0.124
   * - func
     - fast
     - 0.000
     - 0.061
   * - shift
     - slow
     - 0.000
     - 0.238
   * - shift
     - typical
     - 0.000
     - 0.124
   * - shift
     - fast
     - 0.000
     - 0.061

The setup slack of 0 comes from the borrowing latch. At the slow corner in
functional mode the worst cclk path has 1.054 ns and the worst recovery
check 0.643 ns, and the rclk to cclk crossing has 6.3 ns of slack on its 8.0 ns
bound.

Other figures of the routed slice:

* Clock tree, from the flow's report after routing, slow corner, derates
  included: cclk from 0.88 ns at the
  SRAM clock pins to 1.36 ns at the latest register (0.48 ns apart), rclk
  from 0.52 to 0.62 ns at the falling-edge entries, so insertion stays under
  the 2.7 ns target and skew under 0.5 ns. In shift mode tclk runs through
  the same two trees. The sign-off's clock slew at the typical corner is
  114 ps.
* Hold cells: 117 cells, 1,303 um2, 0.38% of the standard-cell area.
* Router violations 0, antenna violations 0, DRC 0 markers, LVS
  clean.
* Utilization 54.8% (cells and SRAMs over the core) and 1.07 m of signal
  wire, as the sign-off measures them.
* Static drop from the workload at the typical corner (12.6 mW): 0.20% on
  VDD and 0.14% on VSS, against the slice's share of 1.5%.

Open
----

The third sign-off passed 27 checks and failed two, both listed in the
pending list:

* ``mutants``: with no mutant on, the top bench's workload fails on the
  RTL as Yosys reads it, so no mutant is drawn. This is a matter of the
  bench and the RTL, not of the layout.
* ``record``: ``runs/signoff.csv`` has no row for the slice yet.

The sign-off's ``clock_skew_ns`` of 0.87 ns is not the spread of the
registers. The layout tool's own skew report gives a like figure, whose
worst pair is a clock gate of the fail counters, reached early by the tree,
against a register, with the setup uncertainty added. Density rules were not checked, and the SRAM is a
black box to DRC and LVS.
