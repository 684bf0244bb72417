Parasitics correlation with sign-off
====================================

Release 1.0 (commit ``198059f``) was handed off with the router's own extraction, and its flat
timing, phase window and slice matching were taken on it. Sign-off extracts the final layout again
and reads more delay on the clock and ``scan_en`` trees. This run found the cause, made the flow's
extraction equal to sign-off's and took release 1.0's figures again on sign-off's parasitics. It
worked on a copy of release 1.0's build, with the release's final databases, DEFs, views, hand-off
and whole sign-off runs. Of the layout stages only the slice's final stage was run again, on a
scratch copy of its ECO database, and no whole sign-off run was made.

Cause
-----

Sign-off's parasitics script for each level reads the final layout, sets the cut resistances and
extracts with the kit's OpenRCX rules once, then scales the capacitance unit per corner. From its
script and log (``signoff/tfa_slice/parasitics/slow_1p08V_125C.tcl`` and ``.log``)::

    set ::so::cuts [list "Cont" "22.0" "Via1" "20.0" "Via2" "20.0" "Via3" "20.0" "Via4" "20.0" "TopVia1" "4.0" "TopVia2" "2.2"]
    [INFO RCX-0436] RC segment generation tfa_slice (max_merge_res 50.0) ...
    [INFO RCX-0440] Coupling threshhold is 0.1000 fF, coupling capacitance less than 0.1000 fF will be grounded.
    [INFO RCX-0045] Extract 15747 nets, 110005 rsegs, 110005 caps, 160703 ccs

The flow's final stage used the same rules and scaling, and differed in two ways.

The first is the cut resistance. The flow sources the platform's ``setRC.tcl`` with the
constraints in every stage, and that file sets each via layer to a tenth of the technology LEF's
resistance (``set_layer_rc -via Via1 -resistance 2.0E-3``, in kilohms). The router applies this to
the technology's cut layer itself, so the database and the extraction kept it. Cut resistance read
back from the technology in a router session::

    lef: Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2
    setRC: Cont 22.0 Via1 2.0 Via2 2.0 Via3 2.0 Via4 2.0 TopVia1 0.4 TopVia2 0.22

The second is the extraction engine. The router's own extraction split the capacitance otherwise
and kept far more couplings (release 1.0's ``12_final.log`` of the slice)::

    [INFO RCX-0045] Extract 15747 nets, 252230 pieces of metal, 271829 ccs

Sum over the 15,746 nets of the slice at the typical corner, from the SPEF files:

.. list-table::
   :header-rows: 1

   * - SPEF
     - Total C (pF)
     - To ground (pF)
     - Coupling (pF)
     - Resistors
     - Total R (kohm)
   * - Sign-off
     - 193.97
     - 120.02
     - 73.95
     - 94,259
     - 3,087
   * - Flow, release 1.0
     - 199.63
     - 85.36
     - 114.26
     - 68,700
     - 779
   * - Router's engine with the LEF's cuts
     - 199.63
     - 85.37
     - 114.25
     - 94,976
     - 3,073
   * - Flow after the fix
     - 193.97
     - 120.02
     - 73.95
     - 94,259
     - 3,087

With the cuts set right the router's engine comes to sign-off's resistance within 0.5%, but keeps
3% more capacitance, 29% less of it to ground and 4.8 times as many couplings.
``-max_res 50 -coupling_threshold 0.1``, ``-exact`` and other options left its output unchanged, and
its older engine versions came within 1.2% in total capacitance without being equal.

Fix
---

``flow/common.tcl`` sets the cuts back to the technology's resistance (Cont 22, Via1 to Via4 20,
TopVia1 4 and TopVia2 2.2 ohms) right after the platform's wire values are sourced, so every
estimate and the database carry them. The ECO and final extractions write the layout as DEF and
run ``flow/extract.tcl`` in OpenROAD, which reads the LEFs and the DEF, sets the same cuts and
extracts with the same rules, as sign-off does. The SPEF is then scaled per corner as before. The
typical corner's scale is written as 1, as sign-off writes it.

The fixed extraction was run on release 1.0's final databases of both levels, in a router session
that read ``12_final.odb`` and called the flow's extraction procedure. Its SPEF of each level and
corner equals sign-off's apart from the header's first six lines (date, program and version), and
the DEF that it wrote has the same SHA-256 as ``final.def``
(``c94102089fe3...`` at the top).

The slice's final stage (``flow/final.tcl``) was also run with the fix on a scratch copy of
release 1.0's ``11_eco.odb``. Its three SPEF files equal sign-off's apart from the header, and its
own timing report now reads what sign-off read:

.. list-table::
   :header-rows: 1

   * - Slice, final stage report
     - Worst setup (ns)
     - Worst hold (ns)
     - Mean clk insertion, slow (ns)
   * - Release 1.0
     - +0.575
     - +0.054
     - 1.361
   * - With the fix
     - +0.606
     - +0.046
     - 1.394
   * - Sign-off, release 1.0
     - +0.603
     - +0.047
     - 1.394

Sign-off's worst setup and hold are those of its ``slack`` check. The remaining 3 ps and 1 ps lie
between the flow's constraints and sign-off's choice of reference register at each corner.

Correlation before and after
----------------------------

``make parasitics-correlation`` timed the release's final netlists with the release's hand-off
constraints, once on the flow's SPEF and once on sign-off's, one corner a session. Differences
are flow minus sign-off. Port paths are every endpoint whose worst path starts or ends at a port,
matched by start and end, and must agree within 37 ps. Before the fix (release 1.0's flow SPEF):

.. list-table::
   :header-rows: 1

   * - Level, corner
     - Mean clk insertion (ns)
     - ``scan_en`` capture setup slack (ns)
     - Port paths, largest (ps): func, shift, capture
     - Worst hold, every mode (ns)
   * - slice, slow
     - 1.361 / 1.394
     - 2.138 / 1.914
     - -78, -78, +240
     - 0.289 / 0.283
   * - slice, typ
     - 0.844 / 0.881
     - 4.748 / 4.495
     - -51, -51, +264
     - 0.172 / 0.166
   * - slice, fast
     - 0.545 / 0.583
     - 6.194 / 5.954
     - +54, +54, +250
     - 0.063 / 0.045
   * - top, slow
     - 3.606 / 3.694
     - 3.856 / 3.537
     - -101, +194, +468
     - 0.262 / 0.245
   * - top, typ
     - 2.257 / 2.376
     - 6.813 / 6.440
     - +93, +206, +483
     - 0.158 / 0.132
   * - top, fast
     - 1.498 / 1.626
     - 8.474 / 8.108
     - +101, +203, +439
     - 0.093 / 0.063

Every level and corner failed the 37 ps on port paths. The mean port-path difference at the top was
25 to 31 ps in func and 181 to 194 ps in capture. The router's extraction read the top core's
``clk`` 88 to 127 ps early, and the five shift phases' window at 0.564, 0.393 and 0.294 ns against
sign-off's 0.774, 0.550 and 0.411 ns. In each mode the worst hold lies on the same path, so the
three modes read alike.

After the fix, on the flow's new SPEF of the same databases, every row of all six tables agrees to
the last digit printed (0.000 ns), and every mode's port paths pass with a largest difference of
0 ps. The slice slow table, for example::

    slice  slow  func clk mean insertion, slice   1.394  1.394  +0.000  -
    slice  slow  capture scan_en setup slack      1.914  1.914  +0.000  -
    slice  slow  capture port paths, 7339 compared, mean 0.0 ps, ...  10.077  10.077  +0.000  PASS

``make parasitics-correlation-selftest`` fails as it must, on the slice's flow SPEF at 1.5 times
its capacitance (func port paths differ by 845 ps).

Estimates before routing
------------------------

The via resistance also enters the router's placement and global-route estimates. Mean ``clk``
insertion of the top core and of the slice at the slow corner, on release 1.0's final databases
with the slices as views at the top:

.. list-table::
   :header-rows: 1

   * - Parasitics
     - Top core (ns)
     - Slice (ns)
   * - Placement estimate, cuts at a tenth
     - 3.355
     - 1.337
   * - Placement estimate, the technology's cuts
     - 3.424
     - 1.361
   * - Global-route estimate, cuts at a tenth
     - 3.425
     - 1.438
   * - Global-route estimate, the technology's cuts
     - 3.544
     - 1.481
   * - Sign-off's extraction
     - 3.694
     - 1.394

The technology's cuts bring the placement estimate 69 ps nearer sign-off at the top and 24 ps at the
slice. The global-route estimate comes 119 ps nearer at the top, while at the slice, where it
already read 44 ps late, it now reads 87 ps late. The platform's layer values were left as they are.

Release 1.0 on sign-off's parasitics
------------------------------------

The hand-off of release 1.0 was written again with sign-off's SPEF (``make handoff``, the stages
held by ``-o``), and ``make handoff-check``, ``make flat-timing TEST_STAGE=final`` and
``make integration-tables`` were run on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Required
     - Router's extraction
     - Sign-off's extraction
   * - Five shift phases' window, slow / typ / fast
     - within 0.8 ns
     - 0.563 / 0.393 / 0.294 ns
     - 0.774 / 0.551 / 0.412 ns
   * - Slice mean insertion from the top core
     - within 0.25 ns
     - -0.050 to +0.066 ns
     - -0.076 to +0.166 ns
   * - Flat timing, worst setup (func, slow)
     - 0 or more
     - +0.646 ns
     - +0.651 ns
   * - Flat timing, worst hold (fast, every mode)
     - 0 or more
     - +0.093 ns
     - +0.063 ns
   * - Flat timing, capture setup (slow)
     - 0 or more
     - +3.011 ns
     - +2.557 ns

Every target is still met. The phase window at the slow corner keeps 26 ps of its 0.8 ns, and
slice 2 lies 0.166 ns from the top core. The integration tables give 0.774, 0.550 and 0.411 ns
with the project's constraints, whose reference registers sign-off picks at each corner. Flat
timing reads from ``build/test_scripts/flat/func.txt``::

    PASS setup func slow: worst slack 0.651 ns, total negative 0.000 ns
    PASS hold func fast: worst slack 0.063 ns, total negative 0.000 ns
    PASS insertion shift slow: the five phases span 3.414 to 4.188 ns, 0.774 ns (limit 0.8)

The hand-off's manifest now begins::

    # parasitics from the sign-off run build/rel10/signoff/tfa_top
    # SIGNOFF PASS tfa_top: 30 passed; not applicable: frozen, rebuilt, faults, record (from report.json)
    # layout build/rel10/pnr/top/final.def sha256 c94102089fe36a98d251c38c1d44c66946ecd968a6da63723f5ba5079c72bcba

``make handoff-check``, ``make integration-selftest``, ``make flat-timing-selftest`` and
``make handoff-spef-selftest`` passed on that build.

Not checked
-----------

* No layout was made with the fix, and only the slice's final stage was run with it. The clock
  trees, the ECO's hold repair and the top's balancing were tuned on the router's extraction: the
  top's hold margin of 0.08 ns, its ECO hold floor and the routing allowance of 0.15 ns in
  ``flow/settings/cts.tcl`` keep their values, and whether they still serve is open until the flow
  is run again.
* The ECO stage's extraction goes through the same procedure but was not run inside an ECO stage.
  The top's final stage was not run with the fix.
* The hand-off constraints of release 1.0 name reference registers that were picked on the
  router's extraction. They were not written again.
* No whole sign-off run was made. A new layout needs its own whole sign-off run before
  ``make handoff`` takes its parasitics.
* The netlist checks' placement estimate (``scripts/estimate_spef.tcl``) still sources the
  platform's wire values without the cut fix. It serves only before routing.
* Typical-corner figures rest on the kit's typical SRAM views and are estimates.
