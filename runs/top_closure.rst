Top closure under the frozen outline
====================================

The whole sign-off of the frozen design (run record ``rtl_freeze_signoff``) passed at both levels
and left the global route of the placed top over its derated capacity, with the top's south band at
27% utilization. This run worked on those two items on the top alone, judging each change at global
route of the placed top (``make groute-top``, 8 threads), where the router reports overflow against
the adjusted capacities (0.65 on Metal2, 0.5 on Metal3 and 0.15 above). The slice was not changed.

Descriptor pins
---------------

The congestion report of the placed top put most of the north band's overflow in one column at
x = 3,240 um, where 516 nets crossed the band against 300 to 380 at other cuts. Most of them were
short nets of ``u_ingress2``'s own logic, crowded under its pins: the pin placer had packed the 214
pins of ``desc2`` into 284 um at the west end of their 1,444 um quarter (``desc0`` into 756 um,
``desc1`` into 709 um, ``desc3`` into 656 um). The pin script now places every descriptor pin by
itself, found by a query of its port, evenly over its port's quarter of the north edge in bit order
(``descP_valid``, ``descP_ready``, then ``descP_data[0]`` to ``descP_data[211]``, 6.75 um apart).

Each ingress unit then settles under its own pins. Share of the named cells of each unit that lie
within its own port's pin span, on the placed top:

.. list-table::
   :header-rows: 1

   * - Unit
     - Before
     - After
   * - ``u_ingress0``
     - 89.4%
     - 99.9%
   * - ``u_ingress1``
     - 71.7%
     - 100.0%
   * - ``u_ingress2``
     - 22.2%
     - 100.0%
   * - ``u_ingress3``
     - 80.1%
     - 96.4%

Channel straps in the columns
-----------------------------

With the pins spread, the east column's overflow rose from 33 to 46 tracks, all of it vertical and
most of it at x = 5,558 to 5,566 um, in the strip between slice 3 and the export buffer. The export
buffer's pins were not the cause: the router reaches each of them with a Metal2 jog of about 2 um
inside the halo and a Metal3 wire to the west, and the gcells at the pin edge did not overflow. The
cause was a pair of 10 um TopMetal1 channel straps at x = 5,552 and 5,566 um. The channel strap
pattern repeats at the slice pitch, so it also drew a pair east of slice 3 and one in the west
column, and their via stacks down to the Metal1 rails took the strip's Metal2 and Metal4 tracks over
its whole height. The strap count now stops the pattern at the three channels.

Padding in the south band
-------------------------

The south band's overflow lies at merge node 1's input buffer (x = 2,505 um), whose 128 flops and
their write fan-out sit in a 350 um cluster. Padding every cell of the south band by two sites on
each side, to spread the band's cells over its 60 um, raised the band's overflow from 14 to 76
tracks, because spreading cells along a band lengthens the wires that run along it. The padding was
taken out again.

Overflow by region
------------------

.. list-table::
   :header-rows: 1

   * - Region
     - Frozen design
     - Pins spread
     - Channel straps kept to channels
     - South band padded
   * - north band
     - 40
     - 5
     - 5
     - 5
   * - south band
     - 7
     - 12
     - 14
     - 76
   * - east column
     - 33
     - 46
     - 0
     - 0
   * - west column
     - 2
     - 1
     - 0
     - 0
   * - elsewhere
     - 8
     - 30
     - 2
     - 24
   * - total
     - 90
     - 94
     - 21
     - 105

The layout keeps the first two changes (21 tracks), and the item stays open in ``signoff/pending``.
Detailed routing of the top leaves no marker.

South band height and the top's utilization
-------------------------------------------

The outline script now also reports the utilization of each region as placed and of the top's logic
as a whole, the export buffer and its halo taken out of the east column. On the routed top the
north band stands at 54.5%, the west column at 54.9%, the east column at 55.6% and the south band at
26.8%, so the top's logic stands at 48.6% (780,118 um2 of cells in 1,605,100 um2). With the hold
buffers of the port hold margin below, the routed top of release 1.0 stands at 49.5%.

The south band is held at 60.48 um by the wires along it. At cuts over slices 1 to 3, 115 to 121
nets cross the band: the 32-bit merge chain with its handshake, the configuration requests and
their 32-bit responses, and the repair buffers and scan wiring among them. At the band height that
its cells need at 55% (30 um), the band's Metal3 and Metal5 offer about 97 tracks after the
adjustments. Global route of the placed top at smaller band heights:

.. list-table::
   :header-rows: 1

   * - South band (um)
     - Top die (um)
     - South band overflow (tracks)
     - Total overflow (tracks)
   * - 60.48
     - 5,777.76 x 1,236.06
     - 14
     - 21
   * - 56.70
     - 5,777.76 x 1,232.28
     - 33
     - 53
   * - 52.92
     - 5,777.76 x 1,228.50
     - 120
     - 173
   * - 41.58
     - 5,777.76 x 1,217.16
     - 715
     - 1,196

The band stays at 60.48 um. A narrower configuration response path would let it shrink, and needs
an RTL change that was not made. The item is open in ``signoff/pending``.

Hold at the input ports
-----------------------

The spread pins moved the input ports' registers. Sign-off's slack check on the routed top then
failed at the fast corner::

    fail hold/func/fast_1p32V_m40C: -0.011704 ns (at least 0), desc2_data[211] to u_ingress2.dir$_DFF_P_/D;
      6 of 17066 endpoints miss, by 0.04144 ns in all

The flow read that path at +0.081 ns. The port budgets count from the register nearest the mean
clock arrival; the flow picks it with all three corners loaded and sign-off at each corner alone,
and at the fast corner the two picks differ by about 0.1 ns. The flow now sets 0.15 ns of hold
uncertainty (the constraints' 50 ps and 0.1 ns more) on the clock pins of the 944 registers that the
functional input ports reach.

.. list-table::
   :header-rows: 1

   * - Routed top
     - Frozen design
     - Pins and straps
     - Port hold margin
   * - sign-off setup slack (ns)
     - +0.436
     - not run whole
     - +0.905
   * - sign-off hold slack (ns)
     - +0.022
     - -0.012
     - +0.063
   * - hold buffers (share of cell area)
     - 1,584 (2.78%)
     - 1,036 (1.76%)
     - 2,331 (3.84%)
   * - cell area (um2)
     - 788,063
     - 780,118
     - 794,007
   * - router markers
     - 0
     - 0
     - 0

The last two columns come from sign-off's ``slack`` and ``electrical`` checks alone, on the routed
top in the build folder; the whole sign-off of this layout is in run record ``release_1_0``.
