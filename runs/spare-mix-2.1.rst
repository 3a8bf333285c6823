Spare cell mix outside the 2.1 elbow
====================================

The first 2.1 top placed the full spare mix in all 49 of its tiles, which
costs it a whole point of utilization (*Spare cells on the 2.0 levels*). Only
the 27 groups in the elbow are within reach of the top's registers and
pass/fail outputs. The other 22 sit beside the far slices' buses, their
repeaters and the port buffers, where a metal-only fix re-drives, inverts or
gates a bus bit. We gave those tiles a mix of their own (specification,
section Spare cells):

.. code-block:: tcl

   set spare_cells_outside {sg13g2_inv_1 2 sg13g2_buf_2 1 sg13g2_nand2_1 1 sg13g2_nor2_1 1}

A tile that reaches into the elbow keeps the full mix. The elbow's corner is
taken from the placed slices, and the script prints it.

Run
---

The floorplan, scan swap and grid databases of the development build of the
2.1 top were copied, and only the global placement stage was run on them,
at four threads, once with the settings of main and once with the outside
mix. The stage printed::

   spare cells: 49 groups of 16 cells on a 23 x 22 grid of 186.32 x 186.08 um, 457 tiles empty, 784 cells, 10846.5 um2

   spare cells: full mix in the elbow from 3296.64 3297.48 um
   spare cells: 27 groups of 16 cells and 22 of 6 cells on a 23 x 22 grid of 186.32 x 186.08 um, 457 tiles empty, 564 cells, 6894.7 um2

The run with the settings of main gave the development build's database
byte for byte. The groups take the same tiles, so the 27 full groups are
those that the trial counted in the elbow, and the 5 between slices 0 and 1
and the 17 east of the south arm now hold the outside mix. No tile that was
empty holds a smaller group.

The project's spare cell check passed on the new database::

   full mix, groups                   27
   full mix, cells                   432
   full mix, area, um2            5976.6
   outside mix, groups                22
   outside mix, cells                132
   outside mix, area, um2          918.1
   spare cells of beckum_rcf_2_1 from 4_global_place.new.odb: PASS

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure, 2.1 top at global placement
     - Full mix everywhere
     - Outside mix beyond the elbow
   * - Groups
     - 49
     - 49 (27 and 22)
   * - Spare cells
     - 784
     - 564 (432 and 132)
   * - Spare area (um2)
     - 10,846.5
     - 6,894.7 (5,976.6 and 918.1)
   * - Standard cells, utilization script
     - 8,725, 253,332 um2
     - 8,505, 249,380 um2
   * - Utilization, utilization script
     - 50.91%
     - 50.55%
   * - Wire length estimate of the placer (um)
     - 1,093,768
     - 1,133,369

The outside mix gives back 3,952 um2, 0.36 points of the 1,089,479 um2 core
that the utilization counts. The full mix everywhere cost 1.00 point, so the
spares now cost 0.63 points. The top's routed utilization should fall by
about the same 0.36 points, which alone does not bring it within the
one-point check. The placed utilization fails the check at both settings,
as every top does before its tree and hold cells.

The wire length estimate moved by 3.6%, within the spread of one placement
to the next.

The 2.1 slice's and both 2.0 levels' global placement stages were run on
copies of their grid databases with the new script and gave their
databases byte for byte. The 1.0 and 1.1 levels read neither the spare
script nor a spare setting.

Not run: the later stages of the top, its timing, its routed utilization,
the reach of the outside groups and the sign-off.
