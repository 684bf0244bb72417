Release 1.0
===========

Release 1.0 is commit ``198059f``. It holds the frozen RTL, the top's closure changes of run record
``top_closure`` (descriptor pins spread over their quarters, channel straps kept to the channels,
more hold in hand at the input ports' registers), the hand-off views with plain constraints, and the
verification and integration documents. The run was made on a clean checkout of that commit, with the
specification's locked limits beside it so that the ``lock`` and ``goals`` checks apply, in three steps:

#. ``make signoff SIGNOFF_ARGS=--record`` with ``THREADS=8``: both levels rebuilt from the sources to
   GDS and the hand-off views, ``signoff run`` whole at ``tfa_slice`` and at ``tfa_top`` with
   ``--record``, sign-off's power and drop checks in the shift workload at both levels, the plain
   timing of the hand-off views and the project's checks on them; 79 minutes;
#. ``make handoff``, which found every view up to date;
#. ``signoff run --release`` at ``tfa_slice`` (3 minutes) and at ``tfa_top`` (9 minutes); 91 minutes in all.

The layout that the clean checkout built is the one judged in run record ``top_closure``: its final
DEF equals, byte for byte, the one built there.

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

Figures against the frozen design
---------------------------------

Sign-off figures are from the whole runs of step 1; the previous column is run record
``rtl_freeze_signoff``. The slice was not changed and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rtl_freeze_signoff``
     - ``release_1_0``
   * - top setup slack, sign-off (ns)
     - +0.436
     - +0.905
   * - top hold slack, sign-off, fast (ns)
     - +0.022
     - +0.063
   * - slice setup / hold slack, sign-off (ns)
     - +0.603 / +0.047
     - +0.603 / +0.047
   * - top drop, functional workload (VSS, %)
     - 0.250
     - 0.271
   * - top drop, shift workload (VSS, %)
     - 0.541
     - 0.584
   * - top power, functional / shift (mW)
     - 43.1 / 113.9
     - 43.0 / 113.5
   * - slice drop, functional / shift (%)
     - 0.055 / 0.036
     - 0.055 / 0.036
   * - top cells routed, cell area (um2)
     - 31,279, 788,063
     - 32,110, 794,007
   * - top hold buffers, share of cell area
     - 2.78%
     - 3.84%
   * - top global route overflow, placed (tracks)
     - 90
     - 21
   * - top logic utilization, routed
     - not measured
     - 49.5%
   * - flat timing, setup func slow / hold fast / setup capture slow (ns)
     - +0.494 / +0.079 / +2.617
     - +0.646 / +0.093 / +3.011
   * - five shift phases, spread slow / typ / fast (ns)
     - 0.495 / 0.309 / 0.234
     - 0.563 / 0.393 / 0.294
   * - slice mean insertion from the top core (ns)
     - -0.155 to +0.017
     - -0.050 to +0.066
   * - coverage, slice / top (lines, branches)
     - 100/100, 98.5/97.5
     - 100/100, 98.5/97.5
   * - mutants caught, slice / top (all, control)
     - 30/30 19/20, 27/30 16/20
     - 30/30 19/20, 27/30 16/20

The shift simulation passed all 16 chains (1,236 to 1,242 flops, 4 lockup latches each, 9,936
shifts), the four-state runs passed at both levels, and the hold buffers stand at 4.36% of the
slice's cell area and 3.84% of the top's. Flat timing now reads the hand-off views, whose parasitics
are the router's own extraction.

Hand-off
--------

``make handoff`` wrote ``build/handoff/slice/`` (151 MB) and ``build/handoff/top/`` (377 MB), and
``sha256sum -c`` of each manifest passed. Files of each level, as the manifest lists them:

::

    ./chains.txt
    ./lib/tfa_LEVEL_fast.lib
    ./lib/tfa_LEVEL_slow.lib
    ./lib/tfa_LEVEL_typ.lib
    ./sdc/tfa_LEVEL_capture.sdc
    ./sdc/tfa_LEVEL_func.sdc
    ./sdc/tfa_LEVEL_shift.sdc
    ./spef/tfa_LEVEL_fast.spef
    ./spef/tfa_LEVEL_slow.spef
    ./spef/tfa_LEVEL_typ.spef
    ./tfa_LEVEL.def
    ./tfa_LEVEL.gds
    ./tfa_LEVEL.lef
    ./tfa_LEVEL.odb
    ./tfa_LEVEL.v

Open at the release
-------------------

Two targets stay open and are listed in ``signoff/pending`` under the project's own keys, which the
sign-off command does not judge: the top's global-route overflow of 21 tracks against derated
capacity, and the top's logic utilization of 49.5% against 55%. Neither was refused by the release.
