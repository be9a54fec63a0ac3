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

Run 22's figures gave an estimate for 8.000 ns, each slack less 0.695 ns. The measurement agrees with
it within 0.011 ns:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 22 suggests
     - Measured at 8.000 ns
     - Note
   * - setup, as extracted
     - about +0.05
     - +0.042
     - the same path (histogram_a charge read) is +0.737 at 8.695 ns in this timer, 0.011 ns under sign-off's +0.748
   * - every path at +20%
     - about -0.18
     - -0.183
     - run 22's +0.512 (nominal) minus 0.695; the path is ``dp_rst`` into the peak finder, not an SRAM read
   * - SRAM read paths at +20%
     - about -0.02
     - -0.022
     - histogram_a charge
   * - lane paths at +20%
     - about +0.30
     - +0.305
     - 
   * - report port
     - (not given)
     - +5.147
     - moves by 1.390 ns, twice the period change
   * - crossings, rst_n, irq
     - (not given)
     - +1.875 worst (irq)
     - move by 0.695 ns with the crossing bound

The estimate took sign-off's +0.748 ns, and this timer reads the same path 0.011 ns lower on the same
parasitics. At 1.2 times the capacitance the worst path is the ``dp_rst`` clear into the peak finder,
as it was at 8.695 ns, and four classes fail instead of one. The report port moves by twice the period
change, since ``report_clk`` is two core periods.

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

The stage's commands with that padding turned off (the option is named in the tools notes), run on a copy of the routed database
in a folder of its own, inserted 27 buffers in two rounds and left +0.100 ns of hold in shift at the
fast corner, against +0.107 ns for release 3.0 on the same extraction. Functional setup at 8.000 ns
was +0.079 ns on both (flow extraction). The proposal writes the stage's extraction and times the
functional mode at the slow corner on it in the same make stage, failing the stage on negative slack.

The stage's 29 pins at or over limits are 17 slew and 12 capacitance checks on 17 pins of the pad
ring: the output pads into the 10 pF board load (library limits of 1.2 ns and 2.095 or 2.628 pF), and
the board side of the core_clk and report_clk pads under the clock transition limit of 0.35 ns. No
core cell is among them.

Function at both rates
----------------------

The reference model and the case generator now take the core period, and the testbench reads the case
set of its ``+period_ns``. ``python3 model/make_cases.py --period-ns 8.695`` wrote the twelve files of
release 3.0's cases again byte for byte (compared with ``git show 7798589:tests/cases/NAME``), and
``--period-ns 8.0`` wrote the second set, about 2.5 minutes each. At both periods every deadline and burst
pulse met the fate that its scenario was written for. The generator's check was seen to fail on a pulse
moved off its point (``--move deadline.late=1000`` at 8.695 ns: "B, past D_KEEP at its turn ... is
unmatched, not late"; ``--move deadline.kept=-1000`` at 8.000 ns: "... is late").

Sign-off's function checks ran at 8.000 ns on a configuration written by ``scripts/period_config.py 8.0``
into ``build/``, and on release 3.0's two netlists (``--layout`` on run 22's results) at both periods::

    signoff run build/period_8000ps/pdl_chip.toml --only bench,mutants,coverage -j 7
    signoff run build/period_8000ps_rel30/pdl_chip.toml --only gatesim -j 5
    signoff run build/period_8695ps_rel30/pdl_chip.toml --only gatesim -j 5

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 8.695 ns
     - 8.000 ns
   * - bench on the RTL, twelve runs
     - 17 of 17 items
     - 17 of 17 items
   * - gate simulation of release 3.0's synthesis and final netlists, four starts each
     - 24 of 24 items
     - 24 of 24 items
   * - cycles per search at the workload
     - 2,756.4
     - 2,756.6
   * - searches per second
     - 41,721
     - 45,346
   * - matched pairs per second
     - 36,034
     - 41,403
   * - workload drops, as late and at a full queue (model of the case)
     - 5 and 0
     - 3 and 0
   * - deadline case drops per channel A, B, C, late and full (checked by the bench)
     - 5/1, 6/1, 5/1
     - 5/1, 6/1, 5/1
   * - mutants caught, all and control
     - 28 of 30, 16 of 20 (27 of 30 in run 22)
     - 28 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.52%, 96.56%
     - 99.36%, 95.95%

The 8.695 ns column's gate row is from the same command at that period, and its bench, mutant and
coverage rows are from ``make signoff`` on a clean clone of commit 97a4958, which gave SIGNOFF PASS with the
eleven own checks passing and a GDS equal to release 3.0's (``a443a42e...``). At both periods mutant 8 (a
Gray pointer bit of the ADC FIFO) is now caught, by the ``resets`` run from a random start, and the
survivors are 7, 19, 97, 99, 103 and 109, each already argued in the testbench notes. The argument for
mutant 8 did not hold, and its row has left the pending list. The drops by reason in the workload come from the model's run of the case.
The workload's case is a table of pulses, against which the bench checks DETECTED and the sum of the
outcome counters but not each drop count. The deadline case compares every counter with the model.

The soft reset that cuts a record in ``resets`` failed at 8.000 ns with the bench of release 3.0 ("the
soft reset did not cut the record in progress (0 bytes before report_valid fell)"), because the record to
cut started 12 cycles ahead of its predicted time and had ended before the write. At 8.695 ns the same
write landed in byte 7, the last that the check accepts. The write now holds its last SPI edge until two
bytes of the record have arrived, and lands 5 bytes in at both periods (testbench notes, section Changes
since release 3.0). The ``rst_n`` cut of the same run keeps the prediction and lands 6 and 2 bytes in.

Sign-off and CI
---------------

The layout did not change. A clean clone of 97a4958, with an empty build folder and the lock beside it, ran
``make signoff SIGNOFF_ARGS=--record THREADS=8`` and gave the same DEF and GDS as release 3.0
(``6_final.gds`` a443a42e...) and::

    PASS  mutants      2 of 2 items passed, 1828 s
    PASS  lvs          28 of 28 items passed, 2710 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

No figure of ``runs/signoff.csv`` moved, so the record was written back unchanged. ``.ci/run`` on a clean
clone of dbc91ab with an empty HOME passed its thirteen steps in 23 minutes, the function step in 772 s, the
testbench at 8.000 ns in 272 s, the case generator's tests in 16 s and the gate proofs in 163 s.

Tables
------

Worst slack, total negative slack and failing endpoints per mode and corner at 8.000 ns, on sign-off's
parasitics as extracted (``report_slack.py``, slack in ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Hold TNS
     - Failing
   * - func
     - slow_1p08V_125C
     - +0.042
     - 0.000
     - 0
     - +0.295
     - 0.000
     - 0
   * - func
     - typ_1p20V_25C
     - +2.383
     - 0.000
     - 0
     - +0.175
     - 0.000
     - 0
   * - func
     - fast_1p32V_m40C
     - +3.183
     - 0.000
     - 0
     - +0.084
     - 0.000
     - 0
   * - shift
     - slow_1p08V_125C
     - +9.927
     - 0.000
     - 0
     - +0.294
     - 0.000
     - 0
   * - shift
     - typ_1p20V_25C
     - +13.647
     - 0.000
     - 0
     - +0.175
     - 0.000
     - 0
   * - shift
     - fast_1p32V_m40C
     - +15.566
     - 0.000
     - 0
     - +0.084
     - 0.000
     - 0

The same with every capacitance 1.2 times larger:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Failing
     - Hold WNS
     - Hold TNS
     - Failing
   * - func
     - slow_1p08V_125C
     - -0.183
     - -0.627
     - 6
     - +0.306
     - 0.000
     - 0
   * - func
     - typ_1p20V_25C
     - +2.412
     - 0.000
     - 0
     - +0.181
     - 0.000
     - 0
   * - func
     - fast_1p32V_m40C
     - +3.200
     - 0.000
     - 0
     - +0.127
     - 0.000
     - 0
   * - shift
     - slow_1p08V_125C
     - +9.568
     - 0.000
     - 0
     - +0.376
     - 0.000
     - 0
   * - shift
     - typ_1p20V_25C
     - +13.435
     - 0.000
     - 0
     - +0.217
     - 0.000
     - 0
   * - shift
     - fast_1p32V_m40C
     - +15.438
     - 0.000
     - 0
     - +0.127
     - 0.000
     - 0

The shift constraints do not take the core period, so the shift rows equal release 3.0's.

The 20 worst paths at 8.000 ns, func, slow corner, as extracted (``timing_classes.py``). Cells count
the launching register or macro, and skew is the launch latency less the capture latency less the
reconvergence credit. All names are under ``u_core.u_``:

.. list-table::
   :header-rows: 1

   * - #
     - Slack
     - Start
     - End
     - Cells
     - Skew
     - Largest contributions
   * - 1
     - +0.042
     - histogram_a.u_charge.u_macro
     - histogram_a.u_charge.rdata[16]
     - 3
     - +0.027
     - macro 7.00; buf_2 0.16; buf_8 0.15
   * - 2
     - +0.128
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[49]
     - 2
     - +0.234
     - macro 6.80; buf_2 0.21
   * - 3
     - +0.131
     - histogram_c.u_charge.u_macro
     - histogram_c.u_charge.rdata[17]
     - 2
     - +0.178
     - macro 6.97; buf_2 0.14
   * - 4
     - +0.132
     - histogram_c.u_charge.u_macro
     - histogram_c.u_charge.rdata[16]
     - 2
     - +0.177
     - macro 6.98; buf_1 0.13
   * - 5
     - +0.132
     - histogram_a.u_charge.u_macro
     - histogram_a.u_charge.rdata[11]
     - 4
     - +0.069
     - macro 6.99; buf_8 0.14; inv_8 0.04
   * - 6
     - +0.137
     - histogram_c.u_charge.u_macro
     - histogram_c.u_charge.rdata[19]
     - 2
     - +0.177
     - macro 6.97; buf_2 0.13
   * - 7
     - +0.138
     - front_end_b.u_ring.g_macro[0].u_ring.u_macro
     - ...g_macro[0].u_ring.rdata[52]
     - 2
     - +0.246
     - macro 6.79; buf_2 0.21
   * - 8
     - +0.148
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[50]
     - 2
     - +0.234
     - macro 6.80; buf_2 0.20
   * - 9
     - +0.148
     - histogram_c.u_charge.u_macro
     - histogram_c.u_charge.rdata[18]
     - 2
     - +0.159
     - macro 6.98; buf_2 0.14
   * - 10
     - +0.151
     - histogram_c.u_charge.u_macro
     - histogram_c.u_charge.rdata[20]
     - 2
     - +0.159
     - macro 6.97; buf_2 0.14
   * - 11
     - +0.172
     - front_end_b.u_ring.g_macro[0].u_ring.u_macro
     - ...g_macro[0].u_ring.rdata[48]
     - 2
     - +0.287
     - macro 6.80; buf_8 0.14
   * - 12
     - +0.175
     - front_end_b.u_ring.g_macro[0].u_ring.u_macro
     - ...g_macro[0].u_ring.rdata[49]
     - 2
     - +0.287
     - macro 6.80; buf_8 0.14
   * - 13
     - +0.177
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[38]
     - 2
     - +0.235
     - macro 6.80; buf_4 0.19
   * - 14
     - +0.178
     - front_end_b.u_ring.g_macro[0].u_ring.u_macro
     - ...g_macro[0].u_ring.rdata[53]
     - 2
     - +0.287
     - macro 6.83; buf_1 0.12
   * - 15
     - +0.178
     - front_end_c.u_ring.g_macro[0].u_ring.u_macro
     - ...g_macro[0].u_ring.rdata[33]
     - 3
     - +0.145
     - macro 6.85; inv_8 0.10; inv_8 0.08
   * - 16
     - +0.181
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[34]
     - 2
     - +0.235
     - macro 6.85; buf_8 0.14
   * - 17
     - +0.181
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[33]
     - 2
     - +0.235
     - macro 6.85; buf_8 0.15
   * - 18
     - +0.182
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[51]
     - 2
     - +0.234
     - macro 6.80; buf_2 0.18
   * - 19
     - +0.184
     - front_end_b.u_ring.g_macro[0].u_ring.u_macro
     - ...g_macro[0].u_ring.rdata[33]
     - 3
     - +0.230
     - macro 6.81; inv_4 0.09; inv_4 0.08
   * - 20
     - +0.186
     - front_end_b.u_ring.g_macro[1].u_ring.u_macro
     - ...g_macro[1].u_ring.rdata[22]
     - 2
     - +0.236
     - macro 6.81; buf_8 0.16

Each of them also pays 0.26 ns of clock uncertainty and 0.32 to 0.35 ns of library setup. At 1.2 times
the capacitance the ``dp_rst`` paths and the two logic paths of the classes above move ahead of the SRAM
reads, because their delay is mostly wire-loaded gates.

SRAM read paths (``report_sram_paths.py``): the clock arrival at the macro and at its first capture
register, the macro's lead, and the worst read path's slack, in ns:

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock
     - Capture
     - Lead
     - x1.0
     - x1.2
   * - front_end_a g_macro[0]
     - 2.572
     - 2.609
     - +0.037
     - +0.226
     - +0.176
   * - front_end_a g_macro[1]
     - 2.568
     - 2.609
     - +0.041
     - +0.244
     - +0.197
   * - front_end_b g_macro[0]
     - 2.673
     - 2.560
     - -0.113
     - +0.138
     - +0.083
   * - front_end_b g_macro[1]
     - 2.674
     - 2.615
     - -0.059
     - +0.128
     - +0.073
   * - front_end_c g_macro[0]
     - 2.637
     - 2.618
     - -0.019
     - +0.178
     - +0.133
   * - front_end_c g_macro[1]
     - 2.640
     - 2.629
     - -0.011
     - +0.259
     - +0.231
   * - histogram_a u_charge
     - 2.630
     - 2.602
     - -0.028
     - +0.042
     - -0.022
   * - histogram_a u_count
     - 2.614
     - 2.640
     - +0.026
     - +0.253
     - +0.170
   * - histogram_b u_charge
     - 2.597
     - 2.579
     - -0.018
     - +0.237
     - +0.199
   * - histogram_b u_count
     - 2.596
     - 2.579
     - -0.017
     - +0.306
     - +0.246
   * - histogram_c u_charge
     - 2.625
     - 2.626
     - +0.001
     - +0.131
     - +0.089
   * - histogram_c u_count
     - 2.635
     - 2.632
     - -0.003
     - +0.295
     - +0.253
   * - pulse_queue u_store
     - 2.627
     - 2.582
     - -0.045
     - +0.756
     - +0.593

The report port and the bounded crossings, all passing:

.. list-table::
   :header-rows: 1

   * - Interface
     - Endpoints
     - x1.0
     - x1.2
     - Nominal x1.0
     - Worst path at 8.000 ns
   * - report_data against report_clk
     - 8
     - +5.147
     - +4.886
     - +6.537
     - event_report.shift[62] to report_data[6]
   * - report_valid against report_clk
     - 1
     - +5.724
     - +5.666
     - +7.114
     - event_report.report_valid to report_valid
   * - adc_clk to core_clk
     - 105
     - +5.216
     - +4.941
     - +5.911
     - front_end_b.u_fifo.storage[0][6] to u_fifo.x[6]
   * - core_clk to adc_clk
     - 67
     - +6.061
     - +5.862
     - +6.756
     - front_end_b.u_fifo.x[6] to storage[4][6]/SCD
   * - spi_sclk to core_clk
     - 54
     - +6.793
     - +6.706
     - +7.488
     - spi_target.spi_miso to histogram_b.c_type/SCD
   * - core_clk to spi_sclk
     - 55
     - +6.857
     - +6.820
     - +7.552
     - spi_bridge.read_data[31] to spi_target.spi_miso
   * - rst_n
     - 44
     - +5.536
     - +5.495
     - +6.231
     - rst_n to core_reset_sync.u_bypass.u_mux/A1
   * - irq
     - 1
     - +1.875
     - +1.709
     - +2.570
     - register_file.irq to irq

The worst paths of two crossings end at a scan input, where the scan stitch links flops of two clocks.
Those hops are timed in func under the crossing bound and pass by more than 5.8 ns.

Slack by class on the placement estimate (ideal clocks), endpoints under +0.3 ns at 8.000 ns, for the
trial placement and for the nominal placement timed at 8.000 ns:

.. list-table::
   :header-rows: 1

   * - Class (start = end, from macro)
     - Trial 8.000: endpoints, worst
     - Nominal placement timed at 8.000: endpoints, worst
   * - histogram_a SRAM reads
     - 10, +0.056
     - 14, +0.036
   * - front_end_a SRAM reads
     - 4, +0.160
     - 18, +0.194
   * - histogram_b SRAM reads
     - 10, +0.233
     - 12, +0.224
   * - front_end_c SRAM reads
     - 1, +0.239
     - 7, +0.223
   * - histogram_c SRAM reads
     - 8, +0.251
     - 11, +0.235
   * - front_end_b SRAM reads
     - 2, +0.259
     - 21, +0.211
   * - correlator to correlator (lanes)
     - none under +0.3
     - 7, +0.118
   * - peak_finder to peak_finder
     - none under +0.3
     - 3, +0.181

The 29 pins at or over limits in the test-mode repair's log, listed with ``report_check_types
-max_slew -max_capacitance -max_fanout -violators`` on the stage's extraction and shift constraints
(slew in ns, capacitance in pF):

.. list-table::
   :header-rows: 1

   * - Pin
     - Check
     - Value
     - Limit
     - Slack
   * - u_pad_spi_miso.gen_16ma.u_io/pad
     - slew
     - 4.546
     - 1.200
     - -3.346
   * - u_pad_irq.gen_16ma.u_io/pad
     - slew
     - 4.546
     - 1.200
     - -3.346
   * - u_pad_report_clk.gen_30ma.u_io/pad
     - slew
     - 2.879
     - 0.350
     - -2.529
   * - IO_BOND_u_pad_report_clk.gen_30ma.u_io/pad
     - slew
     - 2.879
     - 0.350
     - -2.529
   * - report_clk (port)
     - slew
     - 2.159
     - 0.350
     - -1.809
   * - u_pad_report_data_0 to _7.gen_30ma.u_io/pad (8 pins)
     - slew
     - 2.879
     - 1.200
     - -1.679
   * - u_pad_report_valid.gen_30ma.u_io/pad
     - slew
     - 2.879
     - 1.200
     - -1.679
   * - u_pad_core_clk.u_io/pad
     - slew
     - 1.948
     - 0.350
     - -1.598
   * - IO_BOND_u_pad_core_clk.u_io/pad
     - slew
     - 1.461
     - 0.350
     - -1.111
   * - core_clk (port)
     - slew
     - 1.461
     - 0.350
     - -1.111
   * - u_pad_spi_miso.gen_16ma.u_io/pad
     - capacitance
     - 11.622 pF
     - 2.095 pF
     - -9.527
   * - u_pad_irq.gen_16ma.u_io/pad
     - capacitance
     - 11.621 pF
     - 2.095 pF
     - -9.526
   * - u_pad_report_data_0 to _7.gen_30ma.u_io/pad (8 pins)
     - capacitance
     - 11.621 to 11.622 pF
     - 2.628 pF
     - -8.993 to -8.994
   * - u_pad_report_valid.gen_30ma.u_io/pad
     - capacitance
     - 11.622 pF
     - 2.628 pF
     - -8.994
   * - u_pad_report_clk.gen_30ma.u_io/pad
     - capacitance
     - 11.621 pF
     - 2.628 pF
     - -8.993

Not checked
-----------

No layout was routed at 8.000 ns, and the fixes above were not tried. The hold-repair trial was not
extracted or timed by sign-off, so the margin that release 2.0's +0.075 ns floor needs once sign-off
takes 12% off the wire capacitance is unconfirmed. Hold after removing the ``dp_rst`` delay cells was
estimated at the fast corner only.
