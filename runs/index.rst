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
