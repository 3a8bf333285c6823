FILL_LEVEL layouts
==================

Release 2.2 and the 1K derivative take ``FILL_LEVEL`` 2 to 4, and a write
outside that range sets its nearer end (``patches/release_2_2_fill_level.patch``).
At 6 the elastic buffer's fill at a read reached its eight entries, so the
next falling ``rclk`` edge could rewrite the entry as it was read (run
record *FILL_LEVEL against rclk phase*). This record covers the layouts
that carry the change. Every figure comes from the development build at
``THREADS=8`` unless a line says otherwise.

Release 2.2 in metal
--------------------

The 2.2 slice is the routed 2.1 slice changed in metal. The new gate list
``eco/release_2_2/rcf_slice_fill_level.eco`` is planned together with the
``PIN_FAIL`` list, so the slice is laid out once from the 2.1 database. It
moves two pins of the 2.1 ``FILL_LEVEL`` logic: input B1 of the
``a22oi`` of bit 1 takes the complement of data bit 2, and input A0 of the
``mux2`` of bit 0 takes data bits 0 and 1 with bit 2 low.

The first list built those from an inverter, a NAND and a NOR. The plan
gave them two spares that ``PIN_FAIL`` gates had taken before, and the
displaced gates went further out:

.. code-block:: text

   pin_fail_next_n_7            sg13g2_nor2_1    spare_22_9_nor2_1          1534.9,   623.7    923.0,   665.3       653.4
   fill_level_data_0            sg13g2_nor2_1    spare_8_8_nor2_1           1233.2,   434.5   1312.3,   287.3       226.3

The ECO routed with 0 violations, but ``PIN_FAIL[7]`` then ran through
five spares to its register and set the slice's worst ``cclk`` setup at
+0.094 ns, against +0.252 ns in 2.2. The second list uses two NAND gates
and an ``a22oi`` with each term on one net, types of which the
``PIN_FAIL`` change leaves many. Its plan gives every ``PIN_FAIL`` gate the
spare that the ``PIN_FAIL`` list alone gives, byte for byte in the plan's
report, and puts the three new gates 91 to 227 um from their pins.

.. list-table:: Slice 2.2 (whole sign-off ``rcf_slice-2.2``, ``--record``)
   :header-rows: 1

   * - Figure
     - 2.2 before
     - 2.2 with the FILL_LEVEL range
   * - Spares used
     - 67
     - 70 (6 ``a22oi_1``, 7 ``nand2_1``)
   * - ``nets_rerouted``
     - 189
     - 195
   * - Router violations after the ECO
     - 0
     - 0
   * - Setup, ``func`` slow (ns)
     - +0.252
     - +0.252
   * - Hold, fast (ns)
     - +0.099
     - +0.099
   * - Power, typical (mW)
     - 10.35
     - 10.35

The final netlist is proved equal to the synthesized 2.2 netlist and to
the 2.2 RTL by the sign-off's ``equiv`` and ``rtl`` checks, and the whole
sign-off gives ``SIGNOFF PASS`` with 31 checks passed. The 2.2 top's
change is unchanged, and it is laid out again only because it reads the
new slice views.

1K, built again
---------------

The 1K levels are not released, so both are built again from synthesis on
the new sources with the committed settings (``make release-1k``). The
floorplans, the spare plan and the pin order are the same. The name maps
that carry the 2.2 change onto the 1K netlists were written again (``make
name-maps-1k``), because synthesis renamed four decode nets of the slice
and one of the top.

.. list-table:: 1K levels, whole sign-offs and project checks
   :header-rows: 1

   * - Figure
     - Slice 6 and top 7 (*Release 3.0 closure*)
     - Built again
   * - Slice setup, ``func`` slow (ns)
     - +0.349 (read data)
     - +0.195 (read data, ``B_DOUT[0]`` of the high SRAM through two repair inverters)
   * - Slice hold, ``func``, slow, typical, fast (ns)
     - +0.330, +0.168, +0.085
     - +0.313, +0.171, +0.095
   * - Slice SRAM input hold, slow, typical, fast (ns)
     - +0.340, +0.168, +0.085
     - +0.354, +0.188, +0.098
   * - Top setup, ``func`` slow (ns)
     - +0.588
     - +0.354 (``cclk``)
   * - Top hold, ``func``, slow, typical, fast (ns)
     - +0.351, +0.210, +0.120
     - +0.361, +0.207, +0.121
   * - Power, typical, slice and block (mW)
     - 9.58, 50.19
     - 9.84, 51.28
   * - Utilization, slice and top
     - 51.97%, 54.03%
     - 52.04%, 54.20%
   * - ``cclk`` skew, slice and block (ns)
     - 0.359, 0.459
     - 0.372, 0.518
   * - Top hold buffers
     - 4.99%
     - 5.81%
   * - Stricter antenna deck, slice and top
     - 187.38, 199.52
     - 194.54, 199.39
   * - 2.2 change on the 1K spares, farthest gate (slice, top)
     - 194.6, 87 um
     - 194.8, 81.5 um

The top's own timing on the new slice views agrees with flat timing
within 0.011 ns per clock group in ``func`` at every corner (``hclk`` at
the slow corner, +0.720 against +0.731 ns), and in ``shift`` the view is
0.035 ns pessimistic on ``core_rst_n`` into slice 0 (``make
top-flat-1k``). ``make checks-1k``, ``make spare-plan-1k`` and ``make
handoff-1k`` pass on these layouts, the current density with the
currents of their whole sign-offs. The slice's worst setup path moved to
a read data bit whose wire the route repair split with two inverters:

.. code-block:: text

   1    0.0230    0.0914    7.8823    8.8976 ^ u_bitmap.u_sram_high.u_macro/B_DOUT[0] (RM_IHPSG13_2P_1024x32_c2_bm_bist)
   1    0.0570    0.0525    0.0691    8.9666 v rebuffer15174/Y (sg13g2_inv_8)
   1    0.0473    0.0514    0.0684    9.0351 ^ rebuffer15175/Y (sg13g2_inv_8)
                                        0.1947   slack (MET)

Sign-offs
---------

Each level's whole sign-off ran with ``--record`` at ``-j 8``, one at a
time, and wrote its figures into ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS rcf_slice-2.2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS beckum_rcf-2.2: 32 passed; not applicable: rebuilt, record
   SIGNOFF PASS rcf_slice_1k: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS beckum_rcf_1k: 31 passed; not applicable: frozen, rebuilt, record

The benches of all four ran ``fill_phase`` after ``align``, and the
mutant checks left the survivors of the earlier runs (slice 2.2: 6, 14,
22, 97 and 105; top 2.2: 97, 99 and 110; slice 1K: 6, 22 and 97; top 1K:
97 and 99). ``make checks-2.2`` passes on the 2.2 layouts, the mask list
with the same eight new masks (Metal2 to Metal5, Via1 to Via4), the
stricter antenna deck at 197.36 on the slice and 199.72 on the top, and
flat timing at +0.126 ns of setup in ``func``.
