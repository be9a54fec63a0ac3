Run 02: first placement of the whole chip
=========================================

The whole RTL at 8 lanes (after the pulse queue's absorption fix) went
through synthesis, floorplan, power grid, scan swap and stitch, and
timing-driven placement with repair, from ``make place`` on a clean build
folder in 18 s of wall time on 6 threads.

.. image:: r02_placement.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Standard-cell area at synthesis
     - 635,646 um2
   * - Core width W for 52% over the L
     - 2,234.0 um (macros alone need 2,207.6 um)
   * - Die
     - 2,906.4 um square, 8,447,161 um2 (pads alone need 2,762 um)
   * - Utilization over the L, floorplan / placed
     - 51.94% / 55.63%
   * - Placed standard cells and area
     - 45,599 cells, 799,040 um2
   * - Worst setup slack, slow corner, ideal clocks, estimated wires
     - +0.258 ns before repair, +0.806 ns after
   * - Scan chains
     - 8 chains of 919 to 920 flops
   * - Early sign-off on the placed DEF
     - lock, sdc, constrained and exceptions pass in both modes

The floorplan report gives 10.0 um from the seal ring to the bond pads and
40 to 41.5 um from the pad cells' inner edge to the core on every side.
The equivalence check of the placed netlist against the RTL passed, with
``scan_en`` and ``test_mode`` held low.

The worst path at placement is the reset synchronizer's fan-out, a chain of
about twenty repair buffers into a recovery check, which the clock tree's
run must watch. Hold was not checked, since the clocks are still ideal.

An earlier trial with the kit's technology LEF wrote DEF vias that named a
rule (``viaTop1Array``) unknown to the LEF that sign-off reads, and the early
run could not read the DEF. The flow now reads the platform's technology
LEF.
