# PENNYROYAL-PDL

PENNYROYAL-PDL is a three-channel partial-discharge locator for online cable monitoring. It takes three 10-bit ADC streams at 100 MS/s, captures each detected pulse as a 16-sample template, correlates it against the following 2,048 samples of its own channel to find the reflection from the far end of the cable, and turns the delay into one of 512 position bins. Charge and count histograms are kept per channel, every matched pair is sent as a 64-bit event record on an 8-bit report port, and an SPI target gives access to the registers and histograms. The chip `pdl_chip` is one flat level in IHP SG13G2 at 125 MHz (release 4.3; release 3.0 runs at 115 MHz), with 13 SRAM macros in an L-shaped core inside a 70-pad ring. The correlator has 12 lanes (`LANES` in `rtl/pdl_pkg.sv`), the planned size of the requirements; releases up to 2.0 have 8, the setting nearest the planned 32,000 cells at the first synthesis.

![Layout of pdl_chip, release 4.3](runs/layout.png)

![Spare-cell islands](runs/spares.png)

The second picture shows the 66 spare-cell islands (red) over the standard-cell rows (blue) and the macros (grey).

![The correlator's region, release 3.0](runs/correlator.png)

The third picture shows the correlator's region west of the notch, with the correlator's named registers marked in green; `runs/correlator_congestion.png` gives the global-route congestion of the same region (run 20).

**Release 4.3.** Release 4.3 is built from commit fad5c64 and its figures come from run 29 (`runs/r29_release_4_3.rst`). It is release 4.2 with one fault of the function mended, laid out again in the same die, outline, pad ring, pinout, macro placement, register map and ID, and signed off at 8.000 ns. A search now takes MIN_LAG once, with its first lag group, and keeps it to its last lag, where release 4.2 judged each lag against the value of the cycle in which it was scanned, so that a write during a search could report a lag that neither value gives. MATCH_RATIO and CAL_MODE were already read once for each search, at its decision. The specification, interface and reference model describe the mechanism, and the testbench's `registers` run ends with a segment that fails on release 4.2's RTL at both core periods and passes on release 4.3's. From a clean checkout with the lock beside it, `make signoff` gave SIGNOFF PASS with all eleven own checks passing, `make handoff` wrote the views (the LEF is release 4.2's byte for byte), the release run gave SIGNOFF PASS and `signoff lock` gave LOCK PASS. The new placement has a shallower core tree than release 4.2's (insertion 2.538 ns and skew 0.469 ns against 3.132 and 0.577 ns), a routed cell area of 931,159 um2 against 935,508 um2, and thinner setup (+0.118 against +0.169 ns). Its routed hold repair turned two buffers of the core reset's stem, ahead of the test bypass mux, into delay cells, so 51 reset pins of the report domain stand over the project's bound on hold padding, an open item below. A search takes 0.976 uJ at the workload (goal 1.010 uJ). The layout tool stops in its route stage when its design repair plans buffer sites over the whole core, because it then files a fixed cell wholly below and beside the core past the core's last row; the flow runs both routed repairs without the four pad ring cells in that position and makes them again afterwards (from commit b66f2af; tools' notes, section Known faults). On the machine of run 29 the flow never took that plan, and with the mend it gave release 4.3's DEFs, netlist, LEF and GDS byte for byte and SIGNOFF PASS again (run 30), so release 4.3 also rebuilds from commit d20fc34; its SPEF views number their name maps differently and are otherwise the same.

**Release 4.2.** Release 4.2 (commit f508b52, run 28) is release 4.1 with the detector's re-arm and the queue's late start mended: a quiet level THRESHOLD or more from the baseline is detected once and then followed, and a held entry whose lead has passed `D_KEEP` is never started. Its layout needed Metal3's global-routing reserve at 0.25 and no scan link between the report domain and the adc or spi domain, and its routed cell area is 935,508 um2.

**Release 4.1.** Release 4.1 (commit f0b720c, runs 26 and 27) is release 4.0 laid out again with the same RTL: the clock tree's buffers are chosen by stage (clock network 10.68 against 11.62 mW, 1.003 against 1.023 uJ a search), every Metal1 rail is stacked to the grid at the strap pitch, the flow's extraction takes the technology LEF's via resistances, and setup is repaired and gated at sign-off's +20% capacitance. Its routed cell area is 931,693 um2.

**Release 4.0.** Release 4.0 (commit 6e653fb, runs 23 to 25) is release 3.0's function and 12 lanes laid out again and signed off with `core_clk` at 8.000 ns (125 MHz); `report_clk` runs at 62.5 MHz, and crossings and asynchronous pins settle within 8.000 ns. At the peak workload the 125 MHz grade completes 45,346 searches per second (2,756.6 cycles each) and 41,403 matched pairs per second. Each histogram pair's whole update stage stands in an exclusive region between its two macros, hold repair never pads a stem that feeds many units, and the test modes' hold repair after routing pads only the endpoints under its margin.

**Release 3.0.** Release 3.0 (commit 7798589, run 22) is the 12-lane grade at 115 MHz and stays the 115 MHz release. It completes 41,721 searches per second at 1.042 uJ a search, and rebuilds from its commit with `bash scripts/rebuild_release.sh 7798589 FOLDER` (run 25 rebuilt it with the GDS, LEF and netlist sums that run 22 records).

**Clock rates.** The window constants of releases 3.0 to 4.3 hold for a core clock from 115 to 133.3 MHz (specification, section Clock range), so a part of releases 4.0 to 4.3 also runs at 115 MHz. The reference model, the case generator and the testbench take the core period: `model/make_cases.py --period-ns P` writes one set of cases per period into `tests/cases/core_<ps>ps/`, and the testbench reads the set that matches its `+period_ns` and fails if there is none. The set for 8.695 ns equals release 3.0's cases byte for byte except `deadline` and `saturation` (release 4.2's mends) and `registers` (release 4.3's), which gain segments at their ends, and the set for 8.000 ns sits beside it. Sign-off runs the testbench at 8.000 ns, and CI runs it at 8.695 ns as well; release 4.0's synthesis and final netlists passed the gate simulation at both periods (run 25), and those of releases 4.1, 4.2 and 4.3 at 8.000 ns in sign-off (runs 27, 28 and 29).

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
| 4.2 | f508b52 | 28 | Release 4.1 with the detector's re-arm and the queue's late start mended, laid out again at 125 MHz: a quiet level THRESHOLD or more from the baseline is detected once and followed, and a held entry past `D_KEEP` is never started; Metal3's global-routing reserve 0.25 and no scan link between the report domain and the adc or spi domain |
| 4.3 | fad5c64 | 29 | Release 4.2 with MIN_LAG taken once for each search, with its first lag group, laid out again at 125 MHz: a MIN_LAG write during a search applies to all of it or to none; a shallower core tree and a routed cell area of 931,159 um2 |

Every release rebuilds from its commit in a folder of its own with `bash scripts/rebuild_release.sh COMMIT FOLDER`, which runs that commit's `make handoff` (integration notes, section Rebuilding a release). At release 1.2's commit that also runs the ECO on release 1.1's rebuilt database. Release 1.0 rebuilt this way gave the same database and views as run 10, and a GDS equal to it apart from its dates (run 11). Releases 1.1, 1.2, 2.0, 3.0 and 4.0 rebuilt this way gave views and a GDS with the same SHA-256 sums as runs 13, 15, 19, 22 and 25, and release 4.1's rebuild is recorded in run 27; each of these rebuilds ran on the machine that had built the release. On the replacement machine of run 28, release 4.1 rebuilt with its LEF byte for byte but with another GDS and netlist (run 28), and the rebuilds of releases 4.2 and 4.3 are recorded in runs 28 and 29.

## Targets

### Release 4.3

Every figure comes from commit fad5c64 (run 29). Release 4.2's column is run 28, with release 4.2's goals.

| Target | Limit | Release 4.2 | Release 4.3 | Run |
|---|---|---|---|---|
| Lanes read from CONFIG by the bench (sign-off goal `lanes_built`) | exactly 12 | 12 | 12 | 29 |
| Searches per second at the workload (sign-off goal `search_rate`, 125,000,000 / search cycles) | 45,000 or more | 45,346 (2,756.6 cycles) | 45,346 (2,756.6 cycles) | 29 |
| Matched pairs per second at the workload, and the share of searches that find no reflection (reported) |  | 41,403, 8.7% | 41,403, 8.7% | 29 |
| Energy per search at the workload, typical corner (sign-off goal `energy_per_search_uj`, core power times search cycles over 125,000) | 1.010 uJ or less | 1.000 uJ | 0.976 uJ | 29 |
| Core power at the workload, typical corner (total less pads); clock network within it | reported | 45.328 mW; 10.43 mW | 44.244 mW; 9.61 mW | 29 |
| Routed standard-cell area (sign-off goal `cell_area_um2`) | reported (release 4.1: below 932,830 um2) | 935,508 um2 | 931,159 um2 | 29 |
| Clock tree buffers by type (16x, 8x, 4x, smaller) | reported | 114, 498, 958, 0 | 118, 570, 769, 0 | 29 |
| Search time | 32,768 / 12 + 110 = 2,840.67 cycles | 2,756.6 cycles | 2,756.6 cycles | 29 |
| Setup, every mode and corner, routed and extracted | slack 0 or more | +0.169 ns (func, slow corner) | +0.118 ns (func, slow corner) | 29 |
| Hold at the fast corner, every mode | +0.075 ns or more | +0.104 ns (func); shift +0.104 ns | +0.108 ns (shift); func +0.108 ns | 29 |
| Hold in scan capture, every corner (own check) | +0.057 ns or more | +0.092 ns (fast corner) | +0.089 ns (fast corner) | 29 |
| Setup at the slow corner with all capacitance +20%: SRAM read paths (own check) and every path (own timing) | slack above 0 | +0.109 ns and +0.065 ns | +0.068 ns and +0.068 ns | 29 |
| Functional setup after the test-mode repair (the flow's stage, at sign-off's slow capacitance, 1.12 times, and at 1.344 times) | slack 0 or more | +0.157 ns and +0.104 ns | +0.099 ns and +0.063 ns | 29 |
| Worst lane path, slow corner: at placement, routed, routed with +20% capacitance (own timing) | slack above 0 | +0.599, +0.490 ns and +0.258 ns | +0.308, +0.399 ns and +0.215 ns | 29 |
| Hold at the fast corner with all capacitance +20%, shift (own timing, reported) |  | +0.112 ns | +0.112 ns | 29 |
| Every gate's enable at the gate's clock pin, slow corner (own timing) | slack above 0 | +1.592 ns of all | +1.245 ns of all | 29 |
| Report domain at the fast corner: endpoints over the routed repair's hold margin + 0.4 ns (own timing, `make report_domain`) | none | none (margin 0.1 ns) | 51 reset pins, no data pin (margin 0.1 ns) | 29 |
| Die area, the outline frozen at RTL freeze | 8,447,000 to 8,447,200 um2 | 8,447,161 um2 | 8,447,161 um2 | 29 |
| Utilization over the L, placed (CI floorplan check) and routed (own check) | placed 47% to 58%, routed 47% to 62% | 57.19% and 58.70% | 57.18% and 58.60% | 29 |
| Spare cells (own check) | 1% to 3% of the logic cell area, within about 150 um of every row position | 66 islands, 20,238 um2, 2.21%, 145.9 um | 66 islands, 20,238 um2, 2.22%, 145.9 um | 29 |
| Core clock insertion from the pad, slow corner (own check) | 3.5 ns or less | 3.132 ns | 2.538 ns | 29 |
| Core clock skew, slow corner (own check) | 0.6 ns or less, aimed at 0.5 ns | 0.577 ns | 0.469 ns | 29 |
| Clock transition on every clock network pin (own check and sign-off) | 0.35 ns; tree leaves aimed at 92.5 ps | 0.274 ns slow, 0.176 ns typical, 0.113 ns fast (at the clock pads) | 0.274 ns slow, 0.176 ns typical, 0.113 ns fast (at the clock pads) | 29 |
| Clock trunk on double width and spacing (own check) | every trunk net | 4 nets pass | 3 nets pass | 29 |
| Metal1 rails with a via stack at every strap of their net (the grid stage) | every crossing | every crossing (96 stacks added) | every crossing (96 stacks added) | 29 |
| Static IR drop per rail at 1.25 times the workload: whole die; beside the charge macros | 2% | VDD 0.45%, VSS 0.27%; VDD 0.275%, VSS 0.175% | VDD 0.52%, VSS 0.33%; VDD 0.284%, VSS 0.184% | 29 |
| Supply current density at 1.25 times the workload current (own check) | under 60% of the LEF DC limit | 28.4% worst (Metal1) | 30.7% worst (Metal1) | 29 |
| TopMetal2 spacing beside wide lines (own check) | 5 um over 50 um runs | clean | clean | 29 |
| Scan shift through every chain and four-state reset (own checks) | pass | 8 chains of 956 to 957 flops (7,654); no unknown control output | 8 chains of 958 to 959 flops (7,665); no unknown control output | 29 |
| Gated units equal to release 1.2's at the same lanes, with the later mends of the queue and the peak finder applied to release 1.2's units (`make prove`) | proved, and each planted fault rejected | proved, six planted faults rejected; CI's gate_proofs step | proved, six planted faults rejected; CI's gate_proofs step | 29 |
| Cells | 64,000 or less (32,000 planned) | 40,939 at synthesis, 39,052 logic cells | 41,050 at synthesis, 38,981 logic cells | 29 |
| Registers |  | 7,654 | 7,665 | 29 |
| Mutants caught at 8.000 ns (all modules / control logic) | 85% / 70% | 28 of 30 / 16 of 20 (two proved equivalent) | 28 of 30 / 15 of 20 (one proved equivalent) | 29 |
| Coverage, lines and branches | 90% | 99.37% / 95.99% | 99.37% / 96.01% | 29 |
| DRC and LVS of the final GDS with seal ring and fill | clean | clean | clean | 29 |
| The kit's extra DRC rules (sign-off's drc with `extra_rules` on) | markers fixed or listed | Pad.dR 70 (listed deviation); no other marker | Pad.dR 70 (listed deviation); no other marker | 29 |

The limits are the specification's and stand in `signoff/pdl_chip.limits.toml`. Each figure names the record in `runs/` that made it, and `runs/runs.rst` lists every run. The power and electromigration report is `doc/power_em.rst`.

The Activ, GatPoly and metal fill is added to the GDS only, so timing, power, drop and current density are extracted without its coupling and load. Its effect on timing is an estimate, not an extraction. With every extracted capacitance raised by 20%, setup at the slow corner falls from +0.160 ns (`front_end_b` ring read) to +0.065 ns (the correlator's `hold[5][9]`, a window register), the SRAM read paths to +0.109 ns, the worst lane path from +0.490 to +0.258 ns, and hold at the fast corner in shift is +0.112 ns (the project's own timing of run 28's sign-off parasitics, with the kit's Liberty, which reads up to 0.01 ns below sign-off here: +0.160 ns against sign-off's +0.169 ns). The flow's routed repair and its test-mode stage aim at the same estimate: setup at 1.344 times the nominal rules' capacitance, which is sign-off's slow extraction (1.12 times) at +20%.

**Deviations and open items.** Each bond pad's opening stands 11.735 or 12.135 um from the seal ring, which meets the kit's required 7.5 um (rule Pad.d) but not the 25 um it recommends for wedge-wedge wire bonding (rule Pad.dR). Meeting 25 um would take 13.3 um more at the worst pad, and with the die and core outline frozen no more than 9 um is free between the I/O row and the core ring. The pad ring therefore stays, and the assembly house must accept the bond process for it (integration notes, section Pad ring). Sign-off's configuration keeps the kit's extra rules off for that reason, and they run in a drc run of their own. Release 1.1's GDS keeps the 1,331 filler space markers with which it was signed off, and is not for tape-out. Seven mutants stay uncaught in release 4.3's draw at 8.000 ns (7, 19, 98, 100, 101, 104 and 110: the six survivors of releases 3.0 to 4.2, and mutant 101, `best_valid` set by the soft reset, which the check's proof found equivalent until release 4.2 and does not settle on release 4.3's peak finder; the same seven at 8.695 ns on release 4.3's RTL; that check was not run on release 4.2's); each stands in `signoff/pending` and `tb/README.rst` argues for each why no test at the pins catches it. The register file's proof rejects mutant 100, the peak finder's proof rejects mutant 101, and mutant 110 (`dp_rst` ignored where the front end passes a sample on) is argued, not proved. The correlator is proved equal to release 1.2's by ABC's `dprove` on the miter, and its proof rejects a stuck bit in the first block's coefficient copy with a counterexample 13 cycles after reset; a fault in the step copies shows about 46 cycles after reset, further than dprove's opening search reaches on the correlator (12 cycles), so it is not shown rejected. The pulse queue and the peak finder are proved equal to release 1.2's units with the same mends applied (the late start and the held MIN_LAG, `tests/cases/prove_gates/mends/`), not to release 1.2's units as built. Release 4.3's layout is thinner than release 4.2's in setup at the nominal capacitance (+0.118 against +0.169 ns) and about equal at +20% (+0.068 against +0.065 ns), with the read of `histogram_a`'s count macro as the worst path at both, and its wire length is 4.3% longer (3.593 against 3.444 m). Its routed hold repair resized two buffers of the core reset's stem, between the reset synchronizer and its test bypass mux, into delay cells. The flow's rule that holds shared stems during hold repair counts a register's loads only up to the first logic cell, here the mux, so that stem was not held. Every reset pin behind the stem therefore has about 0.4 ns more hold slack than it needs, and in the report domain 51 reset pins of the event report stand over the routed repair's margin plus 0.4 ns (no data pin), where release 4.2 had none; setup, recovery and every sign-off check still pass (run 29). The worst static drop moved to the core's north edge beside the notch and rose to 0.420% of VDD at the workload (0.357% in release 4.2), still well under the limit. The route stage's overflow gate reads global routing's congestion report after the first route only, and after the last repair's incremental route that report holds one edge one track over in `histogram_a`'s channel, in runs 28 and 29 alike, which detailed routing then routed with no violation (run 29). The model takes MIN_LAG when a search starts and the chip with the search's first group 17 cycles later, so a MIN_LAG write between the two can be seen differently, and no case places one there (testbench notes). The held-entry segment of the `deadline` run depends on the chip's own latencies and is generated at the model's nominal timing only (testbench notes). On two other machines the route stage of commit 13ae556 stopped in the layout tool's buffer-site map; the mend keeps the cells that trigger it out of the routed repairs, and forcing the tool's two choices that lead there under the debugger stops 13ae556's route stage with that message and runs the mended one through (run 30), but the mended flow was not run on those machines, whose route took another path than this machine's, so whether their layout signs off is not known. Release 4.1 rebuilt on the machine of run 28 gave its LEF byte for byte but another GDS and netlist than run 27's, and where the two machines part was not found, so the rebuild sums of releases up to 4.1 hold on the machine that built them (run 28). The testbench's cut of a record by `rst_n` in the `resets` run is placed from the first record's latency, which can be off by one 16-cycle sweep round, so at another period it may miss its record and fail (testbench notes). Glitch power is not counted, since sign-off's activity comes from a simulation without cell delays.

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
