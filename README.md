# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 115 MHz, with 13 SRAM macros in an L-shaped core inside a 70-pad ring.

![Layout of pdl_chip](runs/layout.png)

The design is not signed off.

## Targets

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock (slow corner, setup and hold, both modes) | 8.695 ns, slack 0 or more | not yet run | |
| Placed worst setup slack (slow corner) | -0.43 ns or better | not yet run | |
| Utilization over the L at the outline freeze | 52% | not yet run | |
| Core clock insertion from the pad | 3.5 ns or less | not yet run | |
| Core clock skew | 0.6 ns or less | not yet run | |
| Static IR drop per rail at 1.25 times the workload power | 2% | not yet run | |
| Supply current density at 1.25 times the workload power | under 60% of the LEF DC limit | not yet run | |
| Search time | 32,768 / `LANES` + 110 cycles or less | not yet run | |
| Cells | 64,000 or less (32,000 planned) | not yet run | |
| DRC and LVS of the final GDS | clean | not yet run | |

The limits are the specification's, and the sign-off limits are kept in `signoff/pdl_chip.limits.toml`. What is not met yet is listed in `signoff/pending`.

## Test

```
bash scripts/ci.sh
```

This runs the sign-off of the RTL and testbench, the flow through placement, the equivalence check of the placed netlist, the early sign-off of the placed design and the project's own floorplan and scan checks, and ends with a line `N passed, N failed`.

It needs the `signoff` command and the synthesis, layout and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.
