Run 03: first routed chip and its first whole sign-off
======================================================

The whole chip was carried from placement through the clock tree, routing,
finishing and the GDS merge with seal ring and metal fill (``make gds
finish``), then through one whole ``signoff run``. The RTL was that of the
reset fix of the SPI frame logic, at 8 lanes.

.. image:: r03_routed.png
   :width: 640

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Other
   * - Clock tree, after repair
     - +0.576 / +2.563
     - +0.101 / +0.100
     - cell area 837,910 um2
   * - Global route, after repair
     - +0.693 / +2.878
     - +0.222 / +0.101
     - overflow 0 edges
   * - Detailed route
     -
     -
     - 60 s, 0 router markers, 0 antenna nets
   * - Final (flow's own extraction)
     - +0.660 / +2.928
     - +0.255 / +0.078
     - 48,284 cells, 843,529 um2

Global routing first left 162 gcell edges over capacity, in the strip
between the west pads and channel C's ring buffers, whose pin edges sit
flush with the core edge so that their read buses turn through the strip.
With the Metal2 and Metal3 adjustments lowered from 0.55 and 0.4 to 0.45 and
0.3, none remained and detailed routing ended clean.

The project's checks on this layout: core_clk insertion 2.976 ns and skew
0.513 ns at the slow corner (limits 3.5 and 0.6), utilization over the L
56.6%, TopMetal2 spacing clean, current density at most 39.2% of the LEF limit
(Metal1) against 60% at 1.25 times the workload current. The clock-trunk check
first failed on the sub-micron tapers where the router enters a pin, and the
current-density check on four TopVia2 resistors that the solver hangs beside
their array; both checks were corrected (run 04 uses them).

Sign-off (whole run, extra DRC rules on, stopped in DRC after 40 minutes to
make room for run 04): lock, design, size, bench, coverage and mutants passed;
structure, crossings, equivalence, rtl, gate simulation, placement, macros,
grid, antenna, parasitics, corners, clocks, sdc, constrained, exceptions,
power and IR drop passed on every item and failed only because their rows in
``signoff/pending`` were stale. Three checks failed:

- slack: hold in shift, 37 of 15,423 endpoints, worst -2.450 ns at the slow
  corner, from ``adc_c[0]`` to the scan data pin of a chain's first flop;
- electrical: slew on nine macro BIST and mask pins, worst
  ``u_histogram_a.u_charge.u_macro/A_BIST_BM[18]`` at 1.15 ns against 0.595;
- routing: ``top_layer``, 50 signal ports on TopMetal2 at the bond pads.

Run 04 takes up each of these.
