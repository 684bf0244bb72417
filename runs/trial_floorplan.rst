Trial floorplan, placement and global route
===========================================

The run took the first complete RTL of both levels through synthesis, the
floorplan, scan flop swap, power grid, global placement, scan stitching,
detailed placement and global route, with ``make groute-slice abstract-slice
groute-top check-floorplan``. Synthesis gave 11,461 cells (2,902 registers) for
the slice and 22,046 cells (8,210 registers) for the top's own logic, at
``EVENT_QUEUE_DEPTH`` 4. Timing is the slow corner in ``func`` with 5% derates,
the setup uncertainty of the constraints, ideal clocks and placement or
global-route parasitic estimates. Libraries and LEF views are the flow
platform's copy of the kit, which sign-off reads. The top is timed through the
Liberty view of the placed slice, so its figures across the slice boundary are
estimates. The before-and-after figures below come from trial runs on an
earlier netlist of the same RTL and are compared only with each other.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Utilization
     - WNS / TNS after placement (ns)
     - WNS after global route (ns)
     - Overflow (tracks)
     - Cell area (um2)
   * - slice
     - 1,285.92 x 956.34
     - 51.7% (target 52%)
     - -0.122 / -0.935
     - -0.070
     - 1,028, at the pin channel mouths and in the logic column
     - 283,000
   * - top
     - 5,567.04 x 1,232.28
     - north 52.3%, west 56.3%, east 53.1%, south 26.0% (target 55%)
     - +2.166 / 0
     - +1.911
     - north 653, south 100, east 331, west 17, elsewhere 162
     - 706,000

The slice misses only at ``scan_out``: the lockup latch at the end of each
segment opens on the falling edge, and ``func`` gives the port 40% of the core
period, so fourteen outputs miss by up to 0.122 ns. The worst path inside the slice
has +0.47 ns (merge stage into ``u_merge.fwd_record``). Both levels are inside the
placement target of -0.43 ns.

Overflow is counted against the capacity left after the layer adjustments
(Metal2 0.65, Metal3 0.5, Metal4 and above 0.15). Against what detailed routing
can fill, the router put the tightest area of the top at 101% (at the south band
under slice 1) and of the slice at 103% (in the logic column), with 0.1% of the
slice's area above 100%. The flow's own report of the top reads::

    overflow_tracks_total 1263
    overflow_tracks_east_column 331
    overflow_tracks_elsewhere 162
    overflow_tracks_north_band 653
    overflow_tracks_south_band 100
    overflow_tracks_west_column 17

Causes and fixes
----------------

Synthesis drove every constant with one tie cell, so the byte masks, BIST inputs
and delay pins of all four slice SRAMs (about 820 pins) hung on two nets that
crossed both pin channels and the west margin, buffered for fan-out. The floorplan
step now gives each load its own tie cell.

With 62 um pin channels the slice overflowed at the east mouth of each channel,
where the read data, write data and control of two SRAMs leave for the logic
column. A density limit over the channels made it worse (12,263 tracks), because
the legalizer treated the partial blockage as a full one and moved cells out by
up to 846 um. The channels are now 80 um tall, and a soft blockage 30 um either
side of each mouth keeps the placer's cells off it.

The south band at 40 um (the plan's estimate) overflowed by 2,003 tracks under
slice 1, where the event and configuration pins of a slice meet the merge node
and the chain. At 60 um it overflows by 68 tracks, and by 100 in the final run, so
the band is held at 60 um. Its own cells fill it to 26%.

Synthesis names registers by module but leaves about 14,000 gates of the top
without one. Those join the region that most of their nets lead to. With one vote
per pin, a gate on the widely read ``core_ready`` went to the west column and an
export path crossed the strip (-1.21 ns). With one vote per net the export logic
stays in the east column. Repair buffers that join their driver's region were
pulled back across the die by the legalizer (2.6 mm); every cell outside its
region now joins the region it stands in.

The first stitching ordered each band of flops by x alone, which zig-zagged up
and down the narrow columns and raised the east column's overflow from 308 to
2,405 tracks. The flops are now walked in 20 um columns, up and down in turn
(357 tracks). The floorplan check then found chain 12 ending on the first stage
of the slice 0 reset stages. The stitch now ends every top segment on a flop that
is not a synchronizer's first stage.

The channel straps sit 3.3 um clear of the slices, because the grid generator
drops a strap any closer to a slice's TopMetal1 obstruction (2.0 and 3.0 um were
dropped). Each strap is therefore 10.05 um wide, not the 13 um that the channel
drop estimate assumed, which raises that estimate by about a third.

Metal5 runs east to west like the Metal1 rails, so Metal5 straps in the top's
regions would cross nothing, and the grid generator stops on such a grid with
the rails unconnected. The top's rails climb straight to the TopMetal1 stripes, and the slice's
Metal5 straps lie only over its SRAMs, where they cross the Metal4 supply pins.

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - pin channels 62 to 80 um, soft blockage at the mouths (slice overflow)
     - 2,725
     - 860
   * - south band 40 to 60 um (south band overflow)
     - 2,003
     - 68
   * - one vote per net in region assignment (top core-clock WNS after placement)
     - -1.21 ns
     - +0.16 ns
   * - snake order in the stitch (east column overflow)
     - 2,405
     - 357

Not checked
-----------

No clock tree, hold repair, detailed route, antenna repair or drop analysis was
run, and ``shift`` and ``capture`` were not timed in the flow. Sign-off's early
run (constraints, exceptions and constrained endpoints in every mode) passed on
the placed DEF of each level. The slice views that
the top reads come from the placed slice without a clock tree. The region,
channel and pin figures above come from the project's floorplan check on the
placed DEFs, and the overflow figures from the router's congestion report.
