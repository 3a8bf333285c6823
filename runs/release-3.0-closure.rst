Release 3.0 closure
===================

The 1K slice of record *Release 3.0 slice* (slice 4) and the 1K top of
record *Release 3.0 top* (routed 6) met their timing and passed their
checks, but the 2.2 change, mapped onto the routed slice's spares, did not
find every gate a spare within 200 um. We rebuilt the slice twice to fix
that, and the top on each new set of slice views, all in the development
build at ``THREADS=8``. The figures below are from the last build, slice 6
and top 7, which ``make slice-1k top-1k`` makes from the committed files.

Spare reach of the 2.2 change
-----------------------------

``make spare-plan-1k`` on slice 4 failed:

.. code-block:: text

   pin_fail_1                   sg13g2_sdfrbp_1  spare_17_0_sdfrbp_1        1381.4,   763.6   1312.3,   608.6       224.2
   rdata_gate_6                 sg13g2_mux2_1    spare_22_2_mux2_1          1081.4,   714.4    913.9,   786.2       239.3

The eight ``PIN_FAIL`` registers of the change sit within 110 um of one
another, west of the interface pins, and the two register groups beside
them held three scan flops each. The read data multiplexers of the change
cluster round x = 1,075 um, where the two nearest groups held two
multiplexers each, and the fifth went 239 um away. Slice 5 gives the
register mix four scan flops and four multiplexers. On its placed DEF every
gate found a spare within 195 um, but on its routed DEF three registers
went 244 to 261 um away:

.. code-block:: text

   pin_fail_0                   sg13g2_sdfrbp_1  spare_18_2_sdfrbp_1        1412.4,   753.8   1514.9,   612.4       243.9
   pin_fail_4                   sg13g2_sdfrbp_1  spare_30_3_sdfrbp_1        1376.8,   751.9   1312.3,   948.8       261.3
   pin_fail_5                   sg13g2_sdfrbp_1  spare_18_0_sdfrbp_1        1414.8,   768.7   1514.9,   608.6       260.2

The plan joins a new register to a ``cclk`` leaf with a sink within 120 um
of its spare and with fewer than eight sinks, the fanout that a change in
metal may bring a leaf to. The tree had built its leaves of eight sinks
(``cts_cluster_size``), so only 2 of the 22 leaves within 120 um of group
24's flops had room, and the plan passed the nearest flops over. Slice 6
builds the tree with leaves of seven sinks. Every leaf within 120 um of the
register groups then has room, and every gate of the change finds a spare
within 195 um on the routed slice (``make spare-plan-1k``).

.. list-table:: Slice builds
   :header-rows: 1

   * - Figure
     - Slice 4
     - Slice 5
     - Slice 6
   * - register mix, scan flops and multiplexers a group
     - 3, 2
     - 4, 4
     - 4, 4
   * - ``cclk`` leaf size
     - 8
     - 8
     - 7
   * - gates of the 2.2 change over 200 um, routed
     - 2 of 59
     - 3 of 59
     - none (farthest 194.6 um)
   * - spare groups, cells, area
     - 32, 632, 9,914 um2
     -
     - 32, 680, 11,264 um2
   * - standard-cell area, routed
     - 346,389 um2
     -
     - 347,037 um2
   * - utilization (project check)
     - 51.93%
     -
     - 51.97%
   * - setup, slow corner (sign-off)
     - +0.325 ns
     -
     - +0.349 ns
   * - hold, fast corner (sign-off)
     - +0.077 ns
     -
     - +0.084 ns

Slice 5 was not signed off, since its spare plan failed.

Slice 6
-------

``signoff run signoff/rcf_slice_1k.toml -j 8 --record`` gave
``SIGNOFF PASS rcf_slice_1k: 30 passed``, with the figures now in
``runs/signoff.csv``:

.. code-block:: text

   figures: bench_pin_compares_per_cycle=32 bench_cycles=12496 synth_cells=16868 die_area_um2=1.7068e+06
   core_area_um2=1.6845e+06 cell_area_um2=3.4704e+05 wire_length_um=1.0962e+06 power_mw=9.5765 period_ns=8.474
   setup_slack_ns=0.3491 hold_slack_ns=0.084474 timed_endpoints=19678 exceptions=3 excepted_endpoints=42 max_delays_ns=7.97
   SIGNOFF PASS rcf_slice_1k: 30 passed; not applicable: frozen, rebuilt, levels, record

The global route left 8 edges over their adjusted capacity and the
detailed route no violation. Hold took 113 buffers, 0.42% of the
standard-cell area. The project's clock tree figures give ``cclk``
registers 1.141 to 1.500 ns after the pin (0.359 ns of skew) and ``rclk``
ones 0.663 to 0.709 ns. Scan shift passes with chains of 1,400 and 1,399
flops.

Top 7
-----

The top was built again on slice 6's views, with no change of its own.
``cclk`` now spreads 0.459 ns across the block, against 0.741 ns on top 6,
whose slice views had leaves of eight sinks. Utilization is 54.03%, with
1,234 hold buffers (4.99% of standard-cell area) and 42 spare groups, all
within 107 um of logic.

.. list-table:: Top 7, worst slack (ns)
   :header-rows: 1

   * - Mode, corner
     - Top setup
     - Top hold
     - Flat setup
     - Flat hold
   * - ``func`` slow
     - +0.588
     - +0.351
     - +0.349
     - +0.334
   * - ``func`` typical
     - +0.817
     - +0.210
     - +0.818
     - +0.169
   * - ``func`` fast
     - +0.925
     - +0.120
     - +0.926
     - +0.085
   * - ``shift`` slow
     - +1.510
     - +0.296
     - +1.560
     - +0.258
   * - ``shift`` typical
     - +4.363
     - +0.183
     - +4.369
     - +0.168
   * - ``shift`` fast
     - +5.993
     - +0.098
     - +5.966
     - +0.085

Flat timing's worst paths in ``func`` lie inside the slices and equal the
slice's own sign-off. ``make top-flat-1k`` gives the worst flat path of
each group that leaves or enters the top's own logic, to set beside the
top's own timing on the extracted slice views:

* In ``func``, the setup and hold of the ``cclk``, ``c2clk``, ``rclk0``
  and ``hclk`` groups agree within 0.004 ns at all three corners (for
  example ``rclk0`` setup at the slow corner, ``rsp0[7]`` into slice 0's
  elastic buffer, +0.5877 ns on the view and +0.5886 ns flat).
* In ``shift`` at the slow corner, ``core_rst_n`` into slice 0's
  ``rclk_rst_n`` stands at +1.510 ns on the view and +1.560 ns flat, so
  the view is 0.050 ns pessimistic. Its recovery arc takes the latest reset
  fan-out against the earliest falling ``rclk`` leaf inside the slice.
* The shift hold of ``exp_data[73]`` into its input register reads
  +0.258 ns flat and +0.296 ns at the top. The port's budget counts from
  ``tclk``'s mean arrival, which flat timing takes over the slices'
  registers as well, 0.04 ns later, as record *Flat output hold across the
  2.0 levels* found for the outputs.

The views of 2.0 and 2.1 had read up to 0.064 ns optimistic. No path of
the 1K top is timed more than 0.004 ns optimistic on its views.
