Run 19: release 2.0 from a clean checkout
=========================================

Release 2.0 is commit be9b608. A clean clone of it, with an empty build folder linked as ``build`` and
the lock beside it, ran on 8 threads::

    make gds finish THREADS=8
    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip.toml --release -j 8 --out RELEASE_FOLDER

Verdicts
--------

The flow gave the same DEF and GDS, byte for byte, as the development build of the same commit
(``6_final.def`` e7181f82..., layout D of run 18). ``make signoff`` gave::

    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

``record`` is not applicable in a run that writes the record; the run renewed ``runs/signoff.csv``.
The goals include the die area window and ``core_power_mw = power_mw - pad_power_mw``, 40.855 mW
against its maximum of 48.267 mW. ``make handoff`` wrote the views::

    4fbf391ea0dd0596...  pdl_chip.gds
    e27fa8989593a161...  pdl_chip.lef
    bdb3bd049922a035...  pdl_chip.v

``bash scripts/rebuild_release.sh be9b608 FOLDER 8`` then rebuilt the release in a folder of its own
in 14 minutes, and its ``MANIFEST`` equals the release's line for line, all twelve SHA-256 sums.
``.ci/run`` on a clean clone of e1f8abd (this commit with the power report's new option) passed all
eleven steps in 21 minutes, beside the release run.

The release run, in a folder of its own after ``make handoff``, took 48 minutes beside the rebuild and
CI, and gave::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS pdl_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

The lock check passed in the clean clone, which had the lock beside it, and again in the working
repository after the last commit.

Against release 1.2
-------------------

Sign-off figures unless marked as an own check. Release 1.2's are those of run 15.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.2 (run 15)
     - Release 2.0 (run 19)
   * - core power at the workload, typical (power less pads)
     - 56.785 mW
     - 40.855 mW (-28.1%)
   * - clock network, sequential, combinational, macros
     - 14.23, 29.93, 4.88, 7.74 mW
     - 9.51, 18.57, 5.03, 7.74 mW
   * - pads, total
     - 9.39, 66.17 mW
     - 9.40, 50.25 mW
   * - leakage, typical
     - 14.8 uW
     - 15.2 uW
   * - registers behind a clock gate
     - 2,358 of 7,357
     - 4,746 of 7,359 (64.5%)
   * - setup, func, slow corner
     - +0.731 ns
     - +0.797 ns
   * - hold, func, fast corner
     - +0.090 ns
     - +0.080 ns
   * - hold, shift, fast corner
     - +0.054 ns
     - +0.075 ns
   * - hold in capture, fast corner (own check)
     - +0.028 ns
     - +0.057 ns
   * - SRAM read paths at 1.2 times the capacitance, slow (own check)
     - +0.613 ns
     - +0.694 ns
   * - every path at 1.2 times the capacitance, slow (own timing)
     - +0.217 ns (run 13)
     - +0.323 ns
   * - core clock insertion and skew, slow (own check)
     - 2.602 and 0.469 ns
     - 2.951 and 0.543 ns
   * - worst clock slew (own check and sign-off)
     - 0.274 ns at the clock pads
     - 0.274 ns at the clock pads
   * - static drop at the workload, VDD
     - 0.49%
     - 0.45%
   * - current density at 1.25 times the workload (own check)
     - 38.6% (Metal1)
     - 30.9% (Metal1)
   * - utilization over the L (own check)
     - 57.08%
     - 57.48%
   * - cells at synthesis, placed cell area
     - 37,824, 863,507 um2
     - 38,047, 881,348 um2
   * - spare cells (own check)
     - 2.22%, 145.9 um
     - 2.20%, 145.9 um
   * - scan chains (own check)
     - 1 of 919, 7 of 920
     - 1 of 919, 7 of 920
   * - mutants caught, all and control
     - 27 of 30, 16 of 20
     - 26 of 30, 14 of 20 (one proved equivalent)
   * - coverage, lines and branches
     - 99.33%, 97.39%
     - 99.36%, 96.33%
   * - DRC and LVS
     - clean
     - clean

Hold in func mode at the fast corner is 10 ps thinner than in release 1.2 and stays above the +0.054 ns
of the worst mode; its path is unchanged (a ring writer's staging register into a ring macro's write
data). Skew and insertion grew with the new gates, whose branches the tree balances coarsely, and stay
inside 0.6 and 3.5 ns. The leaf aim is still 92.5 ps.

Power by unit
-------------

Register, clock gate and macro power by unit at the typical corner (mW), before gating (folded base,
run 17) and in release 2.0. Cells other than these keep flat names after synthesis.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 14 26

   * - Unit
     - Registers, run 17
     - Registers, run 19
     - Gates, run 19
     - Gated registers, run 17 and 19
   * - pulse_queue
     - 4.928
     - 0.943
     - 0.011
     - 0 and 862 of 1,041
   * - correlator
     - 4.482
     - 3.774
     - 0.007
     - 844 and 844 of 982
   * - front_end_a, _b, _c
     - 3.78, 3.73, 3.73
     - 3.78, 3.72, 3.74
     - 0.002 each
     - 169 of 765 each
   * - register_file
     - 3.393
     - 0.114
     - 0.010
     - 0 and 676 of 699
   * - peak_finder
     - 1.957
     - 0.911
     - 0.010
     - 0 and 344 of 451
   * - position_unit
     - 1.336
     - 0.479
     - 0.005
     - 57 and 239 of 345
   * - event_report
     - 1.100
     - 0.003
     - 0.003
     - 71 and 330 of 330
   * - spi_bridge
     - 0.344
     - 0.052
     - 0.004
     - 0 and 65 of 104
   * - histogram_a, _b, _c
     - 0.33, 0.32, 0.32
     - 0.33, 0.32, 0.32
     - 0.002 each
     - 293 of 355 each
   * - all registers
     - 29.834
     - 18.571
     - 0.061
     - 2,358 and 4,746 of 7,359

The correlator's hold registers now have a gate of their own (open in 15.1% of cycles against the lane
gate's 79.4%). The register groups and the gates' duties are in the specification, section Clock
gating; they come from this run's activity (``scripts/power_groups.py``).

Paths through the gates
-----------------------

Setup at each gate's enable, at the gate's own clock pin, in func mode at the slow corner with the
sign-off parasitics (own timing, ``scripts/report_slack.py --gates``, which reads up to 0.08 ns below
sign-off here). Every enable starts at a register of the core domain; the worst start at ``dp_rst``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Gate
     - Enable slack (ns)
   * - ``u_histogram_c.u_pipe_gate`` (release 1.0), worst of all
     - +1.658
   * - ``u_pulse_queue.u_slot_gate``, worst new
     - +2.172
   * - ``u_pulse_queue.u_status_gate``
     - +2.182
   * - ``u_peak_finder.u_result_gate``
     - +2.230
   * - ``u_correlator.u_hold_gate``
     - +2.663
   * - ``u_register_file.u_tally_gate`` (through ``record_accepted``, finding G6)
     - +2.714
   * - ``u_pulse_queue.u_dequeue_gate``
     - +2.764
   * - every other new gate
     - +2.907 to +6.430

Equivalence of the gated units
------------------------------

``make prove`` on the release commit proved each gated unit equal to release 1.2's (register
correspondence by induction, 1 to 8 s a unit) and rejected each of the four changes it then had to reject::

    PROOF PASS register_file / spi_bridge / event_report / correlator / pulse_queue / position_unit / peak_finder
    rejected as it must be, event_report.dp_rst: PROOF FAIL event_report: 3 equivalence points unproven, ...
    rejected as it must be, peak_finder.dp_rst: PROOF FAIL peak_finder: 72 equivalence points unproven, ...
    rejected as it must be, peak_finder.bank_compare: PROOF FAIL peak_finder: 22 equivalence points unproven, ...
    rejected as it must be, register_file.write_strobe: PROOF FAIL register_file: 62 equivalence points unproven, ...

The fifth, ``peak_finder.best_valid_reset``, was added after this run for mutant 100 (below), and is
rejected in the same way.

Extra DRC rules
---------------

Sign-off's drc check with the kit's extra rules on (``scripts/extra_rules_config.py``, ``--only drc``,
40 minutes) on the release GDS::

    FAIL  drc          3 of 4 items passed, 2401 s
            fail rule/Pad.dR: 70 of 'Min. recommended Pad to EdgeSeal space ...'

The 70 markers are the listed pad-ring deviation, one for each bond pad. No filler space marker (M2Fil.b to
M5Fil.b) is left: the GDS stage's own check measured 0 on every layer, and the fill keeps the
density rules (the kit's density deck on the folded base: Metal2 40.3%, Metal3 to Metal5 48.5% to
49.9%, all within 35% to 60%).

What failed or went unchecked
-----------------------------

* Mutant 100 (``best_valid`` set instead of cleared by the soft reset) was set aside by sign-off's
  proof in the draw of run 18's layout C and survived in this run's draw, which then passed the control
  bar exactly (14 of 20). It is argued in the testbench notes and listed in ``signoff/pending``, as are
  the other nine survivors.
* Hold at 1.2 times the capacitance (own timing, an estimate for the fill) is +0.010 ns in shift at the
  fast corner, on the scan-in path from ``adc_a[2]``; release 1.1's estimate was +0.028 ns.
* In the CI run of commit 06df280 (11 of 11 passed, 28 minutes) the proof's unbounded engine took
  594 s on the peak finder without ``dp_rst`` and stopped at its time limit, and ``make prove`` then
  counted that failure as a rejection. It now counts only a counterexample, and the proof runs a
  bounded search of 40 cycles before the unbounded engine, which finds each of the five in under 10 s
  (``make prove`` 73 s). A patch that changes only a comment fails the step. ``.ci/run`` on a clean
  clone of fa44cb5, alone on the machine, passed all eleven steps in 17 minutes.
* Power rests on a simulation without cell delays, so glitch power is left out.
