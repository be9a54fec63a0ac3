Run 25: release 4.0, the 125 MHz grade
======================================

Release 4.0 is commit 6e653fb: release 3.0's function, 12 lanes, die, outline, pad ring, pinout,
macro placement, power grid, register map and ID, laid out again and signed off with ``core_clk`` at
8.000 ns. A clean clone of it, with an empty build folder linked as ``build`` and the lock beside it,
ran::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip.toml --release -j 8 --out RELEASE_FOLDER
    signoff lock

The flow took 9 minutes from synthesis to the filled GDS (``6_final.gds`` e86b4942...), and the
sign-off checks 27 minutes::

    PASS  mutants      2 of 2 items passed, 1235 s
    PASS  lvs          28 of 28 items passed, 1286 s
    PASS  drc          3 of 3 items passed, 1607 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

The release run, in a folder of its own after ``make handoff``, gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pdl_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

and ``signoff lock`` gave LOCK PASS in the clone and again in the working repository (0 of 28 locked
files missing or changed). ``make handoff`` wrote the views, whose ``MANIFEST`` holds::

    e86b49424f4410c2...  pdl_chip.gds
    e27fa8989593a165...  pdl_chip.lef
    225f8ccdbdc0a3b8...  pdl_chip.v

Its DEF equals that of trial D with the final test-mode margins (run 24) byte for byte. ``runs/signoff.csv``
is the clone's record of this run. The fixes are those of run 24: the histogram pairs' pin-side halos of
10 um with each pair's update stage in an exclusive region over its channel, the pulse queue's read
guides, hold repair that holds shared stems, and the test-mode repair after routing limited to the
endpoints under a margin of 0.10 ns in shift and 0.12 ns in capture, followed in the same stage by
functional setup as extracted and at 1.2 times the capacitance.

Classes against run 23
----------------------

Setup at the slow corner with every capacitance 1.2 times larger, on sign-off's parasitics (own timing,
``scripts/timing_classes.py --cap-scale 1.2``). Run 23 is release 3.0's layout timed at 8.000 ns. A
class that no longer has an endpoint under +0.6 ns is given as such.

.. list-table::
   :header-rows: 1
   :widths: 30 17 17 36

   * - Class of run 23
     - Run 23 (ns)
     - Release 4.0 (ns)
     - Fix that moved it
   * - ``dp_rst``, register_file to peak_finder
     - -0.183, 3 ends
     - none under +0.6
     - hold repair holds shared stems, so no delay cell stands on the
       stem; the nand2_1 and nand3_1 behind it were left to the repairs
   * - histogram_a charge stage, ``c_magnitude`` to ``d_charge``
     - -0.136, 1 end
     - +0.474 (class histogram_a to histogram_a)
     - the update stage placed as one group over the pair's channel
   * - pulse queue, ``deq_start`` to ``deq_protected``
     - -0.026, 1 end
     - +0.361 (class pulse_queue to pulse_queue, 88 ends under +0.6)
     - placement and sizing of the new layout; no guide acts on it
   * - histogram_a charge SRAM read
     - -0.022, 1 end
     - +0.243
     - the update stage's group, with the read registers beside the pins
   * - every path
     - -0.183, 6 ends
     - +0.087, 0 ends (front_end_c ring SRAM read)
     -

No class was left under +0.1 ns but the ``front_end_c`` ring reads (+0.087 ns), which have no logic
between the macro and its capture register and are not a candidate for the RTL step, so the RTL is
release 3.0's and no unit was proved again. As extracted, 121 endpoints are under +0.3 ns, all SRAM
reads, and the worst is +0.143 ns in this timer (+0.176 ns in sign-off).

SRAM read paths (own check, slow corner, ns):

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
     - 2.823, 2.882
     - 2.831, 2.848
     - +0.008, -0.034
     - +0.197, +0.227
     - +0.131, +0.162
   * - front_end_b ring 0, 1
     - 2.858, 2.857
     - 2.838, 2.836
     - -0.020, -0.021
     - +0.217, +0.213
     - +0.153, +0.141
   * - front_end_c ring 0, 1
     - 2.836, 2.834
     - 2.801, 2.801
     - -0.035, -0.033
     - +0.143, +0.168
     - +0.087, +0.106
   * - histogram_a charge, count
     - 2.847, 2.838
     - 2.813, 2.815
     - -0.034, -0.023
     - +0.271, +0.504
     - +0.243, +0.493
   * - histogram_b charge, count
     - 2.801, 2.779
     - 2.766, 2.766
     - -0.035, -0.013
     - +0.348, +0.538
     - +0.326, +0.518
   * - histogram_c charge, count
     - 2.787, 2.775
     - 2.762, 2.769
     - -0.025, -0.006
     - +0.267, +0.477
     - +0.256, +0.470
   * - pulse queue
     - 2.852
     - 2.786
     - -0.066
     - +1.615
     - +1.566

The tree stays balanced: 12 of the 13 macros are clocked after their first capture register, by at
most 0.066 ns, and no macro has a lead.

Margins against release 3.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 3.0 (run 22, 8.695 ns)
     - Release 4.0 (8.000 ns)
   * - setup, every mode and corner (sign-off); worst func, slow
     - +0.748 ns
     - +0.176 ns
   * - hold, fast corner, func and shift (sign-off)
     - +0.108 and +0.108 ns
     - +0.114 and +0.114 ns
   * - hold in capture, fast corner (own check)
     - +0.084 ns
     - +0.092 ns
   * - setup at 1.2 times: SRAM reads (own check) and every path (own timing)
     - +0.673 and +0.512 ns
     - +0.087 and +0.087 ns
   * - hold at 1.2 times, fast, shift (own timing)
     - +0.127 ns
     - +0.093 ns
   * - worst lane path: placed, routed, routed at 1.2 times (own timing)
     - +0.813, +1.192, +1.000 ns
     - +0.503, +0.335, +0.147 ns
   * - every gate's enable at its clock pin, slow (own timing)
     - +2.142 ns
     - +1.459 ns
   * - test-mode stage: func setup as extracted and at 1.2 times (flow's extraction)
     - not timed
     - +0.176 and +0.135 ns
   * - core clock insertion and skew, slow (own check)
     - 2.731 and 0.486 ns
     - 2.893 and 0.468 ns
   * - worst clock slew (own check and sign-off)
     - 0.274 ns at the clock pads
     - 0.274 ns at the clock pads; 0.113 ns fast, 0.176 ns typical
   * - clock trunk (own check)
     - 3 nets pass
     - 3 nets pass
   * - static drop at 1.25 times the workload, VDD and VSS
     - 0.45% and 0.28%
     - 0.48% and 0.32%
   * - current density at 1.25 times the workload (own check)
     - 29.2% (Metal1)
     - 26.4% (Metal1)
   * - spare cells (own check)
     - 62 islands, 2.07%, 145.9 um
     - 66 islands, 2.22%, 145.9 um
   * - utilization over the L, placed (CI floorplan check) and routed (own check)
     - 56.94% and 58.74%
     - 57.12% and 58.64%
   * - cells at synthesis, logic cells (sign-off), routed cell area
     - 40,992, 38,958, 937,174 um2
     - 40,924, 39,131, 932,830 um2
   * - scan chains (own check); four-state reset (own checks)
     - 8 of 956 to 957; no unknown
     - 8 of 956 to 957; no unknown control output in 76 samples
   * - DRC, LVS and density with seal ring and fill
     - clean
     - clean
   * - TopMetal2 spacing (own check)
     - clean
     - clean
   * - the kit's extra DRC rules (sign-off's drc with ``extra_rules`` on)
     - Pad.dR 70
     - Pad.dR 70 (the listed deviation), no other marker; 876 markers where bond
       pads meet their I/O cells are not counted by sign-off

The hold repair after routing put in 65 buffers (2 in shift, 63 in capture), against 1,635 in
release 3.0. The routed cell area is 4,344 um2 under release 3.0's, and the placed utilization 57.12%,
under the floorplan check's new ceiling of 58%.

Function, goals and power
-------------------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 3.0 (run 22)
     - Release 4.0
   * - cycles per search, searches and matched pairs per second
     - 2,756.4; 41,721 and 36,034
     - 2,756.6; 45,346 and 41,403
   * - goal ``search_rate`` (release 4.0: at least 45,000)
     - 41,721 (goal 40,000 at 115 MHz)
     - 45,346
   * - core power at the workload, typical; goal ``energy_per_search_uj`` (release 4.0: at most 1.094 uJ)
     - 43.460 mW; 1.042 uJ (goal 1.455 uJ)
     - 46.389 mW; 1.023 uJ
   * - clock network, sequential, combinational, macros, pads (typical, mW)
     - 9.79, 19.73, 5.91, 8.03, 9.39
     - 11.62, 20.69, 5.95, 8.12, 10.20
   * - total power, typical and slow
     - 52.85 and 43.35 mW
     - 56.59 and 46.35 mW
   * - bench, twelve runs, and gate simulation at the signed-off period (sign-off)
     - 17 of 17 and 24 of 24 items at 8.695 ns
     - 17 of 17 and 24 of 24 items at 8.000 ns
   * - gate simulation of release 4.0's synthesis and final netlists at 8.695 ns
     - 
     - 24 of 24 items
   * - mutants caught, all and control; coverage, lines and branches
     - 27 of 30, 16 of 20; 99.52%, 96.56%
     - 28 of 30, 16 of 20; 99.36%, 95.95%

The gate simulation at 8.695 ns ran on a configuration written by ``scripts/period_config.py 8.695
--layout build/pdl_chip``, with ``signoff run ... --only gatesim -j 4``. The clock network takes half
of the core power's rise: the clock rate explains about 0.85 mW of its 1.83 mW, and the rest comes from
a tree whose builder chose 1,219 ``sg13g2_buf_8`` and 104 ``sg13g2_buf_4`` where release 3.0's had 885
and 396, for 1,518 tree buffers against 1,522. The slow corner's power comes from
``signoff/pdl_chip.slow_power.toml --only power,ir`` on this layout, and release 3.0's figures of this
table and of the power report from the same checks on release 3.0 rebuilt from 7798589 (below), which
gave run 22's 52.85 mW, 43.35 mW and drop. ``doc/power_em.rst`` was regenerated from this run with
``scripts/power_em_report.py --before`` against that release 3.0 run.

The kit's extra rules ran on a configuration written by ``scripts/extra_rules_config.py`` with
``signoff run build/extra_drc/pdl_chip.toml --only drc -j 4``, in 29 minutes.

Release 3.0 rebuilt
-------------------

``bash scripts/rebuild_release.sh 7798589 FOLDER 8`` took 9 minutes. Its GDS, LEF and netlist have the
sums that run 22 records (a443a42e..., e27fa898... and 7d1c7aca...); run 22 gives no other sum to
compare.

Release 4.0 rebuilt, and CI
---------------------------

``bash scripts/rebuild_release.sh 6e653fb FOLDER 8`` took 7 minutes beside CI, and its ``MANIFEST``
equals the release's line for line, all twelve SHA-256 sums.

``.ci/run`` on a clean clone of 95f3431 with an empty HOME passed its thirteen steps in 8 minutes 35
seconds, beside the rebuild: the function step in 514 s, the testbench at 8.695 ns in 170 s beside it,
placement in 30 s and the gate proofs in 108 s. The first try, on 52d4f78, passed twelve steps and
failed ``base_fill``: the 30 um box around the row site at the core's centre held no placed cell, so
the control was blind. The test now takes the placed component nearest that site (95f3431). On
48232aa, the last commit of the README and records, ``.ci/run`` passed again in 8 minutes 26 seconds,
alone on the machine (function 505 s).

Open items
----------

* The ``dp_rst`` paths into ``event_report``'s ``report_div_clk`` registers need hold padding, since
  their capture clock passes the divider: with 3 delay cells ``read_pointer[0]`` keeps +0.243 ns at the
  fast corner on sign-off's parasitics (own timing, fast corner alone). The flow's two-corner timing,
  which gives a divided clock the slow corner's latency up to its divider at the fast corner too, pads
  many of them more than that: 124 of those 330 endpoints keep over 1 ns of hold at the fast corner, up
  to +1.569 ns (``shift[8]``, 10 delay cells, 6.44 ns at the slow corner). Their setup stays +0.262 ns
  at 1.2 times the capacitance, and the padding was not removed.
* The three Metal1 rails nearest each charge macro meet no strap via over about 830 um, and the worst
  static drop of both rails lies there (run 24), within a quarter of the limit.
* The clock network's power rose by 18.7% with a tree of larger buffers; the tree builder's buffer
  choice was not steered.
