==============================
Menkalinan-TFA integration
==============================

Menkalinan-TFA is delivered as the hardened block ``tfa_top``, a strip of four
``tfa_slice`` instances (``u_slice0`` to ``u_slice3``) below a north band and
between two columns, with the export SRAM in the east column. The chip
connects to it through signal pins on three edges and five supply taps per rail
on TopMetal2 along the north edge. The slice is also delivered on its own, with
the same set of views. Both levels are signed off in the modes ``func``,
``shift`` and ``capture`` at the slow, typical and fast corners of IHP SG13G2.
From release 1.3 both levels carry spare cells in their base layers for a later
metal-only fix (section Spare cells).

Every table in this manual is generated from the final databases, the final
netlists with their parasitics, the chain definitions and the sign-off reports
of one build, and its title names the run. The figures below come from the
build of commit ``908b9b6``, release 1.3.1 (run record ``release_1_3_1``). A later layout
changes them, so the tables are written again after every layout change and
are never edited by hand.


Views
=====

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
(``LEVEL`` is ``slice`` or ``top``) and ends with a manifest of their sums. It
runs after the level's whole sign-off run and takes the parasitics from it. It
fails when that run is missing, was not whole, failed its parasitics check, or
recorded another final DEF or GDS than the one built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Use
   * - Layout
     - ``tfa_LEVEL.gds``
     - merged with the kit's cell and SRAM layouts
   * - Abstract
     - ``tfa_LEVEL.lef``
     - outline, pins, obstructions and antenna data for the chip's router
   * - Timing
     - ``lib/tfa_LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the level as one cell at each corner
   * - Netlist
     - ``tfa_LEVEL.v``
     - final netlist with scan stitched and the clock trees in
   * - Parasitics
     - ``spef/tfa_LEVEL_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of the final layout at each corner, taken from
       the level's whole sign-off run
   * - Constraints
     - ``sdc/tfa_LEVEL_func.sdc``, ``_shift.sdc``, ``_capture.sdc``
     - copies of the level's constraints with the clock reference pins of the
       port budgets written out, so that they read in a plain timing session
   * - Chain definitions
     - ``chains.txt``
     - every element of the 16 chains in shift order
   * - Database
     - ``tfa_LEVEL.odb``, ``tfa_LEVEL.def``
     - the router's final database and its DEF
   * - Spare cells
     - ``tfa_LEVEL_spares.tsv``
     - every spare cell with its place and connections, for a metal-only fix
       (section Spare cells)
   * - Manifest
     - ``MANIFEST.sha256``
     - SHA-256 of every file above, headed by comment lines that name the
       sign-off run of the parasitics, its verdict and the layout's sums

The chain definition format is given in the netlist checks, section Chain
definitions.

``make integration-tables`` writes the tables of this manual into
``doc/integration/``, and ``make integration-drop-map`` draws the picture of
section Power. Their inputs are make variables, in which ``LEVEL`` and
``CORNER`` stand for each level and corner. A missing input, a line that cannot
be parsed, a sign-off report without its power or drop check, or a report made
from another DEF than the one read fails the run, and no table is written.
``make integration-selftest`` shows the last case and a missing voltage report
each failing.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Read for
   * - ``INTEG_DB``
     - ``build/pnr/LEVEL/12_final.odb``
     - outline, pins, supply wiring, blocks
   * - ``INTEG_DEF``
     - ``build/pnr/LEVEL/final.def``
     - matched against the DEF named in each sign-off report
   * - ``INTEG_LEF``
     - ``build/pnr/LEVEL/views/tfa_LEVEL.lef``
     - obstructions
   * - ``INTEG_NETLIST``, ``INTEG_SPEF``
     - ``build/pnr/LEVEL/final.v``,
       ``build/signoff/tfa_LEVEL/parasitics/CORNER.spef``, where ``CORNER`` is
       sign-off's name of the corner (``slow_1p08V_125C``, ``typ_1p20V_25C``,
       ``fast_1p32V_m40C``)
     - insertion delay, one corner in each timing session
   * - ``INTEG_CHAINS``
     - ``build/handoff/LEVEL/chains.txt``
     - chain table
   * - ``INTEG_SIGNOFF_FUNC``, ``INTEG_SIGNOFF_SHIFT``
     - ``build/signoff/tfa_LEVEL``, ``build/signoff/tfa_LEVEL-shift``
     - power, drop, signal wire by layer, the drop map
   * - ``INTEG_COMMIT``, ``INTEG_RUN``
     - the checked-out commit, none
     - the source line of every table

After ``make signoff`` the defaults name the right files::

  make integration-tables integration-drop-map INTEG_RUN=NAME


Outline and pins
================

Both outlines are fixed at RTL freeze. The slices sit in one row, all R0, with
channels between them.

.. include:: integration/outline.rst

The top's descriptor links enter on the north edge in port order from west to
east, the export link leaves on the south edge at the east end, and the clocks,
resets, AHB, test and scan pins are on the west edge. Positions are the pin
centres along the edge, from the die origin at the lower left.

.. include:: integration/pins.rst

Supply
------

The top is fed only at its TopMetal2 taps. Inside, TopMetal2 straps run east to
west over the whole die, TopMetal1 straps run in the channels and columns, and
the slices take their supply on full-height TopMetal1 stripes.

.. include:: integration/supply.rst

Routing over the blocks
-----------------------

The top's LEF obstructs every layer from Metal1 to TopMetal2 over the whole die,
so the chip routes nothing over ``tfa_top`` and meets it only at the edge pins
and the taps. The slice's LEF obstructs Metal1 to TopMetal1, which leaves
TopMetal2 to the parent. The top uses it for its supply straps. Signal wire
lengths are those that sign-off measured in the functional run.

.. include:: integration/layers.rst


Clocks
======

Each clock is defined at its pin without source latency, so the chip's own
tree up to the pin is outside these figures. One clock mux per domain in the
west column selects the functional clock when ``test_mode`` is 0 and the
domain's scan clock when it is 1.

.. list-table::
   :header-rows: 1

   * - Pin
     - Domains
     - func
     - shift (20 ns)
     - capture (20 ns)
   * - ``clk``
     - top core and the four slices
     - 8.695 ns (115 MHz), rises at 0
     - not used
     - not used
   * - ``ahb_hclk``
     - AHB, asynchronous to ``clk``
     - 10.0 ns (100 MHz), rises at 0
     - not used
     - not used
   * - ``scan_clk_s0``
     - slice 0
     - not used
     - rises at 0 ns, falls at 10 ns
     - rises at 0 ns, falls at 10 ns
   * - ``scan_clk_s1``
     - slice 1
     - not used
     - rises at 4 ns, falls at 14 ns
     - rises at 0 ns, falls at 10 ns
   * - ``scan_clk_s2``
     - slice 2
     - not used
     - rises at 8 ns, falls at 18 ns
     - rises at 0 ns, falls at 10 ns
   * - ``scan_clk_s3``
     - slice 3
     - not used
     - rises at 12 ns, falls at 22 ns
     - rises at 0 ns, falls at 10 ns
   * - ``scan_clk_top``
     - top core and AHB
     - not used
     - rises at 16 ns, falls at 26 ns
     - rises at 0 ns, falls at 10 ns

The top takes the last shift phase so that every chain hop from slice 3 into
the top goes forward by 4 ns within the cycle (specification, section Scan
phases).

The insertion delay below is taken from each clock pin to the clock pin of every
rising-edge flop, midway between its early and late arrival so that the 5%
derate cancels. SRAMs, clock gates and lockup latches are left out. Each corner
is a timing session of its own on the final netlists of both levels, linked
with the slice hierarchy kept, with the top's parasitics from its whole sign-off
run and each instance annotated with the slice's from the slice's run. The top's own registers on ``scan_clk_s0`` to ``scan_clk_s3`` are
the two reset-stage flops on the link into each slice, which the stitching puts
on that slice's phase.

.. include:: integration/insertion.rst

Two matching rules hold inside the top and are met in the table above. The five
shift phases must lie within one 0.8 ns window, and each slice's mean insertion
on ``clk`` must lie within 0.25 ns of the top core's. The constraints take the
five scan clock pins as ideal, so any skew that the chip adds between them comes
on top of the phase spread and must keep the sum within 0.8 ns. In capture the
constraints take the five pins in phase with no skew between them, so a chip
that skews them must time the paths between the domains in capture again with
its own skew. A chip that places
``tfa_slice`` directly must hold the slice's mean insertion from its ``clk``
pin, given above, within 0.25 ns of the registers at the far end of its links.


Port budgets
============

A budget is the largest delay that the logic outside may take, counted from the
mean arrival of the clock at the registers of the level, as an input delay for
inputs and an output delay for outputs. The insertion tables give that mean. The
smallest delay is 0 on every top port. Every input is driven by
``sg13g2_buf_4`` and every output is loaded with 20 fF at both levels.

.. list-table:: ``tfa_top``
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``descP_valid``, ``descP_data``, ``descP_ready``
     - 3.1 ns, ``clk``
     - 8.0 ns, ``scan_clk_top``
     - 8.0 ns, ``scan_clk_top``
   * - ``exp_valid``, ``exp_data``, ``exp_ready``
     - 3.9 ns, ``clk``
     - 8.0 ns, ``scan_clk_top``
     - 8.0 ns, ``scan_clk_top``
   * - AHB inputs and outputs, ``ahb_hresetn`` among them
     - 4.0 ns, ``ahb_hclk``
     - 8.0 ns, ``scan_clk_top``
     - 8.0 ns, ``scan_clk_top``
   * - ``scan_in``
     - 3.478 ns, ``clk``
     - 8.0 ns, ``scan_clk_s0``
     - 8.0 ns, ``scan_clk_s0``
   * - ``scan_out``
     - 3.478 ns, ``clk``
     - 8.0 ns, ``scan_clk_top``
     - 8.0 ns, ``scan_clk_top``
   * - ``scan_en``
     - held at 0
     - held at 1
     - 8.0 ns, ``scan_clk_top``
   * - ``test_mode``
     - held at 0
     - held at 1
     - held at 1
   * - ``rst_n``
     - at most 8.695 ns to every flop that it clears, no removal check
     - at most 12.0 ns, no removal check
     - at most 12.0 ns, no removal check

``scan_in`` counts from ``scan_clk_s0`` in the test modes because the chains
enter slice 0 first. ``ahb_hresetn`` is released on an ``ahb_hclk`` edge and is
timed as an AHB input.

.. list-table:: ``tfa_slice``
   :header-rows: 1

   * - Ports
     - func
     - shift
     - capture
   * - ``seg_*``, ``evt_*``, ``cfg_*``, ``init_done``, ``scan_in``, ``scan_out``
     - 2.6 ns
     - 8.0 ns
     - 8.0 ns
   * - ``rst_n``
     - 2.6 ns
     - at most 12.0 ns, no removal check
     - at most 12.0 ns, no removal check
   * - ``scan_en``
     - held at 0
     - held at 1
     - 10.75 ns
   * - ``test_mode``
     - held at 0
     - held at 1
     - held at 1

Every slice budget counts from the slice's ``clk`` and has a smallest delay of
-0.25 ns, the insertion allowance between the levels. The slice's ``scan_en``
budget in capture is the tester's 8.0 ns, 2.5 ns for the top's ``scan_en`` trunk
and the 0.25 ns allowance.


Test
====

``test_mode`` is static within a mode. At 1 it selects the scan clock at every
clock mux and the ``rst_n`` pin at the reset root of the core and of each slice,
so the tester controls every clock and every reset. The AHB domain is reset by
``ahb_hresetn`` in every mode. ``scan_en`` at 1 holds every flop on its scan
input, opens every clock gate (``sg13g2_slgcp_1``, test enable on ``scan_en``)
and holds the SRAM enables low, so a shift never operates an SRAM. The SRAMs are
in no chain.

``scan_en`` reaches its loads through a buffer tree built after global
placement (``flow/scan_tree.tcl``). At the top it has a root beside the west pin,
a trunk of ``sg13g2_buf_16`` along each band with a station over every slice
pin, and ``sg13g2_buf_4`` leaves of fanout 8, routed on Metal4 to TopMetal1. At
the slow corner the trunk reached ``u_slice3/scan_en`` 1.79 ns after the top pin
(run record ``rtl_freeze_signoff``, before the descriptor pins were spread), within the slice's 2.5 ns trunk allowance.
In capture ``scan_en`` is timed against 8.0 ns from ``scan_clk_top``.

Chains
------

Each of the 16 chains runs from ``scan_in[i]`` through slices 0 to 3 and the
top's own flops to ``scan_out[i]``. Every slice segment ends in a lockup latch
(``sg13g2_dllrq_1``, transparent while its launching clock is low), so a chain
has four latches, and a latch adds no bit in shift. The last column gives
whether the data leaves a chain inverted.

.. include:: integration/chains.rst

Shift and capture
-----------------

A shift cycle lasts 20 ns with ``test_mode`` and ``scan_en`` at 1. The five
scan clocks rise 4 ns apart as the clock table gives, ``scan_clk_s0`` at 0 ns
and ``scan_clk_top`` at 16 ns, each high for 10 ns. The tester changes
``scan_in`` between a ``scan_clk_s0`` rise and 8 ns after it, and the first flop
of each chain takes the bit at the next ``scan_clk_s0`` rise. The tester strobes
``scan_out`` at each ``scan_clk_top`` rise and takes there the bit that the
previous ``scan_clk_top`` rise launched, which reaches the pin at least 8 ns
before the strobe. These are the tester's 40% of the period on each side. Like
every port budget, both edges count from the clock's mean arrival at the top's
registers, so a chip places the tester's edges with the insertion delay of the
table above and its own clock tree up to the scan clock pins taken into
account. The shift and capture constraints time exactly these edges, and the
hand-off constraints carry them.

A load or unload takes as many cycles as the longest chain has flops. For
capture, ``scan_en`` falls, the five clocks pulse once in phase, and
``scan_en`` rises again before the unload. The shift simulation runs this
sequence on the final netlists, with ``scan_in`` changing 8 ns after each
``scan_clk_s0`` rise and the strobe at each ``scan_clk_top`` rise (netlist
checks, section Shift simulation).

In the test modes the tester applies and releases ``rst_n`` with every clock
stopped. For a capture-mode reset, the clocks are held low, ``scan_en`` falls,
``rst_n`` is pulsed, and ``scan_en`` rises again. The reset roots pass ``rst_n``
straight to every tree, so every flop whose reset comes from ``rst_n`` then
unloads 0. ``rst_n`` has 12.0 ns to reach every flop and no removal check, which
is why the clocks must stay stopped around its release.


Resets
======

``rst_n`` resets the core domain and the four slices. It is asserted
asynchronously, and its release passes a two-flop synchronizer in the west
column and then two registered stages to each slice and to the top core, each
slice's release on its own clock. ``ahb_hresetn`` resets the AHB domain
directly, with asynchronous assertion and release, and the master releases it
on an ``ahb_hclk`` edge. The two resets are independent, and either may be
applied alone at any time in ``func``.

After the release of ``rst_n`` every slice writes all 512 records, and its
``init_done`` rises on exactly the 1,023rd rising ``clk`` edge after the release
of the slice's own reset. STATUS.INIT_DONE reads 1 once every slice has raised
it. Until then, and until ``core_ready`` has passed its synchronizer into the
AHB domain, every AHB access completes with ERROR, so a successful read of
STATUS returns 0x000000F1.

.. list-table::
   :header-rows: 1

   * - Port
     - Core reset, until every ``init_done``
     - AHB reset
   * - ``descP_ready``
     - 0, and also while CTRL.INGRESS_EN is 0
     - unchanged
   * - ``exp_valid``
     - 0
     - unchanged
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - every transfer completes with ERROR, ``ahb_hresp`` 1 for two cycles and
       ``ahb_hreadyout`` 0 in the first
     - ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY; after the release, wait
       states until the side is ready
   * - slice ``seg_ready``
     - 0
     - unchanged
   * - slice ``init_done``
     - 0
     - unchanged

A core reset loses the descriptors and events in flight and returns CTRL,
TB_DIV and REC_SEL to their reset values. An AHB reset changes no register. The
outcome of each reset during an AHB access is given in the specification,
section Resets during an access.


Power
=====

Power is sign-off's figure at the typical corner from the activity of two
workloads: the top testbench's sustained minimum-frame run in ``func``, and a
random-fill shift through every chain at 20 ns in ``shift``. The drop is
sign-off's static analysis with the block's supply pins taken as ideal sources.
The specification allows 2% per rail at 1.25 times each workload's power, which
is 1.6% at the workload's own power, shared as 1.3% for the top (from the taps
to the slice pins and the top's cells) and 0.3% for a slice.

.. include:: integration/power.rst

The last column of the first table gives where the worst drop lies. The top's
drop grows from the north taps towards the south edge, because TopMetal2 runs
east to west and the current reaches the south only through the TopMetal1
straps in the channels and columns.

.. figure:: images/top_shift_drop.png
   :width: 100%

   Static drop of ``tfa_top`` in the shift workload, VDD above and VSS below,
   drawn by ``make integration-drop-map`` from sign-off's voltage reports of run
   record ``release_1_3_1``. The slices and the export SRAM are drawn as
   outlines, each reported at one node.

The chip grid must deliver the rail currents of the table at the taps at 1.2 V,
the supply that sign-off uses, with the shift workload the larger. Sign-off
takes the taps as ideal, so any drop of the chip grid up to the taps is outside
these figures, and the specification's 2% is shared between the two levels
alone. The current per tap is an even share of the rail current over the five
taps, an estimate, because the real share depends on the chip grid.


Spare cells
===========

Once the base layers of a release are made, a fix of the block must be a
metal-only ECO. Every cell stays where it is, fill included, and only the metal
and via layers change. The spare cells give such a fix its logic. The
specification, section Spare cells, gives their names, their counts by cell at
each level, their places and the distances that the floorplan and scan check
holds them to.

The slice's spares stand in groups on a grid over the logic column and in each
SRAM pin channel, and in segments of select rows among the forwarding and
classify registers of the record update loop. The top's spares stand in groups
along the middle of the north band and in the west and east columns. A fix of
the slice is made once in the slice's layout and so applies to all four
instances, and the top then takes the slice's new views. A fix of the top's own
logic uses the top's groups.

.. figure:: images/slice_spares.png
   :width: 100%

   Spare cells of the placed ``tfa_slice``: the groups and the segments of the
   select rows among the record-loop registers.

.. figure:: images/top_spares.png
   :width: 100%

   Spare cells of the placed ``tfa_top``: the groups of the north band and of
   the west and east columns.

Kinds of spare
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Kind
     - Cells
     - Use in a fix
   * - Gates
     - inverters, two-input NAND, NOR, AND, OR, XOR and XNOR gates, and
       AOI21 and OAI21 gates, in every group
     - a small change of logic near the group: a polarity, a gated term, a
       compare bit, a term added to an existing one
   * - Selects and buffers
     - ``sg13g2_mux2_2`` and ``sg13g2_buf_4``, in every group and in the
       slice's select rows
     - a select ahead of a register, a repair of a long or loaded net, the
       split of a full leaf
   * - Spare flops
     - ``sg13g2_sdfrbpq_1``, in every group
     - a new register bit
   * - Ties
     - ``sg13g2_tielo``, in every group and select-row segment
     - keep every free input of the spares at 0

The select rows are sized after the one fix that this block has needed so
far. Release 1.2's fix in the record update loop took 96 two-input selects, 15
gates for its term and about 113 buffers (design review, row TFA-R29). The
term's gates and the buffers that the rows do not hold come from the groups.

A fix needs new base layers when it needs more cells of a kind than the spares
within reach hold, or a change that no spare can make. A new record field, a
wider compare across the whole record and another memory width are such
changes.

Connecting a spare
------------------

A metal-only fix connects a spare as follows.

* A spare flop is connected at its data pin and its output only. Its data pin
  is taken off its tie net and connected to the fix's logic, and its output is
  connected to its loads. Its clock, reset and scan enable and its place in the
  chain of its phase are already wired, because the clock tree, the ``scan_en``
  tree and the chains were built with the spare flops as members. The
  ``scan_en`` tree fills its leaves to the library's fanout limit of 8 and is
  dont_touch, and the clock tree's leaves are clustered at 8, so a flop joined
  to either tree later would be a ninth load (design review, row TFA-R30).
  The flop's output already drives the next element of its chain, so the
  chains and the chain definitions stay as they are.
* A combinational spare has every input on a tie net and its output open. Each
  input that the fix uses is taken off its tie net and connected to its driver,
  and the output is connected to its load. The inputs that the fix does not use
  stay tied.
* The tie cells stay in place with the inputs that remain on them.

The combinational spares and the tie cells are dont_touch, so that no step of
the flow removes or resizes them. The ECO script must clear dont_touch on the
nets that it edits before it edits them, and on no others. The spare flops
carry no dont_touch, because the clock tree builder does not take a dont_touch
sink.

The chain definitions list every spare flop as an ordinary flop of its chain,
so the chain lengths and the tester's patterns include them.

Spare cell list
---------------

``make handoff`` writes ``tfa_LEVEL_spares.tsv`` beside the other views of the
level. It lists the level's own spare cells, so the top's list leaves out the
spares inside the slices, which the slice's list gives. A comment line names
the final DEF and the chain definitions that the list was read from, with
their SHA-256 sums. A line of column names follows, and then one line per spare
cell with the columns below, separated by tabs. A column that does not apply
to the cell holds ``-``.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - ``instance``
     - instance name, ``spare_<level>_<group>_<cell>``
   * - ``cell``
     - library cell
   * - ``x_um``, ``y_um``, ``orient``
     - placement point of the cell in the final DEF, in um, and its
       orientation
   * - ``group``
     - group (``g`` and two digits) or segment of the slice's select rows
       (``r`` and two digits)
   * - ``ties``
     - every input on a tie net, as ``pin=net``
   * - ``clock_net``, ``reset_net``
     - spare flops only: the nets on the clock and reset pins
   * - ``chain``, ``position``
     - spare flops only: chain number and position in shift order, as in the
       chain definitions


Earlier releases
================

Release 1.3.1 is a new layout of the top from release 1.3's RTL with the merge
node's mend, by which a lone slice's records leave one every eight cycles
(specification, section Merge chain and export buffer). The slice's layout is
release 1.3's, and its views are written again from the same final database.
The top's views are all new. Its pins, outline and floorplan are release 1.3's,
and it carries the same spare cells, placed again. The tester timing of section Shift and capture is
the one that release 1.3's shift and capture constraints already timed, and
the hand-off constraints now write its edges out.

Release 1.3 is a new layout of both levels from release 1.2's function. Its
outline, pins, floorplan, power grid, clock structure and scan architecture are
those of release 1.1, and it adds the spare cells. Every view is written
again, so an integrator replaces all of them.

An earlier release is rebuilt from its own commit. On a checkout of that
commit, ``make signoff`` rebuilds its layouts and its sign-off runs, and
``make handoff`` writes its views. The locked testbenches are now release
1.2's patched benches, which release 1.3 carries in ``tb/``. The benches of
releases 1.0 to 1.2.1 differ from them (releases 1.2 and 1.2.1 held their
bench changes as patches), so sign-off's lock check no longer passes on those
commits beside the present lock. Each of them was signed off against the lock
of its own time, in the run that its record names. On the current checkout,
``make handoff`` writes the views of release 1.3.1.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Run record
     - Layout
   * - 1.0
     - ``198059f``
     - ``release_1_0``
     - first layout of both levels
   * - 1.1
     - ``2267840``
     - ``release_1_1``
     - both levels again, the top without a south band and with the narrow
       merge chain and configuration path
   * - 1.2
     - ``3fa5b7d``
     - ``release_1_2``
     - ECO of release 1.1's routed slice, the top's layout of release 1.1
   * - 1.2.1
     - ``bf96260``
     - ``release_1_2_1``
     - release 1.2's layouts, with the top's frozen check
   * - 1.3
     - ``7153a4e``
     - ``release_1_3``
     - both levels again, with spare cells

Release 1.2
-----------

Release 1.2 changed one classification rule of the slice (specification,
section Data pass) as an ECO on release 1.1's routed slice. At its commit,
release 1.1's RTL, scripts and testbenches were kept, ``make signoff`` rebuilt
release 1.1's databases from them before it applied the ECO, and the RTL change,
the test changes and the record model's change were patches beside them. From
release 1.3 the RTL, the benches and the record model carry the four patches.

The slice ECO adds 224 cells and changes no other cell. A mux ahead of each of
the 96 register bits of the edge and the ranges selects the record as it came
into the merge stage while a one-byte data pass meets a zero window. Fifteen
gates form the term, 18 buffers carry its select, and a buffer beside each of
the 96 record registers feeds its mux. The new cells take free sites, and fill
is taken out only under them. Only the 455 nets whose pins changed are routed,
with every other wire held in place. Placement, pins, pin order, outline and
clock tree are those of release 1.1, as sign-off's frozen check of the slice's
ECO configuration shows. The top's layout is release 1.1's byte for byte. It
is timed and signed off again with the ECO'd slice's views, and its GDS takes
the ECO'd slice's GDS. In release 1.2.1, sign-off's frozen check of the top's
ECO configuration compared the top with release 1.1's final top database and
found no cell added, removed, resized or moved and no net rerouted.

At release 1.2's commit, ``make handoff`` wrote release 1.2's views, each
level's SPEF from the ECO configuration's whole sign-off run
(``build/signoff/tfa_LEVEL_eco``). An integrator who takes release 1.2 after
release 1.1 replaces the views that the table marks as changed. Release 1.2.1
hands off the same views as release 1.2, but for the commit named in the
constraints' header.

The table of views compares each hand-off view with release 1.1's. In release
1.2.1 the top's netlist and DEF were also compared byte for byte with release
1.1's, by a comparison that fails on a DEF with one component moved (run record
``release_1_2_1``).

.. list-table:: Release 1.2 views against release 1.1 (SHA-256 of the release 1.2 hand-off and of a rebuild of release 1.1 from its frozen sources)
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - Layout (GDS)
     - changed
     - changed, since it holds the slice's
   * - Abstract (LEF)
     - as release 1.1, ``a8ec4fecb804c4ef13b315429b1dd343dd0f13a68f98f332ec9df8c26ebf9add``
     - as release 1.1, ``b8cd4966f43389dd4f220a6efdef0c668d6c4668fe92b1522d5b336cd00f276e``
   * - Timing (Liberty)
     - changed
     - changed, through the slice's arcs
   * - Netlist
     - changed
     - as release 1.1, ``831f346166df2db5daa6cab6942a50ad7e0fb928ac27274165fdbb5430d323a1``
   * - Parasitics (SPEF)
     - changed
     - taken again from the ECO configuration's run
   * - Constraints (SDC)
     - changed: the clock reference register and the commit named in the header
     - changed: the commit named in the header
   * - Database (ODB, DEF)
     - changed
     - DEF as release 1.1, ``2b67a96c8678b870c6f6600ea1a83fb8f6ce64bdc4442762eb1dc56721fe26f3``
   * - Chain definitions
     - not compared with release 1.1's
     - not compared with release 1.1's

The slice's pins, outline and chain order do not change, and the top's outline,
pins, placement and wiring are release 1.1's.

The slice's port arcs change because the new wires add coupling to held
neighbours, on the clock trunks too, and its mean clock arrival moves by about
9 ps. Release 1.2's run compared every port arc of the three Liberty views at a
slew of 0.1 ns and a load of 0.02 pF. Both views have the same 1,926 arcs at
each corner.

.. list-table:: Slice port arcs, release 1.1 against release 1.2 (build of the release 1.2 run, run record ``release_1_2``)
   :header-rows: 1

   * - Corner
     - Arcs
     - Arcs in groups that move 5 ps or less
     - Largest increase
     - Largest decrease
   * - slow
     - 1,926
     - 1,198
     - +63.1 ps, ``seg_first`` setup
     - -29.7 ps, ``scan_in`` setup
   * - typ
     - 1,926
     - 1,273
     - +78.0 ps, ``clk`` minimum period
     - -16.9 ps, ``scan_in`` setup
   * - fast
     - 1,926
     - 1,723
     - +43.1 ps, ``clk`` minimum period
     - -9.9 ps, ``scan_in`` setup

A group is one port (a bus counts once) and one kind of arc. The minimum period
follows the slice's worst internal path at each corner, which the patch's muxes
and the new wires' coupling lengthen.


Not checked and estimates
=========================

The following were not checked, or rest on estimates.

* Power, drop and the typical-corner insertion delays rest on the kit's typical
  SRAM views, and are estimates.
* The top's shift power and drop count each slice at the power of the slice's
  own shift run, not from the slice's cells in the top's run, and are estimates.
* The drop is static, with ideal taps. No dynamic drop and no limit on
  electromigration were checked.
* Power is taken from activity of a simulation without cell delays, so glitch
  power is left out.
* The shift simulation ran without cell delays.
* The insertion tables leave out SRAMs, clock gates and lockup latches.
* Nothing was checked with a chip netlist, a chip grid or a chip clock tree.
* Release 1.0 was handed off with the router's own extraction, which read
  less delay than sign-off's. Its hand-off constraints name the reference
  registers that were picked on the router's extraction.
* No metal-only fix has been made with the spare cells of release 1.3. Their
  reach rests on the distances that the floorplan and scan check holds.
* The views were timed with the Liberty files of the flow's copy of the kit,
  as the layout and sign-off use them. The kit's own ``libs.ref`` Liberty files
  are a later revision and give different delays.
