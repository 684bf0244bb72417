Top outline of release 1.1
==========================

Release 1.0 left the top's logic at 49.5% of its regions against the specification's 55%, and the
global route of the placed top 21 tracks over its derated capacity. The south band was 60.48 um tall
and its own cells filled it to 27%, because the wires along it set its height: at a cut over
slices 1 to 3 the placed top carried 115 to 121 nets across the band (run record
``band_cuts_release_1_0``). This run narrowed the top's links along the band, moved the chains'
returns and the slices' event and configuration pins, and tried three outlines. Every step was
judged at global route of the placed top (``make groute-top``, 8 threads) with the adjustments of
release 1.0 (0.65 on Metal2, 0.5 on Metal3, 0.15 above) and with the per-cut table (``make
band-cuts``). Overflow is in tracks over the adjusted capacity.

Narrow links
------------

The top's RTL now carries configuration answers west as four 8-bit beats, serialized in each
``tfa_cfg_node``, requests east as two 7-bit beats, and the merge chain as 16-bit beats, eight per
record (specification, sections Merge chain and Configuration path). Every run of the top
testbench passed unchanged, at 5.95 M segments/s. Between the nodes the per-cut table then counts 35
to 50 nets along the band (merge chain 13 to 18, requests 7 to 8, answers 7 to 9, trunks and repair
wiring), against 115 to 121 in release 1.0.

Narrowing also took cells out of the band: 93,910 um2 of final cells in release 1.0, 65,327 um2
with the narrow links. At 8 rows (30.24 um) the band then stands at 37.5% and the top's logic as a
whole at 53.9%, so 8 rows no longer give the 55.5% that the release 1.0 cell area gave.

South band at 8 rows
--------------------

The slice's event and configuration pins were placed in one span of its south edge in bit order,
and the chains' returns were routed through the north band (below). The nodes did not settle under
the span by themselves: left free, the placer pulled each merge node along the band towards the
export, and the slice's event wires ran along the band after it (74 to 99 slice nets at some cuts).
Windows of the band under each span, holding a node's named cells and the band's unnamed cells
that its nets join, kept them there.

.. list-table::
   :header-rows: 1

   * - Outline and placement
     - Overflow
     - South band
     - Elsewhere
   * - release 1.0, 60.48 um, 32-bit links
     - 21
     - 14
     - 7
   * - 8 rows, span of 170 um, nodes free
     - 1,137
     - 661
     - 476
   * - 8 rows, span of 170 um, named node cells in windows
     - 18,140
     - 9,351
     - 8,789
   * - 8 rows, span of 507 um, nodes free
     - 2,721
     - 1,635
     - 1,086
   * - 8 rows, span of 507 um, nodes and their joined cells in windows
     - 511
     - 299
     - 212
   * - 7 rows, the same
     - 654
     - 297
     - 357
   * - 6 rows, the same
     - 2,073
     - 950
     - 1,123

With only the named cells in a window, the band's unnamed cells that the node's nets join were
pushed to the window's edges, and the wires between them crossed the edges (149 to 188 nets at
cuts where the band has 81 tracks). With those cells taken into the window the band's worst cut
carried 130 nets against 97 tracks, at merge node 3, where 74 of the slice's event wires ran east
to the node's cells beside the export. Six rows, the height that 55% would need with the narrow
links, overflowed by 2,073 tracks. A lower Metal3 adjustment in the band (0.2) was tried as well and
gave 1,052 tracks at 8 rows, so it was not pursued and no adjustment of release 1.0 was changed.

Without a south band
--------------------

The specification's fallback takes the south band out: the merge chain and configuration path run
in the north band, and each slice's event and configuration pins lie in one span at the east end
of its north edge, every third Metal4 track (253 um), beside its dispatch pins. The export link
still leaves the east column on the south edge. The outline script now sizes the columns by their
own cells at 55% and gives the north band what is left of the room that holds the top's logic as a
whole at 55%, in whole rows, since rounding the columns up had left the whole below its target.

.. list-table::
   :header-rows: 1

   * - Outline and placement
     - Overflow
     - North band
     - Top logic
   * - north band 185.22 um, nodes in windows over the spans
     - 167
     - 161
     - 59.2%
   * - north band 200.34 um (outline script), nodes in windows
     - 62
     - 53
     - not measured
   * - north band 200.34 um, nodes free
     - 19
     - 9
     - 55.7%

In the north band the nodes need no window: the placer puts each configuration node within the span
of its slice's pins (median x 1,222, 2,624, 3,991 and 5,328 um) and each merge node beside it, just
above the slice row. The windows, sized to the span, crowded the nodes against the crossbar's
busiest cuts at the middle of the strip. The worst cut of the band carries 435 nets against 537
tracks (0.81), at x = 2,412 um over slice 1, where 338 of them are the crossbar's and ingress
units' own wiring and 14 to 18 the merge chain's. The 19 tracks left are single gcells over by 1
to 3 tracks: 6 at the top of the east column beside slice 3, where the export logic meets the
north band, and the rest spread over the crossbar.

The outline of release 1.1 is this one, written by ``make outline`` from the final databases and
kept in ``flow/settings/outline.txt``. The die is 5,774.88 x 1,194.48 um (6.898 mm2), against
5,777.76 x 1,236.06 um (7.142 mm2) in release 1.0. The slice is 1,331.04 x 956.34 um.

Chain returns
-------------

Each chain's top segment used to be a horizontal stripe of the top's flops, so the stripes that
held the columns' flops ran from the east column to the west column along one of the bands. Every
chain now comes off slice 3 into its share of the east column, runs west along its own stripe of
the north band among the top's flops there, and ends in its share of the west column by its output.
The per-cut table of the north band counts 13 to 38 scan nets at every cut, and none runs below the
slices.

Results
-------

Final databases of this outline, with the narrow links:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This run
   * - top logic, outline script
     - 49.5%
     - 55.7% (north band 55.6, west 55.8, east 56.7)
   * - global route of the placed top (tracks)
     - 21
     - 19
   * - detailed route, both levels
     - no marker
     - no marker
   * - top flow, setup / hold at the final stage (ns)
     - +0.905 / +0.063 (sign-off)
     - +0.655 / +0.081 (flow, extraction as sign-off's)
   * - top cells in the scan chains
     - 8,202
     - 7,832
   * - phase window, slow / typ / fast (ns)
     - 0.774 / 0.551 / 0.412 (sign-off's parasitics)
     - 0.612 / 0.456 / 0.370 (flow's parasitics, equal to sign-off's extraction)

Not checked here: sign-off on these layouts, which run record ``release_1_1`` gives. The global
route is still over by 19 tracks, so the pending row ``global-route-overflow`` stays open with that
figure.
