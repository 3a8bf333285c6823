Strict antenna deck on release 1.0
==================================

The kit's antenna deck counts a gate as protected as soon as any diffusion
joins its finished net. Every net with a driver therefore passes, and only
floating gates are judged. The sign-off's own antenna check passed on both
levels of release 1.0 (*Antennas at the slice pins*), but neither level had
been run through the stricter copy of the kit's deck that the sign-off
command's notes *closing* give in their section ihp-sg13g2. That copy counts
the area of each metal and via layer only while no diffusion joins the net
up to that layer, and drops the diode allowance of the kit's rules Ant.e and
Ant.f. A driver that only a higher metal reaches then no longer hides the
wiring below it.

We ran the strict copy on the GDS of the 1.0 slice and the 1.0 top. No net
of either level reaches the kit's limit of 200. The worst ratios are 195.91
in the slice and 199.32 at the top, so release 1.0 keeps no antenna item
open.

Runs
----

``make antenna-strict`` writes the strict copy into
``build/checks/antenna_strict/`` from the kit's deck at run time, runs it on
each level's ``final.gds`` and judges the report with
``scripts/antenna_ratios.py``. The copy is the kit's deck with the edits of
the notes, plus one of our own that lists every net from a quarter of a
rule's limit on, so that a clean level's report still gives its worst
ratios. Each run has four threads and a time-out of three hours.

The GDS files were those of the release build, linked into a build folder
of our own. They equal the GDS of the clean release run of commit 0f48f90
in every record but the GDS date stamps. The two levels ran side by side at
four threads each, in two rounds:

* The first round ran the copy exactly as the notes give it, through make's
  report target of each level. It lists only nets at or over a limit.
* The second round added the report floor of a quarter (50 for the metal
  rules, 5 for the via rules). It ran with the recipe's command line by
  hand, because make, finding no layout database behind the linked GDS,
  started to rebuild the slice's layout ahead of it.

The judge reads every item of the report, groups the items of a net by its
cell and its ratios on each single layer, and lists the worst nets with the
place of their first gate. It fails on a missing or unreadable report, a
missing rule, an item that it cannot read, or a ratio over the bar.

The bar
-------

The cumulative metal ratio (rules Ant.b) is held to the kit's limit of 200.
The notes let a ratio up to 220 stand for this copy of the deck, which
counts no diode at all, but a 1.1 net over the kit's limit is to be fixed
at its cause, so the check uses the limit itself. The runs below were judged
at 220, and their reports were judged again at 200 (the judge alone, on the
same .lyrdb files): both levels pass, with no net over 200.
The via ratio (Ant.d), the contact and poly ratios (Ant.c, Ant.a) and the
diode rules (Ant.g to Ant.i) are held to the kit's own limits, and any item
in Ant.e or Ant.f fails, since the strict copy never fills them.

Results
-------

.. list-table:: Strict antenna deck on the 1.0 GDS
   :header-rows: 1

   * - Figure
     - ``rcf_slice``
     - ``beckum_rcf`` (slices merged)
   * - Polygons read
     - 10,153,682
     - 49,975,360
   * - First round: items at or over a limit
     - 0
     - 0
   * - First round: run time, peak memory
     - 13 min 35 s, 1.45 GB
     - 27 min 11 s, 2.06 GB
   * - Second round: items, nets listed
     - 2,776 items, 281 nets
     - 11,089 items, 1,098 nets
   * - Second round: run time, peak memory
     - 11 min 46 s, 1.46 GB
     - 26 min 7 s, 2.06 GB
   * - Worst metal ratio
     - 195.91
     - 199.32
   * - Nets over 200, over 220
     - 0, 0
     - 0, 0
   * - Items of the via, contact, poly and diode rules
     - 0
     - 0
   * - Judge
     - PASS
     - PASS

The run times and memory are the wall clock and resident size of each run
as the system's timer gave them. Every run used one core, since the
deck's thread setting serves only its tiling mode and the deck runs in deep
mode.

The top's second-round report begins::

   beckum_rcf: 11089 items in 31 categories, 1098 nets with ratios listed
   category              limit      bar  items   over
   Ant.b_Metal4            200      220   2256      0
        ratio    bar rule               largest    gates  first gate um
       199.32    220 Ant.b_Metal4       m3_ratio       2  (3644.59, 3626.16)
       199.13    220 Ant.b_Metal4       m3_ratio       2  (1658.55, 4004.24)
       198.77    220 Ant.b_Metal4       m3_ratio       2  (1659.12, 4068.24)
       195.91    220 Ant.b_Metal4       m3_ratio       2  (2137.80, 3544.16) in rcf_slice
   Strict antenna ratios, metal up to 220, other rules at the kit's limits: PASS

and the slice's::

   rcf_slice: 2776 items in 31 categories, 281 nets with ratios listed
       195.91    220 Ant.b_Metal4       m3_ratio       2  (471.24, 231.62)
       194.69    220 Ant.b_Metal4       m4_ratio       2  (770.68, 437.26)
   Strict antenna ratios, metal up to 220, other rules at the kit's limits: PASS

The rule column names the layer at which a net's ratio reached its final
value, and ``largest`` the single layer that adds most to it.

Worst nets
----------

We found the gate under each of the worst places in the routed DEF of the
level, and summed the centre lines of the net's wires by layer.

.. list-table::
   :header-rows: 1

   * - Level
     - Ratio
     - Gate
     - Net
     - Wire
   * - top
     - 199.32
     - ``load_slew20745`` (``sg13g2_buf_2``), input ``A``
     - ``u_fail_log.write_data[10]``
     - Metal3 275 um, Metal4 221 um, Metal5 174 um
   * - top
     - 199.13
     - ``u_cclk_reset.stage[0]`` (``sg13g2_sdfrbpq_1``), scan input ``SCD``
     - ``net20886``
     - Metal3 972 um, Metal5 764 um
   * - top
     - 198.77
     - ``rebuffer22349`` (``sg13g2_inv_1``), input ``A``
     - ``net22349``
     - Metal3 214 um, Metal5 1,428 um
   * - slice
     - 195.91
     - ``hold14101`` (``sg13g2_buf_1``), input ``A``
     - ``net12685``
     - Metal3 179 um, Metal5 217 um

Each is a single gate at the end of a long net whose driver joins it on a
higher metal, so the Metal3 on the gate's side counts in full. The slice's
worst net reads the same in the top's GDS, inside each slice.

The worst ratios of both levels lie within 2.5% under 200. Counted from the
second-round reports, the top has 35 nets at 195 or more and 58 at 190 or
more, the slice two at 190 or more. The router repairs antennas after
global routing with a margin of 30%, while the deck reads the detailed
route. We did not look into why the detailed route brought these nets so
close to the limit.

Release 1.1
-----------

The deck ran on the 1.1 top's GDS as the ECO built it (the GDS that its
whole sign-off passed on), with the deck and the judge of the 1.0 runs, in
about 22 minutes on one core. No net is over 200, and the worst 1.0 nets
read as before::

   beckum_rcf: 12034 items in 31 categories, 1195 nets with ratios listed
   Ant.b_Metal4            200      200   2451      0
        ratio    bar rule               largest    gates  first gate um
       199.32    200 Ant.b_Metal4       m3_ratio       2  (3644.59, 3626.16)
       199.13    200 Ant.b_Metal4       m3_ratio       2  (1658.55, 4004.24)
       199.03    200 Ant.b_Metal4       m3_ratio       2  (3431.32, 3622.04)
       198.77    200 Ant.b_Metal4       m3_ratio       2  (1659.12, 4068.24)
   Strict antenna ratios, metal up to 200, other rules at the kit's limits: PASS

The one new net among the worst is ``eco_net_271`` at 199.03, from the
ECO's buffer ``eco_cell_271`` to the input of
``eco_cell_270`` (``sg13g2_buf_2``, placed at 3430.56, 3625.02 um), with
Metal2 181 um, Metal3 174 um and Metal4 68 um. It is under the kit's
limit, so the 1.1 layout needed no fix. The report lists 97 more nets than
1.0's (1,195 against 1,098).

Not checked
-----------

* The time-out. No run came near it, so its failure was not seen.
* Nets inside the kit's SRAM layout are listed with the SRAM's own cell (the
  worst at 133.82 on Metal2). They are the kit's, and are judged by the
  same bar.
* Only the nets named above were traced to their gates. The gate of the
  slice's third net, at 174.62, lies inside an SRAM, at the end of a net
  into one of its inputs.
