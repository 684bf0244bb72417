Release 1.1
===========

Release 1.1 is commit ``2267840``. Against release 1.0 it narrows the top's merge chain and
configuration path, takes the south band out and runs both links in the north band, places each
slice's event and configuration pins in one span of its north edge, returns every scan chain
through the north band, hands off sign-off's own parasitics, and extracts the routed layouts in the
flow as sign-off does (run records ``top_outline_1_1`` and ``parasitics_correlation``). The slice's
RTL, every port of both levels and both testbenches are unchanged.

The run was made on a clean checkout of that commit, with the specification's locked limits beside
it, in three steps:

#. ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8``: both levels rebuilt from the sources
   to GDS, ``signoff run`` whole at ``tfa_slice`` and then at ``tfa_top`` with ``--record``, each
   followed by that level's hand-off views, sign-off's power and drop checks in the shift workload
   at both levels, the plain timing of the hand-off views and the project's checks on them;
   76 minutes, 57 of them the top's DRC with the kit's extra rules;
#. ``make handoff``, which found every view up to date (4 s);
#. ``signoff run --release`` at ``tfa_slice`` (3 minutes) and at ``tfa_top`` (7 minutes); 87 minutes
   in all.

Verdicts
--------

::

    signoff-slice: SIGNOFF PASS tfa_slice: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-top: SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    release tfa_slice: SIGNOFF PASS tfa_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release tfa_top: SIGNOFF PASS tfa_top: 31 passed; not applicable: frozen, rebuilt, faults

Both drop runs in the shift workload passed their ``power`` and ``ir`` checks, and ``make
handoff-check`` and ``make test-scripts TEST_STAGE=final`` passed. A release of over 10,000 cells
leaves out the kit's extra DRC rules; the whole runs of step 1 ran them at both levels and passed.
Nothing was refused. The release runs write their reports into the same folders as the whole runs
(``build/signoff/tfa_LEVEL``); the hand-off had been written from the whole runs before them, and
the release runs' extraction equals the handed-off SPEF at every corner, headers aside.

Figures against release 1.0
---------------------------

Sign-off figures are from the whole runs of step 1; the project's figures are from ``make
test-scripts TEST_STAGE=final`` on the hand-off views, whose parasitics are sign-off's in both
columns (release 1.0's taken again in run record ``parasitics_correlation``).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release_1_0``
     - ``release_1_1``
   * - top setup slack, sign-off, worst mode (ns)
     - +0.905
     - +0.655 (func; shift +1.737, capture +3.423)
   * - top hold slack, sign-off, fast (ns)
     - +0.063
     - +0.081
   * - slice setup / hold slack, sign-off (ns)
     - +0.603 / +0.047
     - +0.612 / +0.084
   * - top drop, functional / shift workload (%)
     - 0.271 / 0.584
     - 0.264 / 0.584 (the slices count with their own shift run's 20.8 mW)
   * - top power, functional / shift (mW)
     - 43.0 / 113.5
     - 40.4 / 111.8
   * - slice drop, functional / shift (%)
     - 0.055 / 0.036
     - 0.035 / 0.028
   * - top die (um)
     - 5,777.76 x 1,236.06
     - 5,774.88 x 1,194.48
   * - slice die (um)
     - 1,332.48 x 956.34
     - 1,331.04 x 956.34
   * - top logic utilization, outline script on the final databases
     - 49.5%
     - 55.7% (north band 55.6, west column 55.8, east column 56.7)
   * - top global route overflow, placed (tracks)
     - 21
     - 19 (north band 9, east column 6, west column 1, elsewhere 3)
   * - flat timing, setup func slow / hold fast / setup capture slow (ns)
     - +0.651 / +0.063 / +2.557
     - +0.524 / +0.081 / +3.101
   * - five shift phases, spread slow / typ / fast (ns)
     - 0.774 / 0.551 / 0.412
     - 0.612 / 0.456 / 0.370
   * - slice mean insertion from the top core (ns)
     - -0.076 to +0.166
     - -0.090 to +0.118
   * - hold buffers, slice / top, share of cell area
     - 4.36% / 3.84%
     - 4.11% / 4.65%
   * - scan chains
     - 16 of 1,236 to 1,242 flops, 4 latches each
     - 16 of 1,212 to 1,220 flops, 4 latches each
   * - coverage, slice / top (lines, branches)
     - 100/100, 98.5/97.5
     - 100/100, 98.5/97.6
   * - mutants caught, slice / top (all, control)
     - 30/30 19/20, 27/30 16/20
     - 30/30 19/20, 27/30 16/20
   * - slice rate, latency (bench)
     - 500 per 1000 cycles, 7 cycles
     - 500 per 1000 cycles, 7 cycles
   * - top rate, one slice from four ports (bench)
     - 5.95 M segments/s, 181 per 1000 cycles
     - 5.95 M segments/s, 173 per 1000 cycles
   * - placed cells, after placement / routed (fill aside)
     - 81,733 (4 x 13,545 + 27,553) / 93,546 (4 x 15,359 + 32,110)
     - 80,457 (4 x 13,565 + 26,197) / 91,740 (4 x 15,198 + 30,948)
   * - top cell area, routed (um2)
     - 794,007
     - 761,511

The shift simulation passed all 16 chains on the hand-off netlists (9,760 shifts, random, zeros,
ones, alternating and the capture-mode reset, no structure fault), and the four-state runs passed at
both levels. The top's mutation draw changed with its RTL: survivors 13, 17, 25, 91, 94, 103 and 111
are each given with their reason in the verification document, section Surviving mutants. The
slice's mutant 29 finished its proof in this run, so the slice caught 30 of 30.

Parasitics
----------

Each level's SPEF in the hand-off is sign-off's own extraction, from that level's whole run, and
the manifest names the run, its verdict line and the hashes of the layout it read:

::

    # parasitics from the sign-off run build/signoff/tfa_top
    # SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record (from report.json)
    # layout build/pnr/top/final.def sha256 2b67a96c8678b870c6f6600ea1a83fb8f6ce64bdc4442762eb1dc56721fe26f3

The flow's own extraction of the final layouts (``build/pnr/LEVEL/spef``) equals sign-off's at both
levels and all three corners, the six header lines aside, and ``make parasitics-correlation`` on
this build gives +0.000 ns on every row: phase extremes, slice mean insertion, the ``scan_en``
trunk, worst setup and hold per mode, and 2,288 to 44,582 port paths per mode and corner.

Hand-off
--------

``make handoff`` wrote ``build/handoff/slice/`` (128 MB) and ``build/handoff/top/`` (304 MB), and
``sha256sum -c`` of each manifest passed. Files of each level, as the manifest lists them:

::

    ./chains.txt
    ./lib/tfa_LEVEL_fast.lib
    ./lib/tfa_LEVEL_slow.lib
    ./lib/tfa_LEVEL_typ.lib
    ./sdc/tfa_LEVEL_capture.sdc
    ./sdc/tfa_LEVEL_func.sdc
    ./sdc/tfa_LEVEL_shift.sdc
    ./signoff_run.txt
    ./spef/tfa_LEVEL_fast.spef
    ./spef/tfa_LEVEL_slow.spef
    ./spef/tfa_LEVEL_typ.spef
    ./tfa_LEVEL.def
    ./tfa_LEVEL.gds
    ./tfa_LEVEL.lef
    ./tfa_LEVEL.odb
    ./tfa_LEVEL.v

Repeat
------

The same three steps were run again later, from a clean checkout of ``2267840`` and an empty
build folder, on a machine about twice as slow. Every verdict line was the same, ``runs/signoff.csv``
came out identical, and the top's final DEF had the hash given above, so both layouts were rebuilt
exactly. The slice's release run counted 29 of 30 mutants, because the proof of mutant 29 reached
its time limit. ``make signoff`` took 2 h 58 min, just under 2 hours of it the top's DRC with the
extra rules, and the release runs 7 and 17 minutes, 3 h 23 min in all.

Open at the release
-------------------

One target stays open and is listed in ``signoff/pending`` under the project's own key, which the
sign-off command does not judge: the global route of the placed top is 19 tracks over its derated
capacity, each overflow a single gcell over by 1 to 3 tracks, with detailed routing clean. The row
on the top's logic utilization is closed. The weaknesses found in this release are listed in the
README.
