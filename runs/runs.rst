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
   * - 03
     - GDS with seal ring and fill, whole sign-off stopped in DRC
     - +0.660 (flow extraction)
     - 0.000
     - +0.078 func; -2.450 shift at sign-off
     - 0 after adjustment (162 before)
     - 0 router markers
     - 843,529
     - r03_first_route.rst
   * - 04
     - GDS with seal ring and fill, four intermediate builds
     - +0.549 (flow extraction)
     - 0.000
     - +0.084 func, +0.055 shift (stage)
     - 0 after the corridor (108 before)
     - 0 router markers
     - 844,376
     - r04_final_layout.rst
   * - 05
     - whole sign-off of run 04
     - +0.632 (sign-off extraction)
     - 0.000
     - +0.068 (shift, fast)
     - 0
     - 0 router; density rules only in the kit deck
     - 844,380
     - r05_signoff.rst
   * - 06
     - whole sign-off of run 04 with --record
     - +0.632
     - 0.000
     - +0.068
     - 0
     - density rules only (runs/signoff.csv written)
     - 844,376
     - r05_signoff.rst (same layout)
   * - 07
     - GDS with Activ, GatPoly and metal fill; sign-off DRC and LVS
     - unchanged
     - unchanged
     - unchanged
     - 0
     - 0
     - 844,376
     - r07_fill.rst
   * - 08
     - make signoff from a clean checkout (commit 164fb0a)
     - +0.632 (sign-off)
     - 0.000
     - +0.068 (shift, fast)
     - 0
     - 0
     - 844,376
     - r08_clean_signoff.rst
   * - 09
     - SRAM clock order, three attempts; attempt 1 through a whole sign-off (commit b880ba0)
     - +0.715 (attempt 1, sign-off)
     - 0.000
     - +0.073 (attempt 1)
     - 0
     - 0
     - 845,657 (attempt 1)
     - r09_sram_clocks.rst
   * - 10
     - release 1.0: make signoff, make handoff and the release run from a clean checkout (commit 39a83a4)
     - +0.632 (sign-off)
     - 0.000
     - +0.068 (shift, fast)
     - 0
     - 0
     - 844,376
     - r10_release.rst
   * - 11
     - release 1.0 rebuilt from its commit with scripts/rebuild_release.sh (commit 39a83a4)
     - +0.549 (flow extraction, as run 10)
     - 0.000
     - +0.084 (flow, fast)
     - 0
     - 0
     - 844,376
     - r11_rebuild_1_0.rst
   * - 12
     - spare islands, clock transition limit, leaf aim and trunk layers; a whole sign-off of the second layout, and power, slack and clocks of the leaf aim taken from the limit
     - +0.669 (second layout, sign-off)
     - 0.000
     - +0.057 (second layout, shift, fast)
     - 0
     - 0
     - 862,265 (second layout)
     - r12_spares.rst
   * - 13
     - release 1.1: make signoff with --record, make handoff and the release run from a clean checkout (commit 951b2f9), and its rebuild
     - +0.731 (sign-off)
     - 0.000
     - +0.054 (shift, fast)
     - 0
     - 0
     - 863,507
     - r13_release.rst
   * - 14
     - release 1.2 ECO development: release 1.1 rebuilt from HEAD (same SHA-256 sums as run 13), the ECO stages, a whole sign-off of the ECO's second layout and its own checks
     - +0.731 (sign-off)
     - 0.000
     - +0.054 (shift, fast)
     - 0
     - 0
     - 863,507
     - r14_eco.rst
   * - 15
     - release 1.2: make signoff with --record (both configurations), make handoff and the ECO's release run from a clean checkout (commit 31398d6), and its rebuild
     - +0.731 (sign-off)
     - 0.000
     - +0.054 (shift, fast)
     - 0
     - 0
     - 863,507
     - r15_release_1_2.rst
   * - 16
     - the kit's extra DRC rules through sign-off's drc; release 1.2 rebuilt with the fill-space stage from a clean checkout (commit d85fe56), signed off with --record, its own checks, views and the release run
     - +0.731 (sign-off)
     - 0.000
     - +0.054 (shift, fast)
     - 0
     - 0 in sign-off; extra rules: Pad.dR 70 (recommended rule, listed)
     - 863,507
     - r16_release_1_2_fill.rst
   * - 17
     - release 1.2 folded into the sources (commit d1e8b1f), routed; sign-off's power and drop checks, power by unit and register group before gating
     - +0.747 (flow)
     - 0.000
     - +0.079 (flow, fast)
     - 0
     - 0 router markers; density deck clean, 0 filler space markers
     - 860,334
     - r17_power_base.rst
   * - 18
     - the gated layouts A to D: power, slack and clocks on B, the whole sign-off and own checks on C, slack and capture hold on D
     - +0.811 (sign-off, C)
     - 0.000
     - +0.044 (shift, fast, C); +0.075 (D)
     - 0
     - 0
     - 881,348 (D)
     - r18_gated_layouts.rst
   * - 19
     - release 2.0: make signoff with --record, make handoff and the release run from a clean checkout (commit be9b608), the kit's extra DRC rules, and its rebuild
     - +0.797 (sign-off)
     - 0.000
     - +0.075 (shift, fast)
     - 0
     - 0 in sign-off; extra rules: Pad.dR 70 (recommended rule, listed)
     - 881,348
     - r19_release_2_0.rst
   * - 20
     - 12 lanes: cases and bench, synthesis and placement, congestion of the correlator's corner before routing, the proofs at 12 lanes
     - +0.738 (placement, flow)
     - 0.000
     - n/a
     - 0
     - n/a
     - 857,333 placed
     - r20_twelve_lanes.rst
   * - 21
     - the 12-lane layouts A to E: sign-off's slack, electrical, clocks and power on A, B, C and E, the own checks on the flow's parasitics
     - +0.748 (sign-off, E)
     - 0.000
     - +0.049 (shift, fast, B); +0.108 (E)
     - 0
     - 0
     - 937,174 (E)
     - r21_twelve_lane_layouts.rst
   * - 22
     - release 3.0: make signoff with --record, make handoff and the release run from a clean checkout (commit 7798589), the kit's extra DRC rules, and its rebuild
     - +0.748 (sign-off)
     - 0.000
     - +0.108 (func and shift, fast)
     - 0
     - 0 in sign-off; extra rules: Pad.dR 70 (recommended rule, listed)
     - 937,174
     - r22_release_3_0.rst
   * - 23
     - release 3.0 timed at 8.000 ns on sign-off's parasitics, as extracted and at 1.2 times the capacitance; a trial placement at 8.000 ns
     - +0.042 (own timing, 8.000 ns); -0.183 at 1.2 times the capacitance
     - 0.000; -0.627 at 1.2 times the capacitance
     - +0.084 (func and shift, fast, own timing)
     - n/a
     - n/a
     - 859,155 placed at 8.000 ns (857,333 nominal)
     - r23_125mhz.rst
   * - 24
     - closure trials at 8.000 ns: release 3.0's flow as a baseline, placement guides A to D judged at placement and global route, trial D routed and timed on sign-off's parasitics, the test-mode hold margins
     - +0.176 (sign-off, D); +0.087 at 1.2 times the capacitance
     - 0.000
     - +0.084 (sign-off, D at margin 0.10); capture +0.056, +0.092 at margin 0.12
     - 2,209 (A), 73 and 42 (B), 0 (D)
     - 0
     - 932,830 (D, final margins)
     - r24_closure_trials.rst
   * - 25
     - release 4.0: make signoff with --record, make handoff, the release run and the lock from a clean checkout (commit 6e653fb), the slow-corner power, gate simulation at 8.695 ns, the kit's extra DRC rules, release 3.0 rebuilt, CI
     - +0.176 (sign-off)
     - 0.000
     - +0.114 (func and shift, fast); capture +0.092
     - 0
     - 0 in sign-off
     - 932,830
     - r25_release_4_0.rst
   * - 26
     - release 4.1 trials at 8.000 ns: the report domain's latency and padding measured, the grid's missing rail stacks, clock-tree buffer steering and routed repairs judged on sign-off's parasitics, the extraction's via resistance and capacitance against sign-off's, downsizing tried
     - +0.263 (sign-off, D); +0.122 at the flow's 1.344 times (L)
     - 0.000
     - +0.104 (func and shift, fast, D and F)
     - 0 (1 edge on trial I, stopped)
     - 0
     - 931,693 (L); 935,648 (D)
     - r26_release_4_1_trials.rst
   * - 27
     - release 4.1: make signoff with --record, make handoff, the release run and the lock from a clean checkout (commit f0b720c), the slow-corner power, the kit's extra DRC rules, release 4.0 rebuilt, CI
     - +0.232 (sign-off)
     - 0.000
     - +0.104 (func and shift, fast); capture +0.083
     - 0
     - 0 in sign-off
     - 931,693
     - r27_release_4_1.rst
   * - 28
     - release 4.2: the detector's re-arm and the queue's late start mended, the two fault segments of the bench shown failing on release 4.1's RTL, the layout with Metal3's reserve at 0.25 and the report-domain scan links split, make signoff with --record, make handoff, the release run and the lock from a clean checkout, the slow-corner power, the kit's extra DRC rules, release 4.1 rebuilt on the replacement machine, CI
     - +0.169 (sign-off)
     - 0.000
     - +0.104 (func and shift, fast); capture +0.092
     - 0 (1 edge before the Metal3 reserve of 0.25)
     - 0 in sign-off
     - 935,508
     - r28_release_4_2.rst
   * - 29
     - release 4.3: MIN_LAG taken once for each search, the registers segment shown failing on release 4.2's RTL, the layout made afresh, make signoff with --record, make handoff, the release run and the lock from a clean checkout, the slow-corner power, the kit's extra DRC rules, release 4.3 rebuilt, CI
     - +0.118 (sign-off)
     - 0.000
     - +0.108 (func and shift, fast); capture +0.089
     - 0
     - 0 in sign-off
     - 931,159
     - r29_release_4_3.rst
   * - 30
     - the route stage's stop in the layout tool's buffer-site map: not seen here in over 40 route runs, its cause read with the debugger and reproduced by forcing, the routed repairs run without the pad ring cells below and beside the core, make signoff with --record and make handoff from a clean checkout, release 4.3 rebuilt from the mended flow, CI
     - +0.118 (sign-off)
     - 0.000
     - +0.108 (func and shift, fast); capture +0.089
     - 0
     - 0 in sign-off
     - 931,159
     - r30_site_map_fault.rst

``runs/signoff.csv`` holds the figures of the configuration that main signs off, ``pdl_chip``, as the
last run with ``--record`` wrote them (run 30). Until run 26 it also held 18 rows of ``pdl_chip_eco``,
release 1.2's ECO level, whose configuration was retired in commit d1e8b1f: ``--record`` renews only
the rows of the configuration it runs, so those rows stayed from run 15. They were taken out.
