Run 24: closing the 125 MHz grade, trial layouts
=================================================

Release 3.0's RTL, pad ring, macro placement and power grid were laid out again with ``core_clk`` at
8.000 ns (commit 92c6b9b and later), each fix judged at placement or global route before routing, and
the routed trials timed on sign-off's parasitics as extracted and with every capacitance 1.2 times
larger::

    make route BUILD_DIR=FOLDER THREADS=8                  (trials judged at global route)
    make finish BUILD_DIR=FOLDER THREADS=8
    signoff run signoff/pdl_chip.toml --only slack -j 4 --out FOLDER/signoff
    python3 scripts/timing_classes.py --def FOLDER/pdl_chip/6_final.def --signoff-dir FOLDER/signoff --cap-scale 1.2 --below 0.3
    python3 scripts/report_sram_paths.py --def FOLDER/pdl_chip/6_final.def --signoff-dir FOLDER/signoff
    python3 scripts/check_capture_hold.py --def FOLDER/pdl_chip/6_final.def --signoff-dir FOLDER/signoff

Every layout was built at 8 threads. The trials' databases are not kept; the figures below are from
each stage's report (``reports/4_place.rpt``, ``5_cts.rpt``, ``5_route.rpt``, ``5_route_test.rpt``,
``5_route_test_setup.rpt``) and from the commands above. The baseline and trials A, B and C ran on an
earlier machine whose build folders and logs were not kept, and their figures are those read from the
stage reports at the time.

Baseline: release 3.0's flow at 8.000 ns
----------------------------------------

The flow of release 3.0, synthesized and laid out at 8.000 ns (commit 92c6b9b), placed at 56.98% of the
L and ended with flow setup of -0.006 ns and fast-corner hold of +0.070 ns. Sign-off's slack check read
setup +0.026 ns and hold +0.089 ns. At 1.2 times the capacitance on sign-off's parasitics 8 endpoints
failed, all SRAM reads: ``histogram_a`` charge at -0.081 ns (capture registers clocked 0.26 ns early
against the macro), a ``front_end_a`` ring macro at -0.080 ns (0.29 ns of buffers and 0.32 ns of skew),
and a ``front_end_c`` ring macro at -0.009 ns. On the flow's own extraction at 1.2 times, the
``histogram_b`` charge stage (``c_select`` to ``d_charge``, -0.109 ns) and the correlator's lane sums
(-0.090 ns) failed as well.

Placement guides
----------------

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Trial
     - Guides
     - Result
   * - A
     - ring-buffer read registers in exclusive 200 um windows beside their
       pins; each histogram's update stage inclusive in its channel
     - placement estimate +0.193 ns, one endpoint under +0.3 ns, histogram
       reads +0.485 ns; global route 2,209 overflowing edges at the mouths of
       the ring-buffer channels. The ring guides were dropped.
   * - B
     - no ring guides; histogram update stage inclusive, then exclusive
     - inclusive: 73 overflowing edges; exclusive: 42, placement +0.204 ns,
       57.18% of the L, setup after the tree +0.086 ns, fast hold +0.030 ns.
       The overflow stood in columns at the count macros' ends inside the
       channels: about 140 nets from the tie cells of the macros' constant
       pins, which the exclusive region had pushed to the channel ends.
   * - C
     - as B, with the macros' tie cells in the region
     - the placer refused the region (111.6% full: 20,045 um2 of cells for
       17,965 um2 of rows, where the channel has 38,867 um2)
   * - D
     - as C, with the halos written in the macro's own frame
     - region 51.8% full; placement +0.168 ns, 57.12% of the L; global route
       0 overflowing edges; routed and signed off below

Trial C showed the cause of B's crowding as well. The placer turns a macro's halo with the macro, so a
mirrored charge macro (MX) whose 10 um pin-side halo had been written as its top entry in the die's
frame kept its 40 um halo on the pin edge: only the 7 rows nearest the count macro were free, and
trials A to C had placed each update stage into that upper half of its channel. The floorplan now
writes each halo in the macro's own frame and cuts the rows from the die-frame halo
(``flow/settings.tcl``, ``set_die_halo`` and ``die_halo``). The power grid's macro grids take their
halo in the die's frame, and were left as they were.

Stems and hold repair
---------------------

The tree stage, the repair at global route and the repair on extracted wires hold every inner net of a
register's buffer tree with 32 loads or more while they repair hold, and repair hold with the setup
margin kept: 403 nets in trial D. The ``dp_rst`` stem has no delay cell left; the hold pads on the
``dp_rst`` paths into ``event_report``'s ``report_div_clk`` registers sit at the branch ends, and that
class reads +0.262 ns at 1.2 times the capacitance (run 25 gives how much of that padding hold needs).

Trial D, routed
---------------

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Figure
     - Trial D
   * - placement: worst slack after repair, estimate; standard cells
     - +0.168 ns; 50,013 cells, 865,226 um2
   * - after the tree: setup, slow corner; hold, fast corner
     - -0.028 ns; +0.099 ns
   * - global route: overflowing edges; setup after repair
     - 0; +0.077 ns
   * - routed, flow's extraction: setup, slow; hold, fast
     - +0.151 ns; +0.085 ns (test-mode margin 0.10 ns)
   * - test-mode stage: func setup as extracted and at 1.2 times
     - +0.176 ns and +0.135 ns
   * - sign-off's slack check: setup; hold
     - +0.176 ns; +0.084 ns
   * - own timing at 1.2 times on sign-off's parasitics: every path; SRAM reads
     - +0.087 ns; +0.087 ns (``front_end_c`` ring macro 0)

Classes at 1.2 times the capacitance on sign-off's parasitics, endpoints under +0.3 ns (161 in all, none
failing):

.. list-table::
   :header-rows: 1
   :widths: 34 8 10 48

   * - Start to end
     - Ends
     - Worst (ns)
     - Worst path
   * - front_end_c ring SRAM to front_end_c
     - 34
     - +0.087
     - macro clock-to-output 6.81 ns, skew 0.23 ns, buffers 0.23 ns
   * - front_end_a ring SRAM to front_end_a
     - 41
     - +0.132
     - macro clock-to-output 6.81 ns, buffers 0.34 ns
   * - front_end_b ring SRAM to front_end_b
     - 50
     - +0.141
     - macro clock-to-output 6.80 ns, logic 0.38 ns
   * - correlator to correlator
     - 7
     - +0.147
     - lane sums: 32 cells, logic 6.04 ns
   * - histogram_a charge SRAM to histogram_a
     - 7
     - +0.243
     - macro clock-to-output 6.94 ns, skew 0.23 ns, no cell on the wire
   * - histogram_c charge SRAM to histogram_c
     - 16
     - +0.256
     - macro clock-to-output 6.94 ns
   * - register_file to event_report
     - 2
     - +0.262
     - ``dp_rst`` into ``report_div_clk`` registers: delay cells 6.44 ns at the branch ends
   * - histogram_b to histogram_b
     - 2
     - +0.274
     - charge stage, 24 cells
   * - pulse_queue to correlator
     - 1
     - +0.290
     - 20 cells
   * - front_end_c to front_end_c
     - 1
     - +0.296
     - 21 cells

Test-mode hold margins
----------------------

Trial D's capture hold check read +0.056 ns at the fast corner on sign-off's parasitics (the
``histogram_b`` count macro's enable), 1 ps under the +0.057 ns floor, where the flow's extraction gave
+0.100 ns in both test modes after the repair with 0.10 ns of margin; shift read +0.084 ns in sign-off.
The repair after routing was run again from trial D's routed database with other margins:

.. list-table::
   :header-rows: 1
   :widths: 22 18 20 20 20

   * - Margin, shift and capture (ns)
     - Buffers
     - Sign-off's hold (ns)
     - Capture check, fast (ns)
     - Setup, stage's x1.0 and x1.2 (ns)
   * - 0.10 and 0.10
     - 2
     - +0.084
     - +0.056
     - +0.176, +0.135
   * - 0.15 and 0.15
     - 954 and 86
     - not run
     - not run
     - +0.177, +0.135
   * - 0.10 and 0.15
     - 2 and 1,041
     - +0.131
     - +0.106
     - +0.177, +0.135
   * - 0.10 and 0.12
     - 2 and 63
     - +0.114
     - +0.092
     - +0.176, +0.135

The flow takes 0.10 ns in shift and 0.12 ns in capture (``flow/route_test.tcl``). This is release 4.0's
layout (run 25), whose DEF equals this trial's byte for byte.

The test-mode stage's setup check was seen to fail on trial D's database with ``CORE_PERIOD_NS=7.0``:
-0.824 ns as extracted and -0.865 ns at 1.2 times, and the stage stopped with its error.

Power grid beside the histogram channels
----------------------------------------

With rows up to 10 um from the charge macros' pins, the grid generator warns that the three Metal1 rails
nearest each charge macro meet no strap via over about 830 um. Sign-off's drop check puts the worst VDD
node there (trial D: 4.57 mV, 0.38% at the workload, 0.48% at 1.25 times against 2%), and the grid was
left as it is.
