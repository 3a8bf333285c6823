Supply current density on release 2.0
=====================================

The sign-off's IR-drop step writes the current of every segment of the
VDD and VSS networks that its solver builds, but no step judges those
currents. We ran the project's new check on both 2.0 levels, with the
currents of the whole sign-offs ``rcf_slice-2.0`` and ``beckum_rcf-2.0``
and the final DEF of the clean 2.0 build, copied into a build folder of our
own. Both pass with a wide margin. The worst ratio of current to limit is
0.223, on a Metal1 rail of the top.

Run
---

``make current-density-2.0`` with one thread. Each level took 13 s. The
top's report::

  beckum_rcf-2.0: 266948 segments of VDD, VSS against the DC limits at 105 C
  matched: 5733 metal across two shapes, 199702 metal in one shape, 296 via ends off the via, 61217 via ends on the via
  layer        ratio  current mA             size    density      limit unit    worst segment
  Metal1      0.2227     0.09799   width 0.440 um    0.22270     1.0000 mA/um   VSS Metal1 (1645.4000 3318.8400) Metal1 (1645.6600 3318.8400)
  Via1        0.1360     0.10880           2 cuts    0.05440     0.4000 mA/cut  VSS Via1 via via1_2_4000_440_1_2_410_410 at (1646.2200 3318.8400)
  TopMetal1   0.0034     0.20440   width 4.000 um    0.05110    15.0000 mA/um   VSS TopMetal1 (1646.2200 3341.5200) TopMetal1 (1646.2200 3349.0800)
  PASS

The worst rail and via stack of the top lie at x 1,646 um, under the 4 um
TopMetal1 strap in the strip between slice 0 and slice 1. The slice's worst
rail segment is also beside a via stack, at (1,378, 408) um.

.. list-table:: Segments and how they were matched
   :header-rows: 1

   * - Level
     - Segments
     - Metal, one shape
     - Metal, two shapes
     - Via, end on the via
     - Via, end off the via
   * - ``rcf_slice`` 2.0
     - 244,196
     - 218,454
     - 7,127
     - 18,604
     - 11
   * - ``beckum_rcf`` 2.0
     - 266,948
     - 199,702
     - 5,733
     - 61,217
     - 296

Every segment was matched. The metal segments across two shapes run inside
a cell, from its rail into one of its tabs. The first run left 11 via
segments of the slice unmatched. On the Metal5 stripes over the SRAMs the
solver had tied an 11-cut TopVia1 array to a TopMetal1 node 0.6 um beyond
the via's top metal and to a Metal5 node 1.7 um beyond its bottom metal.
The check now also takes the nearest via whose metal reaches the shapes
that hold both ends. At the top the nearer end of such a segment lies up
to 6.0 um from the via's centre.

The solver splits a via array into segments of a few cuts each (four
segments for that 11-cut array, two or three for a 36-cut Via4 array over
an SRAM pin). The check adds them up for each via and divides by all of its
cuts. Where two segments of one via carry current in opposite directions,
that sum overstates the via's current.

Not checked
-----------

* The currents are averages at the sustained workload's power at the
  typical corner, and the limits are DC limits. Peak and RMS currents are
  not judged, and the specification gives no limit for them.
* The grid inside the SRAMs, and inside each slice at the top, which the
  slice's own check covers.
* Signal nets.
