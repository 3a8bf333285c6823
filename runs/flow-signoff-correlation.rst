Flow and sign-off timing correlation
====================================

The routing stage of the top's second pass (layout of 04:57) reports cclk
setup at +0.23 ns at the slow corner. The top's second whole sign-off timed
the same layout at -0.0519 ns, on the path from
``u_host_reset_sync.stage[1]`` to ``u_record_arbiter.drop_count[2]``. We
timed that layout in sessions of our own, one mode and one corner each, and
changed one input at a time from the sign-off's to the flow's. The gap comes
from the parasitics and from the cell Liberty, and not from the derates or
from the number of scenes in a session.

Cause
-----

The sign-off extracts the routed DEF once, with the kit's extraction rules
and the technology file's cut resistances, and scales the capacitance of
that extraction by corner through the unit line of each SPEF. Its SPEF
headers read::

   slow_1p08V_125C.spef:*C_UNIT 1.12 PF
   typ_1p20V_25C.spef:*C_UNIT 1 PF
   fast_1p32V_m40C.spef:*C_UNIT 0.88 PF

The routing stage reads one nominal SPEF for all three corners, so its slow
corner sees 12% less wire capacitance than the sign-off's. On this path that
alone is worth 0.56 ns. Two smaller effects point the other way. The router's
own extraction gives the path 0.15 ns more delay than the sign-off's
extractor on the same layout, and the kit's Liberty (revision 0.1.4), which
the flow reads, is 0.14 ns slower on the path than the platform's Liberty
(revision 0.1.3), which the sign-off reads. The platform's RC script also
writes cut resistances of a tenth of the technology file's values into the
flow's database (2 ohm for Via1 to Via4), which moves this path by 0.01 ns
only.

The two loads of the worst stages show the capacitance. The sign-off's path
reads::

     3  122.0384    1.5511    1.3244    7.6937 ^ _08071_/Y (sg13g2_nor2b_1)
     3  135.7886    1.7250    1.5022   10.3506 ^ _08081_/Y (sg13g2_nor2_1)
                                       -0.0519   slack (VIOLATED)

and the routing stage's report::

     3    0.11    1.43    1.24    7.31 ^ _08071_/Y (sg13g2_nor2b_1)
     3    0.13    1.62    1.42    9.86 ^ _08081_/Y (sg13g2_nor2_1)
                                  0.23   slack (MET)

Both apply the constraint file's 5% derates. With the derates set to 1 in
a session on the flow's inputs, the path reads +0.70 ns instead of +0.23 ns.
Holding three corners and two modes in one session changes nothing on this
path, and no func group at the slow corner by more than 4 ps. In shift mode
at the slow corner it moves tclk setup by 31 ps and the asynchronous hold
group by 37 ps. The slice views are the same
Liberty files in both.

.. list-table:: One difference at a time: the top's second pass, func mode, slow corner, setup slack in ns. The worst 20 endpoints are those of the first row, and their column gives the mean and the range of the change from it.
   :header-rows: 1

   * - Session
     - Named path
     - cclk
     - c2clk
     - hclk
     - rclk0
     - rclk1
     - Worst 20, change
   * - Sign-off's inputs (platform Liberty, extraction from the DEF, capacitance x1.12)
     - -0.0519
     - -0.052
     - 2.765
     - 0.928
     - 0.730
     - 0.365
     -
   * - Kit Liberty
     - -0.1888
     - -0.189
     - 2.663
     - 0.832
     - 0.639
     - 0.344
     - -0.057 (-0.137 to -0.018)
   * - Nominal capacitance
     - +0.5106
     - +0.394
     - 2.904
     - 0.983
     - 0.872
     - 0.502
     - +0.236 (+0.078 to +0.563)
   * - Router's extraction of its database, cut resistances as in the technology file, x1.12
     - -0.1992
     - -0.199
     - 2.795
     - 0.894
     - 0.735
     - 0.367
     - -0.023 (-0.147 to +0.102)
   * - As above with the flow's cut resistances
     - -0.2110
     - -0.211
     - 2.865
     - 0.898
     - 0.730
     - 0.420
     - +0.021 (-0.159 to +0.249)
   * - Flow's SPEF, platform Liberty
     - +0.3710
     - +0.371
     - 2.996
     - 0.959
     - 0.840
     - 0.550
     - +0.258 (+0.053 to +0.490)
   * - Flow's SPEF and Liberty, one scene
     - +0.2355
     - +0.235
     - 2.897
     - 0.865
     - 0.805
     - 0.532
     - +0.199 (+0.019 to +0.388)
   * - Flow's SPEF and Liberty, three corners and two modes, the router's timer
     - +0.2349
     - +0.235
     - 2.911
     - 0.878
     - 0.778
     - 0.500
     - +0.186 (-0.009 to +0.387), worst over the six scenes

The first row equals the sign-off's report to the last digit, and the last
row equals the routing stage's report. The router's timer, given the
sign-off's SPEF and Liberty, read -0.0551 ns on the path, with c2clk and hclk
17 and 19 ps above the sign-off's, so both extraction and timing stay with
OpenROAD in the new stage.

Final timing stage
------------------

``flow/extract.tcl`` reads a level's routed DEF, sets the cut resistances,
extracts with the kit's rules and writes ``final_extracted.spef`` with a copy
for each corner whose capacitance unit is 1.12, 1 or 0.88 pF. On the top its
three copies equal the sign-off's SPEFs but for the header's date and
program lines. ``flow/final_timing.tcl`` times one mode and one corner with
the platform's Liberty, the SRAM and slice views and that corner's SPEF, and
writes ``reports/final_timing_MODE_CORNER.rpt`` with the worst slack of each
path group for setup and hold, the total negative slack, and the ten worst
paths of each group with slew, capacitance and fanout. For the top it reads::

   check  group                  slack ns
   setup  cclk                    -0.0519
   setup  total negative          -0.0519
   hold   cclk                     0.3419

Results
-------

We ran both steps on the top's second pass (layout of 04:57) and on the
slice's sixth sign-off layout, every mode and corner, two sessions at a time
at two threads. Both levels were timed with the constraints of commit
6ea6b53, which the two sign-offs read. The slice's func constraints changed
later (its rclk reset budget), and with them the slice's asynchronous setup
at the slow corner reads 0.8340 ns instead of 0.8731 ns.

.. list-table:: Top's second pass (layout of 04:57): worst slack over path groups in ns, from the routing stage's report, the final timing stage and the top's second whole sign-off
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Routing stage
     - Final timing
     - Sign-off
     - Difference
   * - func
     - slow
     - setup
     - 0.23
     - -0.0519
     - -0.0519
     - 0.0000
   * - func
     - slow
     - hold
     - 0.25
     - 0.3419
     - 0.3419
     - 0.0000
   * - func
     - typical
     - setup
     - 0.94
     - 0.9403
     - 0.9403
     - 0.0000
   * - func
     - typical
     - hold
     - 0.16
     - 0.1896
     - 0.1896
     - 0.0000
   * - func
     - fast
     - setup
     - 0.96
     - 1.0112
     - 1.0112
     - 0.0000
   * - func
     - fast
     - hold
     - 0.09
     - 0.0952
     - 0.0952
     - 0.0000
   * - shift
     - slow
     - setup
     - 1.61
     - 1.3466
     - 1.3466
     - 0.0000
   * - shift
     - slow
     - hold
     - 0.25
     - 0.3419
     - 0.3419
     - 0.0000
   * - shift
     - typical
     - setup
     - 4.24
     - 4.1585
     - 4.1585
     - 0.0000
   * - shift
     - typical
     - hold
     - 0.16
     - 0.1896
     - 0.1896
     - 0.0000
   * - shift
     - fast
     - setup
     - 5.78
     - 5.7445
     - 5.7445
     - 0.0000
   * - shift
     - fast
     - hold
     - 0.09
     - 0.0952
     - 0.0952
     - 0.0000

Each of the 50 group worst slacks of the top agrees with the sign-off's
reports to 0.1 ps, and so do all 182 paths that the sign-off's reports
list, with the same endpoints in the same order.

The slice's sign-off timing reports were rewritten by a later slice
sign-off while we worked, so the slice is compared with the figures of its
sixth sign-off as recorded in *Slice second pass to GDS*. Setup is 0.0000 at
every corner in both modes, where a lockup latch borrows (rclk and tclk
groups), as in the sign-off.

.. list-table:: Slice's sixth sign-off layout: worst hold slack over both modes in ns
   :header-rows: 1

   * - Corner
     - Routing stage
     - Final timing
     - Sixth sign-off
   * - slow
     - 0.22
     - 0.2808
     - 0.281
   * - typical
     - 0.14
     - 0.1570
     - 0.157
   * - fast
     - 0.08
     - 0.0749
     - 0.075 (0.074945)

Open
----

* The routing stage still times every corner on the nominal SPEF and the
  kit's Liberty, so its slow-corner setup stays optimistic, by 0.29 ns on
  the top's worst path. The flow's settings, its session scripts and the
  make rules are unchanged.
* The slice's group slacks and paths were not compared with a sign-off
  report, only its worst hold and setup figures.
* The stage's report has no slew, capacitance or fanout check, and pulse
  width and clock gating checks were not compared.

Repair against the sign-off's corners
-------------------------------------

The flow was then changed so that its repairs see the sign-off's corners.
This closes the first open point above.

* The estimates of placement, the clock tree and the global route scale
  the wire capacitance by corner (1.12, 1.0 and 0.88) and take the
  technology file's cut resistances.
* Every stage, the project's timing figures and the hand-off checks read the
  platform's cell Liberty, as the sign-off does.
* ``flow/extract.tcl`` and ``flow/final_timing.tcl`` are stages of the make
  flow, and ``make signoff`` needs their reports, which give the sign-off's
  figures.
* Setup is repaired with 0.05 ns in hand behind the tree and 0.15 ns on the
  global route. The 0.15 ns is the gap between the router's extraction and
  the sign-off's on the worst path, and the largest over the worst 20
  endpoints (the fourth row of the first table). Hold is repaired with
  0.10 ns in hand at all three corners in both modes.
* At the top, hold repair leaves the response nets alone (``set_dont_touch``
  while it runs). A trial build at these margins had put delay cells on
  them far from the strips, and its final timing read ``rclk1`` setup at
  -1.329 ns on the path from ``rsp2[7]`` through ``hold24471`` (slew 2.56
  ns) to ``u_slice2/rsp[7]``. Those paths are captured on the falling edge
  and have over 4 ns of hold, so they need no delay cell.

The top's third pass, built this way, reads in its final timing stage
(``final_timing_func_slow.rpt``)::

   setup  cclk                     0.3637
   setup  rclk1                    0.7940
   setup  total negative           0.0000

and its whole sign-off gives the same +0.3637 ns on the worst path
(*Third pass to sign-off*).

.. list-table:: Top, ``func`` mode, slow corner, setup slack in ns by the sign-off's analysis. Before is the second pass (layout of 04:57), after the third pass.
   :header-rows: 1

   * - Group
     - Before
     - Trial, response nets repaired
     - After
   * - ``cclk``
     - -0.0519
     -
     - +0.3637
   * - ``c2clk``
     - +2.765
     -
     - +2.3452
   * - ``hclk``
     - +0.928
     -
     - +1.1194
   * - ``rclk0``
     - +0.730
     -
     - +0.3976
   * - ``rclk1``
     - +0.365
     - -1.329
     - +0.7940

Only the trial's ``rclk1`` figure was kept. The 0.15 ns setup margin was
derived on the top's second pass alone, and a later layout whose router
extraction departs further from the sign-off's would need it raised.
