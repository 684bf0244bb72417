RTL freeze, frozen outline and whole sign-off
=============================================

The run rebuilt both levels from the frozen RTL to GDS and the hand-off views, ran ``signoff run``
whole at ``tfa_slice`` and at ``tfa_top``, ran sign-off's power and drop checks in the shift workload
at both levels, and ran the project's checks on the final netlists (``make test-scripts`` with the
final databases, propagated clocks and the extracted parasitics). Four changes came out of the first
runs, and each was rebuilt and checked again before the next.

scan_en buffer tree
-------------------

Flat timing in ``capture`` failed at the slow corner by 2.873 ns. ``scan_en`` reached the slices'
SRAM enables through about twenty buffers in series, because the functional repairs had chained its
loads across the die, and the slice's timing view had no arc from ``scan_en`` to time it at the top.
The flow now builds a tree for ``scan_en`` after global placement, from the placed sinks (fanout of 8,
``sg13g2_buf_4`` leaves, ``sg13g2_buf_16`` trunks), with a trunk along each band at the top and a
station over each slice pin, holds it dont_touch and routes it on Metal4 and above. The slice's views
leave ``scan_en`` free, so the top times it into the slices in ``capture``.

The top's trunk reaches the farthest slice pin (``u_slice3/scan_en``) 1.79 ns after the top pin at the
slow corner::

    0.021    8.021 v scan_en (in)
    0.152    8.173 v scan_en_root_1/X (sg13g2_buf_16)
    0.530    8.703 v scan_en_trunk_2/X (sg13g2_buf_16)
    ...
             9.815   u_slice3/scan_en

The slice's ``capture`` budget for ``scan_en`` is therefore the tester's 8.0 ns, 2.5 ns of trunk and
the 0.25 ns insertion allowance, 10.75 ns, in the constraints and in sign-off's port budget alike.

Frozen outline
--------------

The floorplans sized every region by its synthesized cell area at the utilization targets, so the
final slice, with scan, the clock trees, the ``scan_en`` tree and hold repair in, stood at 57.1%. The
outline script's result on those final databases is now kept in ``flow/settings/outline.txt`` and the
floorplans take the slice core width and the top's column widths and band heights from it. On the
rebuilt layout the outline script reads the slice at 51.9%, and the global route of the placed top
(``make groute-top``, before the clock tree) overflows far less:

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - slice die (um)
     - 1,274.88 x 956.34
     - 1,332.48 x 956.34
   * - top die (um)
     - 5,523.36 x 1,232.28
     - 5,777.76 x 1,236.06
   * - slice utilization, final
     - 57.1%
     - 51.9%
   * - global route overflow, north band (tracks)
     - 588
     - 40
   * - global route overflow, south band (tracks)
     - 103
     - 7
   * - global route overflow, east column (tracks)
     - not counted
     - 33
   * - five shift phases, spread at slow (ns)
     - 0.760
     - 0.490

The remaining overflow lies at the north edge under the descriptor pins and at the east column's
SRAM; detailed routing of the top leaves no marker. The adjusted capacities (0.65 on Metal2, 0.5 on
Metal3 and 0.15 above) are those the router uses, so the figures are against derated capacity.

Top sign-off findings
---------------------

The first whole run of ``tfa_top`` failed four checks. ``structure`` found 30 unread inputs, all of
them AHB fields that the interface specification ignores, and ``crossings`` found 819 functional and
1,931 capture crossings without an entry. These are now listed in ``signoff/tfa_top.toml``: the
handshake's ``req``, ``ack`` and ``core_ready`` as synchronizers, the held request and response fields
as qualified by them, the five scan clocks as related clocks of one tester, and ``rst_n`` as a reset in
``func`` and a direct tester input in ``capture``.

``antenna`` failed on one net::

    fail nets: 1 nets break an antenna rule: u_gearbox2.seg_data[31] on Metal4 at u_slice2/seg_data[31]
    (ratio 252.82, at most 200.00)

The slice's abstract carries no gate area, so the router's antenna repair could not see the gates
behind the slice pins. The route stage now places an antenna diode beside each of the 528 slice
inputs before global routing, and the check passes.

``equiv`` and ``rtl`` failed on 8 of 810 slice inputs, ``scan_in[2k]`` and ``scan_in[2k+1]`` of slice
k. The stitching puts each slice's two reset stages on the links into that slice, so in ``func`` those
pins see a reset stage where the RTL has the previous slice's ``scan_out``. A slice reads ``scan_in``
only while ``scan_en`` is 1, so the comparison now holds those pins at 0 with ``scan_en`` and
``test_mode``. Both checks then pass; 104 of the RTL check's 25,607 compare points (the ingress hash
registers) rest on random cycles, as its note says.

Results
-------

``make signoff`` ran on a clean checkout of commit ``9f196cd`` in 86 minutes on 4 threads. Every step
passed::

    PASS build-slice
    PASS signoff-slice
         signoff-slice: SIGNOFF PASS tfa_slice: 28 passed; not applicable: lock, frozen, rebuilt, levels,
         faults, record
    PASS drop-slice-shift
    PASS build-top
    PASS signoff-top
         signoff-top: SIGNOFF PASS tfa_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record
    PASS drop-top-shift
    PASS netlist-checks

The lock check is not applicable in a checkout that stands alone, and the record check only wrote its
figures, since the run was made with ``--record``; they are in ``runs/signoff.csv``. The top
testbench then gained the resets with the clocks stopped, and the top's ``bench``, ``coverage``,
``mutants``, ``gatesim``, ``power`` and ``ir`` checks were run again at commit ``c5d92c3``, all
passing with the same figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - tfa_slice
     - tfa_top
   * - setup WNS, slow (func / shift / capture, ns)
     - +0.603 / +0.737 / +0.737
     - +0.436 / +1.430 / +2.340
   * - hold WNS, fast (func / shift / capture, ns)
     - +0.047 / +0.047 / +0.047
     - +0.042 / +0.022 / +0.022
   * - clock latency, skew, slew
     - 1.39 ns, 0.22 ns, 54 ps
     - 4.35 ns, 0.57 ns, 54 ps
   * - static drop, functional workload
     - 0.055% (7.0 mW)
     - 0.250% (43.1 mW)
   * - static drop, shift workload
     - 0.036% (20.9 mW)
     - 0.541% (113.9 mW, estimate)
   * - coverage, lines / branches
     - 100% / 100%
     - 98.5% / 97.5%
   * - mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 27 of 30 / 16 of 20
   * - cells (routed, fill aside), cell area
     - 15,359, 308,744 um2
     - 31,279, 788,063 um2
   * - DRC, LVS, antennas, router markers
     - 0, clean, 0, 0
     - 0, clean, 0, 0

The project's checks on the final netlists (flat timing with the extracted parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - shift simulation
     - 16 of 16 chains pass, 1,236 to 1,242 flops and 4 lockup latches each, random, flush and
       capture-reset patterns
   * - four-state runs
     - no control output unknown after reset at either level
   * - flat timing
     - setup +0.494 ns (func, slow), hold +0.079 ns (fast), capture setup +2.617 ns at slow
   * - insertion
     - five shift phases within 0.495 ns at slow; slices -0.155 to +0.017 ns from the top core
   * - hold-buffer share
     - slice 4.36%, top 2.78%
   * - outline
     - slice at 51.8%; outline at 52% and 55% within 0.2% of the frozen one

Not checked
-----------

The slices are timed at the top through their Liberty views; paths inside them are timed by the flat
timing script. The typical-corner figures rest on the kit's typical SRAM views and are estimates.
