Run 08: make signoff from a clean checkout
==========================================

The first run of ``make signoff`` on a fresh clone with an empty build folder,
at commit 164fb0a (the limits at their locked version, with the die area goal of
the frozen outline). It built the flow from synthesis through the GDS with seal
ring and Activ, GatPoly and metal fill, ran the whole ``signoff run`` in
``func`` and ``shift`` at all three corners, and then ``scripts/own_checks.sh``.
It took 46 minutes on 8 threads, with 9.1 GB at most.

Sign-off gave SIGNOFF PASS, and the project's own checks passed (9 of 9). The
layout is that of run 04, rebuilt from the committed files, and each of its
figures came out equal to runs 05 and 06. The check ``lock`` was not applicable
in the clone, which has no copy of the locked limits beside it.

Lines from the report::

    PASS  bench        17 of 17 items passed, 429 s
    PASS  slack        36 of 36 items passed, 589 s
    PASS  ir           2 of 2 items passed, 771 s
    PASS  mutants      2 of 2 items passed, 1255 s
    PASS  drc          3 of 3 items passed, 1848 s
            note: not counted: 876 markers inside black boxes, where a bond pad meets its I/O cell
    PASS  lvs          28 of 28 items passed, 2041 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
   * - setup slack, worst (func, slow)
     - +0.632 ns
   * - hold slack, worst (shift, fast)
     - +0.068 ns
   * - hold in capture, worst (own check, fast)
     - +0.042 ns
   * - core clock insertion and skew, slow (own check)
     - 3.178 ns, 0.544 ns
   * - static IR drop, VDD
     - 0.45% (5.4 mV)
   * - power at the workload, typical corner
     - 64.5 mW
   * - current density at 1.25 times, worst (own check)
     - 38.0% of the LEF limit (Metal1)
   * - mutants caught, all modules and control logic
     - 26 of 30, 15 of 20
   * - die area
     - 8,447,161 um2

The SRAM clock order was still open. With sign-off's parasitics at the slow
corner (``scripts/report_sram_paths.py``), 10 of 13 macros were clocked after
their first capture flop, by up to 0.151 ns, and the worst SRAM read path had
+0.586 ns. Run 09 has the fix.
