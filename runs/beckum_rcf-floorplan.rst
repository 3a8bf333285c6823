Top floorplan against the 54% target
=====================================

The top's utilization is (top standard cells + log SRAMs) over (top core less
the four slice outlines), and its target is 54%. The first floorplan put all
of the top's freedom into the width of the elbow, which also sets the width
of the south outer channel. At a 960 um elbow it reached only 35.2%, and
narrower elbows overflowed the global route. These runs find the cause and
the floorplan that we keep.

Every run below took the same inputs: the top netlist of the first full
synthesis (7,157 cells, 3,053 registers), the slice abstract written from the
slice's placed layout, and the stages through global route at four threads.
Utilization is the floorplan check's figure on the legal placement, before
the clock tree and repair add their cells. Overflow is in tracks over the
adjusted capacity, from the global route's overflow report, split by the
regions of ``route_regions.tcl``. Slack is the router's estimate on the global
route, before any timing repair, so it is only a guide. All figures rest on
the slice abstract and are estimates until the routed slice views exist.

Cause of the overflow
---------------------

We repeated the 840 um elbow (run ``base840``) and sorted every congested
gcell edge by the nets that the router listed on it.

::

   region                   overflow  gcell edges    worst use
   all                         21409         4795         200%
   west_elbow_entry             2958          530         153%
   south_elbow_entry            2017          404         175%
   south_outer_channel         14019         2738         175%
   elbow                        1919          658         200%

Of the 114,700 net crossings on congested edges, 92,000 belong to nets
between top cells, and fewer than 12,000 to nets that reach a slice pin. The
slice buses are therefore not what overflows. The cells are: at a placement
density of 0.60 the placer spread about 140,000 um2 of logic over 1.5 mm of
the 95 um south outer channel, and the wires between that logic and the elbow
filled the channel's vertical tracks.

The area itself explains why. The elbow is 774.6 um tall, fixed by the west
slices, the notch strip and the 30 um west outer channel. Each micron that the
elbow gains in width adds 774.6 um2 to the elbow but 3,297 um2 to the south
outer channel, which runs the whole length of the south arm. At 840 um the
elbow holds 650,000 um2, of which the log SRAM stack takes 342,000 um2, which
leaves about 300,000 um2 of rows for 263,000 um2 of cells. The 54% target is
thus met with channel area that logic cannot use.

Fix
---

We take the extra area from the notch corner instead of the outer channels.
The notch now reaches 260.16 um past the east end of the west arm, and the
elbow takes over the strip above it, so the elbow is 1,045.06 x 774.60 um
while both outer channels stay narrow. Every micron of this gap adds 774.6
um2 and all of it lies in the elbow. The slices keep their arms, order and
orientation, and the response strips and arm clocks keep their places. The
die is 4,341.70 x 4,072.08 um with its notch corner at (3,556.80, 3,297.48).

The gap also moves slice 2's interface pins east, so that only their
westmost 64 um (19 pins) lie under the log SRAM stack, which stands 20 um east of slice
1 and 40 um above slice 2. The other changes each answer one finding of the
runs below:

* The band between the log SRAMs is 80 um instead of 60 um. At 60 um the
  nets from the log registers to the east half of the elbow overflowed its
  east mouth.
* The placement density is 0.70 instead of 0.60, which keeps the logic in the
  elbow and out of the south outer channel.
* The south outer channel is 40 um. At 34 um the router's grid along it kept
  too few vertical tracks for slice 3's bus and its repeaters.
* Every routing layer keeps 80% of its tracks instead of 70%. Each far slice's
  97 nets leave their 29.76 um channel on about 100 tracks, which a cut of 0.3
  did not leave them. We first tried to lower the cut in the channels alone
  with region adjustments, but in this router a region adjustment lowered the
  capacity of a south channel gcell from 26 to 15 tracks even at an
  adjustment of 0, so we do not use them.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Floorplan
     - Utilization
     - Overflow
     - Where
     - Slack (ns)
   * - ``base960``
     - committed floorplan, elbow 960 um
     - 35.2%
     - 411
     - south elbow entry 241, elbow 93, south inner channel 60
     - -0.91
   * - ``base840``
     - committed floorplan, elbow 840 um
     - 51.0%
     - 21,409
     - south outer channel 14,019, elbow entries 4,975
     - -3.08
   * - ``chosenA``
     - corner gap 260.16 um, all changes above
     - 51.9%
     - 0
     -
     - +0.12
   * - ``x_band60``
     - ``chosenA`` with a 60 um band
     - 51.9%
     - 231
     - elbow, east mouth of the band
     -
   * - ``x_dens60``
     - ``chosenA`` at density 0.60
     - 51.9%
     - 2,131
     - south outer channel 1,359
     -
   * - ``x_adj30``
     - ``chosenA`` with a 0.3 cut on every layer
     - 51.9%
     - 95
     - south inner channel 67, west inner channel 7
     -
   * - ``x_oldlog``
     - ``chosenA`` with the log 50 um east of slice 1 and 80 um above slice 2
     - 51.9%
     - 1
     - elbow
     -
   * - ``s34clean``
     - ``chosenA`` with a 34 um south outer channel
     - 53.2%
     - 1,319
     - south outer channel 1,255
     -
   * - ``g240clean``
     - ``chosenA`` with a 240.48 um gap
     - 52.6%
     - 0
     -
     - -1.30
   * - ``g230clean``
     - ``chosenA`` with a 230.40 um gap
     - 53.0%
     - 437
     - elbow 346, west elbow entry 57
     - -0.52
   * - ``g220clean``
     - ``chosenA`` with a 220.32 um gap
     - 53.5%
     - 531
     - west elbow entry 361, elbow 167
     - -3.56

We keep ``chosenA``. A 240.48 um gap also routes, at 52.6%, but it costs 1.4
ns of estimated slack on the record arbiter's paths, and the overflow starts
10 um further in. The clock tree, the hold buffers and the repairs add their
cells to the utilization of the routed layout, so the 51.9% on the placement
is expected to rise by one to two points. The routed figure is recorded in
the record of the routed run.

Taller slice
------------

The slice then grew by ten rows to 767.34 um for its own 52% target. That
makes the elbow 37.8 um taller and moves the south arm 37.8 um east, so the
top's area outside the slices grows by about 70,000 um2 at the same gap. A
gap of 180 um gives the elbow back about the same area (1,002.70 x 812.40
um). The same runs, on the slice views written from the taller routed
slice:

.. list-table::
   :header-rows: 1

   * - Run
     - Gap (um)
     - Log SRAMs east of slice 1, above slice 2 (um)
     - Utilization
     - Overflow
   * - ``tall_g180.0``
     - 180.00
     - 20, 40
     - 51.7%
     - 287, 212 of it beside the upper SRAM at the west entry
   * - ``tall_g200.16``
     - 200.16
     - 20, 40
     - 50.9%
     - 565, 367 in the elbow
   * - ``tall_w40_s30``
     - 180.00
     - 40, 30
     - 51.6%
     - 24
   * - ``tall_w50_s40``
     - 180.00
     - 50, 40
     - 51.6%
     - 0

Slice 1's pins now stand 37.8 um higher, so more of them face the upper log
SRAM, and a 20 um channel west of the log no longer holds their nets. We
keep ``tall_w50_s40``: the die is 4,299.34 x 4,109.88 um with its notch
corner at (3,476.64, 3,297.48), and the routed layout measures 53.85%.

What failed or was not checked
------------------------------

* The project's floorplan check fails on the 33 ports of the notch's east
  face (``rsp2``, ``rsp3`` and ``rclk1``). It takes the notch corner from the
  slice outlines, which no longer meet it, so it expects those ports at x =
  3,296.64 um instead of on the notch face at 3,556.80 um. The check must take
  the corner from the die outline. Every other item of the check passes.
* The placement check reports two unconstrained endpoints, the first stages
  of the core and host reset synchronizers, in every run including the
  committed floorplan.
* The specification's and the integration notes' outline figures (a square
  of about 4,087 um with a 3,290 um notch) describe the earlier plan.
* Detailed routing has not run on this floorplan yet.
