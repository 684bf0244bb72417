Release 1.3.1
=============

Release 1.3.1 is commit ``908b9b6``. It mends the top's merge node, so that a lone slice's records
leave it one every eight cycles, and gives the scan ports one tester timing that the constraints,
the integration manual and the shift simulation share. The top was laid out again from the mended
RTL with release 1.3's outline, pins, floorplan and spare plan. The slice's RTL, constraints and
layout are release 1.3's, and its final DEF is the same file (``c1236c92...``).

The merge node
--------------

On release 1.3's RTL the top bench's new run ``workload_one_slice`` (every flow in one slice, two
events a segment, 1.488 M segments/s a port) failed in the simulator::

    workload one slice: slice 1, 963 descriptors over 164.9 us, worst wait behind the schedule 358 cycles
    workload one slice: 5.8396 M segments/s accepted
    ERROR: tb/top/tfa_top_bench_pkg.sv:17: workload one slice: a descriptor waited 358 cycles behind its schedule

The node raised ``evt_ready`` a cycle after the last beat of its slice's record and registered
``evt_valid`` before it chose, so it looked at the slice's next record two cycles after the last
beat, one record every ten cycles. The first mend chose on ``evt_valid`` itself. It passed the
bench, but after layout the path from the slice's ``evt_valid`` pin to the node's registers took
3.86 ns with its setup time, against the top's 2.36 ns share of the link (30% of the period less
the 0.25 ns insertion allowance), because the pin then selected the chain's data and the credit
count. A second version formed both outcomes from registers and let ``evt_valid`` select one;
synthesis folded it back and the top's side grew to 4.99 ns. The version released keeps the turn on
a registered copy of ``evt_valid`` and lets the pin start a record only when nothing from upstream
waits, with ``evt_ready`` from the node's registers in the cycle of the last beat. Its top's side was
2.90 ns on slice 1 without further help from the flow.

To keep every link within the share, the layout flow now bounds the paths from the slice outputs and
into ``rst_n`` and ``evt_ready`` while it repairs setup, and lifts the bounds before hold repair,
since a bound from a slice output cuts the hold paths through the pin. ``make link-budget`` measures
the top's side of every link on the hand-off views. Release 1.3's top, rebuilt from its commit,
already missed the share on ``init_done`` of slices 1 to 3 (3.81, 3.04 and 3.72 ns), which run
across the strip to the west column.

.. list-table::
   :header-rows: 1

   * - Layout (flow's extraction)
     - Longest top's side
     - Top worst setup
   * - Release 1.3, rebuilt
     - 3.81 ns, ``init_done`` of slice 1
     - +0.844 ns
   * - First mend, no bounds
     - 3.86 ns, ``evt_valid`` of slice 1
     - +0.587 ns
   * - Mend as released, no bounds
     - 3.11 ns, ``init_done`` of slice 2 (``evt_valid`` of slice 1 2.90 ns)
     - +0.419 ns
   * - Mend as released, with the bounds
     - 2.29 ns, ``init_done`` of slice 1
     - +0.414 ns

With the mend the bench's runs pass in the simulator and in Verilator, ``workload_one_slice`` at
5.95 M segments/s with no descriptor more than one cycle late, and ``saturation`` rises from 173 to
178 segments per 1000 cycles.

The tester timing
-----------------

The integration manual said that the tester drove ``scan_in`` and strobed ``scan_out`` at the start
of the shift cycle, 4 ns after ``scan_clk_top``'s edge, and the shift simulation strobed 2 ns before
``scan_clk_s0``. The constraints timed a strobe at the next ``scan_clk_top`` rise and a drive up to
8 ns after a ``scan_clk_s0`` rise. The constraints were kept, their comments now write the tester's
edges out, the manual states them, and the shift simulation drives ``scan_in`` 8 ns after each
``scan_clk_s0`` rise and strobes at each ``scan_clk_top`` rise. The simulation reads the windows from
the hand-off shift constraints (``scripts/tester_window.tcl``) and fails on a tester outside them;
the old tester fails both::

    FAIL tester: scan_in changes 18.0 ns after scan_clk_s0, outside the 0.0 to 8.0 ns that the shift constraints time
    FAIL tester: scan_out is strobed 2.0 ns after its launch, outside the 12.0 to 20.0 ns that the shift constraints time

Global route
------------

``make groute-top`` on a build whose placed top equals the release run's (``7_place_detail.def``
``7e945f65...``) gives::

    global route overflow: 7 tracks, by region: elsewhere 0 west_column 1 east_column 0 north_band 6

Each gcell is over by one track, and none holds a spare's net. The three gcells at the top of the
east column, where merge node 3 meets the export, are gone. The row of ``signoff/pending`` keeps
the figure.

The runs
--------

Both runs of ``make signoff SIGNOFF_ARGS=--record`` were made with ``THREADS=8`` on a clean
checkout, with the specification's locked limits beside it (``signoff lock``: ``LOCK PASS``) and an
empty build folder.

The first, on ``df383dc``, took 1 h 39 min. Every step passed but the floorplan and scan check of
the top::

    FAIL spare_group_reach: 26069 standard cells, the farthest u_regs.ingress_en$_DFFE_PN1P_ at 263.9 um from the centre of g00, at most 250 um

The west column's upper spare group had come to rest 57 um lower than in release 1.3 (y 552 against
609 um). Its sign-off runs passed at both levels: ``SIGNOFF PASS`` at ``tfa_slice`` (29 passed whole,
30 in ``--release``) and at ``tfa_top`` (30 passed whole, 31 in ``--release``), with the
top's setup at +0.414 ns and hold at +0.088 ns. Commit ``908b9b6`` places the columns' groups at 0.2
and 0.65 of the column's height in place of 0.2 and 0.6. The placed top then passes at 246.6 um,
with the farthest cell near the lower group.

The second, on ``908b9b6``, took 1 h 46 min (02:07 to 03:53), of which the top's whole run took about 1 h 10 min, 4,434 s of it the drc check. Every one of its 12 steps passed, the floorplan and scan check of the top at 246.6 um of 250. ``make handoff`` followed, then
``signoff run --release`` on ``signoff/tfa_slice.toml`` and on ``signoff/tfa_top.toml``.

Verdicts
--------

::

    first run, df383dc
    signoff-slice: SIGNOFF PASS tfa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    --release slice: SIGNOFF PASS tfa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    --release top: SIGNOFF PASS tfa_top: 31 passed; not applicable: frozen, rebuilt, faults
    FAIL floorplan-checks (spare_group_reach 263.9 um at the top)

    second run, 908b9b6
    signoff-slice: SIGNOFF PASS tfa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    0 steps failed
    --release slice: SIGNOFF PASS tfa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    --release top: SIGNOFF FAIL tfa_top (not signed off): 27 passed; failed: drc, lvs, levels, record
      fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: ...' at (5002.57, 803.16) in tfa_top and 16381 more
      fail tfa_slice: no run of its own has judged this GDS
      fail power_mw: 13.579, recorded as 42.312 (within 0.846)
    --release top, repeated alone: SIGNOFF PASS tfa_top: 31 passed; not applicable: frozen, rebuilt, faults

The top's release run of the second run failed because it was started at the same time as the
slice's release run, on the same build, where the first run had them one after the other. The
slice's run empties and rewrites ``build/signoff/tfa_slice``, which the top's ``levels`` check and
its power read, so the top found no judged slice run and counted the slices without their power
(13.6 mW against the whole run's 42.3). The DRC and LVS failures on Metal1 pins inside slice 3's
place were not traced.

The top's release run was then repeated alone on the same build, after the slice's release run had
finished and with no other run on the machine. It ran from a checkout of ``55f282a``, whose RTL,
benches, constraints, scripts and settings are those of ``908b9b6``. It differs in documents, in the
wording of a pending row and in ``runs/signoff.csv``, which holds the figures that the whole runs
of ``908b9b6`` recorded. A first attempt from a checkout of ``908b9b6`` itself was stopped after
its first checks, because that commit's ``runs/signoff.csv`` still holds release 1.3's figures, and
the ``record`` check would have compared the top's setup of +0.330 ns with release 1.3's +0.844.
The repeat passed all 31 checks in 15 minutes, on the final DEF and GDS that the hand-off manifest
names (``4712fd2e...``, ``7c5c619c...``)::

    PASS  lvs          11 of 11 items passed, 664 s
            note: black boxes, not checked inside: tfa_slice (passed in .../signoff/tfa_slice/report.json)
    PASS  drc          3 of 3 items passed, 732 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS tfa_top: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal the whole run's (setup +0.330 ns, hold +0.089 ns, power 42.3 mW). The extraction
of both release runs equals the hand-off's SPEF at every corner but for the date line.

After it, ``make integration-tables integration-drop-map INTEG_RUN=release_1_3_1
INTEG_COMMIT=908b9b6`` wrote the integration manual's seven tables and the drop map from this build,
with the release runs' reports in ``build/signoff/tfa_LEVEL`` and the shift-workload reports of
``make signoff``, and ``make integration-selftest`` failed its stale report and its missing voltage
report as it must. The tables they replace were release 1.1's (commit ``2267840``), not release
1.3's; the chain table, for one, gave 1,214 to 1,220 flops a chain, where release 1.3.1's chains
hold 1,227 to 1,232.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.3.1
   * - Slice setup, slow (sign-off)
     - +0.658 ns
     - +0.658 ns
   * - Slice hold, fast (sign-off)
     - +0.044 ns
     - +0.044 ns
   * - Top setup, slow (sign-off)
     - +0.844 ns
     - +0.330 ns
   * - Top hold, fast (sign-off)
     - +0.078 ns
     - +0.089 ns
   * - Flat timing: setup, hold, capture setup
     - +0.658, +0.079, +4.867 ns
     - +0.331, +0.090, +4.648 ns
   * - Shift phases (slow, typ, fast)
     - 0.517, 0.344, 0.302 ns
     - 0.505, 0.365, 0.281 ns
   * - Slices' mean insertion from the top core
     - -0.077 to +0.090 ns
     - -0.058 to +0.054 ns
   * - Top's longest side of a slice link
     - 3.81 ns (rebuilt, flow's extraction)
     - 2.26 ns (hand-off views)
   * - IR drop, top, func and shift
     - 0.258%, 0.583%
     - 0.255%, 0.582%
   * - Hold buffers, top, without spares
     - 4.30%
     - 4.32%
   * - Top logic utilization with spares
     - 56.8%
     - 56.5%
   * - Global route of the placed top
     - 10 tracks
     - 7 tracks
   * - Farthest top cell from a spare group
     - 243.8 um
     - 246.6 um
   * - Top cells placed, routed
     - 27,209, 32,000
     - 27,053, 31,968
   * - Chains
     - 1,227 to 1,233 flops
     - 1,227 to 1,232 flops
   * - Top mutants, all and control
     - 27/30, 16/20
     - 27/30, 16/20
   * - Saturation, one slice from four ports
     - 173 per 1000 cycles
     - 178 per 1000 cycles
   * - Workload with every flow in one slice
     - 5.84 M segments/s (fails)
     - 5.95 M segments/s

The top's setup slack fell from +0.844 to +0.330 ns and stays met. Its worst path now runs from the
timebase in the west column to the stamp register of ingress unit 3 at the far end of the strip,
through a chain of ``sg13g2_buf_1`` repeaters that repair put in for slew and leaves while the path
meets timing; release 1.3's layout buffered the same nets more strongly.

CI, ``.ci/run`` on a clean clone with an empty HOME, passed its 9 steps in 687 s on ``df383dc`` and
in 914 s on ``908b9b6``, each beside a release run.

Not run or not checked
----------------------

* The lockstep of the top's survivors beside the true RTL (``make mutant-lockstep``) was not run
  again for the new numbers; only the two slice-level mutations were run alone under the slice bench
  (``make mutant-lockstep-alone``), and each failed it.
* The latency from a descriptor to its record (interface specification, section Export link) was
  derived from the pipeline and matched by a simulation of lone descriptors at every slice and
  parity, which the project does not keep.
* The shift simulation runs without cell delays, so it checks the tester's edges against the
  constraints' windows and the shift order, not the timing, which sign-off times.
