Power at placement
==================

Release 2.1 judges each power change before routing. The sign-off's power check needs a routed layout (it refused a clock tree stage DEF with "extraction found no routed net"), so we estimate each level's power on its clock tree stage (``7_clock_tree.odb``: placed, tree built) and compare that estimate with the whole sign-off of the same release where there is one.

Method
------

``make power-placed-2.0`` and ``make power-placed-2.1`` run these steps for each level and write ``build/power_placed/RELEASE_LEVEL.txt``:

* The layout tool writes the stage's DEF and netlist (``scripts/power_views.tcl``), because OpenROAD cannot read its database.
* The workload run of the testbench (``+test=workload`` at the first clock's period, 7.5 ns) runs on the top's RTL with the level's netlist in place of the level's own RTL file, as the sign-off's slice power run does. Cells are modelled from their Liberty functions and the clock gate by the testbench's model, as in the scan shift check. The simulator writes the toggle counts of one instance as SAIF. For the slice this is ``dut.u_slice0``, the instance that the slice's design file names and the sign-off reads, with all four slices on the netlist. For the top it is ``dut``. The whole run is counted, from time 0 to its end, since the sign-off configurations set no power window.
* ``scripts/saif_activity.py`` turns the SAIF into one toggle rate and duty a net. OpenROAD then reads the kit's LEF, the flow platform's typical Liberty and the SRAM's typical Liberty, the DEF and the level's ``func`` constraints with propagated clocks, estimates wire parasitics from placement with the flow's own wire figures (``setRC.tcl`` of the platform) and sets every pin's activity as a user activity (``scripts/power_placed.tcl``). The timer's own ``read_saif`` was tried first, but it gives every pin of a clock network the clock's activity over the file's, which would hide a gated clock.
* Fewer than 90% of the cell pins annotated fails the run, so a wrong scope or a short activity file gives no figure. The pins left out are listed in ``unannotated.txt``.
* The top counts each slice instance at the slice's own estimate, in the macro group, as the sign-off counts a hardened block at its own run's power. Its internal, switching and leakage figures are those of its own cells and SRAMs.

Verilator was tried first for the workload run. With a slice netlist under the testbench it stopped with an internal error in its localize pass, also with the testbench left untraced, so the four-state simulator runs it (``tools/README.rst``).

Calibration on release 2.0
--------------------------

Both 2.0 levels' clock tree stages were copied from the clean build of release 2.0 and the estimate was compared with the whole sign-offs of that build (``make power-placed-2.0 POWER_RUNS=/var/cache/beckum-clean20/signoff-runs``, with the two databases taken as built). 99.03% of the slice's 77,859 cell pins and 98.30% of the top's 44,357 were annotated.

.. list-table:: Estimate at the clock tree stage against the whole sign-off, mW
   :header-rows: 1

   * - Group
     - Slice estimate
     - Slice sign-off
     - Difference
     - Top estimate
     - Top sign-off
     - Difference
   * - Total
     - 14.698
     - 14.386
     - +2.2%
     - 71.606
     - 71.114
     - +0.7%
   * - Internal
     - 11.696
     - 11.730
     - -0.3%
     - 9.398
     - 9.639
     - -2.5%
   * - Switching
     - 2.997
     - 2.651
     - +13.1%
     - 3.414
     - 3.928
     - -13.1%
   * - Leakage
     - 0.005
     - 0.005
     - -1.5%
     - 0.004
     - 0.004
     - -5.5%
   * - Clock
     - 3.437
     - 3.166
     - +8.6%
     - 3.722
     - 3.591
     - +3.6%
   * - Sequential
     - 10.793
     - 10.786
     - +0.1%
     - 8.287
     - 8.409
     - -1.5%
   * - Combinational
     - 0.378
     - 0.339
     - +11.4%
     - 0.793
     - 1.558
     - -49.1%
   * - Macro
     - 0.090
     - 0.095
     - -4.6%
     - 58.805
     - 57.556
     - +2.2%

The top's macro group holds the four slices at 14.698 mW each and the two log SRAMs. Its own cells come to 12.80 mW against 13.56 mW (-5.6%).

The totals are within 2.2% and the clock and sequential groups within 8.6%, so the estimate serves to judge a change. The differences come from:

* Wires. Placement's estimate reads the slice's clock nets heavier than the extraction does, which is most of the slice's extra switching power (+0.35 mW) and of its clock group.
* Cells that come later. The clock tree stage has 130 delay cells in the slice and 575 at the top, against 143 and 1,165 in the routed layouts, and none of the route repair's buffers. That is most of the top's missing combinational and switching power.
* Pins. The simulator's SAIF leaves out the SRAM instances, so the 752 SRAM pins of the slice and of the top take the timer's default activity. The macro group is therefore an estimate of the kit's SRAM model on default rates.
* Workload. The four-state run takes 13,035 ``cclk`` cycles over 97.76 us, where the sign-off's Verilator run took 12,663 over 94.97 us, because the two simulators draw the testbench's random stimulus differently. Rates are per second, so the figures compare, but the activity is not the same run.

Release 2.1
-----------

The clock tree stages of the 2.1 slice and top were copied from the development build as they stood (``make power-placed-2.1``, with the two databases taken as built). The slice annotated 99.01% of 76,065 cell pins, every pin of its 21 clock gates among them, and the top 98.35% of 45,581. No whole sign-off of 2.1 was at hand, so the table sets 2.1 beside the 2.0 estimate made the same way.

.. list-table:: Estimate at the clock tree stage, release 2.1 against 2.0, mW
   :header-rows: 1

   * - Group
     - Slice 2.0
     - Slice 2.1
     - Change
     - Top 2.0
     - Top 2.1
     - Change
   * - Total
     - 14.698
     - 10.498
     - -28.6%
     - 71.606
     - 54.067
     - -24.5%
   * - Clock
     - 3.437
     - 2.667
     - -22.4%
     - 3.722
     - 3.609
     - -3.0%
   * - Sequential
     - 10.793
     - 7.351
     - -31.9%
     - 8.287
     - 7.620
     - -8.0%
   * - Combinational
     - 0.378
     - 0.389
     - +2.9%
     - 0.793
     - 0.833
     - +5.0%
   * - Macro
     - 0.090
     - 0.090
     - 0.0%
     - 58.805
     - 42.005
     - -28.6%

The top's own cells come to 12.08 mW against 12.82 mW in 2.0. Both 2.1 estimates are below the goals of 12.95 mW and 64.0 mW by more than the calibration's differences, but only the whole sign-off of 2.1 decides.

Limits
------

* The estimate is relative. A change should be judged by the difference between two estimates, and the sign-off stays the only figure against the goals.
* Hold cells and the route repair come after the clock tree stage, which leaves the top's estimate short by about 0.8 mW of its own cells on 2.0.
* A gated clock's activity is taken from the simulation, so gating shows in the estimate as long as the clock gate's pins are in the activity file. The SRAMs are not.
* Only the typical corner and mode ``func`` were estimated, as the sign-off does.
