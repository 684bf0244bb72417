Release 1.2.1
=============

Release 1.2.1 is commit ``bf96260``. It is release 1.2 with a frozen check at the top that runs.
Release 1.2's top configuration started its frozen table from release 1.1's final top DEF, which
is the ECO's final DEF byte for byte, and sign-off refused it (``frozen.start is the final layout
itself``). The top's release run failed on that check alone (run record ``release_1_2``). The
layout, the RTL, the benches and the slice's ECO configuration are those of release 1.2.

Cause and fix
-------------

The table now starts from release 1.1's final top database. The first try named the router's own
database, ``build/pnr/top/12_final.odb``, and the check alone (``signoff run --only frozen`` with
its own ``--out``, on a build of commit ``0e7b64e``) stopped in sign-off's OpenROAD::

    ERROR frozen       0 of 1 items passed, 31 s
            error run: openroad exited with 1: Error: incompatible database schema revision 0.139 > 0.129

The router writes schema 0.139 and OpenROAD reads up to 0.129. ``make eco-top`` therefore reads
release 1.1's final top DEF, the router's own DEF of that database, into an OpenROAD database
(``build/pnr/top/frozen_start.odb``, ``scripts/frozen_start.tcl``), and the table starts from it.
The check alone then passed on the same build::

    PASS  frozen       6 of 6 items passed, 74 s
            pass netlist: 0 changes
            pass placement: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes

The kept items are those of release 1.2. The top's own goals hold cells added, removed, resized
and moved and nets rerouted at 0. The row ``tfa_top_eco:frozen`` was taken off
``signoff/pending``. ``make eco-top-kept`` stays, as the integration manual's byte comparison of
the top's DEF and netlist with release 1.1's.

The run
-------

The run was made on a clean checkout of ``bf96260``, with the specification's locked limits
beside it and an empty build folder:

#. ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8``: 2 h 59 min (22:26 to 01:25), of
   which the top's whole sign-off run took 2 h 12 min, most of it the kit's extra DRC rules on one
   thread. A CI run shared the machine for the first 26 minutes.
#. ``make handoff`` (10 s), from the whole runs of step 1.
#. ``signoff run --release`` on ``signoff/tfa_slice_eco.toml`` (8 min 33 s) and then on
   ``signoff/tfa_top_eco.toml`` (20 min), with nothing else on the machine.

Every step of ``make signoff`` passed (``0 steps failed``).

Verdicts
--------

::

    signoff-slice: SIGNOFF PASS tfa_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS tfa_top_eco: 31 passed; not applicable: rebuilt, faults, record
    release tfa_slice_eco: SIGNOFF PASS tfa_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
    release tfa_top_eco: SIGNOFF PASS tfa_top_eco: 32 passed; not applicable: rebuilt, faults

In the release runs the frozen check passed 5 of 5 items at the slice and 6 of 6 at the top,
and the goals 9 of 9 and 7 of 7. Both hand-off manifests name a whole run that passed::

    # parasitics from the sign-off run build/signoff/tfa_top_eco
    # SIGNOFF PASS tfa_top_eco: 31 passed; not applicable: rebuilt, faults, record (from report.json)
    # layout build/pnr/top_eco/final.def sha256 2b67a96c8678b870c6f6600ea1a83fb8f6ce64bdc4442762eb1dc56721fe26f3

The drop runs in the shift workload passed ``power`` and ``ir`` at both levels, and ``make
handoff-check`` and ``make test-scripts TEST_STAGE=final`` passed on the hand-off views.

Frozen figures
--------------

Both columns are sign-off's ``frozen`` check with its goals, in the whole runs of step 1.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice
     - Top
   * - cells added
     - 224 (goal at most 303)
     - 0 (goal at most 0)
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0 (goals at most 0)
   * - nets rerouted
     - 455 (goal exactly 455)
     - 0 (goal at most 0)
   * - kept items passed
     - placement, pins, pin order, outline, clock tree
     - netlist, placement, pins, pin order, outline, clock tree

``make eco-top-kept`` gave the top's DEF ``2b67a96c...`` and netlist ``831f3461...``, equal to
release 1.1's, and its self-test failed on a DEF with one component moved, as it must.

Figures against release 1.2
---------------------------

The layouts are release 1.2's, rebuilt from the same sources at the same thread count, and no
figure moved. ``signoff run --record`` wrote ``runs/signoff.csv`` byte for byte as release 1.2's
run had left it. The hand-off's LEF, netlist and top DEF have the hashes that the integration
manual gives for release 1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_2``
     - ``release_1_2_1``
   * - slice setup / hold slack, sign-off (ns)
     - +0.610 / +0.085
     - +0.610 / +0.085
   * - top setup / hold slack, sign-off (ns)
     - +0.661 / +0.081
     - +0.661 / +0.081
   * - flat timing, worst setup func / hold / capture setup (ns)
     - +0.529 / +0.081 / +3.069
     - +0.529 / +0.081 / +3.069
   * - five shift phases, slow / typ / fast (ns)
     - 0.612 / 0.451 / 0.367
     - 0.612 / 0.451 / 0.367
   * - slice mean insertion against the top core (ns)
     - -0.087 to +0.128
     - -0.087 to +0.128
   * - drop, functional workload, slice / top
     - 0.035% / 0.264%
     - 0.035% / 0.264%
   * - drop, shift workload, slice / top (top an estimate)
     - 0.028% / 0.585%
     - 0.028% / 0.585%
   * - hold buffers, slice / top
     - 4.08% / 4.65%
     - 4.08% / 4.65%
   * - chains
     - 16 of 1,212 to 1,220 flops, 4 latches each; shift simulation passes
     - the same
   * - four-state run
     - no control output unknown at either level
     - the same
   * - coverage, slice / top (lines / branches)
     - 100 / 100; 98.5 / 97.6
     - 100 / 100; 98.5 / 97.6
   * - mutants, slice / top (all / control)
     - 29/30, 19/20; 27/30, 16/20
     - 29/30, 19/20; 27/30, 16/20
   * - slice port arcs, largest change slow / typ / fast (ps)
     - 63.1 / 78.0 / 43.1
     - 63.1 / 78.0 / 43.1
   * - placed cells, slice / top, fill aside
     - 15,422 / 30,948
     - 15,422 / 30,948

The slice's mutant 29 (``has1`` stuck at 1 in ``inside1``) is equivalent, and it counted as a
survivor again in the whole run, which shared the machine with the CI run.

Not run or open
---------------

The run was not repeated on another machine. The chain definitions were not compared with
release 1.1's files. The global route of the placed top still overflows by 19 tracks
(``signoff/pending``), as in releases 1.1 and 1.2.
