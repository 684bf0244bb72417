Release 1.2
===========

Release 1.2 is commit ``3fa5b7d``. Against release 1.1 it changes one classification rule of the
slice (specification, section Data pass: a one-byte data pass into a zero window moves neither the
edge nor the ranges) as an ECO on release 1.1's routed slice, and closes two gaps of the
verification document with the test patches (run record ``slice_eco``). Release 1.1's RTL,
scripts and testbenches are unchanged, and ``signoff lock`` passes.

The run was made on a clean checkout, with the specification's locked limits beside it, in three
steps:

#. ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8``, started on commit ``6397a23``:
   release 1.1's databases rebuilt from the frozen sources, the slice ECO, ``signoff run`` whole
   on ``signoff/tfa_slice_eco.toml`` and then on ``signoff/tfa_top_eco.toml`` with ``--record``, the
   drop runs in the shift workload, the hand-off check and the netlist checks; 3 h 33 min, most
   of it the top's DRC with the kit's extra rules (1 h 50 min on one thread, on a machine that
   ran another DRC beside it for its first 50 minutes). Its two hand-off steps failed, because the
   hand-off rule named the sign-off folder by a make variable set in an include read after it, and
   looked for ``/tfa_slice_eco/report.json``; the run ended with those two steps failed. Commit ``3fa5b7d`` fixes that rule and changes
   nothing else but two documents, so the sign-off runs' inputs are those of ``3fa5b7d``. The
   checkout was moved to ``3fa5b7d`` while the top's drop run was going, and the run's last two
   steps, the hand-off check and the netlist checks, ran there.
#. ``make handoff`` on ``3fa5b7d`` (14 s), from the whole runs of step 1.
#. ``signoff run --release`` on the ECO configurations: ``tfa_slice_eco`` (10 minutes) and
   ``tfa_top_eco`` (28 minutes, beside a CI run).

Verdicts
--------

::

    signoff-slice: SIGNOFF PASS tfa_slice_eco: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff-top: SIGNOFF OPEN tfa_top_eco (not signed off): 30 passed; open: frozen; not applicable: rebuilt, faults, record
    release tfa_slice_eco: SIGNOFF PASS tfa_slice_eco: 31 passed; not applicable: rebuilt, levels, faults
    release tfa_top_eco: SIGNOFF FAIL tfa_top_eco (not signed off): 31 passed; failed: frozen; not applicable: rebuilt, faults

The top's frozen check stops with ``frozen.start is the final layout itself``: the ECO keeps the
top's layout, and its final DEF is release 1.1's byte for byte. This is a fault of the command for
a level that an ECO leaves unchanged, and stands in ``signoff/pending`` as ``tfa_top_eco:frozen``
with a reason that starts with ``tool:``. ``make eco-top-kept`` stands in for it and passed: the
top's final DEF (``2b67a96c...``) and netlist (``831f3461...``) equal release 1.1's, and its self-test
fails on a DEF with one component moved. The top's release run fails on the same check, since a release allows nothing open. Every other
check of the top passed in both runs, among them
``levels``, which read the ECO'd slice's whole run, and DRC and LVS on the top's GDS with the ECO'd
slice's GDS inside. Both drop runs in the shift workload passed their ``power`` and ``ir`` checks,
and ``make handoff-check`` and ``make test-scripts TEST_STAGE=final`` passed on the hand-off views.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Slice (sign-off ``frozen``)
     - Top (``make eco-top-kept``)
   * - cells added
     - 224 (goal at most 303, 2% of release 1.1's 15,198 cells)
     - 0
   * - cells removed, resized, moved
     - 0, 0, 0
     - 0, 0, 0
   * - nets rerouted
     - 455 (goal exactly 455, the nets whose pins the patch changed)
     - 0
   * - kept
     - placement, pins, pin order, outline, clock tree
     - the whole DEF and netlist, byte for byte

Fill is not counted by the frozen check. The ECO took 396 fill cells out of the sites that its
cells took and filled the gaps beside them with 455 new ones.

Figures against release 1.1
---------------------------

Sign-off figures are from the whole runs of step 1 (``runs/signoff.csv``); the project's figures
are from the netlist checks on the hand-off views, whose parasitics are sign-off's in both columns.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_1``
     - ``release_1_2``
   * - slice setup / hold slack, sign-off (ns)
     - +0.612 / +0.084
     - +0.610 / +0.085
   * - top setup / hold slack, sign-off (ns)
     - +0.655 / +0.081
     - +0.661 / +0.081
   * - flat timing, worst setup func / hold / capture setup (ns)
     - +0.524 / +0.081 / +3.101
     - +0.529 / +0.081 / +3.069
   * - five shift phases, slow / typ / fast (ns)
     - 0.612 / 0.456 / 0.370
     - 0.612 / 0.451 / 0.367
   * - slice mean insertion against the top core (ns)
     - -0.090 to +0.118
     - -0.087 to +0.128
   * - drop, functional workload, slice / top
     - 0.035% / 0.264%
     - 0.035% / 0.264%
   * - drop, shift workload, slice / top (top an estimate)
     - 0.028% / 0.584%
     - 0.028% / 0.585%
   * - slice shift power (mW)
     - 20.88
     - 20.92
   * - hold buffers, slice / top
     - 4.11% / 4.65%
     - 4.08% / 4.65%
   * - chains
     - 16 of 1,212 to 1,220 flops, 4 latches each
     - the same; shift simulation passes all 16 on the final netlists
   * - four-state run
     - no control output unknown
     - the same at both levels
   * - coverage, slice / top (lines / branches)
     - 100 / 100; 98.5 / 97.6
     - 100 / 100; 98.5 / 97.6
   * - mutants, slice / top (all / control)
     - 30/30, 19/20; 27/30, 16/20
     - 29/30, 19/20; 27/30, 16/20
   * - slice rate, latency; top rate
     - 500 per 1000 cycles, 7 cycles; 5.95 M/s
     - the same
   * - placed cells, slice / top routed, fill aside
     - 15,198 / 30,948
     - 15,422 / 30,948
   * - slice utilization of the frozen outline
     - 51.8%
     - 52.3%

The slice's mutant 29 (``has1`` stuck at 1 in ``inside1``) is equivalent; its proof reached its
time limit in this run. Sign-off's draw held no mutant of the new term; the hand-made mutants of
the verification document each fail runs of the patched slice bench.

Hand-off
--------

``make handoff`` wrote ``build/handoff/slice/`` and ``build/handoff/top/`` with the same file list as
release 1.1, and each manifest names its ECO sign-off run::

    # parasitics from the sign-off run build/signoff/tfa_top_eco
    # SIGNOFF OPEN tfa_top_eco: 30 passed; open: frozen; not applicable: rebuilt, faults, record (from report.json)
    # layout build/pnr/top_eco/final.def sha256 2b67a96c8678b870c6f6600ea1a83fb8f6ce64bdc4442762eb1dc56721fe26f3

The integration manual, section Release 1.2, tables which views change and gives the hashes of
those that stay, and the slice's port arcs before and after the ECO.

Not run or open
---------------

The release runs were not repeated on another machine. The chain definitions were not compared
with release 1.1's files. The global route of the placed top still overflows by 19 tracks, as in
release 1.1 (``signoff/pending``).
