Run 05: whole sign-off of the run 04 layout
===========================================

One whole ``signoff run`` of the layout of run 04 (extra DRC rules left out,
as a release does at this size), followed by the project's own checks
(``scripts/own_checks.sh``) on its parasitics and supply currents.

Every check passed except DRC's density rules and the record, which needs a
run with ``--record``. The other checks that the verdict lists as failed
passed on every item and failed only because their rows in
``signoff/pending`` were stale; the rows are now removed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup slack (ns)
     - Hold slack (ns)
   * - func
     - slow_1p08V_125C
     - +0.632
     - +0.278
   * - func
     - typ_1p20V_25C
     - +2.705
     - +0.166
   * - func
     - fast_1p32V_m40C
     - +3.402
     - +0.104
   * - shift
     - slow_1p08V_125C
     - +9.691
     - +0.214
   * - shift
     - typ_1p20V_25C
     - +13.546
     - +0.124
   * - shift
     - fast_1p32V_m40C
     - +15.529
     - +0.068

Lines from the report::

    PASS  bench        17 of 17 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    OPEN  drc          3 of 10 items passed
            fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
            fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.'
            fail rule/M5Fil.h: 12 of '5.18. M5Fil.h: Min. Metal5 and Metal5:filler coverage ratio ...'
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    FAIL  lvs          28 of 29 items passed       (only the stale pending row)
    figures: synth_cells=37719 die_area_um2=8.4472e+06 power_mw=64.509 setup_slack_ns=0.63214
             hold_slack_ns=0.068211 search_overhead_cycles=0 searches_per_second=28076

Other figures: power 64.5 mW at the workload (clock 12.5, macros 7.8, pads
9.4), static IR drop 0.45% on VDD (5.4 mV) and 0.29% on VSS against 1.6%,
router violations 0, 379,191 vias and 3.34 m of signal wire on Metal2 to
Metal5, logic cells 35,852, utilization over the core box 50.4%.

The project's own checks, all passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift
     - eight chains of 919 to 920 flops shift their length exactly
   * - Four-state reset, RTL and final netlist
     - no control output unknown after reset
   * - Utilization over the L
     - 56.6% routed (51.91% at the frozen outline)
   * - core_clk insertion and skew, slow / typ / fast, func
     - 3.178 / 1.997 / 1.340 ns and 0.544 / 0.353 / 0.257 ns
   * - Clock trunk
     - 3 nets at 0.4 um width and 0.42 um spacing
   * - Hold in capture, slow / typ / fast
     - +0.178 / +0.100 / +0.042 ns
   * - TopMetal2 spacing
     - clean
   * - Current density at 1.25 times the workload
     - worst 38.0% of the LEF limit (Metal1), under 60% on every layer

Current density per supply layer, at 1.25 times the workload current:

.. list-table::
   :header-rows: 1

   * - Layer
     - Worst share of the LEF DC limit
     - Margin to 60%
   * - Metal1
     - 38.0%
     - 22.0%
   * - Via1 to Via4
     - 2.1%
     - 57.9%
   * - Metal2 / Metal3 / Metal4
     - 2.8% / 0.9% / 0.2%
     - 57.2% / 59.1% / 59.8%
   * - Metal5
     - 10.1%
     - 49.9%
   * - TopVia1
     - 8.4%
     - 51.6%
   * - TopMetal1
     - 3.9%
     - 56.1%
   * - TopVia2
     - 2.5%
     - 57.5%
   * - TopMetal2
     - 3.9%
     - 56.1%

Not met by the plan: ten of the thirteen SRAMs are clocked after their
capture flops, by up to 0.147 ns (route report of run 04). Timing passes
at every corner, so this is listed as open in ``signoff/pending`` rather than
fixed. The power figures rest on a zero-delay activity run, so glitch power
is left out. The kit's fast SRAM views are characterized at -55 C, and the
fast-corner figures at the macros rest on them.
