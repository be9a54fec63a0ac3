Run 23: release 3.0 at 125 MHz
==============================

The next grade runs core_clk at 8.000 ns, with report_clk at 16.000 ns through the divider and every
other clock and budget unchanged. Release 3.0's routed layout (run 22) was timed at that period on
sign-off's parasitics, as extracted and with every capacitance 1.2 times larger, and the unchanged
RTL was placed once at 8.000 ns beside a nominal placement. The layout was not changed. ::

    CORE_PERIOD_NS=8.0 python3 scripts/report_slack.py --def 6_final.def --signoff-dir SIGNOFF --cap-scale 1.2 --lanes 10
    CORE_PERIOD_NS=8.0 python3 scripts/timing_classes.py --def 6_final.def --signoff-dir SIGNOFF --cap-scale 1.2 --interfaces
    CORE_PERIOD_NS=8.0 python3 scripts/report_sram_paths.py --def 6_final.def --signoff-dir SIGNOFF
    make place BUILD_DIR=FOLDER CORE_PERIOD_NS=8.0 THREADS=4

``scripts/timing_classes.py`` is new. It groups the endpoints under a slack limit by start unit, end
unit and macro, names the largest contributions of each class's worst path, lists the worst paths by
stage, and times the report port and the bounded crossings. It reads every line of the timer's path
report and stops on one that it does not know, so a changed report gives an error and no table.

Results
-------

Functional mode at the slow corner unless stated. The nominal column is release 3.0 at 8.695 ns,
timed the same way on the same parasitics, and equals run 22's figures where run 22 gave them.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 8.695 ns (run 22)
     - 8.000 ns
   * - setup, sign-off's parasitics (own timing)
     - +0.737 ns
     - +0.042 ns, no failing endpoint
   * - setup at 1.2 times the capacitance
     - +0.512 ns
     - -0.183 ns, TNS -0.627 ns over 6 endpoints
   * - hold, func and shift, fast corner
     - +0.084 ns
     - +0.084 ns
   * - SRAM read paths, as extracted and at 1.2 times the capacitance
     - +0.737, +0.673 ns
     - +0.042, -0.022 ns
   * - worst lane path, as extracted and at 1.2 times the capacitance
     - +1.192, +1.000 ns
     - +0.497, +0.305 ns
   * - report port against report_clk
     - +6.537 ns
     - +5.147 ns
   * - crossings, rst_n and irq (worst: irq)
     - +2.570 ns
     - +1.875 ns
   * - placement: worst slack after repair, placement estimate
     - +0.738 ns
     - +0.063 ns
   * - placement: standard cells and their area
     - 49,177 and 857,333 um2
     - 49,371 and 859,155 um2 (+194, +0.21%)
   * - placement: utilization over the L (band 47% to 57%)
     - 56.94%
     - 56.98%

The period moves each core path by 0.695 ns. The report port moves by twice that, since report_clk
is two core periods, and the crossings move with their bound of one core period. The shift figures
do not depend on the core period, and neither does hold.

Cause
-----

As extracted, the 77 endpoints under +0.25 ns are all SRAM read paths. The macros' clock-to-output
is 6.8 to 7.0 ns of the 8 ns period, and the rest goes to buffers on long read-data wires and to
clock skew::

    1 +0.042 core_clk: u_core.u_histogram_a.u_charge.u_macro -> u_core.u_histogram_a.u_charge.rdata[16]$_DFF_P_/D
      3 cells, skew +0.027, macro clock-to-output 7.000, setup time 0.333, buffers 0.312, clock uncertainty 0.260, wire 0.026

The read data of that macro leaves its pin about 520 um from the register that captures it. Nine of
the thirteen macros are clocked after their first capture register, the front_end_b macros by up to
0.113 ns, and their read paths pay 0.23 to 0.29 ns of skew.

At 1.2 times the capacitance six endpoints fail, in four classes:

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 10 38

   * - Start to end
     - Ends
     - Worst (ns)
     - TNS (ns)
     - Worst path
   * - register_file to peak_finder
     - 3
     - -0.183
     - -0.442
     - ``dp_rst``: 2.00 ns of delay cells, a nand2_1 and a nand3_1 on long nets
   * - histogram_a to histogram_a
     - 1
     - -0.136
     - -0.136
     - ``c_magnitude`` to ``d_charge``: 26 cells, 1.06 ns clock-to-output
   * - pulse_queue to pulse_queue
     - 1
     - -0.026
     - -0.026
     - ``deq_start`` to ``deq_protected``: 34 cells, 0.28 ns of skew
   * - histogram_a charge SRAM to histogram_a
     - 1
     - -0.022
     - -0.022
     - macro clock-to-output 7.02 ns, 0.34 ns of buffers

The datapath clear ``dp_rst`` fans out from the register file to every unit. Three delay cells on its
stem, 1.995 ns at the slow corner, were put there by the hold repair of the clock-tree stage. On the
final layout the hold through them is +1.048 ns at the fast corner, more than the 0.77 ns that they
give there, so they no longer serve hold at that corner.

Fix
---

Floorplan, clock and sizing come first. The three delay cells on ``dp_rst`` can go, with any hold
padding moved to the branch end that needs it, and the two gates behind them can be sized up or
their nets buffered; together this is worth about 2 ns on the worst class. The ``rdata`` registers of
each macro should be placed beside its data pins by placement guides, and the macros clocked ahead
of their capture registers. ``c_magnitude`` and the chain behind ``deq_start`` need stronger drivers.

RTL that keeps every cycle at the pins comes second: a copy of the ``dp_rst`` register for each
consuming unit, with the same input, registered saturation flags for the three charge stages of the
histograms, and a stored distance between ``deq_start`` and each running search in the pulse queue.
The SRAM read paths have no such change, since their data is already registered at the macro.

The trial placement at 8.000 ns closes on the placement estimate (+0.056 ns with ideal clocks, 35
endpoints under +0.3 ns, all SRAM reads) by sizing, mostly inverters, for +1,822 um2. Its placed
utilization of 56.98% leaves 882 um2 under the band's ceiling, so a faster grade cannot add much
area at placement without a change of band.

Test-mode hold after routing
----------------------------

The repair after routing (run 21, layout E) put 1,635 buffers on 1,336 nets for the 26 endpoints that
were under its 0.1 ns margin in shift. These are mostly scan hops between units, the ADC pin
``adc_a[9]`` and the write-pointer synchronizers of the ADC FIFOs. Traced through the netlist, 65 of
the buffers serve those endpoints, 1,446 serve endpoints that met the margin by less than another
0.1 ns (1,365 endpoints in all, one buf_1 each for most), and 117 sit ahead of other cells. The
router's hold repair pads narrowly met ends by default. None of the 1,635 is on a functional path
that fails at 8.000 ns: the worst setup slack through any of them is +0.963 ns, on an ADC pin.

The stage's commands with that padding turned off (``tools/``), run on a copy of the routed database
in a folder of its own, inserted 27 buffers in two rounds and left +0.100 ns of hold in shift at the
fast corner, against +0.107 ns for release 3.0 on the same extraction. Functional setup at 8.000 ns
was +0.079 ns on both (flow extraction). The proposal writes the stage's extraction and times the
functional mode at the slow corner on it in the same make stage, failing the stage on negative slack.

The stage's 29 pins at or over limits are 17 slew and 12 capacitance checks on 17 pins of the pad
ring: the output pads into the 10 pF board load (library limits of 1.2 ns and 2.095 or 2.628 pF), and
the board side of the core_clk and report_clk pads under the clock transition limit of 0.35 ns. No
core cell is among them.

Not checked
-----------

No layout was routed at 8.000 ns, and the fixes above were not tried. The hold-repair trial was not
extracted or timed by sign-off, so the margin that release 2.0's +0.075 ns floor needs once sign-off
takes 12% off the wire capacitance is unconfirmed. Hold after removing the ``dp_rst`` delay cells was
estimated at the fast corner only.
