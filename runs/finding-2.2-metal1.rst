Metal1 in the 2.2 change
========================

The review of release 2.2 left one finding on its masks. The README's 2.2
table gives Metal1 to Metal5 and Via1 to Via4 as the layers with new routes
in the DEF, while the mask list finds Metal1 equal to 2.1's on both levels
and counts only eight new masks. Both are right: every Metal1 shape that
the 2.2 DEF adds or drops is the bottom enclosure of a Via1 that lands on
a cell's Metal1 pin, and each lies inside that pin in both releases.

Method
------

The inputs were copied from the released 2.2 build into
``build/finding_m1/``: ``final.def`` and ``final.gds`` of
``rcf_slice_2_1``, ``rcf_slice_2_2``, ``beckum_rcf_2_1`` and
``beckum_rcf_2_2``, both slices' ``rcf_slice.lef``, the two 2.2 mask list
reports and the start and final DEF of both 2.2 sign-offs' ``frozen``
check. The frozen check's DEF are the build's own, byte for byte (``cmp``).
``scripts/route_diff.py`` reads both DEF with the kit's LEF, pairs the
route records of each net (wire segments, ``RECT`` patches and vias) and
counts those that each layer gains and loses. Every changed shape on
Metal1 is then tested against the Metal1 pin shapes of the cells on its
net, placed as the DEF places them, and against both GDS.

.. code-block:: text

   K=$PDK_ROOT/ihp-sg13g2/libs.ref
   B=build/finding_m1
   $PYTHON_EXE scripts/route_diff.py --before $B/rcf_slice_2_1/final.def --after $B/rcf_slice_2_2/final.def \
     --lef $K/sg13g2_stdcell/lef/sg13g2_tech.lef $K/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
       $K/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef \
     --gds $B/rcf_slice_2_1/final.gds $B/rcf_slice_2_2/final.gds --report $B/rcf_slice_metal1.rpt
   $PYTHON_EXE scripts/route_diff.py --before $B/beckum_rcf_2_1/final.def --after $B/beckum_rcf_2_2/final.def \
     --lef (the same three) $B/rcf_slice_2_2/rcf_slice.lef \
     --gds $B/beckum_rcf_2_1/final.gds $B/beckum_rcf_2_2/final.gds --report $B/beckum_rcf_metal1.rpt

Each took 10 to 13 s and exited 0.

Shapes
------

.. list-table:: Route records that differ between the 2.1 and 2.2 DEF
   :header-rows: 1

   * - Layer
     - ``rcf_slice`` removed, added
     - ``beckum_rcf`` removed, added
   * - Metal1, wires and patches
     - 0, 0
     - 0, 0
   * - Metal1, bottom enclosures of Via1
     - 218, 286
     - 11, 12
   * - Via1
     - 218, 286
     - 11, 12
   * - Metal2 wires, patches
     - 450 and 70, 495 and 131
     - 26 and 5, 25 and 7
   * - Nets whose routes differ
     - 189
     - 8

The DEF writes a via as a path on its bottom layer, ``NEW Metal1 ( x y )
Via1_YY``, which is why a comparison of the routes by layer names Metal1.
No net gains or loses a Metal1 wire or patch. In the slice the vias that
go are 187 on the spares' tie nets, where the change took inputs off
their ties, and 31 on 2.1 nets whose routes the router redid. Those that
come are 231 on the change's nets at spare pins, 24 on tie nets rerouted
round the freed inputs, one on the tie net that now holds an input of a
2.1 gate, and 30 on rerouted 2.1 nets at 2.1 pins. At the top six of the 12 new
vias sit on the pins of the two ``nand2_1`` spares, one on
``u_top_regs.reg_rdata[0]``, three on the tie net, which now also holds
the input of the 2.1 inverter that the change replaces, and two on a 2.1
net that the router redid.

The report's last lines for the slice:

.. code-block:: text

   Metal1 shapes removed 218, added 286, outside the pins of their nets' cells 0
   before: 8/0 shapes of the top cell 202, placed via cells on it 78457 (VIA_Via1_XY 29412, VIA_Via1_YY 46258, ...)
   after: 8/0 shapes of the top cell 202, placed via cells on it 78525 (VIA_Via1_XY 29422, VIA_Via1_YY 46316, ...)
   before: changed DEF shapes outside the cells' own 8/0: 0, outside all 8/0: 0
   after: changed DEF shapes outside the cells' own 8/0: 0, outside all 8/0: 0
   XOR of the merged 8/0 round the changed shapes: 0 polygons

and for the top ``outside the pins of their nets' cells 0``, 53,825 and
53,826 placed via cells on Metal1, and an XOR of 0 polygons.

Why the GDS comparison does not see them
----------------------------------------

The GDS merge writes each DEF via as a placed via cell, so the 68 vias
that the slice gains (286 less 218) appear as 68 more Metal1.drawing
shapes in the flattened count: the mask list reports 1,483,754 shapes for
2.1 and 1,483,822 for 2.2, and 7,309,647 and 7,309,920 (4 x 68 + 1) for
the tops. Each enclosure, 0.29 x 0.21 um, lies inside the Metal1 of the
cell pin that it lands on, and each removed one lay inside its pin too.
The mask list compares every layer and datatype, Metal1.pin (8/2) and the
texts included, and takes the XOR of merged polygons wherever a cell's
shapes or placements differ. The merged Metal1 is the same in both
releases, so its XOR is empty, and Metal1.pin is written by the cells
alone and does not change. The mask is made from the merged drawing, so
Metal1 keeps its 2.1 mask.

Check of the script
-------------------

``scripts/route_diff.py`` fails on a changed shape outside its net's pins
and on a DEF it cannot read. Both were seen on copies of the 2.2 top's
DEF in ``build/finding_m1/cases/``:

* one added Via1 moved 3 um east, off the pin of ``spare_47_7_nand2_1``:
  ``FAIL: 1 changed Metal1 shapes lie outside the pins of their nets'
  cells``, exit 1,
* the first 1,000,000 bytes: ``FAIL: ValueError: no COMPONENTS section``,
  exit 1.

Not checked
-----------

The script reads ``ROUTED`` nets only, not ``SPECIALNETS``, whose supply
routes the change does not touch (the frozen check's layer list holds the
top metals, and the mask list finds TopMetal1 and TopMetal2 equal). It
reads the N, S, FN and FS placements that the rows use and fails on any
other.
