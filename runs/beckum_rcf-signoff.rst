Top sign-off, second pass
=========================

The first whole sign-off of the top ran on the layout built from the slice
views of the shorter slice, and a partial run followed on the taller slice
(see *Top clock trees and routing*). This pass clears what those runs failed
in the layout and in the top's configuration, rebuilds the top on the slice
views of the slice's second pass, and records the whole run. Every stage ran
at eight threads on the slice's final views (LEF and Liberty at the slow,
typical and fast corners).

Fixes
-----

Structure
  The five scan lockup latches (``scan_lockup_*``) and the reserved bits
  27:26 of the host request word are listed under ``[[allow]]``, each with
  its reason.

Crossings
  The request fields cross from the host link's request register (hclk) into
  the register bridge (cclk). They are now listed by that register
  (``u_host_link.request_*``) as qualified data. The entry that named the
  bridge's ``held_*`` inputs matched nothing, because a crossing is named by
  the register that launches it. The read data keeps its own qualified
  entry.

  The scan stitch had put the first stage of the rclk1 reset synchronizer
  last in its tree's run, so it fed a lockup latch as well as its own second
  stage, and the reset crossing failed. The stitch now swaps such a flop
  with the one before it, as it already did at a chain's end. The second
  stage then launched into the latch across the block, and the slices'
  ``rclk_rst_n`` half-cycle paths reached -2.61 ns before the tree, so each lockup
  latch now stands beside the flop that launches into it. The floorplan
  check fails a chain that leaves a first stage through a latch.

Port buffers and antennas
  The strip beside the south arm has rows in the core part of its width,
  which the core now enters 3.36 um from the notch faces instead of 6.72 um.
  The rows stop 1.44 um short of the south slices' edge, where their Metal1
  rails touched the slices' own. A Metal2 strap of each net runs up the
  strip and ties the rails to the elbow rows that it crosses, because the
  TopMetal1 pitch is wider than the strip. The rows are blocked during
  global placement. The placement stage then puts a buffer on every port
  and a diode, named after its pin, on every slice input, makes them legal
  with the strip open, and fills every free site of the strip with fixed
  fill cells, so that repair and the clock tree place nothing there. The
  clock tree and route stages move each pin diode onto the net that its pin
  has then.

  The first try gave the strip under the west arm rows too. Its rails and
  via stacks took the tracks that the buses to slice 0 use along that strip,
  and the global route failed (205% on the strip below slice 1). A row next
  to the slices only there would have had one rail out of reach of the
  straps, which do not enter the strip. That strip stays without rows, so
  the buffers of ``rsp0`` and ``rsp1`` stand in the nearest rows, in the arm
  channel or at the west end of the elbow.

Slew
  The net that the detailed route led round the log SRAMs ended 9% over its
  limit behind 20% of margin on the global route, so slew repair there keeps
  40% in hand.

Hold cells
  The tree's hold repair reached its cap of 8% of the cells once the
  response ports had buffers, so the cap is 10%. The kept run took 984 hold
  buffers there, short of the cap.

Floorplan check
  The check took the notch corner from the slice outlines, which no longer
  meet it, and so failed the 33 ports of the notch's east face. It now takes
  the corner from the die outline. It failed a first layout in which global
  placement had left 105 logic cells in the strips, and passes the kept one.

Results
-------

The whole run (``signoff run signoff/beckum_rcf.toml --record``) judged
the layout that the stages above built. The earlier runs are the first
whole sign-off, on the shorter slice, and the partial run on the taller
slice (antenna and electrical).

.. list-table:: Sign-off items before and after this pass
   :header-rows: 1

   * - Check
     - Before
     - After
   * - structure
     - 5 latches and 2 unread inputs unlisted
     - pass
   * - crossings
     - 603 unlisted, ``held_*`` matched none, reset stage feeds a latch
     - pass
   * - electrical, slew at the slow corner
     - 2.734 ns against 2.507 ns
     - 2.222 ns (``u_rclk1_mux.u_cell/S``)
   * - electrical, port buffers
     - 64 ports without a buffer
     - 0
   * - antenna
     - slice 3 rclk 219.33, slice 2 rclk_rst_n 780.90
     - slice 1 rclk_rst_n 788.25
   * - slack, setup, functional mode, slow corner
     - 0.465 ns
     - -0.052 ns
   * - levels
     - the slice's report says FAIL
     - not reached when this was written
   * - record
     - no row for the top
     - not reached when this was written

The flow's own report of the routed layout (``9_detail_route_slack.rpt``,
extracted wires, no derates) gives these worst slacks. The sign-off's
timing, with its 5% derates, differs on the one failing path above.

.. list-table:: Worst slack of the routed top, flow report (ns)
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - functional, slow
     - 0.23
     - 0.25
   * - functional, typical
     - 0.94
     - 0.16
   * - functional, fast
     - 0.96
     - 0.09
   * - shift, slow
     - 1.61
     - 0.25
   * - shift, typical
     - 4.24
     - 0.16
   * - shift, fast
     - 5.78
     - 0.09

.. list-table:: Other figures of the rebuilt top
   :header-rows: 1

   * - Figure
     - Value
   * - utilization, routed (project's script)
     - 54.19%
   * - hold cells of the tree's repair
     - 13,229 um2, 4.73% of the standard cells
   * - cclk insertion at the slow corner, flow report
     - 1.34 ns at the slice pins to 3.28 ns at the top's registers
   * - rows in the south strip, fill cells closing it
     - 871 rows, about 3,400 fill cells
   * - router markers, antenna violations in the router's check
     - 66, 0

The whole run was still in DRC when this was written, and it then ended
without a report when the session that started it stopped, so it gave no
verdict, and the levels and record checks and the figures that the record
writes to runs/signoff.csv are missing. The next whole run must be started
again from the start. Every other check had ended, with
the results in runs/beckum_rcf-signoff-excerpt.txt, a copy of the run's
check lines without its notes.

What failed or was not checked
------------------------------

* Setup misses by 0.052 ns in functional mode at the slow corner, on one
  path from the synchronized host reset (``u_host_reset_sync.stage[1]``) to
  the record arbiter's ``drop_count[2]``. The flow's own report of the same
  layout met setup (cclk 0.23 ns), but it applies none of the sign-off's 5%
  derates. Two weak gates on the path drive long nets with slews of 1.55 ns
  and 1.73 ns::

     _08071_/Y (sg13g2_nor2b_1)   122.0 fF  1.551 ns  1.324 ns
     _08081_/Y (sg13g2_nor2_1)    135.8 fF  1.725 ns  1.502 ns
     -0.0519   slack (VIOLATED)

  The route stage's setup repair keeps no margin. A margin that covers the
  derates is the next fix, and it was not tried, because the whole run had
  to start before it could be judged.
* The rclk_rst_n net at slice 1 breaks the antenna limit on Metal3 (ratio
  788.25). Its pin faces the strip under the west arm, which has no rows, so
  the pin's diode stands 800 um away, and the router's own antenna check,
  which sees no gate area on the slice pin, found nothing to mend. A diode
  or buffer beside that pin needs rows there that keep the strip's tracks.
* The buffers of ``rsp0`` and ``rsp1`` stand in the arm channel or the elbow,
  up to about 820 um from their ports, so each of those nets runs along the strip
  and back.
* The 66 router markers are the ports on the notch faces, as before.
* The stages ran by hand with the commands of the make rules, because
  make would also have rebuilt the slice, whose stitch stage depends on the
  changed stitch script. The slice's own flow rebuilt it with that script,
  and the merged GDS holds that slice. Its LEF and Liberty views are those
  of the slice's earlier build.
* LVS ended in an error on the slice, whose clean report it could not
  find::

     ERROR lvs          11 of 12 items passed, 648 s
        error inside/rcf_slice: nothing shows that this macro is clean

  The top's whole run had to start while the slice's own whole run was
  still going, which empties its folder first. A later run of LVS and DRC
  alone (``--only lvs,drc``, folder beckum_rcf-lvsdrc) passed LVS, 11 of 11
  items.
