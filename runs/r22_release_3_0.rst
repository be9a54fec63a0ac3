Run 22: release 3.0 from a clean checkout
=========================================

Release 3.0 is commit 7798589. A clean clone of it, with an empty build folder linked as ``build``
and the lock beside it, ran on 8 threads::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip.toml --release -j 8 --out RELEASE_FOLDER

Verdicts
--------

The flow gave the same DEF and GDS, byte for byte, as the development build of the same layout
(layout E of run 21; ``6_final.gds`` a443a42e...). ``make signoff`` gave::

    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

The goals hold the three targets of release 3.0 beside the locked ones::

    GOAL lanes_built/min 12 (at least 12)
    GOAL lanes_built/max 12 (at most 12)
    GOAL search_rate 41721 (at least 40000)
    GOAL energy_per_search_uj 1.0417 (at most 1.455)

``record`` is not applicable in a run that writes the record; the run renewed ``runs/signoff.csv``.
``make handoff`` wrote the views::

    a443a42ed9effae5...  pdl_chip.gds
    e27fa8989593a165...  pdl_chip.lef
    7d1c7acae084d9c0...  pdl_chip.v

``bash scripts/rebuild_release.sh 7798589 FOLDER 8`` then rebuilt the release in a folder of its own
in 15 minutes, beside the release run, and its ``MANIFEST`` equals the release's line for line, all
twelve SHA-256 sums.

The release run, in a folder of its own after ``make handoff``, took 45 minutes beside the rebuild and
CI, and gave::

    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pdl_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``.ci/run`` on a clean clone of c449b99 (the README of this release), with an empty HOME, passed all
eleven steps in about 18 minutes beside the release run; the function step took 731 s and the gate
proofs 129 s. The lock check passed in the clean clone, which had the lock beside it, and again in the
working repository after the last commit.

Against release 2.0
-------------------

Sign-off figures unless marked as an own check or own timing. Release 2.0's are those of run 19.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0 (run 19)
     - Release 3.0 (run 22)
   * - lanes, search cycles at the workload
     - 8, 4,096
     - 12, 2,756.4
   * - searches and matched pairs per second
     - 28,076 and 24,249
     - 41,721 and 36,034
   * - core power at the workload, typical (power less pads)
     - 40.855 mW
     - 43.460 mW (+6.4%)
   * - energy per search
     - 1.455 uJ
     - 1.042 uJ (-28.4%)
   * - clock network, sequential, combinational, macros
     - 9.51, 18.57, 5.03, 7.74 mW
     - 9.79, 19.73, 5.91, 8.03 mW
   * - pads, total
     - 9.40, 50.25 mW
     - 9.39, 52.85 mW
   * - registers behind a clock gate
     - 4,746 of 7,359
     - 5,026 of 7,651
   * - setup, func, slow corner
     - +0.797 ns
     - +0.748 ns
   * - hold, func and shift, fast corner
     - +0.080 and +0.075 ns
     - +0.108 and +0.108 ns
   * - hold in capture, fast corner (own check)
     - +0.057 ns
     - +0.084 ns
   * - SRAM read paths at 1.2 times the capacitance, slow (own check)
     - +0.694 ns
     - +0.673 ns
   * - every path at 1.2 times the capacitance, slow (own timing)
     - +0.323 ns
     - +0.512 ns
   * - hold at 1.2 times the capacitance, fast, shift (own timing)
     - +0.010 ns
     - +0.127 ns (+0.084 ns at 1.0)
   * - worst lane path, slow: placed, routed, routed at 1.2 times the capacitance (own timing)
     - not measured (the lane report came with release 3.0)
     - +0.813, +1.192, +1.000 ns
   * - every gate's enable at its clock pin, slow (own timing)
     - +1.658 ns
     - +2.142 ns
   * - core clock insertion and skew, slow (own check)
     - 2.951 and 0.543 ns
     - 2.731 and 0.486 ns
   * - worst clock slew (own check and sign-off)
     - 0.274 ns at the clock pads
     - 0.274 ns at the clock pads
   * - static drop at the workload, VDD and VSS
     - 0.45% and 0.26%
     - 0.36% and 0.22%
   * - current density at 1.25 times the workload (own check)
     - 30.9% (Metal1)
     - 29.2% (Metal1), 30.8% below the 60% cap
   * - utilization over the L, placed (CI floorplan check) and routed (own check)
     - 55.97% and 57.48%
     - 56.94% and 58.74%
   * - cells at synthesis, logic cells (sign-off), routed cell area
     - 38,047, 35,958, 881,348 um2
     - 40,992, 38,958, 937,174 um2
   * - spare cells (own check)
     - 2.20%, 145.9 um
     - 2.07%, 145.9 um
   * - scan chains (own check)
     - 1 of 919, 7 of 920
     - 8 of 956 to 957
   * - mutants caught, all and control
     - 26 of 30, 14 of 20
     - 27 of 30, 16 of 20 (two proved equivalent)
   * - coverage, lines and branches
     - 99.36%, 96.33%
     - 99.52%, 96.56%
   * - DRC and LVS
     - clean
     - clean
   * - the kit's extra DRC rules
     - Pad.dR 70
     - Pad.dR 70, nothing else

Hold in shift comes from the repair on extracted wires after routing (run 21), and the thinnest path at
the fast corner in both modes is now a ring writer's staging register into its macro's write data. The
tree builder balances the branches behind gates against the rest of the tree by itself, and with
release 2.0's settings the skew came out at 0.486 ns, under the aim of 0.5 ns, with the bank gate open
in 50.1% of cycles, so the tree settings and the leaf aim of 92.5 ps are unchanged. The scan stitch
spreads the 7,651 flops over the eight chains by count (956 and 957), and the scan shift simulation
passed through every chain. The placement stays inside the floorplan check's band, so the band is
unchanged.

The slow corner's power and drop come from a second run on the same layout, with
``signoff/pdl_chip.slow_power.toml --only power,ir``: 43.35 mW in total against 41.22 mW in run 19, and
a VDD drop of 4.01 mV (0.46% of 1.08 V at 1.25 times the workload). ``doc/power_em.rst`` was
regenerated from both runs with ``scripts/power_em_report.py --before`` against run 19.

Power by unit
-------------

Register, clock gate and macro power by unit at the typical corner (mW), from
``scripts/power_groups.py`` on the sign-off runs. Cells other than these keep flat names after
synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - Unit
     - Registers, run 19
     - Registers, run 22
     - Gated registers, run 19 and 22
   * - correlator
     - 3.774
     - 4.465
     - 844 of 982 and 1,036 of 1,186
   * - peak_finder
     - 0.911
     - 1.335
     - 344 of 451 and 432 of 539
   * - front_end_a, _b, _c
     - 3.78, 3.72, 3.74
     - 3.75, 3.77, 3.73
     - 169 of 765 each
   * - pulse_queue
     - 0.943
     - 0.959
     - 862 of 1,041
   * - position_unit
     - 0.479
     - 0.486
     - 239 of 345
   * - histogram_a, _b, _c
     - 0.33, 0.32, 0.32
     - 0.33, 0.33, 0.33
     - 293 of 355 each
   * - register_file
     - 0.114
     - 0.114
     - 676 of 699
   * - spi_bridge, event_report
     - 0.052, 0.003
     - 0.051, 0.004
     - 65 of 104, 330 of 330
   * - all registers
     - 18.571
     - 19.731
     - 4,746 and 5,026
   * - logic and buffers
     - 14.481
     - 15.639
     -

The correlator's lane gate is open in 73.2% of cycles (79.4% at 8 lanes), its hold gate in 18.8%
(15.1%), and the peak finder's bank gate in 50.1% (34.7%). The correlator's registers grew by 204 and
the peak finder's by 88; the blocks' coefficient copies take 0.136 mW and their step copies, on the
free clock, 0.075 mW.

Extra DRC
---------

Sign-off's drc check with the kit's extra rules (``scripts/extra_rules_config.py``), on the
development build's GDS, which is the release GDS byte for byte, at 4 jobs, 43 minutes::

    FAIL  drc          3 of 4 items passed, 2598 s
        fail rule/Pad.dR: 70 of 'Min. recommended Pad to EdgeSeal space ...'
        note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell

Pad.dR is the listed deviation (integration notes, section Pad ring). No other rule has a marker, the
filler space rules included.

Not run
-------

The proof of the correlator rejects no planted fault of its own in CI time (run 20). The hand-off SPEF
is the flow's extraction, not sign-off's. Glitch power is left out, since the activity comes from a
simulation without cell delays.
