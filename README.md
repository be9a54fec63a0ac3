# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 115 MHz, with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 8 lanes (`LANES` in `rtl/pdl_pkg.sv`), the setting nearest the planned 32,000 cells.

![Layout of pdl_chip](runs/layout.png)

**The design is not signed off.** The last whole sign-off runs (runs 05 and 06 in `runs/`) passed every check but the kit's density rules, and the project's own checks all passed. The GDS stage then gained Activ, GatPoly and metal fill, and sign-off's DRC and LVS on that GDS (run 07, `--only drc,lvs`) pass. No whole run has been made on the filled GDS yet, and one rule of the plan is unmet (SRAM clock order, in `signoff/pending`).

The RTL is frozen, and so is the outline derived from it: 634,020 um2 of standard cells at synthesis and 1,668,499 um2 of macros fill 52% of an L of 2,233.98 um square less its 744.7 um notch, in a die of 2,906.40 um (8,447,161 um2). From here an RTL change needs a reason from a report, a review or a failing test.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, every mode and corner, routed and extracted | slack 0 or more | +0.632 ns (func, slow corner) | 05 |
| Hold, every mode and corner | slack 0 or more | +0.068 ns (shift, fast corner) | 05 |
| Hold in scan capture, every corner (own check) | slack 0 or more | +0.042 ns (fast corner) | 05 |
| Utilization over the L at the outline freeze | 52% | 51.91% at the floorplan, 56.6% routed | 02, 05 |
| Core clock insertion from the pad, slow corner (own check) | 3.5 ns or less | 3.178 ns | 05 |
| Core clock skew, slow corner (own check) | 0.6 ns or less | 0.544 ns | 05 |
| Clock trunk on double width and spacing (own check) | every trunk net | 3 nets pass | 05 |
| Static IR drop per rail at the workload power | 1.6% (2% at 1.25 times) | VDD 0.45%, VSS 0.29% | 05 |
| SRAM clock no later than its capture flops | every macro | 10 of 13 later, by up to 0.147 ns (open) | 04 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 38.0% worst (Metal1), per layer in run 05 | 05 |
| TopMetal2 spacing beside wide lines (own check) | 5 um over 50 um runs | clean | 05 |
| Search time | 32,768 / 8 + 110 = 4,206 cycles | 4,096 cycles (overhead 0), 28,076 searches per second | 05 |
| Cells | 64,000 or less (32,000 planned) | 37,719 at synthesis, 35,852 logic cells | 05 |
| Mutants caught (all modules / control logic) | 26 of 30 / 14 of 20 | 26 of 30 / 15 of 20 | 05 |
| Coverage, lines and branches | 90% | 99.33% / 97.17% | 05 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean (876 pad-exit markers where bond pads meet I/O cells are not counted) | 07 |

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it; runs/runs.rst has the table of all runs.

## Test

```
bash scripts/ci.sh
```

This runs the sign-off of the RTL and testbench with mutants and coverage, the flow through placement, the equivalence check of the placed netlist against the RTL, the early sign-off of the placed design, the project's floorplan and scan check on it, and each own check on its bad inputs, and ends with a line `N passed, N failed`.

`make signoff` rebuilds the chip from a clean checkout to the GDS with seal ring and fill, and runs the whole sign-off and the project's own checks (`scripts/own_checks.sh`). `make handoff` writes the hand-off views.

It needs the `signoff` command and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

The specification, the interface, the integration notes and the design review are in `doc/`.
