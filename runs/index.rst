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
