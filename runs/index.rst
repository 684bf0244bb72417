Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow (tracks)
     - DRC
     - Cell area (um2)
   * - Trial floorplan, placement and global route
     - slice
     - global route
     - -0.070
     - -0.508
     - not run
     - 1,028
     - not run
     - 283,000
   * - Trial floorplan, placement and global route
     - top
     - global route
     - +1.911
     - 0
     - not run
     - 1,263
     - not run
     - 706,000
   * - First synthesis (``first_synthesis``)
     - both
     - synthesis
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - slice 822,429; top 639,029
   * - Placement at 115 MHz (``placement_115mhz``)
     - slice
     - detailed placement
     - +0.747
     - 0
     - not run
     - not run
     - not run
     - 882,698 (SRAMs included)
   * - Placement at 115 MHz (``placement_115mhz``)
     - top
     - detailed placement
     - +1.652
     - 0
     - not run
     - not run
     - not run
     - 5,717,135 (slices and SRAM included)
   * - Slice clock tree, routing and ECO (``slice_backend``)
     - slice
     - GDS and views
     - +0.649 (sign-off)
     - 0
     - +0.057 (sign-off, fast); 1,194 hold buffers
     - 1,305
     - 0 router markers
     - 309,513
   * - Top clock tree, routing and ECO (``top_backend``)
     - top
     - GDS and views
     - +0.929 (sign-off)
     - 0
     - +0.054 (sign-off, fast); 2,840 hold buffers
     - 1,302
     - 0 router markers
     - 794,092
   * - RTL freeze and whole sign-off (``rtl_freeze_signoff``)
     - slice
     - GDS, views, SIGNOFF PASS
     - +0.603 (sign-off)
     - 0
     - +0.047 (sign-off, fast); 1,149 hold buffers
     - 1,429
     - 0
     - 308,744
   * - RTL freeze and whole sign-off (``rtl_freeze_signoff``)
     - top
     - GDS, views, SIGNOFF PASS
     - +0.436 (sign-off)
     - 0
     - +0.022 (sign-off, fast); 1,584 hold buffers
     - 90 (north band 40, south band 7)
     - 0
     - 788,063
   * - Top closure: descriptor pins, channel straps (``top_closure``)
     - top
     - global route
     - +1.164 (flow, before the tree)
     - 0
     - not run
     - 21 (north band 5, south band 14)
     - not run
     - 720,692 (placed)
   * - Top closure: south band padded, taken out again (``top_closure``)
     - top
     - global route
     - not read
     - not read
     - not run
     - 105 (south band 76)
     - not run
     - not read
   * - Top closure: port hold margin (``top_closure``)
     - top
     - GDS and views
     - +0.905 (sign-off ``slack`` alone)
     - 0
     - +0.063 (sign-off ``slack`` alone, fast); 2,331 hold buffers
     - 21
     - 0 router markers
     - 794,007
   * - Release 1.0 (``release_1_0``)
     - slice
     - GDS, views, SIGNOFF PASS, release PASS
     - +0.603 (sign-off)
     - 0
     - +0.047 (sign-off, fast); 1,149 hold buffers
     - not run
     - 0
     - 308,744
   * - Release 1.0 (``release_1_0``)
     - top
     - GDS, views, SIGNOFF PASS, release PASS
     - +0.905 (sign-off)
     - 0
     - +0.063 (sign-off, fast); 2,331 hold buffers
     - 21 (placed, run ``top_closure``)
     - 0
     - 794,007
   * - Band cuts of release 1.0 (``band_cuts_release_1_0``)
     - top
     - global route of the placed top
     - +1.164 (flow, before the tree)
     - 0
     - not run
     - 21 (north band 5, south band 14)
     - not run
     - not read
   * - Release 1.0 on sign-off's parasitics (``parasitics_correlation``)
     - both
     - extraction of the final databases only
     - +0.651 (flat timing, func, slow)
     - 0
     - +0.063 (flat timing, fast)
     - not run
     - not run
     - unchanged
   * - Top outline: south band at 8 rows, narrow links (``top_outline_1_1``)
     - top
     - global route
     - not read
     - not read
     - not run
     - 511 (south band 299)
     - not run
     - not read
   * - Top outline: no south band, north band 200.34 um (``top_outline_1_1``)
     - both
     - final
     - +0.655 (flow, extraction as sign-off's)
     - 0
     - +0.081 (flow)
     - 19 (north band 9)
     - 0 router markers
     - 761,511 (top logic, 55.7%)
   * - Release 1.1 (``release_1_1``)
     - slice
     - GDS, views, SIGNOFF PASS, release PASS
     - +0.612 (sign-off)
     - 0
     - +0.084 (sign-off, fast); 1,072 hold buffers
     - not run
     - 0
     - 308,065
   * - Release 1.1 (``release_1_1``)
     - top
     - GDS, views, SIGNOFF PASS, release PASS
     - +0.655 (sign-off)
     - 0
     - +0.081 (sign-off, fast); 2,645 hold buffers
     - 19 (placed, run ``top_outline_1_1``)
     - 0
     - 761,511
   * - Slice ECO for the zero-window probe rule (``slice_eco``)
     - slice
     - ECO placed and routed, final stage
     - +0.602 (flow); +0.610 (sign-off, ``--only``)
     - 0
     - +0.071 (flow); +0.085 (sign-off)
     - not run
     - 0 router markers
     - 310,827
   * - Release 1.2 (``release_1_2``)
     - slice
     - ECO, GDS, views, SIGNOFF PASS, release PASS
     - +0.610 (sign-off)
     - 0
     - +0.085 (sign-off, fast); 1,072 hold buffers
     - not run
     - 0
     - 310,827
   * - Release 1.2 (``release_1_2``)
     - top
     - release 1.1's layout, views and GDS with the ECO'd slice, SIGNOFF OPEN (frozen, tool)
     - +0.661 (sign-off)
     - 0
     - +0.081 (sign-off, fast); 2,645 hold buffers
     - 19 (placed, run ``top_outline_1_1``)
     - 0
     - 761,511
   * - Release 1.2.1 (``release_1_2_1``)
     - slice
     - release 1.2's ECO, GDS, views, SIGNOFF PASS, release PASS
     - +0.610 (sign-off)
     - 0
     - +0.085 (sign-off, fast); 1,072 hold buffers
     - not run
     - 0
     - 310,827
   * - Release 1.2.1 (``release_1_2_1``)
     - top
     - release 1.1's layout, views and GDS with the ECO'd slice, frozen check from release 1.1's database, SIGNOFF PASS, release PASS
     - +0.661 (sign-off)
     - 0
     - +0.081 (sign-off, fast); 2,645 hold buffers
     - 19 (placed, run ``top_outline_1_1``)
     - 0
     - 761,511
   * - Release 1.3 (``release_1_3``)
     - slice
     - new layout from the folded RTL with 456 spares, GDS, views, SIGNOFF PASS, release PASS
     - +0.658 (sign-off)
     - 0
     - +0.044 (sign-off, fast); 893 hold buffers
     - not run
     - 0
     - 316,504
   * - Release 1.3 (``release_1_3``)
     - top
     - new layout with 1,000 spares and the new slice, GDS, views, SIGNOFF PASS, release PASS
     - +0.844 (sign-off)
     - 0
     - +0.078 (sign-off, fast); 2,557 hold buffers
     - 10 (placed, ``make groute-top``)
     - 0
     - 777,213
   * - Release 1.3.1, first run on ``df383dc`` (``release_1_3_1``)
     - top
     - new layout with the mended merge node, GDS, views, SIGNOFF PASS, release PASS; floorplan and scan check failed on spare reach (263.9 um)
     - +0.414 (sign-off)
     - 0
     - +0.088 (sign-off, fast); 2,787 hold buffers
     - 7 (placed, ``make groute-top``)
     - 0
     - 774,177
   * - Release 1.3.1 (``release_1_3_1``)
     - slice
     - release 1.3's layout again, GDS, views, SIGNOFF PASS, release PASS
     - +0.658 (sign-off)
     - 0
     - +0.044 (sign-off, fast); 893 hold buffers
     - not run
     - 0
     - 316,504
   * - Release 1.3.1 (``release_1_3_1``)
     - top
     - new layout with the mended merge node and the spare columns moved up, GDS, views, SIGNOFF PASS, release PASS
     - +0.330 (sign-off)
     - 0
     - +0.089 (sign-off, fast); 2,828 hold buffers
     - 7 (placed, ``make groute-top``)
     - 0
     - 773,188
