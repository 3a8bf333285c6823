Release 2.2 ECO
===============

Release 2.2 is the routed 2.1 slice and top changed in their metal and via
layers on the 2.1 spare cells (specification, section Release 2.2 ECO).
``make THREADS=4 release-2.2`` copies the routed 2.1 databases, confirms the
2.1 nets that the gate lists of ``eco/release_2_2`` read, plans the spares,
connects them, routes the touched nets and writes the outputs, views and
GDS as 2.1's rules do.

The top's change, three gates in one elbow group, routed clean at the first
try: 8 nets, one detailed route call without violations, and the top's own
timing equal to 2.1's in ``func``. The slice took seven plans, each judged on
the final timing stage of the ECO'd slice at the slow corner, which the
2.1 sign-off equals. Each plan routed its touched nets clean in one
detailed route call, with no antenna violation and no moved cell.

.. list-table::
   :header-rows: 1

   * - Plan
     - cclk setup, hold (ns)
     - Worst path
     - What it showed
   * - 1, the read select and the address 0x003 from 2.1's read decode, the read data bits behind the 2.1 value through an and-or-invert gate and an inverter, spares nearest by type
     - -1.075, +0.099
     - ``reg_rdata[6]``
     - One ``nor2_1`` drove the select of all eight bits, 0.184 pF across the slice, with 2.35 ns of slew. The 2.1 net of the address 0x003 already had five loads, and its slew reached 1.03 ns with two more.
   * - 2, four pins a select at most, a multiplexer behind the 2.1 value of each read data bit
     - -1.427, +0.099
     - the D input of ``PIN_FAIL[5]``
     - The 2.1 decode of ``request_addr[4:0] == 3`` arrives 5.0 ns after the edge, through a chain of 2.1 gates. The clear behind it took four more gates to the new registers.
   * - 3, the read and the clear decoded from the request registers and from 2.1 decode nets that arrive by 2.6 ns
     - -0.397, +0.099
     - ``reg_rdata[4]``
     - The decode left the paths. An and-or-invert gate with an inverter behind the 2.1 value, 150 um away, cost 1.8 ns on bit 4: the 2.1 gate now drove a long wire, and the spare gate's rising output was slow.
   * - 4, bit 4 changed inside its last 2.1 gate, on the input with slack
     - -0.046, +0.099
     - ``reg_rdata[0]``
     - Bit 4 went to +0.253 ns. Bits 0, 5 and 6 stood at -0.046, +0.028 and +0.087 ns, and the scan multiplexer of ``PIN_FAIL[5]`` found no free spare within 650 um, since the read data gates had taken the multiplexers west of the registers.
   * - 5, bits 0 and 6 also inside their last gates, the read data gates nearest their own pins, each register beside a free multiplexer
     - +0.252, +0.099
     - 2.1's worst path
     - The read data registers kept +0.415 ns or more, but the sign-off's ``equiv`` and ``rtl`` checks failed on ``reg_rdata[0]``, ``[1]``, ``[4]`` and ``[5]``: those gates put ``PIN_FAIL`` in place of the 2.1 value at its address, which equals the RTL only in the states that the slice reaches, where the map and counter selects are 0 with ``request_low``. The checks compare next states from any state of those registers.
   * - 6, PIN_FAIL ORed into every bit as the RTL does it, bit 0's ID term tied low at the one gate input where the ID's address enters it
     - +0.224, +0.085
     - ``reg_rdata[4]``
     - ``equiv``, ``rtl`` and ``frozen`` passed, but the whole sign-off failed its clock slew check: 7 of 2,789 clock pins had 171.62 ps at the typical corner against 150 ps, on the leaf that ``PIN_FAIL[7]`` joined 179 um from its nearest sink, with six sinks before.
   * - 7, a register joins only a leaf with a sink within 120 um, and its scan select takes the nearest ``scan_en`` net with room
     - +0.252, +0.099
     - 2.1's worst path
     - The registers sit on leaves 19 to 120 um away, with 2 to 7 sinks before. This is the released plan.

The final timing stage of plan 7 read::

   setup  cclk                     0.2517
   hold   cclk                     0.0987   (fast corner)

and the timing of the read data registers in 2.1 and 2.2, at the slow
corner in ``func`` (ns):

.. list-table::
   :header-rows: 1

   * - Bit
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - 2.1
     - 1.209
     - 1.000
     - 1.656
     - 1.475
     - 1.405
     - 1.062
     - 1.572
     - 1.550
   * - plan 1
     -
     -
     -
     -
     - -0.688
     -
     - -1.075
     -
   * - plan 4
     - -0.046
     - +0.395
     - +0.111
     - +0.324
     - +0.253
     - +0.028
     - +0.087
     - +0.262
   * - plan 5
     - +0.797
     - +0.415
     - +1.054
     - +0.475
     - +1.212
     - +0.512
     - +1.317
     - +0.818
   * - plan 6
     - +0.692
     - +0.451
     - +0.696
     - +0.882
     - +0.224
     - +0.345
     - +0.746
     - +0.862
   * - plan 7
     - +0.666
     - +0.444
     - +0.688
     - +0.868
     - +0.261
     - +0.325
     - +0.722
     - +0.860

The plan is not an optimizer. Each group holds one multiplexer and one of
each and-or-invert gate, and the groups round the read data registers are
shared by the read data gates and the eight registers with their scan
multiplexers, so two registers took groups 470 and 478 um from the mean of
their pins.

The Metal1 of the change is only the bottom enclosures of its Via1 cuts,
each inside the Metal1 pin of its cell, so the routes name Metal1 while
its mask stays that of 2.1 (*Metal1 in the 2.2 change*).

Not run here: the whole sign-off and the project's checks of the 2.2
levels, which *Release 2.2 sign-off* records.
