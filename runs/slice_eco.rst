Slice ECO for the zero-window probe rule
========================================

Release 1.2 changes one term of the slice's merge stage (specification, section Data pass) as an
ECO on release 1.1's routed slice. These runs built the ECO scripts (``flow/slice/eco_probe_place.tcl``
and ``flow/slice/eco_probe_route.tcl``, settings in ``flow/settings/eco.tcl``) on release 1.1's
databases, rebuilt from the frozen sources at commit ``65500ef`` with 8 threads. The rebuilt top's
final DEF had the hash that run record ``release_1_1`` gives, so the start was release 1.1 itself.
Figures are the flow's own, after the final stage, unless they name sign-off.

Patch
-----

Synthesis gives no names to the merge stage's selects, so the patch works at the registers, which
keep their RTL names. The patched RTL differs from release 1.1 only in the data pass that neither
creates nor restarts the record, and there only in the edge (record bits 191 to 160) and both
ranges (127 to 64). For those 96 bits of the forwarding register the next state becomes::

    hold ? merge_record[bit] : next state of release 1.1
    hold = data kind & merge_hit & ~(merge_syn & merge_point_after_highest)
           & win_valid & (window == 0) & (merge_length == 1)

A mux goes ahead of each of the 96 D pins, the term takes 15 gates from the classify stage's
registers, and the select reaches the muxes through 2 branch and 16 leaf buffers within the
libraries' fanout of 8. ``equiv`` and ``rtl`` of sign-off proved the ECO'd netlist against the
patched RTL, resynthesized, and against the patched RTL itself.

Placement and routing
---------------------

A first try placed the new cells with the detailed placer, with every other cell locked and fill
taken out, and routed with the router's incremental flow. On a test with 20 nets' wires removed,
the router also rewired 5 nets that had not been touched (``_02383_``, ``net2851``, ``net6403`` and two
others). The routing stage therefore holds every other net: its wire is set aside, its shapes stand
in as special wiring, and only the nets whose pins changed are routed. The held wires are put back
unchanged. On the same test only the 20 nets changed and the router left no marker.

With the held wires in place, the detailed placer's sites gave 81 pins without an access point::

    [ERROR DRT-0073] No access point for eco_probe_mux67/A0 (sg13g2_mux2_1). 81 pins have none

A held Metal2 wire crossed each of them. The placement stage now places the new cells itself: the
nearest free site on a row where no held Metal1 wire crosses the cell and no held Metal2 wire or
Via1 or Via2 covers one of its pins, within 0.3 um. Fill is taken out only under the new cells and
the gaps beside them are filled again.

Timing
------

.. list-table::
   :header-rows: 1

   * - Try
     - Worst setup (ns)
     - Path
   * - Release 1.1
     - +0.605 (func +0.648)
     - ``seg_data[89]`` to ``u_scheduler.receiver_waiting``
   * - Muxes at the nearest clear site, record bits straight from their registers
     - +0.405
     - ``u_classify.merge_record[106]`` to ``u_merge.fwd_record[191]``
   * - A buffer beside each record register, muxes placed tightest first
     - +0.555
     - ``u_classify.merge_start_big`` to ``u_merge.fwd_record[71]``
   * - Each gate started beside its own inputs
     - +0.600
     - as release 1.1
   * - Scan successor moved to the buffer where a register was at its fanout
     - +0.602
     - as release 1.1

In the second row the record registers' outputs, which start the merge stage's longest paths,
carried the wire to a mux up to 190 um away (``merge_record[106]``: 0.086 pF, 0.680 ns from clock
to output). A buffer beside each record register took that load off. In the third row the mux of
bit 71 sat far from its register, with 0.043 pF on its output; the term's gates, all started at one
point, had also pulled long wires onto ``merge_length`` and the window bits, up to 0.063 pF where
release 1.1 had 0.007. Starting each gate beside its inputs brought every new cell within 120 um of
its first place.

Sign-off's ``electrical`` then failed on two record registers at a fanout of 9 (``merge_record[67]``
and ``[90]``). Where a register is already at 8, its scan successor's SCD pin moves to the new buffer,
which only the shift path uses. On the layout before that change, sign-off's layout, logic and
timing groups passed with ``--only`` (``routing``, ``drc``, ``lvs``, ``frozen``, ``equiv``, ``rtl``, ``slack`` and
the rest) but for ``electrical``. On the layout after it, ``frozen``, ``electrical``, ``slack`` and ``equiv``
passed, and ``size``, ``structure``, ``placement``, ``crossings``, ``antenna`` and ``grid`` too, with
setup +0.610 ns and hold +0.085 ns against release 1.1's +0.612 and +0.084. Frozen figures: 224
cells added, none removed, resized or moved, 455 nets rerouted, and placement, pins, pin order,
outline and clock tree unchanged.

Not covered here
----------------

No run of the benches was made in these tries; the sign-off of the ECO configurations with the
patched benches is in run record ``release_1_2``.
