# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 125 MHz (release 4.1; release 3.0 runs at 115 MHz), with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 12 lanes (`LANES` in `rtl/pdl_pkg.sv`), the planned size of the requirements; releases up to 2.0 have 8, the setting nearest the planned 32,000 cells at the first synthesis.

![Layout of pdl_chip, release 4.1](runs/layout.png)

![Spare-cell islands](runs/spares.png)

The second picture shows the 66 spare-cell islands (red) over the standard-cell rows (blue) and the macros (grey).

![The correlator's region, release 3.0](runs/correlator.png)

The third picture shows the correlator's region west of the notch, with the correlator's named registers marked in green; `runs/correlator_congestion.png` gives the global-route congestion of the same region (run 20).

**Release 4.1.** Release 4.1 is built from commit f0b720c and its figures come from run 27 (`runs/r27_release_4_1.rst`; the trials that led to it are run 26, `runs/r26_release_4_1_trials.rst`). It is release 4.0 laid out again with the same RTL, limits, die, outline, pad ring, pinout, macro placement, register map and ID, and signs off at the same 8.000 ns. From a clean checkout with the lock beside it, `make signoff` gave SIGNOFF PASS with all eleven own checks passing, `make handoff` wrote the views, the release run gave SIGNOFF PASS and `signoff lock` gave LOCK PASS. It takes back what release 4.0 spent without need: the clock tree's buffers are chosen by stage (16x on the trunk, 8x or 16x on the branches, 4x or 8x on the leaves), which brings the clock network from 11.62 to 10.68 mW and a search from 1.023 to 1.003 uJ (goal 1.010 uJ), and the routed cell area from 932,830 to 931,693 um2 (goal: below release 4.0's). Every Metal1 rail now reaches the grid at the core's strap pitch: beside the charge macros the grid generator left three rails without via stacks over about 830 um, and the grid stage copies the 96 missing stacks and fails on any crossing left without one, which halves the drop there (VDD 0.381 to 0.181% at `histogram_a`). The flow's extraction takes the technology LEF's via resistances from global routing on, as sign-off does, its test-mode stage times functional setup at sign-off's slow capacitance and at +20% on it, and the routed repair repairs setup at that +20% and pads hold only where an endpoint is under its margin. Setup at +20% on sign-off's parasitics rises from +0.087 to +0.151 ns; hold at the fast corner is +0.104 ns against release 4.0's +0.114 ns (floor +0.075 ns). The report domain's hold padding was measured first: the layout tool gives the divided clock the fast corner's own latency with both corners loaded (1.919 ns at `read_pointer[0]`, as sign-off), so the plan's cause does not arise; every data endpoint of the domain keeps under 0.4 ns above the repair's margin, and six reset pins keep up to 0.52 ns above it through the reset tree's shared root delay cell (run 26).

**Release 4.0.** Release 4.0 is built from commit 6e653fb and its figures come from run 25 (`runs/r25_release_4_0.rst`). It is release 3.0's function, 12 lanes, die, core outline, pad ring, pinout, macro placement, power grid, register map and ID, laid out again and signed off with `core_clk` at 8.000 ns (125 MHz); `report_clk` runs at 62.5 MHz, and crossings and asynchronous pins settle within 8.000 ns. From a clean checkout with the lock beside it, `make signoff` gave SIGNOFF PASS with all eleven of the project's own checks passing, `make handoff` wrote the hand-off views, the release run gave SIGNOFF PASS and `signoff lock` gave LOCK PASS. At the peak workload the chip completes 45,346 searches per second (2,756.6 cycles each) and 41,403 matched pairs per second, with a core power of 46.389 mW at the typical corner, so a search takes 1.023 uJ; these are goals of the sign-off configuration (at least 45,000 searches per second, at most 1.094 uJ). The RTL is release 3.0's. The layout closes by placement and repair alone (run 24, `runs/r24_closure_trials.rst`): each histogram pair's whole update stage stands in an exclusive region in the channel between its two macros, whose halos are 10 um on their pin edges; hold repair never pads a stem that feeds many units, such as the datapath clear `dp_rst`; and the test modes' hold repair after routing pads only the endpoints under its margin (65 buffers against release 3.0's 1,635), and its make stage then times functional setup as extracted and with 20% more capacitance and fails on negative slack. The clock tree stays balanced, with no clock lead on any macro. Release 4.0 rebuilds from its commit with `bash scripts/rebuild_release.sh 6e653fb FOLDER`; run 27 rebuilt it with the 12 sums of run 25's `MANIFEST`.

**Release 3.0.** Release 3.0 (commit 7798589, run 22) is the 12-lane grade at 115 MHz and stays the 115 MHz release. It completes 41,721 searches per second at 1.042 uJ a search, and rebuilds from its commit with `bash scripts/rebuild_release.sh 7798589 FOLDER` (run 25 rebuilt it with the GDS, LEF and netlist sums that run 22 records).

**Clock rates.** The window constants of releases 3.0, 4.0 and 4.1 hold for a core clock from 115 to 133.3 MHz (specification, section Clock range), so a release 4.0 or 4.1 part also runs at 115 MHz. The reference model, the case generator and the testbench take the core period: `model/make_cases.py --period-ns P` writes one set of cases per period into `tests/cases/core_<ps>ps/`, and the testbench reads the set that matches its `+period_ns` and fails if there is none. The set for 8.695 ns equals release 3.0's cases byte for byte, and the set for 8.000 ns sits beside it. Sign-off runs the testbench at 8.000 ns, and CI runs it at 8.695 ns as well; release 4.0's synthesis and final netlists passed the gate simulation at both periods (run 25), and release 4.1's at 8.000 ns in sign-off (run 27).

**Release 2.0.** Release 2.0 (commit be9b608, run 19) added 22 clock gates to release 1.2's function at 8 lanes and cut core power at the workload from 56.785 to 40.855 mW; it rebuilds from its commit with `bash scripts/rebuild_release.sh be9b608 FOLDER`.

The outline was derived from the RTL at its first freeze and stays fixed: 634,020 um2 of standard cells at synthesis and 1,668,499 um2 of macros fill 52% of an L of 2,233.98 um square less its 744.7 um notch, in a die of 2,906.40 um (8,447,161 um2).

## Releases

| Release | Commit | Run | Changes |
|---|---|---|---|
| 1.0 | 39a83a4 | 10 | First release: the whole flow from RTL to the GDS with seal ring and fill, sign-off and hand-off views |
| 1.1 | 951b2f9 | 13 | Spare-cell islands in the base layers; Activ and GatPoly fill from the placed cells alone; GDS written without dates; a 0.35 ns clock transition limit with the tree's leaves aimed at 92.5 ps; the clock trunk kept to Metal5; SRAM read paths timed as built at +20% capacitance |
| 1.2 | d85fe56 | 15, 16 | Metal-only ECO on release 1.1: IRQ_STATUS and IRQ_ENABLE bit 4 for accepted records, ID 0x50444C32; 16 spare cells used, masks Metal2 to Metal5 and Via1 to Via4; the second metal fill held to the kit's filler space |
| 2.0 | be9b608 | 17 to 19 | New base release with release 1.2's function: clock gates on the register groups that hold at the peak workload, each gated unit proved equal to release 1.2's; core power 40.855 mW against 56.785 mW; the second metal fill drawn on die-fixed grids |
| 3.0 | 7798589 | 20 to 22 | The 12-lane grade in the same die, pinout and register map: 41,721 searches per second against 28,076, 1.042 uJ a search against 1.455 uJ; coefficient and step count registered per block of four lanes; test-mode hold repaired again after routing |
| 4.0 | 6e653fb | 23 to 25 | Release 3.0 at 125 MHz in the same die, pinout and register map: 45,346 searches per second, 1.023 uJ a search; each histogram pair's update stage placed as one group between its macros; no hold padding on shared stems; the test-mode repair after routing limited to the endpoints under its margin, with functional setup checked after it |
| 4.1 | f0b720c | 26, 27 | Release 4.0 laid out again at 125 MHz: the clock tree's buffers by stage, 10.68 mW against 11.62 mW in the clock network and 1.003 uJ a search against 1.023 uJ; every rail stacked to the grid at the strap pitch; extraction with the LEF's via resistances, setup repaired and gated at sign-off's +20%; routed cell area 931,693 um2 against 932,830 um2 |

Every release rebuilds from its commit in a folder of its own with `bash scripts/rebuild_release.sh COMMIT FOLDER`, which runs that commit's `make handoff` (integration notes, section Rebuilding a release). At release 1.2's commit that also runs the ECO on release 1.1's rebuilt database. Release 1.0 rebuilt this way gave the same database and views as run 10, and a GDS equal to it apart from its dates (run 11). Releases 1.1, 1.2, 2.0, 3.0 and 4.0 rebuilt this way gave views and a GDS with the same SHA-256 sums as runs 13, 15, 19, 22 and 25, and release 4.1's rebuild is recorded in run 27.

## Targets

### Release 4.1

Every figure comes from commit f0b720c (run 27) unless the run column names another. Release 4.0's column is run 25, with release 4.0's goals.

| Target | Limit | Release 4.0 | Release 4.1 | Run |
|---|---|---|---|---|
| Lanes read from CONFIG by the bench (sign-off goal `lanes_built`) | exactly 12 | 12 | 12 | 27 |
| Searches per second at the workload (sign-off goal `search_rate`, 125,000,000 / search cycles) | 45,000 or more | 45,346 (2,756.6 cycles) | 45,346 (2,756.6 cycles) | 27 |
| Matched pairs per second at the workload, and the share of searches that find no reflection (reported) | | 41,403, 8.7% | 41,403, 8.7% | 27 |
| Energy per search at the workload, typical corner (sign-off goal `energy_per_search_uj`, core power times search cycles over 125,000) | 1.010 uJ or less | 1.023 uJ (goal 1.094 uJ) | 1.003 uJ | 27 |
| Core power at the workload, typical corner (total less pads); clock network within it | reported | 46.389 mW; 11.62 mW | 45.465 mW; 10.68 mW | 27 |
| Routed standard-cell area (sign-off goal `cell_area_um2`) | below 932,830 um2 | 932,830 um2 | 931,693 um2 | 27 |
| Clock tree buffers by type (16x, 8x, 4x, smaller) | reported | 155, 1,219, 104, 40 | 128, 549, 959, 0 | 27 |
| Search time | 32,768 / 12 + 110 = 2,840.67 cycles | 2,756.6 cycles | 2,756.6 cycles | 27 |
| Setup, every mode and corner, routed and extracted | slack 0 or more | +0.176 ns (func, slow corner) | +0.232 ns (func, slow corner) | 27 |
| Hold at the fast corner, every mode | +0.075 ns or more | +0.114 ns (shift); func +0.114 ns | +0.104 ns (shift); func +0.104 ns | 27 |
| Hold in scan capture, every corner (own check) | +0.057 ns or more | +0.092 ns (fast corner) | +0.083 ns (fast corner) | 27 |
| Setup at the slow corner with all capacitance +20%: SRAM read paths (own check) and every path (own timing) | slack above 0 | +0.087 ns and +0.087 ns | +0.151 ns and +0.151 ns | 27 |
| Functional setup after the test-mode repair (the flow's stage; release 4.0 at the nominal capacitance and 1.2 times, release 4.1 at sign-off's slow capacitance, 1.12 times, and at 1.344 times) | slack 0 or more | +0.176 ns and +0.135 ns | +0.200 ns and +0.122 ns | 27 |
| Worst lane path, slow corner: at placement, routed, routed with +20% capacitance (own timing) | slack above 0 | +0.503, +0.335 ns and +0.147 ns | +0.442, +0.440 ns and +0.238 ns | 27 |
| Hold at the fast corner with all capacitance +20%, shift (own timing, reported) | | +0.093 ns | +0.115 ns | 27 |
| Every gate's enable at the gate's clock pin, slow corner (own timing) | slack above 0 | +1.459 ns of all | +1.686 ns of all | 27 |
| Report domain at the fast corner: endpoints over the routed repair's hold margin + 0.4 ns (own timing, `make report_domain`) | none | 37 reset pins, no data pin (margin 0.05 ns) | 6 reset pins, no data pin (margin 0.1 ns) | 26, 27 |
| Die area, the outline frozen at RTL freeze | 8,447,000 to 8,447,200 um2 | 8,447,161 um2 | 8,447,161 um2 | 27 |
| Utilization over the L, placed (CI floorplan check) and routed (own check) | placed 47% to 58%, routed 47% to 62% | 57.12% and 58.64% | 57.16% and 58.62% | 27 |
| Spare cells (own check) | 1% to 3% of the logic cell area, within about 150 um of every row position | 66 islands, 20,238 um2, 2.22%, 145.9 um | 66 islands, 20,238 um2, 2.22%, 145.9 um | 27 |
| Core clock insertion from the pad, slow corner (own check) | 3.5 ns or less | 2.893 ns | 2.651 ns | 27 |
| Core clock skew, slow corner (own check) | 0.6 ns or less, aimed at 0.5 ns | 0.468 ns | 0.480 ns | 27 |
| Clock transition on every clock network pin (own check and sign-off) | 0.35 ns; tree leaves aimed at 92.5 ps | 0.274 ns slow, 0.176 ns typical, 0.113 ns fast (at the clock pads) | 0.274 ns slow, 0.176 ns typical, 0.121 ns fast (at the clock pads) | 27 |
| Clock trunk on double width and spacing (own check) | every trunk net | 3 nets pass | 3 nets pass | 27 |
| Metal1 rails with a via stack at every strap of their net (the grid stage) | every crossing | 96 crossings without one | every crossing | 26, 27 |
| Static IR drop per rail at 1.25 times the workload: whole die; beside the charge macros | 2% | VDD 0.48%, VSS 0.32%; the same places | VDD 0.46%, VSS 0.28%; VDD 0.28%, VSS 0.18% | 26, 27 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 26.4% worst (Metal1) | 26.7% worst (Metal1) | 27 |
| TopMetal2 spacing beside wide lines (own check) | 5 um over 50 um runs | clean | clean | 27 |
| Scan shift through every chain and four-state reset (own checks) | pass | 8 chains of 956 to 957 flops; no unknown control output | 8 chains of 956 to 957 flops; no unknown control output | 27 |
| Gated units equal to release 1.2's at the same lanes (`make prove`) | proved, and each planted fault rejected | the RTL is release 3.0's; CI's gate_proofs step | the RTL is release 3.0's; CI's gate_proofs step | 20, 27 |
| Cells | 64,000 or less (32,000 planned) | 40,924 at synthesis, 39,131 logic cells | 40,924 at synthesis, 39,131 logic cells | 27 |
| Registers | | 7,651 | 7,651 | 27 |
| Mutants caught (all modules / control logic) | 85% / 70% | 28 of 30 / 16 of 20 (two proved equivalent) | 28 of 30 / 16 of 20 (two proved equivalent) | 27 |
| Coverage, lines and branches | 90% | 99.36% / 95.95% | 99.36% / 95.95% | 27 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean | clean | 27 |
| The kit's extra DRC rules (sign-off's drc with `extra_rules` on) | markers fixed or listed | Pad.dR 70 (listed deviation); no other marker | Pad.dR 70 (listed deviation); no other marker | 27 |

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it, and `runs/runs.rst` lists every run. The power and electromigration report is `doc/power_em.rst`.

The Activ, GatPoly and metal fill is added to the GDS only, so timing, power, drop and current density are extracted without its coupling and load. Its effect on timing is an estimate, not an extraction. With every extracted capacitance raised by 20%, setup at the slow corner falls from +0.203 ns (`histogram_b` charge read) to +0.151 ns (`front_end_c` ring read), the worst lane path from +0.440 to +0.238 ns, and hold at the fast corner in shift is +0.115 ns (the project's own timing of run 27's sign-off parasitics, with the kit's Liberty, which reads up to 0.03 ns below sign-off here: +0.203 ns against sign-off's +0.232 ns). The SRAM read paths are judged on the same basis at +20%. The flow's routed repair and its test-mode stage aim at the same estimate: setup at 1.344 times the nominal rules' capacitance, which is sign-off's slow extraction (1.12 times) at +20%.

**Deviations and open items.** Each bond pad's opening stands 11.735 or 12.135 um from the seal ring, which meets the kit's required 7.5 um (rule Pad.d) but not the 25 um it recommends for wedge-wedge wire bonding (rule Pad.dR). Meeting 25 um would take 13.3 um more at the worst pad, and with the die and core outline frozen no more than 9 um is free between the I/O row and the core ring. The pad ring therefore stays, and the assembly house must accept the bond process for it (integration notes, section Pad ring). Sign-off's configuration keeps the kit's extra rules off for that reason, and they run in a drc run of their own. Release 1.1's GDS keeps the 1,331 filler space markers with which it was signed off, and is not for tape-out. Six mutants stay uncaught in the draw of releases 3.0, 4.0 and 4.1 at both core periods (7, 19, 97, 99, 103 and 109); each stands in `signoff/pending` and `tb/README.rst` argues for each why no test at the pins catches it. Mutant 8, which was argued the same way, is caught since run 23 by the `resets` run from a random start, so that argument did not hold. The register file's proof rejects mutant 99, and mutant 109 (`dp_rst` ignored where the front end passes a sample on) is argued, not proved. The correlator is proved equal to release 1.2's by ABC's `dprove` on the miter. Its proof rejects a stuck bit in the first block's coefficient copy with a counterexample 13 cycles after reset. Until this was added, the proof script read the difference that dprove's opening bounded search reports as undecided, so that a real counterexample rejected nothing; it now reads both of dprove's messages, and the small cases cover it. A fault in the step copies shows about 46 cycles after reset, further than dprove's opening search reaches on the correlator (12 cycles), so it is not shown rejected. In release 3.0 the test modes' hold repair after routing adds 1,635 buffers, most of them on endpoints that met its margin (run 23); release 4.0's repair pads only the endpoints under its margins and adds 65. In release 4.1 the report domain's padding follows each endpoint's need: its data and scan pins keep at most +0.411 ns of hold at the fast corner, under the routed repair's margin of 0.1 ns plus 0.4 ns, but six of its reset pins keep +0.58 to +0.62 ns, since they share the delay cell at the root of the core reset tree that the tree's worst removal check needs (+0.220 ns with it); that cell was left in (run 26). The plan's cause of release 4.0's padding, a slow latency up to the divider in the flow's two-corner timing, was measured and does not arise in the layout tool; the `dp_rst` paths' large hold comes from delay cells they share with the storage-to-shift paths, which need them. Hold at the fast corner is 0.010 ns below release 4.0's (+0.104 against +0.114 ns) and in capture 0.009 ns below (+0.083 against +0.092 ns), both above their floors, with setup at +20% 0.064 ns above release 4.0's. The clock network draws 10.68 mW against release 3.0's 10.64 mW at 125 MHz. A downsizing stage after routing, which the plan left optional, saved 3,756 um2 on the release's trial layout but took the fast corner's worst hold from +0.090 to +0.073 ns in the flow's timing, and is not in the flow (run 26). The testbench's cut of a record by `rst_n` in the `resets` run is placed from the first record's latency, which can be off by one 16-cycle sweep round, so at another period it may miss its record and fail (testbench notes). Glitch power is not counted, since sign-off's activity comes from a simulation without cell delays.

## Test

```
bash scripts/ci.sh
```

`scripts/ci.sh` runs these steps in four lanes side by side (function; the second bench period and the case generator; the layout steps from place to fill_space_cases; the proofs), the steps of a lane one after another, and ends with every step's whole output in the order below, every step's verdict, the last 40 lines of any step that failed (each step's whole output is in `build/ci/`), and a line `N passed, N failed`. `.ci/run` installs the Python packages the project's checks import (pytest, numpy and klayout, at pinned versions) and then runs it.

| Step | Runs |
|---|---|
| function | sign-off of the RTL and testbench, with the lock check, mutants and coverage, at the limits' core period (8.000 ns), in 8 jobs |
| bench_other_period | the twelve testbench runs at release 3.0's 8.695 ns on the RTL, through sign-off's bench check on a configuration that `scripts/period_config.py` writes into `build/`, in 3 jobs |
| case_generator | the case generator's deadline case at both periods against the committed sets, and its scenario check on points moved off their place |
| place | the flow through placement, at 3 threads |
| base_fill | the base-layer fill of the placed chip against a copy without routing |
| equivalence | the equivalence check of the placed netlist against the RTL |
| early | the early sign-off of the placed design |
| floorplan | the project's floorplan and scan check on the placed design |
| floorplan_cases | the floorplan check on its bad inputs |
| check_cases | each own check on its bad inputs, among them the spare-cell check on the placed chip and on a copy with one island removed |
| fill_space_cases | the fill-space check on small layouts with squares too close |
| gate_proofs | `make prove`: each gated unit against release 1.2's, and the planted faults that the proof must reject |
| proof_cases | the proof script on small gated and faulty units |

`make signoff` rebuilds the chip from a clean checkout to the GDS with seal ring and fill, and runs the whole sign-off and the project's own checks (`scripts/own_checks.sh`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. `make base_fill_test` runs the base-layer fill test on the routed chip. `make prove` proves each clock-gated unit equal to release 1.2's unit built with the same package (`scripts/prove_gates.py` with Yosys, and ABC's `dprove` on the miter for the correlator, whose per-block copies have no counterpart in release 1.2) and requires the proof to reject each change under `tests/cases/prove_gates/rejected/`. `python3 scripts/report_slack.py --def DEF --lanes 5` lists the thinnest paths into the correlator's lane sums (`--placement` on a placed DEF, `--cap-scale 1.2` for the capacitance estimate), `python3 scripts/timing_classes.py --def DEF` groups the endpoints that fail setup by start unit, end unit and macro with the cause of each class, and lists the worst paths by stage (`--interfaces` adds the report port and the bounded crossings; `CORE_PERIOD_NS=8.695` times release 3.0's period), and `python3 scripts/congestion_map.py --def build/pdl_chip/5_test_hold.def` gives the global-route congestion over the correlator's region before detailed routing. The kit's extra DRC rules, which the committed configuration leaves out, run through sign-off's drc check on a configuration written by `python3 scripts/extra_rules_config.py signoff/pdl_chip.toml build/extra_drc/pdl_chip.toml`, then `signoff run build/extra_drc/pdl_chip.toml --only drc --out build/extra_drc/run`. `make handoff` writes the hand-off views into `build/pdl_chip/views/`, listed in the integration notes. After a whole sign-off, `make report_domain` times the report domain's hold padding at the fast corner on sign-off's parasitics and the divided clock's latency with one and two corners loaded, and `python3 scripts/channel_drop.py --def build/pdl_chip/6_final.def --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef --ir build/signoff/pdl_chip/ir` gives each rail's worst static drop beside the charge macros' pin edges.

It needs the `signoff` command, which is the project's sign-off, and the synthesis, layout, simulation and equivalence tools listed in [tools/README.rst](tools/README.rst), besides OpenROAD, KLayout, Verilator and the IHP SG13G2 PDK under `$PDK_ROOT`.

## Documents

The specification, the interface, the integration notes with the pinout and hand-off views, the power and electromigration report and the design review are in `doc/`.
