# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 115 MHz, with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 8 lanes (`LANES` in `rtl/pdl_pkg.sv`), the setting nearest the planned 32,000 cells.

![Layout of pdl_chip, release 2.0](runs/layout.png)

![Spare-cell islands](runs/spares.png)

The second picture shows the 62 spare-cell islands (red) over the standard-cell rows (blue) and the macros (grey).

**Release 2.0.** Release 2.0 is built from commit be9b608 and its figures come from run 19 (`runs/r19_release_2_0.rst`). It is a new base release with release 1.2's function and register map (ID 0x50444C32), whose RTL, bench and model are now the sources. From a clean checkout, `make signoff` gave SIGNOFF PASS with all eleven of the project's own checks passing, `make handoff` wrote the hand-off views, and the release run (`signoff run signoff/pdl_chip.toml --release`) gave SIGNOFF PASS (30 checks, the record 21 of 21). Release 2.0 gates the clocks of the register groups that hold their value in most cycles at the peak workload: 22 new clock gates hold 2,748 registers, so that 4,746 of the 7,359 registers are gated (32% before). Core power at the workload (the total less the pads) is 40.855 mW at the typical corner against release 1.2's 56.785 mW, 28.1% less, with the target of 15% a goal of the sign-off configuration. Each gated unit is proved equal, cycle for cycle at its ports, to release 1.2's unit (`make prove`). Setup, the worst hold of any mode, hold in scan capture and setup at 1.2 times the capacitance are at least those of release 1.2, as the table below shows; clock insertion and skew grew with the new gates and stay within 3.5 and 0.6 ns. The GDS stage now draws the second metal fill on grids fixed to the die and checks the kit's filler space after the stream, and the kit's extra DRC rules found no filler space marker and only the listed pad-ring deviation (Pad.dR, 70 markers) on the release GDS.

The outline was derived from the RTL at its first freeze and stays fixed: 634,020 um2 of standard cells at synthesis and 1,668,499 um2 of macros fill 52% of an L of 2,233.98 um square less its 744.7 um notch, in a die of 2,906.40 um (8,447,161 um2).

## Releases

| Release | Commit | Run | Changes |
|---|---|---|---|
| 1.0 | 39a83a4 | 10 | First release: the whole flow from RTL to the GDS with seal ring and fill, sign-off and hand-off views |
| 1.1 | 951b2f9 | 13 | Spare-cell islands in the base layers; Activ and GatPoly fill from the placed cells alone; GDS written without dates; a 0.35 ns clock transition limit with the tree's leaves aimed at 92.5 ps; the clock trunk kept to Metal5; SRAM read paths timed as built at +20% capacitance |
| 1.2 | d85fe56 | 15, 16 | Metal-only ECO on release 1.1: IRQ_STATUS and IRQ_ENABLE bit 4 for accepted records, ID 0x50444C32; 16 spare cells used, masks Metal2 to Metal5 and Via1 to Via4; the second metal fill held to the kit's filler space |
| 2.0 | be9b608 | 17 to 19 | New base release with release 1.2's function: clock gates on the register groups that hold at the peak workload, each gated unit proved equal to release 1.2's; core power 40.855 mW against 56.785 mW; the second metal fill drawn on die-fixed grids |

Every release rebuilds from its commit in a folder of its own with `bash scripts/rebuild_release.sh COMMIT FOLDER`, which runs that commit's `make handoff` (integration notes, section Rebuilding a release). At release 1.2's commit that also runs the ECO on release 1.1's rebuilt database. Release 1.0 rebuilt this way gave the same database and views as run 10, and a GDS equal to it apart from its dates (run 11). Releases 1.1, 1.2 and 2.0 rebuilt this way gave views and a GDS with the same SHA-256 sums as runs 13, 15 and 19.

## Targets

### Release 2.0

Every figure comes from commit be9b608 (run 19) unless the run column names another. Release 1.2's column is run 15.

| Target | Limit | Release 1.2 | Release 2.0 | Run |
|---|---|---|---|---|
| Core power at the workload, typical corner (total less pads, sign-off goal `core_power_mw`) | 15% below release 1.2's 56.785 mW: 48.267 mW or less | 56.785 mW | 40.855 mW (-28.1%) | 19 |
| Setup, every mode and corner, routed and extracted | slack 0 or more | +0.731 ns | +0.797 ns (func, slow corner) | 19 |
| Hold, every mode and corner | slack 0 or more, and no worse than release 1.2 | +0.054 ns (shift, fast) | +0.075 ns (shift, fast); func +0.080 ns | 19 |
| Hold in scan capture, every corner (own check) | slack 0 or more, and no worse than release 1.2 | +0.028 ns | +0.057 ns (fast corner) | 19 |
| Setup at the slow corner with all capacitance +20%: SRAM read paths (own check) and every path (own timing) | slack above 0 | +0.613 ns and +0.217 ns | +0.694 ns and +0.323 ns | 19 |
| Every gate's enable at the gate's clock pin, slow corner (own timing) | slack above 0 | | +2.172 ns worst new gate, +1.658 ns of all | 19 |
| Die area, the outline frozen at RTL freeze | 8,447,000 to 8,447,200 um2 | 8,447,161 um2 | 8,447,161 um2 | 19 |
| Utilization over the L (own check) | 47% to 62% | 57.08% | 57.48% | 19 |
| Spare cells (own check) | 1% to 3% of the logic cell area, within about 150 um of every row position | 2.22%, 145.9 um | 62 islands, 19,011 um2, 2.20%, 145.9 um | 19 |
| Core clock insertion from the pad, slow corner (own check) | 3.5 ns or less | 2.602 ns | 2.951 ns | 19 |
| Core clock skew, slow corner (own check) | 0.6 ns or less | 0.469 ns | 0.543 ns | 19 |
| Clock transition on every clock network pin (own check and sign-off) | 0.35 ns; tree leaves aimed at 92.5 ps | 0.274 ns at the clock pads | 0.274 ns slow, 0.176 ns typical, 0.118 ns fast (at the clock pads) | 19 |
| Clock trunk on double width and spacing (own check) | every trunk net | 3 nets pass | 3 nets pass | 19 |
| Static IR drop per rail at 1.25 times the workload | 2% | VDD 0.61%, VSS 0.37% | VDD 0.56%, VSS 0.32% | 19 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 38.6% (Metal1) | 30.9% worst (Metal1) | 19 |
| TopMetal2 spacing beside wide lines (own check) | 5 um over 50 um runs | clean | clean | 19 |
| Scan shift through every chain and four-state reset (own checks) | pass | pass | 8 chains of 919 to 920 flops; no unknown control output | 19 |
| Gated units equal to release 1.2's (`make prove`) | proved, and each planted fault rejected | | 7 of 7 proved; every planted fault rejected (4 at be9b608, 5 with mutant 100's after it) | 19 |
| Search time | 32,768 / 8 + 110 = 4,206 cycles | 4,096 cycles | 4,096 cycles, 28,076 searches per second | 19 |
| Cells | 64,000 or less (32,000 planned) | 37,824 at synthesis | 38,047 at synthesis, 35,958 logic cells | 19 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 27 of 30 / 16 of 20 | 26 of 30 / 14 of 20 | 19 |
| Coverage, lines and branches | 90% | 99.33% / 97.39% | 99.36% / 96.33% | 19 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean | clean (876 markers where bond pads meet I/O cells are not counted by sign-off) | 19 |
| The kit's extra DRC rules (sign-off's drc with `extra_rules` on) | markers fixed or listed | Pad.dR 70 | Pad.dR 70 (listed deviation); no filler space marker | 19 |

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it, and `runs/runs.rst` lists every run. The power and electromigration report is `doc/power_em.rst`.

The Activ, GatPoly and metal fill is added to the GDS only, so timing, power, drop and current density are extracted without its coupling and load. Its effect on timing is an estimate, not an extraction. With every extracted capacitance raised by 10% and by 20%, setup at the slow corner falls from +0.720 to +0.521 and +0.323 ns, and hold at the fast corner goes from +0.057 to +0.034 and +0.010 ns in shift, on the scan-in path from `adc_a[2]` (the project's own timing of run 19's sign-off parasitics, with the kit's Liberty, which reads up to 0.08 ns below sign-off on setup). The SRAM read paths are judged on the same basis at +20%.

**Deviations and open items.** Each bond pad's opening stands 11.735 or 12.135 um from the seal ring, which meets the kit's required 7.5 um (rule Pad.d) but not the 25 um it recommends for wedge-wedge wire bonding (rule Pad.dR). Meeting 25 um would take 13.3 um more at the worst pad, and with the die and core outline frozen no more than 9 um is free between the I/O row and the core ring. The pad ring therefore stays, and the assembly house must accept the bond process for it (integration notes, section Pad ring). Sign-off's configuration keeps the kit's extra rules off for that reason, and they run in a drc run of their own. Release 1.1's GDS keeps the 1,331 filler space markers with which it was signed off, and is not for tape-out. Ten mutants stay uncaught in release 2.0's draw; each stands in `signoff/pending` and `tb/README.rst` argues for each why no test at the pins catches it. Four of them are faults of the gated units (5, 99 and 100) or a counter bit no run reaches (90), and the unit proofs reject 5, 99 and 100. Mutant 109 (`dp_rst` ignored where the front end passes a sample on) is argued, not proved. The mutant draw meets the control bar exactly (14 of 20), and sign-off set mutant 100 aside in one draw and let it survive in the next. Hold at +20% capacitance in shift (+0.010 ns) is thinner than release 1.1's estimate (+0.028 ns).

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
| gate_proofs | `make prove`: each gated unit against release 1.2's, and the planted faults that the proof must reject |
| proof_cases | the proof script on small gated and faulty units |

`make signoff` rebuilds the chip from a clean checkout to the GDS with seal ring and fill, and runs the whole sign-off and the project's own checks (`scripts/own_checks.sh`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make base_fill_test` runs the base-layer fill test on the routed chip. `make prove` proves each clock-gated unit equal to release 1.2's (`scripts/prove_gates.py` with Yosys) and requires the proof to reject each change under `tests/cases/prove_gates/rejected/`. The kit's extra DRC rules, which the committed configuration leaves out, run through sign-off's drc check on a configuration written by `python3 scripts/extra_rules_config.py signoff/pdl_chip.toml build/extra_drc/pdl_chip.toml`, then `signoff run build/extra_drc/pdl_chip.toml --only drc --out build/extra_drc/run`. `make handoff` writes the hand-off views into `build/pdl_chip/views/`, listed in the integration notes.

It needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

The specification, the interface, the integration notes with the pinout and hand-off views, the power and electromigration report and the design review are in `doc/`.
