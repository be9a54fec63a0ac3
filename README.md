# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 115 MHz, with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 8 lanes (`LANES` in `rtl/pdl_pkg.sv`), the setting nearest the planned 32,000 cells.

![Layout of pdl_chip](runs/layout.png)

![Spare-cell islands of release 1.1](runs/spares.png)

The second picture shows the 62 spare-cell islands (red) over the standard-cell rows (blue) and the macros (grey).

**Release 1.2.** Release 1.2 is built from commit d85fe56 and its figures come from runs 15 and 16 (`runs/r15_release_1_2.rst`, `runs/r16_release_1_2_fill.rst`). It adds IRQ_STATUS and IRQ_ENABLE bit 4, set when a record is accepted for sending, so that the host's controller can wake on each record, and reads ID as 0x50444C32 (interface specification, section Interrupts). It was a metal-only ECO on release 1.1's routed database, which connected 16 spare cells of three islands (the two new registers and 14 gates) by new metal, added, moved, resized or removed no cell, and changed only the masks of Metal2 to Metal5 and Via1 to Via4. It was first built from commit 31398d6 (run 15). The kit's extra DRC rules then found 1,331 markers of the filler space rule (M2Fil.b to M5Fil.b) in that GDS and in release 1.1's, and release 1.2's GDS stage was changed to take those squares out. From a clean checkout of d85fe56 (run 16) release 1.2 gave SIGNOFF PASS with its twelve own checks passing, the release run passed, and the extra rules were clean but for one recommended rule on the pad ring (below). Only its GDS differs from run 15's. Its function is now in the sources.

**Release 1.1.** Release 1.1 is built from commit 951b2f9 and its figures come from run 13 (`runs/r13_release.rst`). From a clean checkout, `make signoff` gave SIGNOFF PASS with all eleven of the project's own checks passing, `make handoff` wrote the hand-off views, and the release run (`signoff run signoff/pdl_chip.toml --release`) gave SIGNOFF PASS. Nothing stands in `signoff/pending`. Release 1.1 adds 62 islands of spare cells to the base layers (2.25% of the logic cell area, every row position within 145.9 um of an island), so that a later functional change needs only new metal masks, and makes the Activ and GatPoly fill independent of the routing. It also limits every clock network to a 0.35 ns transition, and times each SRAM read path as built, as the plan now asks: every read path keeps positive setup slack at the slow corner with all extracted capacitance raised by 20%, the worst by +0.613 ns. The function is that of release 1.0.

The outline was derived from the RTL at its freeze and stays fixed: 634,020 um2 of standard cells at synthesis and 1,668,499 um2 of macros fill 52% of an L of 2,233.98 um square less its 744.7 um notch, in a die of 2,906.40 um (8,447,161 um2). An RTL change needs a reason from a report, a review or a failing test.

## Releases

| Release | Commit | Run | Changes |
|---|---|---|---|
| 1.0 | 39a83a4 | 10 | First release: the whole flow from RTL to the GDS with seal ring and fill, sign-off and hand-off views |
| 1.1 | 951b2f9 | 13 | Spare-cell islands in the base layers; Activ and GatPoly fill from the placed cells alone; GDS written without dates; a 0.35 ns clock transition limit with the tree's leaves aimed at 92.5 ps; the clock trunk kept to Metal5; SRAM read paths timed as built at +20% capacitance |
| 1.2 | d85fe56 | 15, 16 | Metal-only ECO on release 1.1: IRQ_STATUS and IRQ_ENABLE bit 4 for accepted records, ID 0x50444C32; 16 spare cells used, masks Metal2 to Metal5 and Via1 to Via4; the second metal fill held to the kit's filler space |

The main branch now builds the next base release, 2.0, which keeps release 1.2's function and register map. It is in progress and not yet signed off.

Every release rebuilds from its commit in a folder of its own with `bash scripts/rebuild_release.sh COMMIT FOLDER`, which runs that commit's `make handoff` (integration notes, section Rebuilding a release). At release 1.2's commit that also runs the ECO on release 1.1's rebuilt database. Release 1.0 rebuilt this way gave the same database and views as run 10, and a GDS equal to it apart from its dates (run 11). Release 1.1 rebuilt this way gave views and a GDS with the same SHA-256 sums as run 13, and release 1.2 rebuilt from 31398d6 gave the same sums as run 15.

## Targets

### Release 1.1, the last signed-off base release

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

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it, and `runs/runs.rst` lists every run. The power and electromigration report is `doc/power_em.rst`.

The Activ, GatPoly and metal fill is added to the GDS only, so timing, power, drop and current density are extracted without its coupling and load. Its effect on timing is an estimate, not an extraction. With every extracted capacitance raised by 10% and by 20%, setup falls from +0.465 to +0.341 and +0.217 ns, and hold stays at +0.028 to +0.030 ns (the project's own timing of run 13's sign-off parasitics, with the kit's Liberty, which reads up to 0.34 ns below sign-off's on the correlator's accumulate paths and 0.026 ns below it on hold). The SRAM read paths are judged on the same basis at +20%. The fill overlaps 5% to 30% of the routed wire area of Metal2 to Metal5 on the layers above and below, and lies within 2 um beside 57% to 77% of it (`scripts/fill_overlap.py` on run 13's GDS).

**Deviations and open items.** Each bond pad's opening stands 11.735 or 12.135 um from the seal ring, which meets the kit's required 7.5 um (rule Pad.d) but not the 25 um it recommends for wedge-wedge wire bonding (rule Pad.dR). Meeting 25 um would take 13.3 um more at the worst pad, and with the die and core outline frozen no more than 9 um is free between the I/O row and the core ring. The pad ring therefore stays, and the assembly house must accept the bond process for it (integration notes, section Pad ring). Release 1.1's GDS keeps the 1,331 filler space markers with which it was signed off, and is not for tape-out. The GDS stage now aligns the second metal fill on two grids fixed to the die, so that its squares keep the kit's filler space, and measures that space after the stream (`scripts/check_fill_space.py`). The mutant counts are those of runs 13 and 15. Six mutants stay uncaught in release 1.1's draw and seven in release 1.2's, and `tb/README.rst` argues for each why no test at the pins can catch it. The seventh (108, `dp_rst` ignored where the front end passes a sample on) was set aside by sign-off's proof in release 1.1's run and is argued, not proved.

## Test

```
bash scripts/ci.sh
```

`scripts/ci.sh` runs these steps and ends with every step's verdict, the last 40 lines of any step that failed (each step's whole output is in `build/ci/`), and a line `N passed, N failed`. `.ci/run` installs the Python packages the project's checks import (pytest, numpy and klayout, at pinned versions) and then runs it.

| Step | Runs |
|---|---|
| function | sign-off of the RTL and testbench, with the lock check, mutants and coverage |
| place | the flow through placement |
| base_fill | the base-layer fill of the placed chip against a copy without routing |
| equivalence | the equivalence check of the placed netlist against the RTL |
| early | the early sign-off of the placed design |
| floorplan | the project's floorplan and scan check on the placed design |
| floorplan_cases | the floorplan check on its bad inputs |
| check_cases | each own check on its bad inputs, among them the spare-cell check on the placed chip and on a copy with one island removed |
| fill_space_cases | the fill-space check on small layouts with squares too close |

`make signoff` rebuilds the chip from a clean checkout to the GDS with seal ring and fill, and runs the whole sign-off and the project's own checks (`scripts/own_checks.sh`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make base_fill_test` runs the base-layer fill test on the routed chip. The kit's extra DRC rules, which the committed configuration leaves out, run through sign-off's drc check on a configuration written by `python3 scripts/extra_rules_config.py signoff/pdl_chip.toml build/extra_drc/pdl_chip.toml`, then `signoff run build/extra_drc/pdl_chip.toml --only drc --out build/extra_drc/run`. `make handoff` writes the hand-off views into `build/pdl_chip/views/`, listed in the integration notes.

It needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

The specification, the interface, the integration notes with the pinout and hand-off views, the power and electromigration report and the design review are in `doc/`.
