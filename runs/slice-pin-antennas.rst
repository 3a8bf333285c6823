Antennas at the slice pins
==========================

The top's second whole sign-off found one net over the antenna limit, the
``rclk_rst_n`` net of slice 1 on Metal3::

   fail nets: 1 nets break an antenna rule: net18506 on Metal3 at
   u_slice1/rclk_rst_n (ratio 788.25, at most 200.00)

Cause
-----

The top placed a diode for every slice input at the top level, near the
pin. The pins of ``rclk``, ``rclk_rst_n`` and ``rsp`` face the notch strip,
and the strip under the west arm has no rows, because rows there took the
tracks of the buses to slice 0 (*Top sign-off, second pass*). The diode of
slice 1's ``rclk_rst_n`` therefore stood about 800 um along the strip. The
router's own antenna repair saw no gate area on the slice pin, so it found
nothing to mend, while the sign-off's check counted the gates inside the
slice against the long Metal3 wire at the pin.

Fix
---

* The slice protects its own inputs. Detailed placement puts one
  ``sg13g2_antennanp`` on every input net, at the pin inside the slice's
  edge, which gives 72 diodes on the slice.
* The slice abstract states the diode's diffusion area on the input pins
  (``ANTENNADIFFAREA 2.0154``), so the top's router and antenna check see
  each input protected, whatever rows the top has beside the pin.
* The top's own pin diodes, their placement and their moves after the tree
  and the route were removed.

Results
-------

The top's third-pass whole sign-off reads::

   FAIL  antenna      1 of 2 items passed, 44 s
           fail pending/*: nothing fails under the pending row beckum_rcf:antenna: remove the row

and its antenna log::

   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The failed item is the pending row kept for this net, which had nothing left
to fail. The row has been removed since. The slice's own antenna check
passed in its third-pass whole sign-off, with the diodes in place.

.. list-table:: Antenna check of the top
   :header-rows: 1

   * - Figure
     - Second pass
     - Third pass
   * - nets over the limit, sign-off
     - 1 (``u_slice1/rclk_rst_n``, ratio 788.25 on Metal3)
     - 0
   * - pins over the limit, sign-off
     - 0
     - 0
   * - violations after the route, router's check
     - 0
     - 0
   * - diodes for the slice inputs
     - at the top, placed in the nearest rows
     - 72 in each slice, at the pins

Not checked
-----------

* Only the sign-off's antenna rules were run. The kit's stricter antenna
  deck was not run on either level.
* The top's antenna check was not run again after the pending row was
  removed.
