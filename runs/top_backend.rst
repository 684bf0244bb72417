Top clock tree, routing and ECO
===============================

The run took the placed top, with the views of the routed slice, through the clock tree, global and
detailed routing, the ECO stage and the final stage, with ``make gds-top abstract-top handoff``, and then
ran sign-off's ``slack``, ``electrical`` and ``clocks`` checks on the result. The slices are timed through
their Liberty views, so the figures leave out paths inside the slices.

Results
-------

The figures below are sign-off's, on the last build, which started from the top netlist synthesized at
07:07 and the scan stitching of that time. TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup WNS, slow / typ / fast (ns)
     - Hold WNS, slow / typ / fast (ns)
   * - func
     - +0.984 / +2.255 / +2.927
     - +0.267 / +0.141 / +0.054
   * - shift
     - +0.929 / +1.776 / +2.298
     - +0.267 / +0.141 / +0.054
   * - capture
     - +2.816 / +6.193 / +8.013
     - +0.267 / +0.141 / +0.054

The flow's extraction read +0.974 ns of setup and +0.077 ns of hold. Detailed routing left no markers, no
antenna violation and no wiring fault. Global routing ended with 1,302 tracks of overflow against the
adjusted capacity (tightest area 108% of what detailed routing can fill, in the south band, 0.1% of the
die above 100%). The cell area is 794,092 um2 without fill, of which 2,840 hold buffers take 36,397 um2
(4.6%). The ECO stage found the fast-corner hold at +0.071 ns against its floor of +0.08 ns and added 7
cells. Sign-off gives a clock latency of 5.02 ns, a clock skew of 0.60 ns, a port skew of 0.26 ns and a
clock slew of 55 ps.

Mean register insertion of each domain against the top core's, on the routed trees with the flow's
extraction (``reports/12_final_balance.txt``); a slice counts the trunk to its pin and its own mean
insertion from the slice's routed run:

.. list-table::
   :header-rows: 1

   * - Domain
     - slow (ns)
     - typ (ns)
     - fast (ns)
   * - core (mean)
     - 4.525
     - 2.830
     - 1.862
   * - AHB
     - -0.144
     - -0.080
     - +0.007
   * - slice 0
     - +0.005
     - +0.020
     - +0.048
   * - slice 1
     - +0.006
     - +0.032
     - +0.063
   * - slice 2
     - +0.008
     - +0.043
     - +0.073
   * - slice 3
     - -0.103
     - -0.008
     - +0.050
   * - five shift phases, earliest to latest register
     - 0.432
     - 0.259
     - 0.209

Causes and fixes
----------------

Trees built for the mux output nets by name (``-clk_nets``) came out with the registers behind clock gates
up to 1.9 ns later than the free ones (core registers from 2.19 to 4.14 ns at slow), since named nets are
built one by one. One repeat of the same run came out balanced, so the result was not stable either. A tree
built from ``clk`` itself balanced the core within 0.09 ns and the slices against it, but it put each
slice's share of delay ahead of its mux, on the functional input only: in shift the slices came 0.4 to
0.9 ns early and the five phases spread over 1.14 ns at slow.

The trees are now built for clocks defined on the six mux outputs, in a mode of the stage's own session,
with the clock port nets left out. Every buffer of a domain then lies after its mux and serves both the
functional clock and the scan phase. The AHB tree and each slice trunk are then padded right after their
mux with delay cells until their mean insertion meets the core's, centred over the three corners. The
routed core tree came out 0.40 ns later at slow than its placement estimate, and the padded domains 0.13
to 0.27 ns, which left slice 0 at -0.257 ns. The domains are now padded to 0.15 ns after the core
(``routing_allowance``). In that run the routed slices lay within -0.02 and +0.15 ns of the core, and on
the last build within -0.10 and +0.07 ns.

Sign-off read the capture-mode hold from ``u_slice0/cfg_rdata[10]`` to ``u_cfg0.answer[10]`` at -0.003 ns
at the fast corner, where the flow read +0.073 ns. The top now repairs hold to +0.08 ns, and its ECO stage
repairs below the same figure. The hold buffer count stayed about the same (2,417 before, 2,407 after), and
sign-off's worst hold became positive.

The stage checks the balance and stops when a slice lies more than 0.25 ns from the core at a corner, or
the shift phases spread over more than 0.8 ns. With the phase window set to 0.3 ns in a copy of the
settings, the stage stopped as it should::

    Error: cts.tcl, 237 clock balance: the shift phases at slow spread over 0.361 ns; the shift phases at
    typ spread over 0.324 ns; the shift phases at fast spread over 0.368 ns

.. list-table::
   :header-rows: 1

   * - Change
     - Before
     - After
   * - trees from the mux outputs (shift phases at slow)
     - 1.144 ns
     - 0.361 ns
   * - routing allowance of 0.15 ns (worst slice offset, routed)
     - -0.257 ns
     - +0.149 ns
   * - hold margin of 0.08 ns at the top (sign-off hold, capture, fast)
     - -0.003 ns
     - +0.013 ns

The GDS merge first read the slice's LEF by a relative path, which the reader takes from the DEF's
folder, and the slice cells came out empty. The merge now stops on any empty cell and takes every path
whole.

Floorplan
---------

The north band overflowed by 588 tracks and the south band by 103 at the global route of the placed top.
Detailed routing of the top closed with no marker, so the floorplan was left as it is.

Not checked
-----------

The slices' inner paths are not timed here; flat timing is another script's. The typical-corner figures rest
on the kit's typical SRAM views. DRC, LVS, the drop analysis and the layout group were not run on the
top. The insertion of each slice's registers comes from the slice's own routed run, not from a flat
analysis.
