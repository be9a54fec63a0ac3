Run 01: cell count against LANES
================================

The first whole-chip synthesis was repeated at 8, 12 and 16 lanes with the
same script and constraints (slow corner, 8.695 ns, registers kept by name),
changing only ``LANES`` in ``pdl_pkg``. The count is of standard cells, pads
and macros left out.

.. list-table::
   :header-rows: 1

   * - LANES
     - Standard cells
     - Buffers and ties
     - Cells less buffers and ties
     - Cell area (um2)
     - Registers
   * - 8
     - 37,316
     - 1,843
     - 35,473
     - 628,094
     - 7,316
   * - 12
     - 39,989
     - 1,930
     - 38,059
     - 662,710
     - 7,572
   * - 16
     - 42,586
     - 2,004
     - 40,582
     - 696,666
     - 7,829

Each group of four lanes costs about 2,600 cells and 34,000 um2. The planned
size is 32,000 cells, and every setting is above it, so ``LANES`` is set to 8,
the nearest. At 8 lanes the multiply phase is 16 x 256 = 4,096 cycles, exactly
32,768 / 8, so the whole 110-cycle allowance is left for the fixed overhead,
and a saturated correlator completes about 28,000 searches per second.

The other parts of the count at 12 lanes, from unit syntheses of the same
RTL: correlator 9,800 cells, pulse queue 6,400, register file 3,700, each front
end 2,900, peak finder 2,600, position unit 1,800, each histogram 1,000 and
event report 1,300.
