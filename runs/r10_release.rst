Run 10: release 1.0 from a clean checkout
=========================================

A fresh clone of commit 39a83a4 with an empty build folder ran ``make
signoff`` (the flow to the GDS with seal ring and fill, the whole sign-off in
``func`` and ``shift`` at all three corners, and ``scripts/own_checks.sh``),
then ``make handoff``, then ``signoff run signoff/pdl_chip.toml --release``
with a folder of its own. ``make signoff`` took 48 minutes on 8 threads, with
9.2 GB at most. The layout equals that of run 08, since the flow files did not
change in between, and the testbench now has the tests of the last three
mutants it catches.

``make signoff`` gave SIGNOFF PASS, and all nine own checks passed::

    PASS  bench        17 of 17 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed, 2051 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          28 of 28 items passed, 2099 s
    PASS  record       20 of 20 items passed
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    9 passed, 0 failed

The release run, in a folder of its own after ``make handoff``, took 33
minutes and passed every release bar::

    PASS  drc          3 of 3 items passed, 1848 s
    PASS  lvs          28 of 28 items passed, 1951 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Sign-off does not judge the plan's SRAM clock order, which stays open in
``signoff/pending`` (below).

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

Other figures: power 64.5 mW at the workload at the typical corner and 52.5 mW
at the slow one (``signoff/pdl_chip.slow_power.toml``, ``--only power,ir``),
static drop at 1.25 times the workload 0.56% on VDD and 0.36% on VSS, current
density 38.0% of the LEF limit at worst (Metal1 rails), core clock insertion
3.178 ns and skew 0.544 ns at the slow corner, hold in capture +0.042 ns,
mutants 27 of 30 and 17 of 20, coverage 99.33% of lines and 97.39% of branches.

Thinnest hold
-------------

Both hold figures come from the routed design with each corner's extracted
parasitics, the 5% early and late derates, 50 ps of hold uncertainty and
clock reconvergence pessimism removal. The worst in ``shift`` at the fast
corner (+0.068 ns, sign-off's report) is
``u_core.u_event_report.shift[28]`` to the scan input of
``u_core.u_event_report.storage[3][30]``, a scan hop with no cell between the
two flops. The launching flop hangs behind the report clock mux and gate, whose
branch is the earlier one at that corner, and the path takes 0.05 ns of
uncertainty, 0.063 ns of reconvergence credit and 0.093 ns of library hold. The
capture check (+0.042 ns, ``scripts/check_capture_hold.py``) finds the same
path, because the cell's hold check at its scan input applies whatever
``scan_en`` is. It reads 0.026 ns
lower than sign-off because the own check times with the kit's Liberty, while
sign-off reads the platform's copy of the standard cells. In ``func`` at the
fast corner the worst is +0.104 ns, from ``u_front_end_c.u_ring.slots[47]``
into the write data of a channel C ring macro.

Fill against timing
-------------------

The fill is in the GDS only, so the extraction has none of its capacitance.
``scripts/fill_overlap.py`` measured on the final GDS how much of each layer's
routed wire area has fill above, below or within 2 um beside it:

.. list-table::
   :header-rows: 1

   * - Layer
     - Fill below
     - Fill above
     - Fill within 2 um
   * - Metal2
     - 7.5%
     - 16.2%
     - 77.2%
   * - Metal3
     - 15.0%
     - 20.8%
     - 70.3%
   * - Metal4
     - 20.1%
     - 30.3%
     - 60.1%
   * - Metal5
     - 5.3%
     - 15.7%
     - 57.2%

The project's own metal fill keeps 1.42 um from every shape of its layer, so
the fill beside a wire lies several minimum spacings away, and the fill on the
next layers covers at most 30% of a layer's wires. The added capacitance is
therefore estimated at well under 20% of the wire capacitance, taking the
floating fill as grounded, which overstates it. ``scripts/report_slack.py``
timed sign-off's parasitics with every capacitance scaled up (the kit's
Liberty, so it reads a little below sign-off):

.. list-table::
   :header-rows: 1

   * - Capacitance
     - Setup, worst (ns)
     - Hold, worst (ns)
   * - as extracted
     - +0.586 (func, slow)
     - +0.042 (shift, fast)
   * - plus 10%
     - +0.436 (func, slow)
     - +0.037 (shift, fast)
   * - plus 20%
     - +0.222 (func, slow)
     - +0.020 (shift, fast)

Setup and hold therefore stand against the fill on this estimate. The figure
rests on the overlap measure and the scaling, not on an extraction with the
fill, which was not run.

SRAM clock order
----------------

``scripts/report_sram_paths.py`` on run 10's parasitics gives the same figures
as run 08: 10 of 13 macros clocked after their first capture flop, by up to
0.151 ns, and the worst SRAM read path at +0.586 ns. The row stays in
``signoff/pending``, after the three attempts of run 09.

Hand-off views
--------------

``make handoff`` wrote the GDS, the LEF abstract, Liberty at the three corners,
the final netlist, the flow's SPEF at the three corners and the SDC of every
mode into ``build/pdl_chip/views/`` with a SHA-256 manifest. None of them is
committed.
