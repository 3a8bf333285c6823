Plan figures of release 3.0
===========================

The plan of Beckum-RCF 1K (specification, section Release 3.0, Beckum-RCF
1K) rests on three kinds of figures that no layout gives yet: the first
synthesis of both 1K levels, the kit's Liberty views of the SRAMs and of
the cells round them, and a sizing of the spare groups on the 2.2 change.
This record gives the commands and the lines behind them.

Synthesis
---------

``make synth-1k`` on the development build, copied here from its
``synth_results.txt``:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area with the SRAMs (um2)
     - Worst slack at synthesis (ns)
   * - ``rcf_slice_1k``
     - 16,870
     - 2,799
     - 796,523.9
     - +0.217 (``u_bitmap.u_sram_low`` to ``u_bitmap.memory_data[0]``)
   * - ``beckum_rcf_1k``
     - 7,526
     - 3,121
     - 722,964.3
     - +1.463 (``hclk``)
   * - ``rcf_slice_2_1``
     - 16,955
     - 2,781
     - 568,753.3
     - +0.135
   * - ``beckum_rcf_2_1``
     - 7,374
     - 3,107
     - 494,474.4
     - +0.921

Synthesis times the SRAM with an ideal clock at its pin, 7.788 ns from
``B_CLK`` to ``B_DOUT`` under the 5% derate. The slack of the read path
there is not the layout's, which the specification's budget gives.

SRAM and cell timing
--------------------

.. code-block:: text

   python3 scripts/sram_budget.py --kit $PDK_ROOT/ihp-sg13g2/libs.ref --report build/sram_budget/budget.rpt

The defaults are the conditions of the 2.2 slice's sign-off at the
bitmap SRAMs, slow corner: 0.097 ns of slew at ``B_CLK`` and 0.0057 pF on
``B_DOUT[30]``, with 0.05 ns of data slew and 5 fF on the register and the
delay cells. Part of the report:

.. code-block:: text

   macro                              corner B_CLK to B_DOUT  hold A_ADDR   hold A_DIN   hold A_MEN ...
   RM_IHPSG13_2P_1024x32_c2_bm_bist   slow             7.463        0.892        1.024        0.420
   RM_IHPSG13_2P_1024x32_c2_bm_bist   typ              4.461        0.562        0.608        0.292
   RM_IHPSG13_2P_1024x32_c2_bm_bist   fast             2.745        0.377        0.377        0.217
   RM_IHPSG13_2P_512x32_c2_bm_bist    slow             6.603        0.892        1.024        0.420

   cell                   corner  area um2 CLK to Q min CLK to Q max  setup D  hold D delay min delay max
   sg13g2_sdfrbpq_1       slow       63.50        0.337        0.347    0.326  -0.219
   sg13g2_dlygate4sd1_1   slow       14.52                                                0.216     0.244
   sg13g2_dlygate4sd3_1   slow       16.33                                                0.579     0.609

The 1024x32 and the 512x32 have the same input constraints at every
corner. Only the access grows, by 0.860 ns at the slow corner. Over the
whole table, ``A_ADDR``'s hold runs from 0.849 ns at the smallest slews
to 1.380 ns at a clock slew of 0.595 ns, and ``A_DIN``'s from 0.858 to
1.201 ns. Given a cell that the kit does not have
(``--delay-cells sg13g2_dlygate4sd9_1``), the script ends its report with
``FAIL: ... has no cell sg13g2_dlygate4sd9_1`` and exits 1.

Spare sizing
------------

``scripts/spare_sizing.py`` reads the gate targets of the ECO's spare
plan report of the 2.2 slice (``reports/spare_plan.rpt``, copied into
``build/spare_sizing/``), lays groups on a grid of tiles as the flow does,
leaves the tiles over the SRAMs empty and matches the gates of each type
to the spares within 200 um. The 2.1 slice's core is 4.8 to 1,625.28 um
by 3.78 to 763.56 um with its SRAMs below y = 223.55 um, and the 1K
slice's runs to y = 1,043.28 um with its SRAMs below y = 389.15 um. For
the 1K slice the targets move 279.72 um north, with the interface pins.
Every plan with ``sg13g2_sdfrbp_1`` drops the eight scan multiplexers of
the change (``--drop pin_fail_scan_.*``).

.. code-block:: text

   python3 scripts/spare_sizing.py build/spare_sizing/rcf_slice_2_2_spare_plan.rpt \
     --core 4.8 3.78 1625.28 1043.28 --blocked 4.8 3.78 690.29 389.15 --blocked 939.79 3.78 1625.28 389.15 \
     --pitch 200 175 --drop 'pin_fail_scan_.*' --rename sg13g2_dfrbp_1=sg13g2_sdfrbp_1 --offset 0 279.72 \
     --mix sg13g2_sdfrbp_1=2,sg13g2_mux2_1=1,sg13g2_a22oi_1=1,sg13g2_a21oi_1=1,sg13g2_nand2_1=2,sg13g2_nor2_1=2,sg13g2_inv_1=2,sg13g2_buf_2=1 \
     --band-from 1000 --band-mix sg13g2_sdfrbp_1=1,sg13g2_mux2_1=1,sg13g2_a22oi_1=1,sg13g2_a21oi_1=1,sg13g2_nor2_1=2,sg13g2_inv_1=1

.. list-table::
   :header-rows: 1

   * - Outline, pitch
     - Mix
     - Groups, cells, area
     - Result
   * - 2.1 slice, 200 x 190
     - 2.1 mix with ``dfrbp_1``, the 67 gates as made
     - 26, 416, 5,755 um2
     - 12 gates without a spare, among them ``pin_fail_6`` and ``pin_fail_7``
   * - 2.1 slice, 200 x 190
     - full mix with ``sdfrbp_1``
     - 26, 416, 6,604 um2
     - 11 gates without a spare
   * - 2.1 slice, 200 x 190
     - full, and east of x = 1,000 um the register mix without its third flop
     - 
     - ``pin_fail_6`` and ``pin_fail_7`` without a spare
   * - 2.1 slice, 200 x 190
     - full, and east of x = 1,000 um the register mix with one ``nor2_1`` fewer
     - 
     - ``pin_fail_next_n_7`` and ``rdata_term_6`` without a spare
   * - 2.1 slice, 200 x 190
     - full and register mix
     - 26, 506, 7,943 um2
     - every gate within 200 um, the farthest 197.3 um
   * - 1K slice, 200 x 190
     - full and register mix
     - 28, 538, 8,451 um2
     - tiles of 202.56 x 207.90 um, 205.2 um from the farthest row; ``rdata_gate_6`` without a spare
   * - 1K slice, 200 x 175
     - full mix everywhere
     - 36, 576, 9,145 um2
     - 5 gates without a spare
   * - 1K slice, 200 x 175
     - full and register mix
     - 36, 696, 10,930 um2
     - every gate within 200 um, the farthest 199.1 um; tiles of 202.56 x 173.25 um, 187.9 um from the farthest row

The first row gives back the spares of the released 2.1 slice, 26 groups,
416 cells and 5,755 um2, which checks the script's tiles and areas against
the flow's. A plan that leaves a gate without a spare ends with ``FAIL``
and exit 1, as the first two rows did.

Not checked
-----------

The 1K rows place the 2.2 targets on an outline that they were not placed
on, moved with the interface pins. The placed 1K levels decide, through
the ECO's own spare plan with a reach of 200 um. The top's spares were
not sized here: the 2.2 top change is two ``nand2_1`` gates in the elbow.
