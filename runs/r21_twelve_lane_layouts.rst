Run 21: the 12-lane layouts
===========================

Five layouts of the 12-lane chip were routed on 8 threads, each from the stage that changed, and
judged with sign-off's slack, electrical, clocks and power checks in folders of their own and the
project's own checks on the flow's parasitics. Every layout routed with no global-route overflow, no
router marker and no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 10 60 30

   * - Layout
     - Change
     - Checks run
   * - A
     - 12 lanes with one registered clear per block (commit 462ce5b), test-mode hold margin 0.12 ns
     - sign-off's slack, electrical, clocks, power; own checks
   * - B
     - a registered step count per block (commit 7232e90)
     - the same
   * - C
     - test-mode hold margin 0.16 ns
     - the same
   * - D
     - margin 0.12 ns again, and the test modes' hold repaired on extracted wires inside the route stage
     - the flow's reports only
   * - E
     - that repair in a stage of its own after routing, with only the test modes' constraints
     - the whole sign-off and own checks (run 22)

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12

   * - Figure
     - Release 2.0 (run 19)
     - A
     - B
     - C
   * - core power at the workload, typical (mW)
     - 40.855
     - 42.456
     - 43.314
     - 43.341
   * - clock network, sequential, combinational, macros (mW)
     - 9.51, 18.57, 5.03, 7.74
     - 9.50, 19.71, 5.23, 8.03
     - 9.79, 19.73, 5.77, 8.03
     - 9.74, 19.73, 5.84, 8.03
   * - energy per search (uJ)
     - 1.455
     - 1.018
     - 1.038
     - 1.039
   * - setup, func, slow (sign-off)
     - +0.797 ns
     - +0.659 ns
     - +0.748 ns
     - +0.764 ns
   * - hold, func, fast (sign-off)
     - +0.080 ns
     - +0.093 ns
     - +0.107 ns
     - +0.094 ns
   * - hold, shift, fast (sign-off)
     - +0.075 ns
     - +0.093 ns
     - +0.049 ns
     - +0.054 ns
   * - hold in capture, fast (own check, flow parasitics)
     - +0.057 ns
     - +0.080 ns
     - +0.058 ns
     - +0.074 ns
   * - SRAM read paths at 1.2 times the capacitance (own check, flow parasitics)
     - +0.694 ns
     - +0.612 ns
     - +0.701 ns
     - +0.728 ns
   * - core clock insertion and skew, slow (own check, flow parasitics)
     - 2.951 and 0.543 ns
     - 2.923 and 0.486 ns
     - 2.688 and 0.494 ns
     - 2.679 and 0.491 ns
   * - routed cell area
     - 881,348 um2
     - 922,622 um2
     - 925,105 um2
     - 934,752 um2
   * - utilization over the L, routed (own check)
     - 57.48%
     - 58.41%
     - 58.47%
     - 58.68%
   * - searches per second at the workload (bench, the same RTL function in every layout)
     - 28,076
     - 41,721
     - 41,721
     - 41,721

Energy per search is core power times the workload's 2,756.4 search cycles over 115 MHz (4,096 cycles
for release 2.0). Layout E, the release, is in run 22's table: core power 43.460 mW, setup +0.748 ns,
hold +0.108 ns in func and shift, capture hold +0.084 ns, insertion 2.731 ns and skew 0.486 ns on
sign-off's parasitics, and 58.74% routed over the L.

Hold in shift
-------------

Layout B missed release 2.0's floor of +0.075 ns for hold in shift at the fast corner, on the ADC pins
into the channel A capture registers::

    Startpoint: adc_a[9] (input port clocked by core_clk)
    Endpoint: u_core.u_front_end_a.u_capture.sample[9]$_DFF_PN0_
      ^ u_pad_adc_a_9.u_io/p2c (sg13g2_IOPadIn)          0.0777    0.1248
      ^ hold17067/X (sg13g2_dlygate4sd3_1)                0.3680    0.4929
      ...
      ^ u_core.u_front_end_a.u_capture.sample[9]$_DFF_PN0_/CLK                1.1090
                                        0.0494   slack (MET)

Raising the test-mode margin to 0.16 ns (layout C) added 9,600 um2 of cells and moved these paths by
5 ps. The cause is in the estimate the margin is applied to: at placement the flow puts 270 fF on the
pad net to the first delay cell, and a global route 290 fF, while both extractions find 175 fF, and
the delay cell behind that net then comes out at 0.69 ns against 0.36 ns. The pin paths therefore
looked +0.29 ns wide to the test-mode stage and were repaired no further.

Layout D repaired the test modes' hold on extracted wires inside the route stage, but read their
constraints over the functional ones, so that adc_clk and the functional pin budgets stayed beside
the test clocks, and the test modes showed setup paths of -17.6 ns. It was not judged further. Layout
E does the same repair in a stage of its own after routing (``flow/route_test.tcl``), which reads the
routed database and only the test modes' constraints, with a margin of 0.1 ns, and ends with the
router's repair of markers. Its log::

    [INFO RCX-0910] Routed: setup slack 9.081, total 0.000, hold slack 0.057, pins at or over limits 29.
    [INFO RSZ-0046] Found 26 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1635 hold buffers.
    [INFO RCX-0911] Round 1 kept: setup slack 9.080, total 0.000, hold slack 0.107, pins at or over limits 29.

The repair pads near-critical endpoints as well as the 26 under the margin, so 1,635 buffers went in,
12,000 um2 of cells (1.3% of the routed cell area). Sign-off's checks on layout E, in a folder of their
own, gave hold +0.108 ns in shift and in func at the fast corner, setup +0.748 ns, and power 52.855 mW
(core 43.460 mW, 1.042 uJ a search). Layout E is release 3.0, and run 22 has its whole sign-off.
