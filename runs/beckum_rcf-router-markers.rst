Top router markers at the notch ports
=====================================

The top's detailed route ended with 66 markers, all shorts between a port
net and an obstruction. There is one for each port on the notch faces:
``rsp0``, ``rsp1`` and ``rclk0`` on Metal2 along the north face (y 3,297.48
um), and ``rsp2``, ``rsp3`` and ``rclk1`` on Metal3 along the east face (x
3,476.64 um). These runs find their cause, remove it in the floorplan and
route the top again.

Every run below took the top netlist and the slice views (LEF, Liberty at
three corners, GDS) of the routed top in *Top sign-off, second pass*
through all nine layout stages of commit 5a9ea7e, in a build folder of its
own and at four threads. The detailed route was started by hand at four
threads, because the make rule gives that stage eight. The run on the
committed floorplan wrote the same DEF as that eight-thread route, so the
thread count does not change the route. Slacks are the
detailed route stage's own report on extracted wires.

Cause
-----

Each marker is a sliver 2 nm across, centred on a face:

::

   violation type: Short
           srcs: net:rsp0[15] obstruction:
           bbox = (813.0200, 3297.4790) - (813.2200, 3297.4810) on Layer Metal2
   violation type: Short
           srcs: net:rsp2[15] obstruction:
           bbox = (3476.6390, 2473.7000) - (3476.6410, 2473.9000) on Layer Metal3

The routed DEF gives the outline and the pin, in nm:

::

   DIEAREA ( 3476640 0 ) ( 3476640 3297480 ) ( 0 3297480 ) ( 0 4109880 ) ( 4299340 4109880 ) ( 4299340 0 ) ;
   - rsp0[15] + NET rsp0[15] + DIRECTION INPUT + USE SIGNAL
     + PORT
       + LAYER Metal2 ( -100 -360 ) ( 100 360 )
       + FIXED ( 813120 3297840 ) N ;

The pin is the box (813020, 3297480) to (813220, 3298200). The polygon
outline comes with an obstruction over the notch on each of the 18 layers,
each the box (0, 0) to (3476640, 3297480), and a placement blockage over the
same box. The pin's south edge therefore lies on the obstruction's north
edge. Both are on the 5 nm grid and the shapes do not overlap. They share an
edge, and the router counts two shapes of different nets that touch as a
short and draws the marker 1 nm to each side of the common edge. The east
face is the same on Metal3 at x 3476640.

We confirmed this with the router's check alone on the routed database.
With every obstruction 1 nm short of the faces, the 66 shorts became 66
spacing markers:

::

   violation type: Metal Spacing
           srcs: net:rsp0[15] obstruction:
           bbox = (813.0200, 3297.4790) - (813.2200, 3297.4800) on Layer Metal2

With each obstruction pulled back by its layer's spacing (0.21 um on Metal2
and Metal3), the check found nothing.

None of the markers is a short between this block's own shapes. The routed
DEF has no wire in the notch, and the pins meet the die edge as the ports
of the north and east edges do, which have no obstruction beyond them and
no marker. We clear the markers anyway, so that a real fault on the notch
faces cannot go unseen among 66 expected ones.

Fix
---

The floorplan script now pulls the notch obstructions of the two notch pin
layers (Metal2 and Metal3) back from both faces by the layer's spacing, to
the box (0, 0) to (3476430, 3297270). The script stops if it does not find
exactly those two. The outline, the pin table, the pins and their order, the
other 16 obstructions and the placement blockage are unchanged. The DIEAREA
and PINS sections of the routed DEF are the same as before the fix, and no
routing point of any net lies inside the notch.

We also pulled back the obstructions of all 14 layers that have a spacing
rule. That cleared the markers as well, but its layout put hold cells on 23
response port nets, 17 of them in the south outer channel about 790 um from
their ports, because fill closes the strips to the later stages. There
rclk1 missed setup by 0.69 ns. We keep the change to the pin layers, the
only layers that have shapes at the faces.

Placement draws
---------------

Any change to the notch obstructions changes the global placement, so each
run is a new draw of placement, clock trees and hold repair. To see how far a
draw alone moves the results, two control runs deleted obstructions and
created them again unchanged, which alters only their order in the database:
the Metal2 and Metal3 ones in the first, all 18 in the second. A second draw
of the kept geometry pulled back the same two obstructions and created the
other 16 again unchanged.

.. list-table:: Routed top, slow corner setup in functional mode, worst hold over all modes and corners
   :header-rows: 1

   * - Run
     - Obstructions
     - Router markers
     - Wire length (um)
     - Setup cclk, hclk, rclk0, rclk1 (ns)
     - Worst hold (ns)
     - Hold cells, share of standard-cell area
     - Response port nets with a hold cell at the port
   * - committed
     - as the outline made them
     - 66 (33 Metal2, 33 Metal3 shorts)
     - 1,522,129
     - 0.23, 0.88, 0.78, 0.50
     - 0.09
     - 4.73%
     - 0
   * - control 1
     - Metal2 and Metal3 created again
     - 66
     - 1,498,085
     - 0.28, 0.88, 0.54, 0.58
     - 0.05
     - 3.95%
     - 0
   * - control 2
     - all 18 created again
     - 66
     - 1,522,930
     - 0.32, 0.91, 0.27, 0.49
     - 0.03
     - 4.77%
     - 4
   * - all layers
     - 14 pulled back by their spacing
     - 0
     - 1,580,613
     - 0.05, 0.43, 0.79, -0.69
     - -0.02
     - 4.24%
     - 23
   * - kept
     - Metal2 and Metal3 pulled back
     - 0
     - 1,524,120
     - 0.07, 0.49, 0.36, 0.31
     - 0.08
     - 4.36%
     - 2
   * - kept, second draw
     - Metal2 and Metal3 pulled back, the other 16 created again
     - 0
     - 1,493,608
     - 0.21, 0.89, 0.64, 0.65
     - 0.05
     - 3.51%
     - 0

On the committed geometry the draws spread by 0.09 ns on cclk and 0.51 ns on
rclk0. The kept geometry gave cclk 0.07 ns in one draw and 0.21 ns in the
other, and hclk 0.49 and 0.89 ns, so the lower margins of the kept run point
to its draw rather than to the pulled-back obstructions. The worst paths of
that run (``scan_in[7]`` into slice 3, ``host_rsp_ready``, the rclk reset
synchronizers into the slices) lie far from the notch faces. Every run had
no antenna violation after the route.

The project's floorplan check passed on the kept layout (utilization 51.7%
on the legal placement, 3,053 of 3,053 scan flops in eight chains).

Not run
-------

* The sign-off command did not run on the new layout, so its routing, DRC,
  LVS and timing checks are open for it. The GDS merge did not run either.
* The runs used the netlist and slice views of the second pass and the
  flow of commit 5a9ea7e. The later changes to the RTL, the slice's pin
  diodes and the top's diode settings were not in them.
* The flow's own layout with the fix is the "kept" run, which meets setup
  by 0.07 ns on cclk against 0.23 ns before. Under the sign-off's derates
  the earlier layout failed setup by 0.052 ns, so the next layout needs its
  own timing sign-off.
