# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 115 MHz, with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 8 lanes (`LANES` in `rtl/pdl_pkg.sv`), the setting nearest the planned 32,000 cells.

![Layout of pdl_chip](runs/layout.png)

**Release 1.0.** Release 1.0 is built from commit 39a83a4 and its figures come from run 10 (`runs/r10_release.rst`). From a clean checkout, `make signoff` gave SIGNOFF PASS with all nine of the project's own checks passing, `make handoff` wrote the hand-off views, and the release run (`signoff run signoff/pdl_chip.toml --release`) gave SIGNOFF PASS. One rule of the plan, which sign-off does not judge, is not met and stays open in `signoff/pending`: 10 of 13 SRAMs are clocked after their capture flops, by up to 0.151 ns. Against that rule the chip is not signed off. Three attempts to fix it in the clock tree are recorded in `runs/r09_sram_clocks.rst`, and the one that met the rule broke the 0.6 ns skew limit and raised clock power by 4.6 mW. Timing passes at every corner regardless, with +0.586 ns on the worst SRAM read path.

The RTL is frozen, and so is the outline derived from it: 634,020 um2 of standard cells at synthesis and 1,668,499 um2 of macros fill 52% of an L of 2,233.98 um square less its 744.7 um notch, in a die of 2,906.40 um (8,447,161 um2). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner, routed and extracted | slack 0 or more | +0.632 ns (func, slow corner) | 10 |
| Hold, every mode and corner | slack 0 or more | +0.068 ns (shift, fast corner) | 10 |
| Hold in scan capture, every corner (own check) | slack 0 or more | +0.042 ns (fast corner) | 10 |
| Die area, the outline frozen at RTL freeze | 8,447,000 to 8,447,200 um2 | 8,447,161 um2 | 10 |
| Utilization over the L | 52% at the outline freeze | 51.91% at the floorplan, 56.65% routed | 02, 10 |
| Core clock insertion from the pad, slow corner (own check) | 3.5 ns or less | 3.178 ns | 10 |
| Core clock skew, slow corner (own check) | 0.6 ns or less | 0.544 ns | 10 |
| Clock trunk on double width and spacing (own check) | every trunk net | 3 nets pass | 10 |
| SRAM clock no later than its capture flops | every macro | 10 of 13 later, by up to 0.151 ns (open) | 10 |
| Static IR drop per rail at 1.25 times the workload | 2% | VDD 0.56%, VSS 0.36% | 10 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 38.0% worst (Metal1) | 10 |
| TopMetal2 spacing beside wide lines (own check) | 5 um over 50 um runs | clean | 10 |
| Scan shift through every chain and four-state reset (own checks) | pass | 8 chains of 919 to 920 flops; no unknown control output | 10 |
| Power at the workload | none | 64.5 mW typical, 52.5 mW slow corner | 10 |
| Search time | 32,768 / 8 + 110 = 4,206 cycles | 4,096 cycles, 28,076 searches per second | 10 |
| Cells | 64,000 or less (32,000 planned) | 37,719 at synthesis, 35,852 logic cells | 10 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 27 of 30 / 17 of 20 | 10 |
| Coverage, lines and branches | 90% | 99.33% / 97.39% | 10 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean (876 markers where bond pads meet I/O cells are not counted by sign-off) | 10 |

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it, and `runs/runs.rst` lists every run. The power and electromigration report is `doc/power_em.rst`.

The Activ, GatPoly and metal fill is added to the GDS only, so timing, power, drop and current density are extracted without its coupling and load. Its effect on timing is an estimate, not an extraction. With every extracted capacitance raised by 10% and by 20%, setup falls from +0.586 to +0.436 and +0.222 ns and hold from +0.042 to +0.037 and +0.020 ns (the project's own timing of run 10's sign-off parasitics, which reads 0.026 to 0.046 ns below sign-off's). The fill overlaps 5% to 30% of the routed wire area of Metal2 to Metal5 on the layers above and below (`scripts/fill_overlap.py`). The basis of the estimate is in `runs/r10_release.rst`.

Closed: the whole flow from a clean checkout to the filled GDS, the sign-off of run 10, the own checks, the hand-off views, the power and electromigration report and the pinout. Open: the SRAM clock order above, and six mutants that stay uncaught, of which `tb/README.rst` argues why no test at the pins can catch them.

## Test

```
bash scripts/ci.sh
```

This runs the sign-off of the RTL and testbench with mutants and coverage, the flow through placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, the project's floorplan and scan check on it, and each own check on its bad inputs, and ends with a line `N passed, N failed`.

`make signoff` rebuilds the chip from a clean checkout to the GDS with seal ring and fill, and runs the whole sign-off and the project's own checks (`scripts/own_checks.sh`). `make handoff` writes the hand-off views into `build/pdl_chip/views/`, listed in the integration notes.

It needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

The specification, the interface, the integration notes with the pinout and hand-off views, the power and electromigration report and the design review are in `doc/`.
