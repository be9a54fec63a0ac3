Run 28: release 4.2, the detector's re-arm and the queue's late start mended
============================================================================

Release 4.2 is commit f508b52: release 4.1's RTL with two mends, its die, outline, pad ring, pinout,
macro placement, register map and ID, laid out once more and signed off with ``core_clk`` at 8.000 ns.
This run was made on a replacement machine with the same tool versions (``tools/README.rst``).

The faults
----------

Baseline. The detector froze the baseline on every sample at THRESHOLD or more while it was armed and
through each dead time, and re-armed at ``n + DEAD`` whatever the input did. A quiet level THRESHOLD or
more from the baseline, after a step of the input or after a soft reset that restarts the baseline at
512, therefore triggered again at every re-arm, and the baseline never moved toward it. The detector now
has an armed flag per channel, set by every sample with ``|d11| < THRESHOLD`` and cleared by a trigger
or either reset, and a trigger needs it. The baseline is frozen only from the trigger through its dead
time, so a pulse's charge and template still use the baseline from before it (``rtl/pulse_detect.sv``,
specification section Front end, the model's ``front_end``).

Late start. The held entry's late drop yielded for a cycle to a sweep drop, and in the next cycle the
correlator's commit won over it, because ``deq_valid`` stayed high for a held entry that was late and no
longer exempt. ``deq_valid`` is now low whenever the held entry is late, so no late entry is fed or
started, whatever holds back its drop (``rtl/pulse_queue.sv``, specification section Deadline). The
model already never started a late entry. The gating proof compares the queue against release 1.2's
unit with the same mend applied (``tests/cases/prove_gates/mends/``).

Both tests are segments of existing runs, since sign-off's bench takes at most twelve runs: the last
segment of ``deadline`` (an entry that passes ``D_KEEP`` while it is held, with a sweep drop in the
cycle after the decision) and the last two of ``saturation`` (quiet steps of B and C, and C settled at
code 152 through an enable and a soft reset). Only ``deadline.hex`` and ``saturation.hex`` changed, by
the appended segments. On the RTL before the mend (a0d2c76), sign-off's bench check failed exactly
these two runs at both periods::

    BENCH FAIL deadline at 706476.3 ns: register 0x0034 reads 0x00000005 at sample 5050, the model gives 0x00000006
    BENCH FAIL saturation at 382436.3 ns: register 0x0028 reads 0x00000015 at sample 3400, the model gives 0x00000001
    BENCH FAIL deadline at 678056.3 ns: register 0x0034 reads 0x00000005 at sample 5431, the model gives 0x00000006   (8.695 ns)
    BENCH FAIL saturation at 384946.3 ns: register 0x0028 reads 0x00000015 at sample 3400, the model gives 0x00000001 (8.695 ns)

The soft-reset segment also fails there with ``+keep_going`` ("register 0x0030 reads 0x0000002b at
sample 100, the model gives 0x00000000"). A monitor of the queue in a scratch copy of the bench, not
committed, showed the old RTL starting the held entry at a lead of 3,768 (8.000 ns) and 3,771
(8.695 ns), ``D_KEEP`` + 20 and + 23, and the mended RTL dropping it as late 4 and 6 cycles after the
decision. On the mended RTL every run passes at both periods.

Two gates of the flow
---------------------

The mended netlist placed differently, and two of the flow's own gates stopped it.

Global routing left one gcell edge one track over its adjusted capacity in ``histogram_a``'s channel
(763 to 770 um, 605 to 612 um), at the west end of the count macro's pin edge, where the update stage's
wires along the channel meet the macro's corner. The router ends after six rounds once only adjusted
capacity is exceeded, so more rounds changed nothing, and its check without timing found no place over
100%. With Metal3's reserve at 0.25 instead of 0.3 the route ends with no overflow, and that corner is
the tightest place at 96% of the detailed router's fill.

The test-mode stage's functional setup gate read -0.035 ns at 1.12 times the capacitance on the scan
link from chain 0's head (``front_end_a``'s ``sample[0]``, on ``adc_clk``) to ``event_report``'s
``shift[42]`` (``report_div_clk``). In func the two clocks meet at a 2 ns edge pair that no exception
bounds, and the link carried 2.6 ns of delay cells that hold in shift needs, since the report flops are
clocked about 2.5 ns after the adc flops there. OpenSTA times the link as well on the routed DEF with
the functional constraints, because the scan data pin's setup check stays under the case analysis of
``scan_en``. The stitch now finds each flop's functional clock from the clock mux that it hangs from,
and moves the nearest later core flop of the chain between a report flop and an adc or spi flop (one
link, in chain 0). The gate then read +0.157 ns at 1.12 times and +0.104 ns at 1.344 times.

Sign-off
--------

A clean clone of f508b52, with an empty build folder linked as ``build`` and the lock beside it, ran::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip.toml --release -j 8 --out RELEASE_FOLDER
    signoff lock

The flow took 9 minutes from synthesis to the filled GDS (``6_final.gds`` 969d1099...), and the
sign-off checks 34 minutes, with the kit's extra DRC rules running beside them::

    PASS  bench        17 of 17 items passed, 850 s
    PASS  mutants      2 of 2 items passed, 1793 s
    PASS  drc          3 of 3 items passed, 1821 s
    PASS  lvs          28 of 28 items passed, 1974 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

The goals are those of release 4.2's configuration: 12 lanes, 45,346 searches per second (at least
45,000), 1.000 uJ a search (at most 1.010 uJ; core power 45.328 mW) and the routed cell area, 935,508
um2, reported. The clone's DEF and netlist equal those of main's build, on which the physical and
function checks of this run were first made. ``make handoff`` wrote the views, whose ``MANIFEST``
holds::

    969d10991faa1129...  pdl_chip.gds
    e27fa8989593a165...  pdl_chip.lef
    c2f44244b43df0da...  pdl_chip.v

The LEF is release 4.0's and 4.1's byte for byte: the outline, pins and obstructions are unchanged.
``runs/signoff.csv`` holds the clone's record of this run.

The release run, in a folder of its own after ``make handoff``, gave::

    PASS  drc          3 of 3 items passed, 2138 s
    PASS  lvs          28 of 28 items passed, 2246 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pdl_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff lock`` gave LOCK PASS in the clone and in the working repository (0 of 1 locked files
missing or changed; the testbench and its cases are not locked for this change).

The kit's extra DRC rules ran on a configuration written by ``scripts/extra_rules_config.py``, with
``signoff run build/extra_drc/pdl_chip.toml --only drc -j 4``, in 36 minutes: only Pad.dR at 70 places,
the listed deviation, as in releases 4.0 and 4.1.

Margins against release 4.1
---------------------------

Sign-off's figures come from the clone's run; the own checks' and own timing's from the same run's
parasitics and supply currents (``scripts/own_checks.sh``, ``scripts/report_slack.py``,
``make report_domain``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 4.1 (run 27)
     - Release 4.2
   * - setup, every mode and corner (sign-off); worst func, slow
     - +0.232 ns
     - +0.169 ns
   * - hold, fast corner, func and shift (sign-off)
     - +0.104 and +0.104 ns
     - +0.104 and +0.104 ns
   * - hold in capture, fast corner (own check)
     - +0.083 ns
     - +0.092 ns
   * - setup at 1.2 times: SRAM reads (own check) and every path (own timing)
     - +0.151 and +0.151 ns (``front_end_c`` ring read)
     - +0.109 ns (``front_end_a`` ring read) and +0.065 ns (the correlator's ``hold[5][9]``)
   * - hold at 1.2 times, fast, shift (own timing)
     - +0.115 ns
     - +0.112 ns
   * - worst lane path: placed, routed, routed at 1.2 times (own timing)
     - +0.442, +0.440, +0.238 ns
     - +0.599, +0.490, +0.258 ns
   * - every gate's enable at its clock pin, slow (own timing)
     - +1.686 ns
     - +1.592 ns
   * - test-mode stage: func setup at 1.12 and 1.344 times the nominal capacitance
     - +0.200 and +0.122 ns
     - +0.157 and +0.104 ns
   * - report domain at the fast corner: endpoints over the routed repair's margin + 0.4 ns
       (``make report_domain``)
     - 6 reset pins
     - none (214 endpoints, 158 padded)
   * - core clock insertion and skew, slow (own check)
     - 2.651 and 0.480 ns
     - 3.132 and 0.577 ns
   * - worst clock slew (own check and sign-off)
     - 0.274 ns at the clock pads; 0.121 ns fast, 0.176 ns typical
     - 0.274 ns at the clock pads; 0.113 ns fast, 0.176 ns typical
   * - clock trunk (own check)
     - 3 nets pass
     - 4 nets pass
   * - static drop at 1.25 times the workload, VDD and VSS (sign-off's drop at the workload, times 1.25)
     - 0.46% and 0.28%
     - 0.45% and 0.27%
   * - worst drop at the workload beside the charge macros, VDD (``scripts/channel_drop.py``)
     - 0.181%, 0.221%, 0.178% (A, B, C)
     - 0.180%, 0.220%, 0.176%
   * - current density at 1.25 times the workload (own check)
     - 26.7% (Metal1)
     - 28.4% (Metal1)
   * - spare cells (own check)
     - 66 islands, 2.22%, 145.9 um
     - 66 islands, 2.21%, 145.9 um
   * - utilization over the L, placed (flow's report) and routed (own check)
     - 57.16% and 58.62%
     - 57.19% and 58.70%
   * - routed cell area (sign-off's figure)
     - 931,693 um2
     - 935,508 um2

Power, tree and area
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.1 (run 27)
     - Release 4.2
   * - clock network at the workload, typical
     - 10.68 mW
     - 10.43 mW
   * - core power; energy per search
     - 45.465 mW; 1.003 uJ
     - 45.328 mW; 1.000 uJ
   * - total power, typical; slow corner (``signoff/pdl_chip.slow_power.toml --only power,ir``)
     - 55.66 mW; 45.64 mW
     - 55.51 mW; 45.53 mW
   * - tree buffers: 16x, 8x, 4x (routed DEF)
     - 128, 549, 959
     - 114, 498, 958
   * - hold buffers inserted: tree stage, test-mode stage, routed, routed test modes (the flow's logs)
     - 1,334, 594, 407, 186
     - 1,560, 756, 519, 194
   * - routed cell area
     - 931,693 um2
     - 935,508 um2

The core tree came out deeper than release 4.1's. The tree builder reports 16 levels and 1,565 buffers
(release 4.1 rebuilt on this machine: 15 and 1,430; run 27's log is not kept), the trunk has four
double-width nets against release 4.1's three, and the own check reads 0.48 ns more insertion and 0.10
ns more skew at the slow corner than in run 27. The flow inserted 508 more hold buffers over the four
stages, and the routed cell area
is 3,815 um2 above release 4.1's and 2,678 um2 above release 4.0's. Release 4.1's goal
of a cell area below release 4.0's was that layout's aim of taking back area; this layout was not worked
for area, and the goal is reported without a bound in release 4.2's configuration.

The machine
-----------

Release 4.1 rebuilt on this machine from a0d2c76, whose RTL, flow, constraints, tools and scripts are
those of f0b720c, gave a ``MANIFEST`` whose LEF equals run 27's (e27fa898...) but whose GDS (8d7f37b2...)
and netlist (72df554a...) differ from run 27's (f1c1704f..., f6df3aba...); its clock tree had 123 16x,
651 8x and 659 4x buffers against run 27's 128, 549 and 959. Synthesis repeated here byte for byte, and
so did routing at 2 threads against 8 for this layout, but run 27's intermediate files are not kept, so
where the two machines part was not found. A rebuild therefore repeats a release exactly only on a
machine like the one that built it, and the rebuilt release 4.1 was not signed off here.

Rebuild and CI
--------------

``bash scripts/rebuild_release.sh f508b52 FOLDER 8`` took 10 minutes (make handoff ended with status
0) and gave a ``MANIFEST`` equal to the clone's line for line (12 sums).

``.ci/run`` on a clean clone of f508b52 with an empty HOME passed its thirteen steps in 14 minutes 15
seconds (function 853 s, the testbench at 8.695 ns 306 s beside it, placement 46 s, the gate proofs
139 s), while the release run went on beside it.

Not run
-------

The mutant check at 8.695 ns on release 4.2's RTL, the gate simulation at 8.695 ns, and a sign-off of
release 4.1 as rebuilt on this machine.
