==============
Netlist checks
==============

The scan chains, the timing across the hierarchy and the targets that sign-off
does not measure are checked by the project's own scripts. They read the
databases, netlists and parasitics that the layout flow writes, so they run
unchanged on the placed layouts and on the final ones. The final layout is read
through its hand-off views, the files that the integrator receives. ``make
test-scripts`` runs all of them, and ``make test-scripts-selftest`` shows each
one failing on a bad input. Results are written to ``build/test_scripts/``, and
the chain definitions to ``build/handoff/``.

The spare cells of release 1.3 (specification, section Spare cells) are
recognized by their instance names, ``spare_slice_*`` and ``spare_top_*``. A
spare flop is read as the scanned, clocked register that it is.


Inputs
======

Every input is a make variable, so other files can be named on the command
line. A missing input fails the check. With ``TEST_STAGE=final`` the defaults
name the hand-off tree of ``make handoff`` instead of the layout's own files.

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
     - Default with ``TEST_STAGE=final``
     - Use
   * - ``TEST_STAGE``
     - ``7_place_detail``
     -
     - layout stage whose files the defaults below name
   * - ``TEST_DB_slice``, ``TEST_DB_top``
     - ``build/pnr/LEVEL/TEST_STAGE.odb``
     - ``build/handoff/LEVEL/DESIGN.odb``
     - chains, hold-buffer share, outline, estimated parasitics
   * - ``TEST_NETLIST_slice``, ``TEST_NETLIST_top``
     - ``build/pnr/LEVEL/TEST_STAGE.v``
     - ``build/handoff/LEVEL/DESIGN.v``
     - simulations and flat timing
   * - ``TEST_SPEF_slice``, ``TEST_SPEF_top``
     - estimate from the placement of each database
     - ``build/handoff/LEVEL/spef/DESIGN_CORNER.spef``
     - flat timing, one file for each corner (``CORNER`` stands for ``slow``, ``typ`` and ``fast``)
   * - ``TEST_SDC_top``
     - ``sdc/tfa_top_MODE.sdc``
     - ``build/handoff/top/sdc/tfa_top_MODE.sdc``
     - flat timing, one file for each mode (``MODE`` stands for ``func``, ``shift`` and ``capture``)
   * - ``TEST_SLICE_VIEW``
     - ``build/pnr/slice/views/tfa_slice_slow.lib``
     - ``build/handoff/slice/lib/tfa_slice_slow.lib``
     - the slice pins that the top's chain extraction reads
   * - ``TEST_CLOCKS``
     - ``ideal``
     - ``propagated``
     - clocks of the flat timing
   * - ``TEST_SEED``
     - 1
     - 1
     - random data of the simulations
   * - ``SHIFT_SPARE_FLOPS``
     - 212
     - 212
     - spare flops that the top's chains must hold, 28 in each of the four
       slices and 100 at the top

For the final layout, after ``make handoff``::

  make test-scripts TEST_STAGE=final


Chain definitions
=================

``make scan-chains`` walks every chain of the stitched database back from its
``scan_out`` port to its ``scan_in`` port, through buffers and inverters, and
writes one plain table per level (``build/handoff/slice/chains.txt`` and
``build/handoff/top/chains.txt``). A top chain passes the four slices west to
east and then the top's own flops, and each slice segment is expanded from the
slice table. Lines starting with ``#`` are comments. Each other line holds one
element of a chain.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - chain
     - chain number, equal to the index of its ``scan_in`` and ``scan_out`` ports
   * - position
     - 0 for ``scan_in``, then every flop and latch in shift order, then ``scan_out``
   * - kind
     - ``in``, ``flop``, ``latch`` or ``out``
   * - name
     - instance path, with ``/`` at a slice boundary
   * - clock
     - scan clock port in shift mode, from the shift constraints
   * - rise_ns
     - rising edge of that clock in the shift period
   * - domain
     - clock domain, named after its clock mux (``core``, ``ahb``, ``slice0`` to ``slice3``), or the
       slice's ``clk`` port in the slice table
   * - reset
     - reset source in test mode: ``rst_n``, ``ahb_hresetn`` or ``none``
   * - inverted
     - 1 when the data reaching the element is inverted from ``scan_in``

Spare flops are ordinary ``flop`` elements of their chains. The log gives the
flops of every chain, how many of them are spare and its lockup latches, and
then the level's total of spare flops. A spare flop is recognized by the last
part of its name, so the top's chains count the spare flops inside the slices
as well as the top's own.

The script fails when a chain does not reach its own scan input, when a
register is in no chain or in two, when an element has no scan clock, or when
the top's order differs from the one above. The failure for registers in no
chain says how many of them are spare. The script does not judge the phases.
That is left to the shift simulation, which reads the same file.


Shift simulation
================

``make scan-shift`` simulates the top's netlist with four copies of the slice
netlist, four-state from unknown register values, with the kit's cell models
and without their delays. ``test_mode`` and ``scan_en`` are 1. A shift cycle
lasts 20 ns, in which ``scan_clk_s0`` to ``scan_clk_s3`` and ``scan_clk_top``
rise 4 ns apart from 0 ns, each high for 10 ns. The bench follows the tester of
the integration manual (section Shift and capture). It changes ``scan_in`` 8 ns
after each ``scan_clk_s0`` rise, the latest point that the constraints allow, and
strobes ``scan_out`` at each ``scan_clk_top`` rise, reading the value before that
edge, which is the bit that the previous rise launched.

Before it shifts, the bench compares its tester with the windows that the top's
hand-off shift constraints time. ``scripts/tester_window.tcl`` evaluates those
constraints and gives, for ``scan_in`` and ``scan_out``, the clock, its rise and
the smallest and largest delay, and the bench takes them as plusargs and does not
start without them. ``scan_in`` must change within the input delays after its
clock's rise, and the strobe must lie between the period less the largest output
delay and the period less the smallest after the launch, 12 to 20 ns. A tester
outside either window, or windows that count from other clocks than the bench's,
is a structure fault.

The bench first checks the chain table. It takes the number of spare flops
that the table must hold as ``+spare_flops=N`` and does not start without it.
``make scan-shift`` gives it ``SHIFT_SPARE_FLOPS``. The spare flops of each
chain are counted by the last part of their names and listed in the structure
table, and a total other than ``N`` is a structure fault, which fails the run.
The chains must be balanced within 10% of the longest. A hop from a flop on
one phase to a flop that captures later in the same shift cycle needs exactly
one lockup latch on the launching phase, and may span at most 8 ns. A hop to a phase that captures in the next cycle needs
no latch.

It then shifts one continuous stream into all 16 chains and compares every bit
that leaves ``scan_out`` with the bit that entered the chain as many cycles
earlier as the chain has flops. A lost or an extra bit at any crossing
therefore fails, and a failing chain is matched against other lengths to name
the length it behaves as. The stream is random data twice the longest chain,
then a flush of zeros, ones and alternating bits, each as long as the longest
chain. The capture-mode reset follows a load of ones. ``scan_en`` is lowered
with the clocks held low, ``rst_n`` is pulsed, ``scan_en`` is raised again, and
random data unloads the chains. Every flop whose reset comes from ``rst_n``
must then unload 0, and every other flop its 1. No capture pulse is given
during the reset, so the functional data path is not exercised.


Four-state runs
===============

``make xprop`` runs the slice netlist alone and the top's flat netlist in func
mode, four-state from unknown register values. Two cycles before reset must
show an unknown control output, which proves the start state. Reset is held
for 8 cycles and released. From then on, every control output is sampled once
per cycle of its clock and must be known: ``seg_ready``, ``evt_valid``,
``cfg_ack`` and ``init_done`` of the slice, ``desc0_ready`` to ``desc3_ready``,
``exp_valid``, ``ahb_hreadyout`` and ``ahb_hresp`` of the top. After the record
clearing, a short load follows: 40 segments and 4 configuration reads at the
slice, 8 descriptors per port and two AHB reads (``ID`` must read
``0x54464101``) at the top. The data outputs are not checked here.


Hold-buffer share
=================

``make hold-share`` takes the area of the hold buffers of each level as a share
of its standard-cell area and fails above 10%. A hold buffer is recognized by
its instance name ``hold<N>``, which the timing repair gives every buffer and
delay cell it inserts for hold. Delay cells with other names, such as those
inserted for slew, are counted in the log but not in the share. Fill and decap
cells are left out of the cell area, and so are the macros.

The spare cells are not part of the design's logic, and they are counted
apart. The share is judged on the cell area without the spares, and the log
gives it both without and with them. The log also gives the spares' cell
count, their area and its share of all cell area, and the number of spare
flops among the level's registers, where a spare flop counts as a register
like any other. Spares are not counted as hold buffers. A cell named as a
hold buffer whose inputs are all tied or open and whose output drives nothing
is a spare under another name, and such a cell fails the check. The check also
fails when the slice has no cell named ``spare_slice_*``, or the top none named
``spare_top_*``.


Flat timing
===========

``make flat-timing`` reads the top netlist and the slice netlist, links them
with the slice hierarchy kept, reads the top's parasitics and the slice's for
each of the four instances, and times each mode with the top's constraints at
the slow, typical and fast corners. On the final layout all of these are the
hand-off files, the constraints included, so the port budgets count from the
reference pins written in them, and the parasitics are sign-off's. Before that the project's own constraints are
read. Every worst setup and hold slack must be 0 or more. The report names the
netlists, parasitics and constraints that it timed.

Insertion delay is taken at every rising-edge flop, midway between its early
and late clock arrival, so the derates do not count. SRAMs and clock gates are
left out. In func the mean of each slice's flops must lie within 0.25 ns of the
mean of the top core's flops on ``clk``. In shift every flop of the five phases
must lie within one 0.8 ns window. Both are judged at every corner. With ideal
clocks the slacks are ideal, and the insertion is still taken from the clock
network as it stands. Before the clock tree that is an unbuffered net, so the
insertion checks fail until the layout has a tree.


Link budgets
============

``make link-budget`` times the top's side of every functional slice link in a
plain OpenSTA session on the top netlist with the slice's timing view, the top's
slow-corner parasitics and its func constraints. The slice's constraints leave
the top 30% of the period on each link (2.61 ns), of which 0.25 ns is the
insertion allowed between the levels (specification, section Slice port
budgets), so the top's side must take at most 2.36 ns. For each slice and each
port of its links the script reports the worst path through the port's pins. From
a slice output the top's side runs from the pin to the top register's data pin
and includes its setup time. Into a slice input it runs from the launching
register's clock pin to the slice pin. A port with no timed path fails the
check, as does one over the bound. The report names the netlist, parasitics and
constraints that it timed.

The layout flow holds the same bound during setup repair, as constraints of its
own from every slice output and into ``rst_n`` and ``evt_ready``
(``flow/settings/place.tcl``). A bound from a slice output cuts every other
path through the pin, hold paths among them, so the flow removes these bounds
again before hold repair, and sign-off never reads them.


Outline
=======

``make outline`` derives the outline that the utilization targets give from the
placed cell area. The slice keeps the core height that its SRAM column sets,
and its width follows from the cell area at 52% plus the blocked column with
its halo. The top's four regions are sized at 55% as the floorplan sizes them,
around a slice row of four slices of that outline with their channels. The
table (``build/test_scripts/outline.txt``) gives the core and die of both
levels and the size of each region.


Band cuts
=========

``make band-cuts`` counts the nets that cross the top's north band, and its
south band where the floorplan has one (release 1.0), at vertical cuts, every
100 um and over each slice and channel, on the placed top and on its global
route (``make groute-top`` first). It is a measurement, not a check, and is not
part of ``make test-scripts``. A net crosses where one of its global route
guides on a horizontal layer spans the cut within the band, or on the placed top
where its pin box spans the cut and a pin lies in the band. Nets are counted by
kind (merge chain, configuration requests and answers, slice wires, scan, trunks
and other) after tracing through the buffers that the flow inserted. Beside them
stand the band's Metal3 and Metal5 tracks after the router's adjustments, less
those that power wires and macros take at the cut, and the router's own gcell
capacity and usage where the database holds them. The tables are
``build/test_scripts/band_cuts/placed.txt`` and ``routed.txt``, and each ends
with the worst cut of each band.
Run record
``band_cuts_release_1_0`` gives release 1.0's figures, and run record
``top_outline_1_1`` those of the outlines tried for release 1.1.


Floorplan and scan check
========================

``make check-floorplan`` checks each placed level
(``build/pnr/LEVEL/7_place_detail.odb``) against the floorplan settings in
``flow/settings/``, the routing limits of sign-off
(``signoff/tfa_LEVEL.limits.toml``) and the specification. Its items cover the
outline, the routing and pin layers, the macro halos and places, the pins by
edge, the utilization of each region, the scan flops, the scan enables, the
chains and their balance, and the spare cells. Each item prints one line that
starts with ``PASS`` or ``FAIL`` and the item's name, and the log is
``build/pnr/floorplan_check/LEVEL.log``. The check is not part of ``make
test-scripts``. It reads the router's database in a session of the router,
because the DEF carries no dont_touch marks and OpenROAD cannot read the
router's database.

The ``scan_flops`` and ``scan_chains`` items count spare flops as scan flops
and say how many of the flops are spare and how many of those are chained. The
spare items are the following.

.. list-table::
   :header-rows: 1

   * - Item
     - Passes when
   * - ``spare_counts``
     - the level's spares match the counts by cell of the specification, and
       every cell named ``spare_*`` has the form
       ``spare_<level>_<group>_<kind><n>``. Spare flops are counted by function as ``sg13g2_sdfrbpq_1``, because the
       timing repair may size one up.
   * - ``spare_groups``
     - spares stand in every planned group and select-row segment and in no
       other (``g00`` to ``g13`` and ``r00`` to ``r15`` at the slice, ``g00`` to
       ``g49`` at the top)
   * - ``spare_ties``
     - every input of a combinational spare and the data pin of every spare flop
       is on a net driven by a ``sg13g2_tielo`` of the spare's own group, and every
       tie drives a load
   * - ``spare_flops``
     - the clock, reset, scan enable and scan data pins of every spare flop are
       connected, none of them to a tie, and its output drives a load, so that
       it is clocked, reset and chained
   * - ``spare_dont_touch``
     - dont_touch is set on every combinational spare and tie, and clear on every
       spare flop
   * - ``spare_group_reach``
     - every other standard cell lies within the bound of the nearest group's
       centre, the mean of its cells' centres
   * - ``spare_select_reach``
     - at the slice, the check finds the 384 record-loop registers, and each lies
       within the bound of the nearest spare ``sg13g2_mux2_2``

Distances are measured between cell centres. The bounds are those of the
specification, section Spare cells. The farthest cells on the placed levels of
the release 1.3 build lay within them.

.. list-table::
   :header-rows: 1

   * - Level
     - Distance
     - Bound
     - Farthest on the placed level
   * - slice
     - standard cell to the nearest group centre
     - 330 um
     - 313.9 um
   * - slice
     - record-loop register to the nearest select spare
     - 150 um
     - 116.2 um
   * - top
     - standard cell to the nearest group centre
     - 250 um
     - 243.8 um

The layout flow's stage check (``make place-check-slice`` and ``make
place-check-top``) reads the placed database with the slow libraries and the
level's constraints. Besides its checks of the constraints, endpoints, macros
and supplies, it requires a clock from the constraints at the ``CLK`` pin of
every spare flop, and its ``RESET_B``, ``SCE`` and ``SCD`` pins on nets that no
tie drives. It fails when the level has no spare flop. Its findings are written
to ``build/pnr/LEVEL/reports/7_place_detail_checks.txt``.


Hand-off views
==============

``make handoff`` writes the views of each level into ``build/handoff/LEVEL/``
(``DESIGN`` is ``tfa_slice`` or ``tfa_top``). ``MANIFEST.sha256`` holds the
SHA-256 sum of every other file in the tree. The top's hand-off runs the slice's
first, because the top's chain table expands the slice's.

The parasitics are sign-off's. Each level is handed off after its whole
sign-off run, and ``scripts/signoff_parasitics.py`` copies the run's SPEF of
each corner (``parasitics/slow_1p08V_125C.spef`` becomes
``spef/DESIGN_slow.spef``, and so on). It fails when the run has no
``report.json``, when the run was not whole or its parasitics check did not
pass, and when the sums that the report gives for the final DEF and GDS differ
from those of the files built. It writes the run folder, the verdict line
(rebuilt from ``report.json``), the layout's sums and each SPEF's source into
``signoff_run.txt``, whose lines also head the manifest as comments.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``DESIGN.gds``
     - layout merged with the cells and SRAMs
   * - ``DESIGN.odb``, ``DESIGN.def``
     - final routed database and its DEF
   * - ``DESIGN.v``
     - final netlist
   * - ``DESIGN.lef``
     - abstract of the level
   * - ``lib/DESIGN_CORNER.lib``
     - timing view at the slow, typ and fast corners
   * - ``spef/DESIGN_CORNER.spef``
     - sign-off's parasitics at each corner
   * - ``signoff_run.txt``
     - the sign-off run that the parasitics come from
   * - ``sdc/DESIGN_MODE.sdc``
     - constraints of ``func``, ``shift`` and ``capture``
   * - ``chains.txt``
     - chain definitions, written from ``DESIGN.odb`` as described above
   * - ``DESIGN_spares.tsv``
     - spare cell list, written from the final DEF and ``chains.txt``
       (integration manual, section Spare cell list)

The project's constraints place the port budgets at the mean clock arrival
through a helper of the sign-off installation, which an integrator does not
have. The hand-off constraints are the same constraints written out as plain
SDC by ``flow/handoff_sdc.tcl``. It reads the final database with the slow, typ
and fast parasitics loaded together, and for every clock that a budget refers
to it picks the rising-edge register whose propagated arrival lies nearest the
mean at every corner at once. Macros and clock gates are left out. That
register's clock pin is written as ``-reference_pin`` of every input and output
delay, and a comment beside it gives the register count, the mean at each
corner, the pin's offset from it, the database and the commit. The files read
in a plain session of OpenSTA or of the router, with no file of their own
sourced. Variables and expressions are resolved, and the written reason of
every exception is kept.

The driving cell, the output load and the 5% derates are kept, for timing a
level on its own from its netlist and parasitics, and a comment says so. The
Liberty views are written without them (``flow/abstract.tcl``), so a parent
that times the level through its views applies its own drivers and derates
once. Each corner's view is written in a router session of its own with only
that corner's libraries and parasitics. A clock-to-output arc shows it. At
``evt_valid`` of the slice, with no slew on ``clk`` and 7 fF of load, the rise
takes 2.554 ns in ``tfa_slice_slow.lib``, 1.573 ns in ``tfa_slice_typ.lib``
and 1.030 ns in ``tfa_slice_fast.lib``.

``make handoff-check`` reads every level and mode in OpenSTA's ``sta``: the
flow platform's copy of the kit's cell and SRAM views (the copy that the layout
and sign-off use), the slice's hand-off views for the top, the hand-off netlist,
the parasitics of each corner and the hand-off constraints. It fails on any
warning or error, such as a constraint that matches nothing, and on a run that
does not finish. It writes the worst path of every endpoint that starts or ends
at a port to ``build/test_scripts/handoff/LEVEL_MODE.tsv`` and lists the worst
of each port family.

The port slack of the hand-off constraints was compared with sign-off's, path
by path, on every endpoint whose worst path starts or ends at a port. Up to
release 1.0 the hand-off carried the router's extraction, so the comparison
was run once with sign-off's parasitics and netlist and once with the
router's. The slice was compared with the sign-off run ``rtl_freeze_signoff``,
whose slice layout is also that of release 1.0. The top was compared with a
sign-off run of the timing checks alone (``--only slack``) on the frozen
design's top layout, which gave the same worst setup (+0.436 ns) and hold
(+0.022 ns) slack as that record. This comparison against sign-off's own port
slack was not repeated on the top layout of release 1.0.

.. list-table::
   :header-rows: 1

   * - Level
     - Parasitics
     - Port paths compared
     - Largest difference
     - Mean difference
   * - slice
     - sign-off's
     - 26,198 in three modes
     - 2.8 ps
     - 2.3 ps
   * - slice
     - the router's extraction
     - 26,191 in three modes
     - 270 ps (capture), 77 ps (func)
     - 8.5 ps (func)
   * - top
     - sign-off's
     - 69,646 in three modes
     - 37 ps
     - 21 ps
   * - top
     - the router's extraction
     - 69,640 in three modes
     - 698 ps (capture), 177 ps (func)
     - 27 ps (func)

With sign-off's parasitics the slice matches within 2.8 ps, which is the
difference between the one reference pin of the hand-off and the pin that
sign-off picks at each corner alone. At the top the residual reaches 37 ps.
Sign-off's extraction puts the mean ``clk`` arrival 0.17 ns later (4.055 ns at
the slow corner against 3.888 ns), so the register nearest the mean with the
router's parasitics is no longer the nearest with sign-off's. The larger
differences with the router's parasitics came from the extraction itself. The
largest lay on the ``scan_en`` trunk of the top, where they gave up to 0.70 ns
more setup slack in capture at the slow corner than sign-off's. The hand-off now
carries sign-off's SPEF, and the flow's own extraction gives the same SPEF
(section Parasitics correlation).


Parasitics correlation
======================

``make parasitics-correlation`` times each level's final netlists with its
hand-off constraints twice in one router session for each corner, first on the
flow's SPEF (``build/pnr/LEVEL/spef/``) and then on sign-off's (the level's
whole sign-off run), with one scene for each mode. The top is linked with the
slice hierarchy kept and each instance annotated with the slice's SPEF of the
same source. The same constraints serve both, so a difference comes from the
parasitics alone. ``CORR_FLOW_SPEF`` and ``CORR_SIGNOFF_SPEF`` name other
files.

The table (``build/correlation/table.txt``) gives, for each level and corner,
the mean ``clk`` insertion of the top core and each slice's offset from it (the
slice's own mean at the slice), the earliest and latest register of each shift
phase, the latest arrival and the setup slack of the worst capture path from
``scan_en``, and the worst setup and hold slack of each mode. Every endpoint
whose worst path starts or ends at a port is matched by its start and end, and
the largest difference of each mode must be 37 ps or less, the top's residual
above. A port path that has no match, a corner without its table or a failed
session fails the run. The other rows carry no limit.

Self-tests
==========

Each check must fail on every fault planted for it, and for that fault's
reason. ``make test-scripts-selftest`` runs the self-tests of the netlist checks
and of the spare cell list. The floorplan and scan check
(``make check-floorplan-selftest``) and the stage check (``make
place-check-selftest``) run on the placed slice, with each fault planted in a
copy of its database, settings or constraints, and the floorplan and scan
check must fail on the named item. ``make signoff`` runs every self-test of the
table after the checks themselves.

.. list-table::
   :header-rows: 1

   * - Target
     - Bad input
     - Expected failure
   * - ``scan-chains-selftest``
     - slice database whose first flop of chain 7 takes ``scan_in[3]``
     - chain 7 ends at ``scan_in[3]``
   * - ``scan-chains-selftest``
     - slice database with one spare flop taken off its chain, its successor on
       its scan data and its own scan data on the tie of its data pin
     - ``1 registers are in no chain (1 spare)``
   * - ``scan-shift-selftest``
     - slice netlist with the lockup latch of chain 5 replaced by a buffer
     - chain 5 unloads as a chain four flops shorter
   * - ``scan-shift-selftest``
     - top chain table without one spare flop that lies between two flops of its
       chain and clock
     - that chain's unload matches a chain one flop longer than its table
   * - ``scan-shift-selftest``
     - a tester that changes ``scan_in`` and strobes ``scan_out`` 2 ns before
       each ``scan_clk_s0`` rise (``+drive_after_s0=18 +strobe_after_launch=2``)
     - ``scan_in`` changes 18.0 ns after ``scan_clk_s0``, outside the 0.0 to
       8.0 ns that the constraints time
   * - ``scan-shift-selftest``
     - the top's hand-off shift constraints without the smallest input delay on
       ``scan_in``
     - ``tester_window.tcl`` finds no min input delay on ``scan_in``
   * - ``link-budget-selftest``
     - the top's slow-corner parasitics at twenty times their capacitance
     - slice 2's ``evt_valid`` over the top's share
   * - ``xprop-selftest``
     - slice netlist with the reset of the flop behind ``init_done`` tied off
     - ``init_done`` unknown after reset
   * - ``hold-share-selftest``
     - slice database repaired for 2 ns of hold margin
     - hold buffers above 10%
   * - ``hold-share-selftest``
     - slice database with a spare buffer renamed as the next hold buffer
     - ``1 hold buffers are tied off and drive nothing``
   * - ``flat-timing-selftest``
     - slice parasitics at 20 times their capacitance
     - setup in func at the slow corner
   * - ``outline-selftest``
     - slice database given as the top's
     - four slices and the export buffer not found
   * - ``band-cuts-selftest``
     - placed top without its bands' regions
     - no band is found
   * - ``handoff-check-selftest``
     - slice hand-off constraints with a false path from a port the slice lacks
     - the plain timing session warns that the port is not found
   * - ``handoff-spef-selftest``
     - a copy of the slice's sign-off run whose report gives another final
       DEF, and a run folder without a report
     - made from another DEF, and the report cannot be read
   * - ``parasitics-correlation-selftest``
     - the slice's flow parasitics at 1.5 times their capacitance
     - port paths in func differ by more than 37 ps
   * - ``spare-list-selftest``
     - the slice's chain definitions without their first spare flop, and a chain
       file that does not exist
     - ``spare flop spare_slice_... is in no chain``, and the missing file cannot
       be read
   * - ``check-floorplan-selftest``
     - slice settings with TopMetal1 as the highest routing layer, slice outline
       with a die 999.84 um wide, and placed slice with one scan flop turned back
       into its plain flop
     - ``routing_layers``, ``outline`` and ``scan_flops`` respectively
   * - ``check-floorplan-selftest``
     - placed slice with one spare flop taken off its chain, as in
       ``scan-chains-selftest``
     - ``spare_flops``, the flop's output drives nothing and its scan data is on a
       tie
   * - ``check-floorplan-selftest``
     - placed slice with input ``B`` of its first spare ``sg13g2_nand2_2`` left
       open
     - ``spare_ties``, the input is open
   * - ``check-floorplan-selftest``
     - placed slice without spare group ``g05``, its cells and ties deleted and
       the chain joined past its flops
     - ``spare_groups``, ``g05`` is missing
   * - ``place-check-selftest``
     - slice constraints with a false path from a port that does not exist, and
       slice constraints without the output delays of ``link_outputs``
     - a constraint that matches nothing, and a timing setup warning
   * - ``place-check-selftest``
     - placed slice with the ``CLK`` pin of its first spare flop left open
     - ``spare flop ... has no clock at CLK``


Results on the final layouts
============================

These are the results of ``make test-scripts TEST_STAGE=final`` within ``make signoff`` of release
1.1 (run record ``release_1_1``), on the hand-off views of both levels with propagated clocks and
sign-off's parasitics of each corner.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Chain definitions
     - written; slice chains of 181 to 182 flops, top chains of 1,212 to 1,220 flops, 4 lockup
       latches each
   * - Shift simulation
     - 16 of 16 chains pass every pattern (random, zeros, ones, alternating) and the capture-mode
       reset, 9,760 shifts, no structure fault
   * - Four-state runs
     - pass at both levels; ``init_done`` rises 1,023 cycles after reset
   * - Hold-buffer share
     - slice 4.11% (1,072 cells), top 4.65% (2,645 cells)
   * - Flat timing
     - met in every mode and corner; worst setup +0.524 ns (func, slow), worst hold +0.081 ns
       (fast), setup in capture +3.101 ns (slow); the five shift phases within 0.612 ns at slow,
       0.456 ns at typ and 0.370 ns at fast; the slices' mean insertion from -0.090 to +0.118 ns
       of the top core's
   * - Outline
     - slice at 51.8%; the top's regions at 55.6% (north band), 55.8% (west column) and 56.7%
       (east column), its logic as a whole at 55.7%; at 52% and 55% the outline comes out at
       1,328.64 x 956.34 um (slice) and 5,771.04 x 1,194.48 um (top), within 0.1% of the outline
       in ``flow/settings/outline.txt``

Release 1.0 gave, on its hand-off views with sign-off's SPEF in place of the router's (run record
``parasitics_correlation``), worst setup +0.651 ns, hold +0.063 ns, capture +2.557 ns, the phases
within 0.774, 0.551 and 0.412 ns and the slices from -0.076 to +0.166 ns. On the router's
extraction, with which it was handed off, the flat timing had given +0.646 ns, +0.093 ns,
+3.011 ns, 0.563, 0.393 and 0.294 ns and -0.050 to +0.066 ns.

The frozen design's results (run record ``rtl_freeze_signoff``) were read from the build files
before the hand-off views existed: worst setup +0.494 ns, hold +0.079 ns, capture +2.617 ns, the
phases within 0.495, 0.309 and 0.234 ns. The flat timing was run again on that layout's hand-off
views (commit ``f46509c``) and gave the same figures.

Each slice's two reset-stage flops lie on the link into that slice, between the previous slice's
lockup latch and the slice's ``scan_in``, where they share its phase.

The shift simulation runs without cell delays; no shift simulation with delays was run.

No run of these checks on the final layouts of release 1.3 is recorded, so the
spare counts of the chain definitions, the shift simulation and the hold-buffer
share have no results here. The spare figures of section Floorplan and scan
check come from the placed levels of the release 1.3 build.
