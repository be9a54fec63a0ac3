Run 15: release 1.2 from a clean checkout
=========================================

Release 1.2 is commit 31398d6. A clean clone of it, with an empty build folder
linked as ``build``, ran on 8 threads::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip_eco.toml --release -j 8 --out RELEASE_FOLDER

Verdicts
--------

``make signoff`` ended with status 0 after 86 minutes. It rebuilt release 1.1
from synthesis to the filled GDS, ran the ECO stages on it, and gave::

    SIGNOFF PASS pdl_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks on release 1.1)
    SIGNOFF PASS pdl_chip_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
    12 passed, 0 failed                      (own checks on release 1.2)

``record`` is not applicable in a run that writes the record; the run added
the ECO's rows to ``runs/signoff.csv`` and left the base rows as run 13 wrote
them. ``lock`` is not applicable in the clone, whose folder has no lock beside
it; ``signoff run CONFIG --only lock`` passed for both configurations in the
working repository on the same limits file.

``make handoff`` wrote both sets of views. Release 1.1's ``MANIFEST`` equals
run 13's line for line. Release 1.2's equals the one that
``bash scripts/rebuild_release.sh 31398d6 FOLDER 8`` gave in a folder of its
own (16 minutes), so the rebuild repeats release 1.2 with the same SHA-256
sums::

    159718b07831fa31...  pdl_chip.gds
    eaf163fafa087d40...  pdl_chip.lef
    10055b71a513a54a...  pdl_chip.v

The release run on release 1.2, in a folder of its own after ``make handoff``,
took 34 minutes and gave::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS pdl_chip_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

Frozen figures
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Item or figure
     - Value
     - Target
   * - cells_added, cells_removed, cells_resized, cells_moved
     - 0, 0, 0, 0
     - 0 each (own goals)
   * - nets_rerouted
     - 44
     -
   * - base_layers, placement, pins, pin_order, outline
     - 0 changes each
     - kept
   * - TopMetal1, TopVia1, TopMetal2, TopVia2
     - 0 changes each
     - held

Spares used and masks
---------------------

The spare check lists 16 cells used in three islands, every used input off its
tie net, and 914 cells left in all 62 islands::

    spare_010  mux2_1 (read bit 4), inv_1 and nor2_1 (bit 1), xor2_1 (bit 0),
               2 nand2_1, a21oi_1 (the status and enable terms), nor2_1 (the ID answer)
    spare_019  2 sdfrbpq_1 (IRQ_STATUS[4], IRQ_ENABLE[4]), mux2_1 (enable),
               nand2_1, a21oi_1, inv_1 (status)
    spare_024  a21oi_1, inv_1 (irq)
    unused spare area 18754 um2, 2.22% of the logic cell area (band 1 to 3%), from 62 islands with a cell left
    largest distance from a row site to an island with a cell left 145.9 um (limit 150 um)

The layer comparison of the two GDS files (6 minutes on 4 threads)::

    changed layers: 12 of 57, masks: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    LAYERS PASS: no base layer and no held layer differs

Against run 13
--------------

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 1.1 (run 13)
     - Release 1.2 (run 15)
   * - setup, func, slow
     - +0.731 ns
     - +0.731 ns
   * - hold, func, fast
     - +0.090 ns
     - +0.090 ns
   * - hold, shift, fast
     - +0.054 ns
     - +0.054 ns
   * - hold in capture, fast (own check)
     - +0.028 ns
     - +0.028 ns
   * - SRAM read paths at 1.2 times the capacitance (own check)
     - +0.613 ns
     - +0.613 ns
   * - core clock insertion and skew, slow (own check)
     - 2.602 and 0.469 ns
     - 2.602 and 0.469 ns
   * - new registers' clock insertion, slow, late and early
     -
     - 2.553 and 2.237 ns
   * - power at the workload, typical
     - 66.28 mW
     - 66.17 mW
   * - leakage, typical
     - 14.8 uW
     - 14.8 uW
   * - static drop at the workload, VDD
     - 0.49%
     - 0.49%
   * - current density at 1.25 times the workload (own check)
     - 38.7% (Metal1)
     - 38.6% (Metal1)
   * - utilization over the L
     - 57.08%
     - 57.08%
   * - scan chains
     - 3 of 919, 5 of 920
     - 1 of 919, 7 of 920
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.33%, 97.39%
     - 99.33%, 97.39%
   * - DRC and LVS
     - clean
     - clean

Setup, hold and the SRAM paths are those of release 1.1, since their worst
paths lie away from the change. The power differs because release 1.2's
workload run services every record's interrupt over SPI, and the ECO's own
logic adds little. In this run sign-off's proof set mutant 108 aside for
release 1.1 but not for release 1.2, as in run 14.

The picture ``runs/eco_nets.png`` shows the 44 changed nets over the rows and
macros, with the three islands used.

Extra DRC rules
---------------

The kit's deck ran on release 1.2's GDS (SHA-256 159718b0...) in a folder of its
own, with the extra rules on::

    run_drc.py --path=pdl_chip_1_2.gds --topcell=pdl_chip --mp=4 --density_thr=2

It started at 10:14. Every table of the standard rule set had ended by 11:02,
and they hold markers in two tables only, every one of them inside the kit's
own cells or seal ring:

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Rule
     - Markers
     - Place
   * - ``metal1_pin_Offgrid``
     - 7,180
     - 6,144 on the Metal1 pin shapes inside the eight
       ``RM_IHPSG13_1P_512x64_c2_bm_bist`` macros (the kit's GDS), 1,036 in the
       kit's seal ring along the die's edge
   * - ``Pad.fR_M2`` to ``Pad.fR_TM2``
     - 876
     - where each bond pad meets its I/O cell, at all 70 pads (496 on Metal2,
       70 each on Metal3 to TopMetal1, 100 on TopMetal2), the markers that
       sign-off's own run also finds and does not count

Both lie on layers that the ECO left unchanged or in cells it did not touch:
the macros, pads and seal ring are those of release 1.1, whose Metal1 and base
layers equal release 1.2's by the layer comparison. Neither is fixed here,
because both are in the kit's own layouts. The extra rules themselves
(``sg13g2_maximal.drc``, which runs on one core) had not ended after 3 hours
25 minutes, at 205 minutes of processor time and 12 GB, when this record was
written. Their result is not known, and it stays open.
