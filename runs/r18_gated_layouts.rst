Run 18: the gated layouts
=========================

The clock gates were laid out in three steps on 8 threads, each from synthesis or from the stage that
changed, with sign-off checks in folders of their own. Every layout routed with no overflow, no router
marker and no antenna violation.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Layout
     - Change
     - Checks run
   * - A
     - gates of the register file, bridge, event report and correlator hold (10 gates)
     - ``--only power``
   * - B
     - all 22 gates (commit ecb79a3), test-mode hold margin 0.05 ns
     - ``--only power,slack,clocks``
   * - C
     - test-mode hold margin 0.08 ns (commit 43f0003)
     - ``make signoff``: the whole sign-off and the own checks
   * - D
     - test-mode hold margin 0.12 ns (commit be9b608)
     - release 2.0, run 19

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Figure
     - Folded base (run 17)
     - A
     - B
     - C
     - Release 1.2 (run 15)
   * - core power at the workload, typical (mW)
     - 54.310
     - 48.573
     - 40.808
     - 40.851
     - 56.785
   * - clock network (mW)
     - 11.941
     -
     - 9.502
     - 9.548
     - 14.228
   * - sequential (mW)
     - 29.834
     - 24.404 (registers)
     - 18.581
     - 18.567
     - 29.932
   * - registers behind a gate
     - 2,358 of 7,359
     - 3,358
     - 4,746
     - 4,746
     - 2,358 of 7,357
   * - setup, func, slow corner (ns)
     - +0.747 (flow)
     - +0.743 (flow)
     - +0.710
     - +0.811
     - +0.731
   * - hold, shift, fast corner (ns)
     - +0.079 (flow)
     - +0.088 (flow)
     - +0.040
     - +0.044
     - +0.054
   * - hold in capture, fast corner (own check, ns)
     -
     -
     -
     - +0.018
     - +0.028

Sign-off figures unless marked (flow) for the flow's own extraction. On layout C the whole sign-off
passed every check but ``record``, whose figures (power 50.25 mW against 66.28 mW, 766 excepted
endpoints against 752, and the new figure ``core_power_mw``) differ from ``runs/signoff.csv`` as a new
release must; the release run renews it. All eleven own checks passed on layout C: core clock insertion
2.975 ns and skew 0.561 ns at the slow corner, clock slew 0.274 ns at the clock pads, the worst SRAM
read path +0.685 ns at 1.2 times the capacitance, and current density at most 29.5% of the LEF limit
(Metal1), against 38.7% in release 1.1.

Hold in the test modes
----------------------

On layouts B and C the thinnest hold in shift at the fast corner, and in C the thinnest in the own
capture check, is one scan hop::

    hold/shift/fast_1p32V_m40C  0.044021 ns, u_core.u_event_report.shift[1]$_DFF_PN0_/Q
                                to u_core.u_event_report.storage[2][9]$_DFFE_PP_/SCD

It was already the thinnest path of releases 1.0 and 1.1 (+0.068 and +0.054 ns), a hop from the
report serializer on the report clock's gated branch into the record registers. Those registers now
sit behind the event report's record gate, so their clock arrives later, and the test-mode repair
judges hold on its placement estimate, which put the hop at +0.080 ns on layout C against +0.044 ns
after routing and extraction. Release 1.2 had +0.054 ns in shift and +0.028 ns in capture, and the
margins may not fall for power, so the repair margin went from 0.05 to 0.08 ns (layout C) and then
to 0.12 ns (layout D), which added about 400 hold buffers on scan hops.

What was left out
-----------------

The first plan had sixteen gates for the pulse queue's entries and seven for the peak finder's bank.
Separate clocks split those arrays, so that their registers no longer pair by name in the proof, and
the proof of the pulse queue ran out of time (600 s). One gate each was kept: the slots load only on an
enqueue, which keeps the shared gate open in 0.04% of cycles. The peak finder's settings and
threshold products, and the register file's ``irq``, stay on the free clock after the gating review
(design review, findings G4 and G5).
