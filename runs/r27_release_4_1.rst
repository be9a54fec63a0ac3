Run 27: release 4.1, recovery at 125 MHz
========================================

Release 4.1 is commit f0b720c: release 4.0's RTL, limits, die, outline, pad ring, pinout, macro
placement, register map and ID, laid out again and signed off with ``core_clk`` at 8.000 ns. The flow
changes against release 4.0 are those of run 26: the clock tree's buffers by stage, every Metal1 rail
stacked to its net's straps, the technology LEF's via resistances from global routing on, the
test-mode stage's setup gate at sign-off's slow capacitance and at +20% on it, and the routed repair's
two calls (hold only under its margin of 0.1 ns, then setup at 1.344 times the wire capacitance). A
clean clone of it, with an empty build folder linked as ``build`` and the lock beside it, ran::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip.toml --release -j 8 --out RELEASE_FOLDER
    signoff lock

The flow took 7 minutes from synthesis to the filled GDS (``6_final.gds`` f1c1704f...), and the
sign-off checks 24 minutes::

    PASS  mutants      2 of 2 items passed, 1138 s
    PASS  lvs          28 of 28 items passed, 1163 s
    PASS  drc          3 of 3 items passed, 1398 s
    PASS  goals        10 of 10 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

The goals are those of release 4.1's configuration: 12 lanes, 45,346 searches per second (at least
45,000), 1.003 uJ a search (at most 1.010 uJ) and 931,693 um2 of routed cells (below release 4.0's
932,830 um2). ``signoff lock`` gave LOCK PASS in the clone and again in the working repository (0 of
28 locked files missing or changed). ``make handoff`` wrote the views, whose ``MANIFEST`` holds::

    f1c1704fe3ebebbd...  pdl_chip.gds
    e27fa8989593a165...  pdl_chip.lef
    f6df3aba33e10a9f...  pdl_chip.v

The LEF has release 4.0's sum: the outline, pins and obstructions are unchanged. The clone's DEF equals
that of main's build at 8 threads, whose sign-off checks give run 26's figures for trial L, byte for
byte.
``runs/signoff.csv`` holds the clone's record of this run, without the 18 rows of the retired ECO
level (``runs/runs.rst``).

The release run, in a folder of its own after ``make handoff``, gave::

    PASS  drc          3 of 3 items passed, 1516 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pdl_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The kit's extra DRC rules ran on a configuration written by ``scripts/extra_rules_config.py``, with
``signoff run build/extra_drc/pdl_chip.toml --only drc -j 4``, in 29 minutes: only Pad.dR at 70 places,
the listed deviation, as in release 4.0.

Margins against release 4.0
---------------------------

Sign-off's figures come from the clone's run; the own checks' and own timing's from the same run's
parasitics and supply currents (``scripts/own_checks.sh``, ``scripts/timing_classes.py``,
``scripts/report_slack.py``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 4.0 (run 25)
     - Release 4.1
   * - setup, every mode and corner (sign-off); worst func, slow
     - +0.176 ns
     - +0.232 ns
   * - hold, fast corner, func and shift (sign-off)
     - +0.114 and +0.114 ns
     - +0.104 and +0.104 ns
   * - hold in capture, fast corner (own check)
     - +0.092 ns
     - +0.083 ns
   * - setup at 1.2 times: SRAM reads (own check) and every path (own timing)
     - +0.087 and +0.087 ns
     - +0.151 and +0.151 ns (``front_end_c`` ring read)
   * - hold at 1.2 times, fast, shift (own timing)
     - +0.093 ns
     - +0.115 ns
   * - worst lane path: placed, routed, routed at 1.2 times (own timing)
     - +0.503, +0.335, +0.147 ns
     - +0.442, +0.440, +0.238 ns
   * - every gate's enable at its clock pin, slow (own timing)
     - +1.459 ns
     - +1.686 ns
   * - test-mode stage: func setup (release 4.0 at 1.0 and 1.2 times the nominal capacitance, release
       4.1 at 1.12 and 1.344 times)
     - +0.176 and +0.135 ns
     - +0.200 and +0.122 ns
   * - core clock insertion and skew, slow (own check)
     - 2.893 and 0.468 ns
     - 2.651 and 0.480 ns
   * - worst clock slew (own check and sign-off)
     - 0.274 ns at the clock pads; 0.113 ns fast, 0.176 ns typical
     - 0.274 ns at the clock pads; 0.121 ns fast, 0.176 ns typical
   * - clock trunk (own check)
     - 3 nets pass
     - 3 nets pass
   * - static drop at 1.25 times the workload, VDD and VSS (sign-off's drop at the workload, times 1.25)
     - 0.48% and 0.32%
     - 0.46% and 0.28%
   * - current density at 1.25 times the workload (own check)
     - 26.4% (Metal1)
     - 26.7% (Metal1)
   * - spare cells (own check)
     - 66 islands, 2.22%, 145.9 um
     - 66 islands, 2.22%, 145.9 um
   * - utilization over the L, placed (flow's report) and routed (own check)
     - 57.12% and 58.64%
     - 57.16% and 58.62%
   * - routed standard cells and their area (sign-off goal below 932,830 um2)
     - 54,321, 932,830 um2
     - 54,809, 931,693 um2

SRAM read paths (own check, slow corner, ns): every macro is clocked within 0.050 ns after its first
capture register, against up to 0.066 ns in release 4.0.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Macro
     - Clock
     - Capture
     - Lead
     - Slack x1
     - Slack x1.2
   * - front_end_a ring 0, 1
     - 2.549, 2.583
     - 2.539, 2.553
     - -0.010, -0.030
     - +0.290, +0.329
     - +0.251, +0.286
   * - front_end_b ring 0, 1
     - 2.562, 2.565
     - 2.526, 2.542
     - -0.036, -0.023
     - +0.313, +0.224
     - +0.274, +0.190
   * - front_end_c ring 0, 1
     - 2.582, 2.578
     - 2.546, 2.546
     - -0.036, -0.032
     - +0.216, +0.277
     - +0.151, +0.227
   * - histogram_a charge, count
     - 2.575, 2.579
     - 2.570, 2.570
     - -0.005, -0.009
     - +0.400, +0.617
     - +0.383, +0.596
   * - histogram_b charge, count
     - 2.553, 2.537
     - 2.511, 2.522
     - -0.042, -0.015
     - +0.203, +0.485
     - +0.168, +0.467
   * - histogram_c charge, count
     - 2.588, 2.587
     - 2.538, 2.548
     - -0.050, -0.039
     - +0.391, +0.562
     - +0.367, +0.544
   * - pulse queue
     - 2.562
     - 2.543
     - -0.019
     - +1.658
     - +1.621

Power, tree and area
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 3.0 (run 22, 115 MHz)
     - Release 4.0 (run 25)
     - Release 4.1
   * - clock network at the workload, typical
     - 9.79 mW (10.64 mW scaled to 125 MHz)
     - 11.62 mW
     - 10.68 mW
   * - core power; energy per search
     - 43.460 mW; 1.042 uJ
     - 46.389 mW; 1.023 uJ
     - 45.465 mW; 1.003 uJ
   * - total power, typical; slow corner (``signoff/pdl_chip.slow_power.toml --only power,ir``)
     - 52.85 mW; 43.35 mW
     - 56.59 mW; 46.35 mW
     - 55.66 mW; 45.64 mW
   * - tree buffers: 16x, 8x, 4x, 2x and 1x (routed DEF)
     - 885 8x and 396 4x among 1,522
     - 155, 1,219, 104, 40
     - 128, 549, 959, 0
   * - hold buffers inserted: tree stage, test-mode stage, routed, routed test modes (the flow's logs)
     -
     - 1,318, 632, 372, 65
     - 1,334, 594, 407, 186
   * - routed cell area
     - 937,174 um2
     - 932,830 um2
     - 931,693 um2

The slow corner's power by group: clock network 8.61 mW (release 4.0: 9.32), sequential 17.31
(17.35), combinational 4.94 (4.91), macros 6.58 (6.58), pads 8.20 (8.20); its static drop on VDD is
4.05 mV, 0.38% of 1.08 V (4.11 mV), and on VSS 2.45 mV (2.80 mV).

The report domain and the grid beside the histogram macros are given in run 26, from this layout.

Rebuilds and CI
---------------

``bash scripts/rebuild_release.sh f0b720c FOLDER 8`` gave a ``MANIFEST`` equal to the clone's line for
line (12 sums). Release 4.0 rebuilt from 6e653fb with ``bash scripts/rebuild_release.sh 6e653fb FOLDER 8``
gave a ``MANIFEST`` equal to run 25's line for line (GDS e86b4942..., LEF e27fa898..., netlist
225f8ccd...).

``.ci/run`` on a clean clone of b2ddd0a with an empty HOME passed its thirteen steps in 9 minutes 6
seconds (function 544 s, the testbench at 8.695 ns 160 s beside it, placement with the grid's rail
stacks in 29 s, the gate proofs 98 s), while the release run went on beside it.
