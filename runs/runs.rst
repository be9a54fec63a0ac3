Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - 01
     - synthesis at 8, 12, 16 lanes
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 628,094 at 8 lanes
     - r01_lanes.rst
   * - 02
     - detailed placement
     - +0.806 (ideal clocks)
     - 0.000
     - not checked
     - n/a
     - n/a
     - 799,040
     - r02_placement.rst
