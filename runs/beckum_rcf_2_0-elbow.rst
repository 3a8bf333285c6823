Elbow of the 2.0 top at the global route
========================================

In release 1.1 the ECO's cells went into the elbow, where 1 to 7% of the
sites round ``u_top_regs`` were free, and the detailed route led some new
nets round it at up to three times their length (*Release 1.1 ECO of the
top*). At 7.5 ns the elbow was the likely limit of the top, so we read the
2.0 top's placement density and congestion at its global route before
choosing a fix.

What was run
------------

The 2.0 top of this record is the one that the release builds (``make
THREADS=8 release-2.0``), read at its global route stage,
``8_global_route.odb``. ``make maps`` draws two pictures of the elbow
(2,880 to 4,299 um across, 3,096 to 4,109 um up) for that stage of the 1.0
top and of the 2.0 top:

* placement density, the share of each 20 um bin taken by cells, from the
  OpenROAD viewer's heat map on a DEF of the stage (macros count as full)
* congestion, the router's guides of that stage counted gcell by gcell
  against the tracks left after the layer adjustments (``scripts/route_map.py``).
  A guide that spans gcells takes one track in each; pin and via access
  guides are not counted, and neither are obstructions, so the figure is a
  reading of where demand gathers, not the router's overflow.

The router's own figure is the line that it prints after each global route
(``GRT-9010``, gcell edges over the adjusted capacity). ``make detours``
measures, on each top's last routed database, the routed length of every
signal net with all its pins in the elbow against the half perimeter of
its pins (``scripts/route_detours.tcl``; nets under 20 um left out). The
1.1 top has no global route stage of its own, so only its detours were
measured.

.. image:: images/beckum_rcf_density.png
   :width: 400
   :alt: Placement density of the 1.0 top's elbow at the global route

.. image:: images/beckum_rcf_2_0_density.png
   :width: 400
   :alt: Placement density of the 2.0 top's elbow at the global route

.. image:: images/beckum_rcf_congestion.png
   :width: 400
   :alt: Global-route demand against capacity in the 1.0 top's elbow

.. image:: images/beckum_rcf_2_0_congestion.png
   :width: 400
   :alt: Global-route demand against capacity in the 2.0 top's elbow

Density first, 1.0 above 2.0, then congestion in the same order. In the
congestion maps blue is under half of the adjusted capacity, green and
yellow 75 to 90%, red full and white over it.

Reading
-------

The 2.0 synthesis and placement put the top's registers and the register
bridge in the east column, beside the host link's pins on the east edge,
where 1.0 had them at the north centre of the elbow above the log SRAMs.
The record queues (1,992 registers) fill the north band as before.

.. list-table:: Placement of the bridge and top registers (10th to 90th percentile of their cells, um)
   :header-rows: 1

   * - Unit
     - 1.0
     - 2.0
   * - ``u_top_regs``
     - x 3,507 to 3,599, y 3,566 to 3,944
     - x 4,024 to 4,243, y 3,616 to 3,699
   * - ``u_register_bridge``
     - x 3,317 to 3,881, y 3,313 to 3,892
     - x 3,947 to 4,240, y 3,321 to 3,978
   * - Sites taken in the bins round ``u_top_regs``
     - 90.5% (42 of 76 bins at 95% or more)
     - 75.6% (1 of 60 bins at 95% or more)

Congestion rose. The router's last global route of the 1.0 top printed::

   [INFO GRT-9010] 23 gcell edges exceed the adjusted capacity by 25 tracks; all have free tracks.

and that of the 2.0 top::

   [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.

Every such edge is within the layer's full capacity, which the adjustment
of 0.2 leaves in hand. The figure varies from build to build: earlier 2.0
builds on the same floorplan printed 8 to 134 such edges. The guide count
shows where the demand gathers: 549 gcells of the elbow at or over the
adjusted capacity against 525 in 1.0, most of them on Metal3, at the east
ends of the log SRAMs and at the east end of the band between them, where
the log's write data, the record queues and the pass/fail elbow registers
meet. The band's west
half and the channel west of the SRAMs, the hot spots of 1.0, are quieter.

The detailed route did not lead nets round the crowding. Detours on each
top's last routed database:

.. list-table:: Routed length against the half perimeter, elbow nets of 20 um or more (``make detours``)
   :header-rows: 1

   * - Top
     - Nets
     - Over 1.5 times
     - Over 2 times
     - Over 3 times
   * - 1.0
     - 6,532
     - 320
     - 97
     - 35
   * - 1.1
     - 6,946
     - 364
     - 123
     - 44
   * - 2.0
     - 6,766
     - 217
     - 36
     - 14

The longest 2.0 detours, up to 6.2 times, are three buffer nets of the
repair (``net23612``, ``net23609`` and ``net26406``) that go round a log
SRAM to a pin on its other side. The router left no marker. The 2.0 top's
worst setup path in the elbow, record arbitration into the log's write
data (``u_record_arbiter.last_grant[2]`` to ``u_fail_log.write_data[15]``),
has +0.604 ns at the slow corner, against +0.190 ns for the top's worst
path, the scan link from slice 0 into its lockup latch (final timing stage). The
route repair mended a weak gate that the detailed route of one build had
left on a long wire here (*Release 2.0 implementation*).

Decision
--------

No floorplan or placement fix was chosen. The elbow is not the 2.0 top's
limit: it routes with no marker and fewer detours than 1.0 and 1.1, and
its paths keep more slack than the top's worst. The higher demand at the
SRAMs' east ends stays within the layers' full capacity. Had it limited
the top, the first fix would have been a lower placement density for the
elbow's band between the log SRAMs, where the demand of 2.0 gathers.

Not run
-------

* The 1.1 top's maps, since its ECO has no global route of its own.
* A count of the router's overflow per layer beside the guide map, which
  has no obstructions in it.
