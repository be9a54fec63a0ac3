Run 29: release 4.3, MIN_LAG taken once for each search
========================================================

Release 4.3 is commit fad5c64: release 4.2's RTL with the peak finder's floor mended, its die, outline,
pad ring, pinout, macro placement, register map and ID, laid out once more and signed off with
``core_clk`` at 8.000 ns. It was made on the machine of run 28.

The fault
---------

The peak finder copied MIN_LAG into its floor in every cycle and compared each lane's lag with the floor
of the cycle in which it scanned that lane. A MIN_LAG write during a search therefore split the search's
lags between two floors. Lowered while lag P was scanned, the search kept the best over P to 2,047;
raised, the best over the old value to P - 1 and over the new value to 2,047. Neither is the result of
one setting, and the record, its bin, the histogram update and the absorption followed the wrong lag.

The peak finder now takes MIN_LAG with the first group of a search and keeps it in ``search_floor`` to
the search's last lag, and the first group's own lanes compare with the same copy
(``rtl/peak_finder.sv``, specification section Correlator and peak finder). The other settings that
decide a search were read and needed no change: the decision takes the threshold of one cycle, formed
from one copy of MATCH_RATIO, and the position unit reads CAL_MODE once, when it takes the match in the
cycle after the decision. The model takes MIN_LAG when a search starts, and both case sets regenerated
with it equal the committed files byte for byte before the new segment was added.

The gating proof compares the peak finder with release 1.2's unit with the same mend applied
(``tests/cases/prove_gates/mends/peak_finder.search_floor.patch``): all seven units proved, and the six
planted faults rejected.

The test is a third segment of the ``registers`` run, since sign-off's bench takes at most twelve runs.
Four pulses of 420 codes on channel B have echoes below THRESHOLD. MIN_LAG is lowered from 902 to 32
and, for the second pulse, raised from 32 to 902 while lag 374 is scanned, and MATCH_RATIO (40 to 8) and
CAL_MODE of B are written in the middle of the last two searches. Only ``registers.hex`` changes in each
set, by the appended segment and the header's segment count. With release 4.2's peak finder
(f14ed8a) in place of the mended one, sign-off's bench check failed that run alone at both periods::

    BENCH FAIL registers at 799860.1 ns: first record (channel 1 cal 0 bin 344 lag 669 charge 1181 t0 2355)
      matches no expected record with a start index in 2047..2057
    BENCH FAIL registers at 812176.1 ns: first record (channel 1 cal 0 bin 344 lag 669 charge 1181 t0 2356)
      matches no expected record with a start index in 2048..2058                          (8.695 ns)

With ``+keep_going`` the rising write gives lag 79 where 669 is expected, and the MATCH_RATIO and
CAL_MODE searches match the model. On the mended RTL all twelve runs pass at both periods.

Sign-off
--------

A clean clone of fad5c64, with an empty build folder linked as ``build`` and the lock beside it, ran::

    make signoff SIGNOFF_ARGS=--record THREADS=8
    make handoff THREADS=8
    signoff run signoff/pdl_chip.toml --release -j 8 --out RELEASE_FOLDER
    signoff lock

The flow took 14 minutes from synthesis to the filled GDS (``6_final.gds`` 99a7731b...), and the
sign-off checks 49 minutes::

    PASS  bench        17 of 17 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 2190 s
    PASS  drc          3 of 3 items passed, 2734 s
    PASS  lvs          28 of 28 items passed, 2930 s
    PASS  goals        9 of 9 items passed, 0 s
    N/A   record       22 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pdl_chip: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                      (own checks)

The goals are those of release 4.3's configuration: 12 lanes, 45,346 searches per second (at least
45,000), 0.976 uJ a search (at most 1.010 uJ; core power 44.244 mW) and the routed cell area, 931,159
um2, reported. The clone's flow report, sign-off figures and own checks equal those of main's build, on
which a first whole sign-off was made with the cases of release 4.2 (SIGNOFF FAIL on the record alone,
against run 28's figures). ``make handoff`` wrote the views, whose ``MANIFEST`` holds::

    99a7731b24f3ec4e...  pdl_chip.gds
    e27fa8989593a165...  pdl_chip.lef
    9915b0b22ec9e25f...  pdl_chip.v

The LEF is release 4.0's to 4.2's byte for byte: the outline, pins and obstructions are unchanged.
``runs/signoff.csv`` holds the clone's record of this run.

The mutant check catches 28 of the 30 mutants drawn over all modules and 15 of the 20 in control logic,
with mutant 102 proved equivalent. Mutant 101 (``best_valid`` set instead of cleared by the soft reset),
which the check's proof found equivalent in run 28, is not settled on the mended peak finder and
survives beside the six of run 28. The testbench notes argue why no test at the pins sees it, the peak
finder's equivalence proof rejects it, and it stands in ``signoff/pending``. The mutant check at
8.695 ns, on a configuration that ``scripts/period_config.py 8.695`` wrote, with ``--only mutants -j 8``
in the clone, gave the same counts and the same seven survivors in 643 s.

The release run, in a folder of its own after ``make handoff``, gave::

    PASS  drc          3 of 3 items passed, 3018 s
    PASS  lvs          28 of 28 items passed, 3232 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS pdl_chip: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff lock`` gave LOCK PASS in the clone and in the working repository (0 of 1 locked files
missing or changed; the testbench and its cases are not locked for this change).

The kit's extra DRC rules ran on a configuration written by ``scripts/extra_rules_config.py``, with
``signoff run build/extra_drc/pdl_chip.toml --only drc -j 4``, in 53 minutes beside the release run:
only Pad.dR at 70 places, the listed deviation, as in releases 4.0 to 4.2.

Margins against release 4.2
---------------------------

Sign-off's figures come from the clone's run; the own checks' and own timing's from the same run's
parasitics and supply currents (``scripts/own_checks.sh``, ``scripts/report_slack.py``,
``make report_domain``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 4.2 (run 28)
     - Release 4.3
   * - setup, every mode and corner (sign-off); worst func, slow
     - +0.169 ns
     - +0.118 ns (``histogram_a`` count read, ``rdata[3]``)
   * - hold, fast corner, func and shift (sign-off)
     - +0.104 and +0.104 ns
     - +0.108 and +0.108 ns
   * - hold in capture, fast corner (own check)
     - +0.092 ns
     - +0.089 ns
   * - setup at 1.2 times: SRAM reads (own check) and every path (own timing)
     - +0.109 ns (``front_end_a`` ring read) and +0.065 ns (the correlator's ``hold[5][9]``)
     - +0.068 and +0.068 ns (both the ``histogram_a`` count read)
   * - hold at 1.2 times, fast, shift (own timing)
     - +0.112 ns
     - +0.112 ns
   * - worst lane path: placed, routed, routed at 1.2 times (own timing)
     - +0.599, +0.490, +0.258 ns
     - +0.308, +0.399, +0.215 ns
   * - every gate's enable at its clock pin, slow (own timing)
     - +1.592 ns
     - +1.245 ns
   * - test-mode stage: func setup at 1.12 and 1.344 times the nominal capacitance
     - +0.157 and +0.104 ns
     - +0.099 and +0.063 ns
   * - report domain at the fast corner: endpoints over the routed repair's margin + 0.4 ns
       (``make report_domain``)
     - none (214 endpoints, 158 padded)
     - 51 reset pins, no data pin (214 endpoints, 195 padded)
   * - core clock insertion and skew, slow (own check)
     - 3.132 and 0.577 ns
     - 2.538 and 0.469 ns
   * - worst clock slew (own check and sign-off)
     - 0.274 ns at the clock pads; 0.113 ns fast, 0.176 ns typical
     - the same
   * - clock trunk (own check)
     - 4 nets pass
     - 3 nets pass
   * - static drop at 1.25 times the workload, VDD and VSS (sign-off's drop at the workload, times 1.25)
     - 0.45% and 0.27%
     - 0.52% and 0.33%
   * - worst drop at the workload beside the charge macros, VDD (``scripts/channel_drop.py``)
     - 0.180%, 0.220%, 0.176% (A, B, C)
     - 0.174%, 0.227%, 0.166%
   * - current density at 1.25 times the workload (own check)
     - 28.4% (Metal1)
     - 30.7% (Metal1)
   * - spare cells (own check)
     - 66 islands, 2.21%, 145.9 um
     - 66 islands, 2.22%, 145.9 um
   * - utilization over the L, placed (flow's report) and routed (own check)
     - 57.19% and 58.70%
     - 57.18% and 58.60%
   * - routed cell area (sign-off's figure)
     - 935,508 um2
     - 931,159 um2
   * - wire length (sign-off's figure)
     - 3.444 m
     - 3.593 m

Power, tree and area
--------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.2 (run 28)
     - Release 4.3
   * - clock network at the workload, typical
     - 10.43 mW
     - 9.61 mW
   * - core power; energy per search
     - 45.328 mW; 1.000 uJ
     - 44.244 mW; 0.976 uJ
   * - total power, typical; slow corner (``signoff/pdl_chip.slow_power.toml --only power,ir``)
     - 55.51 mW; 45.53 mW
     - 54.43 mW; 44.64 mW
   * - tree buffers: 16x, 8x, 4x (routed DEF)
     - 114, 498, 958
     - 118, 570, 769
   * - tree levels and buffers (the tree builder's log)
     - 16 and 1,565
     - 14 and 1,453
   * - hold buffers inserted: tree stage, test-mode stage, routed, routed test modes (the flow's logs)
     - 1,560, 756, 519, 194
     - 1,157, 640, 293, 315
   * - registers and scan chains
     - 7,654, chains of 956 or 957
     - 7,665, chains of 958 or 959
   * - cells at synthesis; logic cells
     - 40,939; 39,052
     - 41,050; 38,981

The new placement came out with a shallower core tree than release 4.2's (14 levels and 1,453 buffers
in the tree builder's log, against 16 and 1,565), 0.59 ns less insertion and 0.11 ns less skew, and the
flow inserted 624 fewer hold buffers over its four stages. Setup is 0.05 ns thinner than release 4.2's:
the worst path at the slow corner, at both 1 and 1.2 times the capacitance, is the read of
``histogram_a``'s count macro into ``rdata[3]``. The routed cell area is 4,349 um2 below release 4.2's
and 534 um2 below release 4.1's.

The worst static drop of the whole die moved from the placement's north-west (1,181, 2,287 um) to the
north-east of the core (1,795, 2,279 um), and rose from 0.357% to 0.420% of VDD at the workload, with
less total power. The cause was not traced; it is a fifth of the 2% limit at 1.25 times the workload.

The reset stem and the report domain
------------------------------------

``make report_domain`` counts 51 endpoints of the report domain whose fast-corner hold slack exceeds
the routed repair's margin of 0.1 ns by more than 0.4 ns, all of them reset pins of the event report
(``shift``, ``byte_index``, ``report_valid`` and ``read_pointer[0]``), where run 28 counted none. Each
worst path carries two delay cells, which lie on the core reset's stem between the synchronizer's
second stage and its test bypass mux::

    worst 0.905 2 u_core.u_core_reset_sync.stage2$_DFF_PN0_/Q u_core.u_event_report.shift[41]$_DFF_PN0_/RESET_B
    stage2/Q -> load_slew15141 (buf_16) -> load_slew18613 (buf_4) -> rebuffer18753 (buf_16)
      -> load_slew18660 (dlygate4sd1_1) -> load_slew18527 (dlygate4sd2_1) -> ... -> u_bypass.u_mux/A0

``load_slew18527`` is an ``sg13g2_buf_8`` in ``5_test_hold.def`` and an ``sg13g2_dlygate4sd2_1`` in
``5_route.def``, so the routed hold repair resized it. The flow holds a register's buffer tree during
hold repair when it has 32 loads or more, counting loads only up to the first cell that is not a
repeater. Here that cell is the bypass mux, so the stem ahead of it counts one load and was not held,
although everything behind the mux shares it. Every reset pin of the core therefore has about 0.4 ns
more hold slack than it needs. Reset recovery keeps 1.53 ns or more at the slow corner, and every
sign-off check passes, so the release stands with this as an open item. The rule should count loads
through the bypass muxes at the next layout. This release mends the function alone, so the flow was
not changed for it.

Global routing's congestion report
----------------------------------

The route stage stops when the first global route leaves any edge over its adjusted capacity, and that
route left none (``global_route_overflow_edges 0``). The incremental global route after the last
repair rewrites the same report, and there it leaves one edge one track over in ``histogram_a``'s
channel (763.2 to 770.4 um, 612.0 to 619.2 um, capacity 23, usage 24), where run 28's report holds the
same kind of edge beside it. The detailed router routed both with no violation, but the stage's gate
does not read the report after the incremental routes.

Excepted endpoints
------------------

Sign-off counts 872 endpoints under the crossing and port exceptions against 756 in run 28, with the
same 18 exceptions. The whole difference is in scan data pins: in func, the scan links between flops of
different clocks are crossings that the bound of one core period covers, and the stitch of the new
placement makes more of them. The data pins under each crossing exception are unchanged (12 from core to
adc, 42 from adc to core, 33 each way between core and spi_sclk), while the scan data pins rose from 71
to 93, 77 to 100, 32 to 39 and 33 to 39. The record of run 28 therefore failed this figure in a
first sign-off of the working build, with core power, energy and wire length, which are renewed here.

Rebuild and CI
--------------

``bash scripts/rebuild_release.sh fad5c64 FOLDER 8`` (make handoff ended with status 0) gave a
``MANIFEST`` equal to the clone's line for line (12 sums), while the release run and the extra DRC ran
beside it.

``.ci/run`` on a clean clone of de4d5c9 (fad5c64 with the integration notes and power report of this
run) with an empty HOME passed its thirteen steps in 21 minutes 35 seconds (function 1,294 s, the
testbench at 8.695 ns 450 s beside it, placement 85 s, the gate proofs 394 s), with the release run
and the extra DRC beside it. On a clean clone of 1248670, the commit of the README at release 4.3, it
passed the thirteen steps again in 16 minutes 30 seconds (function 989 s, the gate proofs 311 s).

Not run
-------

The gate simulation at 8.695 ns, and an ECO of
release 4.2's routed database (the layout was made afresh, so no ECO or metal-change scripts were
written for this change).
