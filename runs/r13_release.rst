Run 13: release 1.1 from a clean checkout
=========================================

A fresh clone of commit 951b2f9 with an empty build folder ran
``make signoff SIGNOFF_ARGS=--record`` (the flow to the GDS with seal ring and
fill, the whole sign-off with the figures written to ``runs/signoff.csv``, and
``scripts/own_checks.sh``), then ``make handoff``, then
``signoff run signoff/pdl_chip.toml --release`` with a folder of its own, all on
8 threads. ``make signoff`` took 42 minutes. Its layout equals the third layout
of run 12 (same flow report, line for line).

``make signoff`` gave SIGNOFF PASS, and all eleven own checks passed::

    PASS  slack        36 of 36 items passed
    PASS  lvs          28 of 28 items passed, 1752 s
    PASS  drc          3 of 3 items passed, 1755 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdl_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    SPARES PASS
    CLOCK TRUNK PASS: 3 nets at double width and spacing
    SRAM PATHS PASS: every read path keeps positive setup slack at x1.2, worst +0.613 ns
    11 passed, 0 failed

The release run, after ``make handoff``, passed every release bar::

    PASS  drc          3 of 3 items passed, 1681 s
    PASS  lvs          28 of 28 items passed, 1760 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

It took 29 minutes. Its record check compared the figures with the
``runs/signoff.csv`` that ``make signoff`` had just written, which is the file
committed with this record.

Cost against release 1.0
------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10 (1.0)
     - Run 13 (1.1)
   * - Standard cells in the final DEF, and their area
     - 48,248, 844,376 um2
     - 49,239 (1,240 spares), 863,507 um2
   * - Utilization over the L, routed (own check)
     - 56.65%
     - 57.08%
   * - Setup, func: slow, typical, fast (ns)
     - +0.632, +2.705, +3.402
     - +0.731, +3.099, +3.661
   * - Setup, shift: slow, typical, fast (ns)
     - +9.691, +13.546, +15.529
     - +10.162, +13.869, +15.766
   * - Hold, func: slow, typical, fast (ns)
     - +0.278, +0.166, +0.104
     - +0.306, +0.172, +0.090
   * - Hold, shift: slow, typical, fast (ns)
     - +0.214, +0.124, +0.068
     - +0.222, +0.116, +0.054
   * - Hold in capture, fast corner (own check)
     - +0.042
     - +0.028
   * - Power at the workload, typical / slow corner (mW)
     - 64.51 / 52.54
     - 66.28 / 53.97
   * - Leakage at the workload, typical / slow corner (mW)
     - 0.0145 / 0.072
     - 0.0148 / 0.073
   * - Clock network power, typical (mW)
     - 12.50
     - 14.23
   * - Global routing overflow, router markers
     - 0 edges, 0
     - 0 edges, 0
   * - Wire length
     - 3.341 m
     - 3.388 m
   * - Core clock insertion and skew, func, slow corner (own check, ns)
     - 3.178, 0.544
     - 2.602, 0.469
   * - Worst clock transition, slow / typical / fast (own check, ns)
     - no limit set
     - 0.274 / 0.176 / 0.113, limit 0.35
   * - Static drop at 1.25 times the workload, VDD / VSS
     - 0.56% / 0.36%
     - 0.61% / 0.37%
   * - Worst current density (own check, Metal1)
     - 38.0%
     - 38.7%
   * - Worst SRAM read slack, extracted / +20% capacitance (ns)
     - +0.586 / +0.519
     - +0.719 / +0.613

Timing is sign-off's, at each mode and corner with its own parasitics. The
leakage rose by 0.3 uW at the typical corner with the spares. The 1.8 mW of
added power is the clock tree's, which was built anew over the placement that
the islands changed (run 12). The thinnest hold is the same kind of scan
hop as in release 1.0, now into ``u_core.u_histogram_a.b_magnitude[10]`` in
``shift`` at the fast corner. The worst clock transition is at the clock pads'
inputs, set by the board's driver. Inside the chip the tree's worst is 0.21 ns
at the slow corner (``clkbuf_leaf_0__00836_/A``).

SRAM read paths
---------------

Each macro's clock arrival against its first capture register and its worst
read-path setup slack, at the slow corner with the sign-off parasitics of this
run, as extracted and with every capacitance raised by 20%
(``scripts/report_sram_paths.py``, own timing with the kit's Liberty):

.. list-table::
   :header-rows: 1

   * - Macro
     - Clock (ns)
     - Capture (ns)
     - Lead (ns)
     - Slack (ns)
     - Slack at +20% (ns)
   * - channel A ring 0
     - 2.509
     - 2.479
     - -0.030
     - +0.757
     - +0.681
   * - channel A ring 1
     - 2.522
     - 2.485
     - -0.037
     - +0.779
     - +0.686
   * - channel B ring 0
     - 2.581
     - 2.478
     - -0.103
     - +0.758
     - +0.668
   * - channel B ring 1
     - 2.546
     - 2.566
     - +0.020
     - +0.787
     - +0.694
   * - channel C ring 0
     - 2.534
     - 2.473
     - -0.061
     - +0.719
     - +0.613
   * - channel C ring 1
     - 2.513
     - 2.473
     - -0.040
     - +0.749
     - +0.660
   * - histogram A charge
     - 2.491
     - 2.481
     - -0.010
     - +0.748
     - +0.675
   * - histogram A count
     - 2.488
     - 2.514
     - +0.026
     - +0.799
     - +0.704
   * - histogram B charge
     - 2.443
     - 2.474
     - +0.031
     - +0.824
     - +0.764
   * - histogram B count
     - 2.462
     - 2.475
     - +0.013
     - +1.013
     - +0.940
   * - histogram C charge
     - 2.489
     - 2.476
     - -0.013
     - +0.899
     - +0.857
   * - histogram C count
     - 2.487
     - 2.500
     - +0.013
     - +1.093
     - +1.038
   * - pulse queue
     - 2.555
     - 2.483
     - -0.072
     - +1.814
     - +1.719

Eight macros are clocked after their first capture register, by up to
0.103 ns, and every read path keeps positive slack at +20%, so the
``sram_clock_order`` row is gone from ``signoff/pending``.

Fill against timing
-------------------

The project's own timing of this run's parasitics with every capacitance
raised (``scripts/report_slack.py --cap-scale``, kit Liberty):

.. list-table::
   :header-rows: 1

   * - Capacitance
     - Worst setup (ns)
     - Worst hold (ns)
   * - as extracted
     - +0.465 (func, slow)
     - +0.028 (shift, fast)
   * - +10%
     - +0.341
     - +0.029
   * - +20%
     - +0.217
     - +0.030

The SRAM read-path check was also run with every capacitance raised fourfold,
as a bad input, and failed on eight macros (worst -0.599 ns, channel C ring 0).

``scripts/fill_overlap.py`` on this run's GDS, the share of each layer's
routed wire area with fill below, above or within 2 um beside it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill below
     - Fill above
     - Fill within 2 um
   * - Metal2
     - 7.0%
     - 16.2%
     - 76.7%
   * - Metal3
     - 15.0%
     - 20.7%
     - 69.5%
   * - Metal4
     - 20.0%
     - 30.3%
     - 60.6%
   * - Metal5
     - 5.2%
     - 15.9%
     - 57.0%

The worst setup path in this timing is the correlator's accumulate into
``u_core.u_correlator.sums[5][21]``, which sign-off times at +0.802 ns. The
kit's Liberty reads that path 0.34 ns slower than the platform's copy of the
cells, which sign-off uses. The estimate stays an estimate: the fill is not
extracted.

Rebuild from the commit
-----------------------

``bash scripts/rebuild_release.sh 951b2f9 /var/cache/pdl_r11 8`` rebuilt
release 1.1 in a folder of its own in 10 minutes. Its final report equals this
run's line for line, and its ``MANIFEST`` equals this run's, so every view,
the GDS included, has the same SHA-256 sum::

    00407ce036c1ccc0...  pdl_chip.gds
    e27fa8989593a165...  pdl_chip.lef
    062bc9e89f924d2e...  pdl_chip.v

The metal-only ECO of the next release starts from this rebuild.

Not run here
------------

The kit's extra DRC rules (``[decks] extra_rules = false``).

The count of endpoints that the exceptions cover rose from 686 to 752 with the
same 18 exception lines. Sign-off's audit of ``func`` at the slow corner lists
the same 557 crossing starts away from the scan pins in both releases, and 326
against 282 at scan data pins (``SCD``). The chains are stitched by location,
the islands moved the placement, and more chain hops now join flops of two
clock domains, which the crossing bounds then cover.
