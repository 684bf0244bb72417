First synthesis of the full RTL
===============================

Both levels were synthesized with ``make synth`` as soon as the first complete slice and top RTL were in
place, with the functional constraints at the slow corner and ``EVENT_QUEUE_DEPTH`` at its planned 8. The top
takes ``tfa_slice`` as a black box, so its count is its own logic and the export SRAM.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Area (um2)
     - Plan estimate
   * - ``tfa_slice`` (four SRAMs included)
     - 12,587
     - 3,518
     - 858,021
     - 15,000
   * - ``tfa_top`` (export SRAM included)
     - 23,764
     - 8,093
     - 647,610
     - 15,000
   * - four slices and the top
     - 74,112
     - 22,165
     -
     - 75,000 placed

From ``build/synth/tfa_top.results.txt`` and ``build/synth/tfa_slice.results.txt``::

   cells 23764
   registers 8093
   area 647610.368

   cells 12587
   registers 3518
   area 858020.518

Synthesis estimated that the top meets the 8.695 ns clock after layout with 0.09 ns to spare. The slice's
estimate from that run was not kept.

Placed cells were estimated from these counts. The trial placements of both levels grew by 25% (slice) and
21% (top) from the netlist to detailed placement, with scan flops, repair buffers, the scan enable tree and
the extra tie cells in. A clock tree held to a fanout of 8 adds about one buffer per seven registers, and 3%
of the cells is allowed for hold buffers. The slice was synthesized again at every depth from 4 to 16, from
copies of the package. Each step of depth adds about 235 cells to a slice, or about 1,250 placed cells over
the four slices.

.. list-table::
   :header-rows: 1

   * - ``EVENT_QUEUE_DEPTH``
     - Slice cells
     - Total synthesized
     - Total placed (estimate)
   * - 4
     - 11,720
     - 70,644
     - 92,400
   * - 8
     - 12,587
     - 74,112
     - 97,100
   * - 9
     - 12,811
     - 75,008
     - 98,400
   * - 16
     - 14,528
     - 81,876
     - 107,700

A depth of 4 comes nearest to 75,000 placed cells, and even there the design is about 17,000 placed cells
(23%) over. The top's own logic, at 23,764 cells against the planned 15,000, accounts for most of the
difference. The placed figures are estimates from trial placements of earlier netlists, before clock tree
synthesis and hold repair, and no layout of these netlists was run.

The package was set to a depth of 4. The next placement of both levels (run record ``placement_115mhz``)
counted 14,130 placed instances in the slice and 26,842 in the top (its four slice blocks and the export SRAM
among them), so 83,354 placed cells over all levels before clock tree synthesis and hold repair, 11% over the
75,000 of the plan. The specification's planned sizes were corrected to these counts; no function was cut or
added to move them.
