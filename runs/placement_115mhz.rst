Placement of both levels at 115 MHz
===================================

Both levels were taken through synthesis, floorplan, scan flop swap, power grid, global placement, scan
stitching, detailed placement and global route with ``make THREADS=8 groute-slice abstract-slice groute-top
place-check-slice check-floorplan``, after the slice's scan ports in ``func`` were given the links' share of
the period. Timing is the slow corner in ``func`` with 5% derates, the setup uncertainty, scan flops and clock
gates in, ideal clocks and placement parasitic estimates. The top is timed through the Liberty view of the
placed slice, so figures across the slice boundary are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized cells
     - Placed instances
     - WNS / TNS after detailed placement (ns)
   * - slice
     - 11,461
     - 14,130
     - +0.747 / 0
   * - top
     - 22,046
     - 26,842
     - +1.652 / 0

Before the change the slice missed by up to 0.122 ns at fourteen ``scan_out`` ports only: the lockup latch at
the end of each chain segment opens on the falling edge, and the port had 40% of the period outside. A slice's
``scan_out`` ends at a flop of the next slice or of the top beside it, so it now has the links' 30%, and the
slice's worst path is inside (classify into the merge stage). Both levels are inside the target of -0.43 ns.

The stage check on the placed slice (``make place-check-slice``) found every constraint matched, every endpoint
constrained, the macros fixed and apart and every supply pin connected. The placed slice netlist was proved
equal to the RTL with ``scan_en`` held at 0 (``make equiv-slice-placed``). ``signoff run --early`` gave SIGNOFF
PARTIAL with lock, sdc, constrained and exceptions passed at both levels, on the placed slice DEF and on the
synthesized top.

Not run: clock tree, hold, detailed route and the test modes' timing.
