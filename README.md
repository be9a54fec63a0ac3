# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 115 MHz, with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 8 lanes (`LANES` in `rtl/pdl_pkg.sv`), the setting nearest the planned 32,000 cells.

![Layout of pdl_chip](runs/layout.png)

![Spare-cell islands of release 1.1](runs/spares.png)

![Nets changed by the ECO of release 1.2](runs/eco_nets.png)

The second picture shows the 62 spare-cell islands (red) over the standard-cell rows (blue) and the macros (grey). The third shows the wiring of the 44 nets that release 1.2's ECO changed (yellow) and the three islands whose cells it uses (green).

**Release 1.2.** Release 1.2 is built from commit d85fe56 and its figures come from runs 15 and 16 (`runs/r15_release_1_2.rst`, `runs/r16_release_1_2_fill.rst`). It was first built from commit 31398d6 (run 15): from a clean checkout, `make signoff` gave SIGNOFF PASS for release 1.1 (`signoff/pdl_chip.toml`) and for release 1.2 (`signoff/pdl_chip_eco.toml`, its `[frozen]` table passing), with all eleven and twelve of the project's own checks passing, and the release run gave SIGNOFF PASS. The kit's extra DRC rules, which sign-off leaves out at this size, then found 1,331 markers of the filler space rule (M2Fil.b to M5Fil.b) in that GDS and in release 1.1's, where the GDS stage put squares of the second metal fill too close together. Release 1.2's GDS stage now takes those squares out (`eco/fill_space.py`), and from a clean checkout of d85fe56 (run 16) release 1.2 gave SIGNOFF PASS again, with its twelve own checks passing, the release run passing, and the extra rules clean but for one recommended rule on the pad ring (below). Only its GDS differs from run 15's. Release 1.2 adds IRQ_STATUS and IRQ_ENABLE bit 4, set when a record is accepted for sending, so that the host's controller can wake on each record, and reads ID as 0x50444C32 (interface specification, section Revision 1.2). It is a metal-only ECO on release 1.1's routed database, rebuilt from the same commit: 16 spare cells of three islands (the two new registers and 14 gates) are connected by new metal, and no cell is added, moved, resized or removed. The ECO changes the masks of Metal2 to Metal5 and Via1 to Via4. Every layer below them, Metal1, and the top metals and vias are unchanged, and so are the Activ and GatPoly fill. Release 1.1's RTL, bench and flow stay as they are; the revision's RTL, bench and model are patches in `eco/`, applied to a copy in the build folder, and the ECO stages, their netlist edits (`eco/edits.tcl`) and their own sign-off configuration stand beside them. `make signoff` signs off release 1.1 and then release 1.2, each with the project's own checks.

**Release 1.1.** Release 1.1 is built from commit 951b2f9 and its figures come from run 13 (`runs/r13_release.rst`). From a clean checkout, `make signoff` gave SIGNOFF PASS with all eleven of the project's own checks passing, `make handoff` wrote the hand-off views, and the release run (`signoff run signoff/pdl_chip.toml --release`) gave SIGNOFF PASS. Nothing stands in `signoff/pending`. Release 1.1 adds 62 islands of spare cells to the base layers (2.25% of the logic cell area, every row position within 145.9 um of an island), so that a later functional change needs only new metal masks, and makes the Activ and GatPoly fill independent of the routing. It also limits every clock network to a 0.35 ns transition, and times each SRAM read path as built, as the plan now asks: every read path keeps positive setup slack at the slow corner with all extracted capacitance raised by 20%, the worst by +0.613 ns. The function is that of release 1.0.

The RTL is frozen, and so is the outline derived from it: 634,020 um2 of standard cells at synthesis and 1,668,499 um2 of macros fill 52% of an L of 2,233.98 um square less its 744.7 um notch, in a die of 2,906.40 um (8,447,161 um2). From here an RTL change needs a reason from a report, a review or a failing test.

## Releases

| Release | Commit | Run | Changes |
|---|---|---|---|
| 1.0 | 39a83a4 | 10 | First release: the whole flow from RTL to the GDS with seal ring and fill, sign-off and hand-off views |
| 1.1 | 951b2f9 | 13 | Spare-cell islands in the base layers; Activ and GatPoly fill from the placed cells alone; GDS written without dates; a 0.35 ns clock transition limit with the tree's leaves aimed at 92.5 ps; the clock trunk kept to Metal5; SRAM read paths timed as built at +20% capacitance |
| 1.2 | d85fe56 | 15, 16 | Metal-only ECO on release 1.1: IRQ_STATUS and IRQ_ENABLE bit 4 for accepted records, ID 0x50444C32; 16 spare cells used, masks Metal2 to Metal5 and Via1 to Via4; the second metal fill held to the kit's filler space |

Every release rebuilds from its commit in a folder of its own with `bash scripts/rebuild_release.sh COMMIT FOLDER`, which runs that commit's `make handoff` (integration notes, section Rebuilding a release). Release 1.0 rebuilt this way gave the same database and views as run 10, and a GDS equal to it apart from its dates (run 11). Release 1.1 rebuilt this way gave views and a GDS with the same SHA-256 sums as run 13, and release 1.2 rebuilt from 31398d6 gave the same sums as run 15. A metal-only ECO starts from the database of the release it changes, rebuilt this way.

## Targets

### Release 1.1, the base design

Every figure comes from commit 951b2f9 unless the run column names another.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner, routed and extracted | slack 0 or more | +0.731 ns (func, slow corner) | 13 |
| Hold, every mode and corner | slack 0 or more | +0.054 ns (shift, fast corner) | 13 |
| Hold in scan capture, every corner (own check) | slack 0 or more | +0.028 ns (fast corner) | 13 |
| SRAM read paths at the slow corner with all capacitance +20% (own check) | slack above 0 | +0.613 ns worst, all 13 macros | 13 |
| Die area, the outline frozen at RTL freeze | 8,447,000 to 8,447,200 um2 | 8,447,161 um2 | 13 |
| Utilization over the L | 52% at the outline freeze | 51.91% at the floorplan (39a83a4), 57.08% routed | 02, 13 |
| Spare cells (own check) | 1% to 3% of the logic cell area, within about 150 um of every row position | 62 islands, 19,011 um2, 2.25%, 145.9 um | 13 |
| Core clock insertion from the pad, slow corner (own check) | 3.5 ns or less | 2.602 ns | 13 |
| Core clock skew, slow corner (own check) | 0.6 ns or less | 0.469 ns | 13 |
| Clock transition on every clock network pin (own check and sign-off) | 0.35 ns | 0.274 ns slow, 0.176 ns typical, 0.113 ns fast (at the clock pads) | 13 |
| Clock trunk on double width and spacing (own check) | every trunk net | 3 nets pass | 13 |
| Static IR drop per rail at 1.25 times the workload | 2% | VDD 0.61%, VSS 0.37% | 13 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 38.7% worst (Metal1) | 13 |
| TopMetal2 spacing beside wide lines (own check) | 5 um over 50 um runs | clean | 13 |
| Scan shift through every chain and four-state reset (own checks) | pass | 8 chains of 919 to 920 flops; no unknown control output | 13 |
| Power at the workload | none | 66.3 mW typical | 13 |
| Search time | 32,768 / 8 + 110 = 4,206 cycles | 4,096 cycles, 28,076 searches per second | 13 |
| Cells | 64,000 or less (32,000 planned) | 37,719 at synthesis, 35,852 logic cells | 13 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | 13 |
| Coverage, lines and branches | 90% | 99.33% / 97.39% | 13 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean (876 markers where bond pads meet I/O cells are not counted by sign-off) | 13 |

### Release 1.2, the ECO

The same limits apply (`signoff/pdl_chip_eco.toml` includes the same limits file), with the ECO's own targets on sign-off's frozen figures. The figures come from commit 31398d6 (run 15) and were measured again from commit d85fe56 (run 16), which changes only the metal fill of the GDS; every figure of run 15 stood. Run 14, the ECO's development run, gave the same.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Cells added, removed, moved, resized (sign-off's frozen figures) | 0 each | 0, 0, 0, 0; 44 nets rerouted | 15 |
| Base layers, placement, pins, pin order, outline (frozen) | unchanged | unchanged | 15 |
| TopMetal1, TopVia1, TopMetal2, TopVia2 (frozen layers) | unchanged | unchanged | 15 |
| Per-layer XOR against release 1.1's GDS (own check) | no base layer, Metal1 or top layer differs | 12 of 57 layers differ, all on Metal2 to Metal5 and Via1 to Via4 (8 masks) | 15 |
| Equivalence with the revised RTL synthesized afresh; RTL check | pass | pass | 15 |
| Setup, every mode and corner | slack 0 or more | +0.731 ns (func, slow corner) | 15 |
| Hold, every mode and corner | slack 0 or more | +0.054 ns (shift, fast corner) | 15 |
| Hold in scan capture, every corner (own check) | slack 0 or more | +0.028 ns (fast corner) | 15 |
| SRAM read paths at +20% capacitance (own check) | slack above 0 | +0.613 ns worst | 15 |
| Core clock insertion and skew, slow corner (own check) | 3.5 ns and 0.6 ns | 2.602 ns and 0.469 ns; the new registers at 2.553 ns, the IRQ registers at 2.488 to 2.497 ns | 15 |
| Spare cells (own check) | unused spares 1% to 3% of the logic cell area, within about 150 um of every row position | 16 used in islands 010, 019 and 024; 18,754 um2 unused, 2.22%, 145.9 um | 15 |
| Scan shift and four-state reset (own checks) | pass | 8 chains of 919 to 920 flops; no unknown control output | 15 |
| Static IR drop per rail at 1.25 times the workload | 2% | VDD 0.61%, VSS 0.37% | 15 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 38.6% worst (Metal1) | 15 |
| Power at the workload | none | 66.2 mW typical | 15 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | 15 |
| Coverage, lines and branches | 90% | 99.33% / 97.39% | 15 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean | 15 |
| The kit's extra DRC rules (sign-off's drc with `extra_rules` on, `scripts/extra_rules_config.py`) | markers fixed or listed | clean but Pad.dR, a recommended rule: 70 markers, each bond pad's opening 11.7 to 12.1 um from the seal ring against 25 um recommended for wedge bonding (7.5 um required, met); 1,331 filler space markers of run 15's GDS fixed | 16 |
| The kit's full deck with its standard rules (the kit's runner) | markers fixed or listed | 7,180 off-grid Metal1 pin markers in the kit's SRAM macros and seal ring and the 876 bond-pad markers, all in the kit's layouts | 15 |

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it, and `runs/runs.rst` lists every run. The power and electromigration report is `doc/power_em.rst`.

The Activ, GatPoly and metal fill is added to the GDS only, so timing, power, drop and current density are extracted without its coupling and load. Its effect on timing is an estimate, not an extraction. With every extracted capacitance raised by 10% and by 20%, setup falls from +0.465 to +0.341 and +0.217 ns, and hold stays at +0.028 to +0.030 ns (the project's own timing of run 13's sign-off parasitics, with the kit's Liberty, which reads up to 0.34 ns below sign-off's on the correlator's accumulate paths and 0.026 ns below it on hold). The SRAM read paths are judged on the same basis at +20%. The fill overlaps 5% to 30% of the routed wire area of Metal2 to Metal5 on the layers above and below, and lies within 2 um beside 57% to 77% of it (`scripts/fill_overlap.py` on run 13's GDS).

Deviations and open items: each bond pad's opening stands 11.7 to 12.1 um from the seal ring, which meets the kit's required 7.5 um but not the 25 um it recommends for wedge-wedge wire bonding (rule Pad.dR); the assembly house must accept the bond process for it (integration notes, section Pad ring), since only a new pad ring or die can widen it. Release 1.1's GDS keeps the 1,331 filler space markers with which it was signed off, and is not for tape-out; the flow's GDS stage (`flow/gds.py`) still aligns each gap of the second metal fill on its own origin, so a new base release must mend it there. Six mutants stay uncaught in release 1.1's draw and seven in release 1.2's, and `tb/README.rst` argues for each why no test at the pins can catch it. The seventh (108, `dp_rst` ignored where the front end passes a sample on) was set aside by sign-off's proof in release 1.1's run and is argued, not proved.

## Test

```
bash scripts/ci.sh
```

This runs the sign-off of the RTL and testbench with mutants and coverage, the flow through placement, the test of the base-layer fill against a copy without routing, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, the project's floorplan and scan check on it, each own check on its bad inputs (among them the spare-cell check on the placed chip and on a copy with one island removed, and the layer comparison on small GDS files with a moved shape), the fill-space stage of release 1.2 on small layouts with squares too close, and the same bench checks on release 1.2's patched RTL, bench and model, and ends with every step's verdict, the last 40 lines of any step that failed (each step's whole output is in `build/ci/`), and a line `N passed, N failed`. `.ci/run` installs the Python packages the project's checks import (pytest, numpy and klayout, at pinned versions) and then runs it.

`make signoff` rebuilds the chip from a clean checkout to the GDS with seal ring and fill, runs release 1.2's ECO stages on it, and runs the whole sign-off and the project's own checks (`scripts/own_checks.sh`) on release 1.1 and then on release 1.2; `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make eco_layout` runs the ECO stages alone (`build/eco/`) and `make eco_checks` the own checks on their layout. `make base_fill_test` runs the base-layer fill test on the routed chip. The kit's extra DRC rules, which the committed configurations leave out, run through sign-off's drc check on a configuration written by `python3 scripts/extra_rules_config.py signoff/pdl_chip_eco.toml build/extra_drc/eco.toml`, then `signoff run build/extra_drc/eco.toml --only drc --out build/extra_drc/run` (about 30 minutes). `make handoff` writes the hand-off views of release 1.1 into `build/pdl_chip/views/` and of release 1.2 into `build/eco/views/`, listed in the integration notes.

It needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

The specification, the interface, the integration notes with the pinout and hand-off views, the power and electromigration report and the design review are in `doc/`.
