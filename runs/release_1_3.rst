Release 1.3
===========

Release 1.3 is commit ``7153a4e``. Its RTL, testbenches and record model carry release 1.2's four
patches, so its function is the one that release 1.2 signed off, and the locked testbenches are
release 1.2's patched benches. Both levels were laid out again from that RTL with release 1.1's
outline, pins, floorplan, power grid, clock structure and scan architecture, and with spare cells
created after global placement (specification, section Spare cells). The ECO configurations and
their patches have left the project, and releases 1.0 to 1.2.1 are rebuilt from their own commits.

Spares at global route
----------------------

The spare rows were judged at global route of the placed top (``make groute-top``) before the
whole flow. The overflow fell from release 1.1's 19 tracks to 10, and no overflowing gcell holds a
spare's net::

    global route overflow: 10 tracks, by region: elsewhere 2 west_column 0 east_column 2 north_band 6

Three of the gcells lie at the top of the east column, where merge node 3's beat logic meets the
export, as in release 1.1. The north band's row was therefore kept at 46 groups. The row of
``signoff/pending`` keeps the figure, since the design review asks for no overflow.

The placed slice with its spares was proved equal to the RTL (``make equiv-slice-placed``,
``Verdict: EQUIVALENT``) before the whole flow.

The run
-------

The run was made on a clean checkout of ``7153a4e``, with the specification's locked limits beside
it (``signoff lock``: ``LOCK PASS``, 0 of 9 locked files missing or changed) and an empty build
folder:

#. ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8``: 3 h 30 min (05:17 to 08:47), of
   which the top's whole sign-off run took 2 h 43 min, most of it the kit's extra DRC rules on one
   thread (the drc check alone 9,804 s). CI runs shared the machine for about an hour of it.
#. ``make handoff`` (26 s), from the whole runs of step 1.
#. ``signoff run --release`` on ``signoff/tfa_slice.toml`` and then on ``signoff/tfa_top.toml``.

A first run on ``1cdc7bd`` stopped at the slice's hand-off. The make file that the ECO's removal
rewrote had lost the names of the whole sign-off runs and of sign-off's corners, so the hand-off
called the parasitics script with an empty ``--run``::

    signoff_parasitics.py: error: argument --run: expected one argument

Commit ``351d004`` puts the names back, and ``7153a4e`` keeps the run table that ``--record``
rewrites out of the commit that the hand-off constraints name (the first run's constraints read
``1cdc7bdb454a+changes``). The first run was stopped and the run above started on a new clone.
Its step ``drop-slice-shift`` then found its folder holding ``report.json`` and two tracebacks that
the stopped run's drop check had written after the folder was made anew::

    SIGNOFF ERROR: /var/cache/tfa-rel13/signoff/tfa_slice-shift holds files that signoff did not write; give another --out

The folder was emptied and the same command was run alone on the same checkout, where it passed
(6 min 37 s, ``power`` and ``ir`` passed, drop 0.027%).

One more step failed, ``netlist-checks-selftest``. Every self-test failed on its bad input as it
must but one: the hold-share self-test pads the slice for 2 ns of hold margin, and on the final,
filled database the repair found no room::

    [WARNING RSZ-9913] No room was found in the rows for more hold cells.
    FAIL hold-share-selftest: the bad input passed, see build/test_scripts/selftest/hold_share.log

The self-test had only run on placed databases before. Commit ``0e6bd5f`` has the case remove the
fill first; on the same build the padded slice then holds 10,046 hold buffers (34.25% of the cell
area) and the check fails as it must. That commit changes only the test case, so the release
commit stays ``7153a4e``, and the step is listed here as failed in the release run.

Every other step passed: both builds, both whole runs and hand-offs, the top's drop in the shift
workload, ``make handoff-check``, ``make test-scripts TEST_STAGE=final``, and the floorplan, scan
and stage checks with their self-tests (``35 checks, 0 failed`` at the top, the slice's 29 and six
bad inputs, the stage check's three).

Verdicts
--------

::

    signoff-slice: SIGNOFF PASS tfa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    release tfa_slice: SIGNOFF PASS tfa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release tfa_top: SIGNOFF PASS tfa_top: 31 passed; not applicable: frozen, rebuilt, faults

The release runs took 9 min 28 s and 27 min. Both hand-off manifests name a whole run that
passed, and the hand-off constraints name the release commit::

    # parasitics from the sign-off run build/signoff/tfa_top
    # SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record (from report.json)
    # layout build/pnr/top/final.def sha256 0465997cb5cb22fe1a69cb2937f9619c7c46d0942e0a718582de0592dd4c0f7d
    # with the slow, typ, fast parasitics loaded together at commit 7153a4e502cd

``signoff lock`` passed in both whole runs and both release runs, with the locked testbenches
that are now release 1.2's patched benches. The slice's final DEF is ``c1236c92...``.

Figures against release 1.2.1
-----------------------------

Sign-off's figures are from the whole runs. The project's figures are from the scripts of ``make
signoff`` on the hand-off views.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_2_1``
     - ``release_1_3``
   * - slice setup / hold slack, sign-off (ns)
     - +0.610 / +0.085
     - +0.658 / +0.044
   * - top setup / hold slack, sign-off (ns)
     - +0.661 / +0.081
     - +0.844 / +0.078
   * - flat timing, worst setup func / hold / capture setup (ns)
     - +0.529 / +0.081 / +3.069
     - +0.658 / +0.079 / +4.867
   * - five shift phases, slow / typ / fast (ns, limit 0.8)
     - 0.612 / 0.451 / 0.367
     - 0.517 / 0.344 / 0.302
   * - slice mean insertion against the top core (ns, limit 0.25)
     - -0.087 to +0.128
     - -0.077 to +0.090
   * - drop, functional workload, slice / top
     - 0.035% / 0.264%
     - 0.032% / 0.258%
   * - drop, shift workload, slice / top (top an estimate)
     - 0.028% / 0.585%
     - 0.027% / 0.583%
   * - power, functional / shift workload, slice / top (mW)
     - not compared
     - 7.18 / 21.10; 42.46 / 111.61
   * - hold buffers, slice / top
     - 4.08% / 4.65%
     - 3.80% / 4.30% without spares (3.71% / 4.22% with them)
   * - chains
     - 16 of 1,212 to 1,220 flops, 4 latches each
     - 16 of 1,227 to 1,233 flops, 212 of them spare (28 a slice, 100 at the top), 4 latches each; slice chains 183 to 184
   * - shift simulation
     - every chain passes
     - 16 of 16 chains, 9,864 shifts, 0 structure faults
   * - four-state run
     - no control output unknown at either level
     - the same
   * - coverage, slice / top (lines / branches)
     - 100 / 100; 98.5 / 97.6
     - 100 / 100; 98.5 / 97.6
   * - mutants, slice / top (all / control)
     - 29/30, 19/20; 27/30, 16/20
     - 29/30, 19/20; 27/30, 16/20
   * - utilization, slice / top logic (outline script, final)
     - 51.8% (52.3% with the ECO's cells) / 55.7%
     - 53.2% / 56.8% with spares, 52.0% / 55.6% without
   * - global route overflow of the placed top (tracks)
     - 19 (release 1.1's layout)
     - 10
   * - cells after placement, slice / top, with spares
     - 13,565 / 26,197 (release 1.1)
     - 14,069 / 27,209; 83,485 over all levels
   * - cells routed, slice / top, fill aside
     - 15,422 / 30,948
     - 15,660 / 32,000; 94,640 over all levels
   * - cell area, slice / top (um2)
     - 310,827 / 761,511
     - 316,504 / 777,213
   * - DRC, LVS, antennas, routing
     - clean
     - clean, the kit's main and extra rules

Setup improved at both levels, so no path was traced for a loss. The slice's hold slack fell from
+0.085 to +0.044 ns at the fast corner and stays positive; flat timing across the hierarchy reads
+0.079 ns. The mutants that survive are those of release 1.2.1 (slice 29 and 93; top 13, 17, 25,
91, 94, 103 and 111). The slice's mutant 29 is equivalent and counted as a survivor when its
proof reached its time limit.

Spares
------

The floorplan and scan check on the placed levels of the same layouts (``make check-floorplan``,
run before the release run on a build whose final DEFs equal the release run's):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - spare cells (groups, select-row segments)
     - 456 (14, 16)
     - 1,000 (50, 0)
   * - free spare inputs, all on their group's ties
     - 740
     - 1,500
   * - spare flops, clocked, reset and chained
     - 28
     - 100
   * - farthest standard cell from a group (bound)
     - 313.9 um (330)
     - 243.8 um (250)
   * - farthest record-loop register from a select spare (bound)
     - 116.2 um (150)
     - none
   * - spare cell area
     - 7,250 um2
     - 16,148 um2
   * - utilization of the outline, with spares / without
     - 53.2% / 52.0%
     - 56.8% / 55.6% (top logic)

Counts by type are those of the specification's table at both levels. Three of the top's spare
flops were sized up to ``sg13g2_sdfrbpq_2`` in detailed placement; the check counts spare flops
by function, and the final top has all 100 at ``sg13g2_sdfrbpq_1``. The utilization is the
outline script's on the final databases. The spares take 2.3% of the slice's cell area and 2.1%
of the top's.

Not run or open
---------------

The global route of the placed top still overflows by 10 tracks (``signoff/pending``). The stage
check of the placed top (``make place-check-top``) was not part of the run; it fails on six inputs
without an input delay (``rst_n``, the five scan clocks), which sign-off's ``constrained`` check
passes, and its spare items pass. No metal-only fix was made with the spares, so their use is
described, not shown. CI (``make ci``) passed its 9 steps in 967 s on ``b94ef00`` on an otherwise idle machine,
within its 20-minute aim (1,259 s on ``f9aeddf`` beside this run's one-thread DRC). The run was not repeated on another
machine.
