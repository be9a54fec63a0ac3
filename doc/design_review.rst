=====================
Design review results
=====================

The architecture plan was reviewed before design work by reviewers who had no
part in it. They worked concrete cases through it and reported only faults they
could show, and the specification has been corrected for each. Findings R1 to
R8 come from the first review and S1 to S4 from a second one. A later change to
the architecture is reviewed in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - At 12 lanes a channel B pulse 5.0 us after a channel A pulse started its
       search with the writer 4,025 samples past its first sample. That sample
       was still in the ring, so the first-sample deadline kept the pulse, but
       lags from about 456 on read samples written 41 us later and could give a
       false match.
     - serious
     - The deadline is set by the last lag group. An entry is kept while its
       lead is at most ``D_KEEP`` (2,566 at 8 lanes, against 4,074 for the
       first sample), and the held entry is checked every cycle until its
       search starts.
     - ``+test=deadline``, where a B pulse 5.0 us after an A pulse that
       waits behind a channel C search is dropped as late and one placed
       later is kept, and the RTL assertion on every ring word read
     - test passes (run 04)
   * - R2
     - At 8 lanes a pulse could be searched only from 20.7 to 25.6 us after
       detection. Slots freed at dequeue refilled at once and had expired by
       the next dequeue, so the correlator idled and the rate fell to about
       17,500 searches per second against 27,400.
     - moderate
     - Entries are dropped as soon as they expire, at every ``LANES`` value,
       by a sweep that visits every slot in 16 cycles.
     - reference model workload, ``+test=workload``
     - workload passes at 8 lanes, 4,096 cycles a search (run 04)
   * - R3
     - The multiply phase is 16 x ceil(2,048 / ``LANES``) cycles, 13.1 cycles
       over 32,768 / ``LANES`` at 11 lanes and 5.3 at 12. With 100 cycles of
       overhead 11 lanes misses the limit, and at 12 the overhead must stay
       within 104.7 cycles.
     - moderate
     - ``LANES`` is 8, where the multiply phase is exactly 32,768 / 8 and the
       whole 110 cycles are left for the overhead. The overhead is itemized
       against them, with a target of 34. The limit is unchanged.
     - ``+test=workload`` (search cycles and lanes against the sign-off goal)
     - met, overhead 0 of 110 cycles at 8 lanes (run 04)
   * - R4
     - With the baseline at code 600, a pulse to code 40 gives -560, which the
       10-bit sample clips to -512, so the charge of large pulses was wrong.
     - moderate
     - The charge is summed from the signed 11-bit difference. The ring and
       correlator take the 10-bit sample with a saturation flag, unclipped
       from base - 512 to base + 511.
     - ``+test=saturation``
     - test passes (run 04)
   * - R5
     - ``rst_n`` released through a synchronizer on ``spi_sclk``, which runs
       only inside frames, so the first two bits after reset were sampled in
       reset. A reset in mid-frame made the rest of the frame a new one.
     - serious
     - ``rst_n`` is not synchronized into ``spi_sclk``. The frame logic is held
       in reset while ``spi_cs_n`` is high or ``rst_n`` low, and the host keeps
       ``spi_cs_n`` high while ``rst_n`` is low.
     - ``+test=spi_reset``
     - test passes (run 04)
   * - R6
     - A 2,215 um core in a 2,700 um die left 242.5 um per side. The 180 um pad
       row then left 62.5 um for 70 um bond pads, a 36 um seal ring and the
       core ring.
     - serious
     - The die is derived from the core outward with 336 um per side, about
       2,900 um.
     - floorplan script report of the clearances on every side, DRC of the
       GDS with seal ring
     - clearances reported (run 02); DRC of the sealed GDS in run 04
   * - R7
     - Three 512x32 macros (685.49 um each) in the south row of a 2,215 um core
       left about 78 um once the end halos were taken. Two 80 um gaps would
       need 2,216.5 um, and 40 um channels between SRAMs fail global routing on
       this kit.
     - moderate
     - Two histogram pairs stay in the south row with gaps of 80 um or more,
       and the third pair stands in the east arm above the row's east end.
     - macro placement with 40 um halos at the frozen outline, global-route
       overflow at the gap mouths recorded in runs/
     - no overflow at the gap mouths (run 03); the west strip beside channel C needed lower Metal2 and Metal3 reserves
   * - R8
     - A 20 um TopMetal2 ring segment beside a 4 um strap at 2 um spacing along
       2,200 um breaks the kit's rule TM2.bR, though the rule as written
       covered only two wide lines.
     - moderate
     - 5 um between TopMetal2 lines wherever either is 5 um wide or more and
       they run side by side for over 50 um, in rings, straps and pad
       connections.
     - TopMetal2 spacing script on the routed design, seen to fail once on a
       wide-beside-narrow pair, and the kit's DRC deck
     - script passes on the final GDS and fails on its bad case (run 04)
   * - S1
     - The last edge of a register write toggled the request, and
       ``spi_cs_n`` rising 20 ns later reset the toggle and held data before
       the core used them. The write was lost in most clock phases, and the
       toggle's return looked like a second request.
     - serious
     - The request toggle, held address and data and acknowledge synchronizer
       are reset by ``rst_n`` only. ``spi_cs_n`` resets the bit counter, shift
       register and frame state.
     - ``+test=spi_reset``
     - test passes (run 04)
   * - S2
     - A reflection above threshold was queued and searched as a pulse of its
       own after its discharge had matched, which pushed a channel B discharge
       past its deadline. Under saturation about half the searches went to
       reflections, some 20,000 pairs per second at 12 lanes against 40,000,
       while the search-rate goal still passed.
     - serious
     - A match absorbs every queued entry of its channel within 8 samples of
       ``t0 + L`` and counts it as matched. The workload run also reports
       matched pairs per second.
     - ``+test=reflection``, ``+test=workload``
     - fixed and tested; the queue keeps an entry that an undecided search may absorb (run 04)
   * - S3
     - In scan capture the ADC and SPI flops are on ``core_clk``, but ``func``
       times those paths as asynchronous and ``shift`` does not hold-time
       their functional inputs. A launch at 2.0 ns through 0.5 ns into a flop
       clocked at 3.0 ns fails capture on a good die while both modes pass.
     - serious
     - Capture is hold-timed at every corner with every domain on
       ``core_clk`` and no asynchronous exceptions, and its violations are
       repaired.
     - capture-mode hold timing check script
     - check passes at every corner after hold repair in shift and capture (run 04)
   * - S4
     - With the correlator idle, pulses on A and B at sample 0 waited until
       2,063 samples were written. A's search ended at 4,524 and B, past its
       3,770-sample deadline, was dropped, as was any pulse up to about 750
       samples after A, at any load.
     - serious
     - A search starts once the writer lead reaches ``D_START``, derived for
       each ``LANES`` value with a word of margin (35 at 8 lanes). The
       deadline is unchanged. At 8 lanes a search outlasts ``D_KEEP``, so the
       second of two coincident pulses is still dropped as late.
     - ``+test=coincident``
     - fixed and tested (run 04)

The review found sound the stage rates (FIFO, ring bandwidth on single-port
macros, report port and histogram add stage), the macro area of 1.668 mm2, the
pad counts per side, the current limits at the workload power, the registered
SRAM reads (about 0.7 ns of slack at the slow corner), the ADC input window with
hold buffering once the ``adc_clk`` tree exceeds about 0.85 ns at the fast
corner, and the output pads at 10 pF.

Release 2.0
-----------

Release 1.2 and the plan of release 2.0 were reviewed in the same way, and before the clock gates were
written, their gating plan had a reviewer of its own who worked failing cases through it (enable timing,
scan shift and capture, resets of one domain, and the first cycle after reset). Findings P1 to P3 come
from the review of release 1.2, G1 to G3 from the review of the release 2.0 plan, and G4 to G6 from the
review of the gating plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - P1
     - Release 1.1's GDS has 1,331 markers of the kit's filler space rules
       (M2Fil.b to M5Fil.b), because the GDS stage aligned each gap of the
       second metal fill on its own origin. Release 1.2 removed the close
       squares after the stream, but the base flow still drew them.
     - moderate
     - The GDS stage draws the second metal fill on two grids fixed to the
       die, the second offset by half a pitch into what the first leaves, and
       measures the filler space of every layer after the stream.
     - ``scripts/check_fill_space.py`` in the GDS stage and its cases in CI,
       and the kit's extra rules on the release 2.0 GDS
     - fixed; 0 markers on every layer (runs 17 to 19)
   * - P2
     - The bond-pad openings stand 11.735 to 12.135 um from the seal ring,
       against the 25 um that the kit recommends for wedge bonding (Pad.dR).
     - minor
     - The pad ring stays. Meeting 25 um would take 13.3 um more at the worst
       pad, and with the die and core outline frozen no more than 9 um is free
       between the I/O row and the core ring. The deviation is listed.
     - the kit's extra rules on the release 2.0 GDS
     - deviation listed in the integration notes, section Pad ring
   * - P3
     - CI took 23 minutes in the last clean run, above the 20 it aims at.
     - minor
     - The bench checks of release 1.2's patched sources leave CI once those
       sources are folded in.
     - CI's own timing
     - fixed; 17 minutes on a clean clone (run 19)
   * - G1
     - A gate that follows only the sample valid skips the soft reset when it
       is written while channel A's FIFO is empty: the valid is low in the
       first cycle of ``dp_rst``, and ``dp_rst`` holds it low after. The
       baseline, detector and ring-writer counters keep their values and the
       first record's time stamp no longer counts from the reset. The FIFO is
       empty in about 13% of cycles, so the bench may miss it.
     - serious
     - Every gate's enable is its group's whole load condition, ``dp_rst`` and
       every clear included. A proof per gated unit shows it equal to release
       1.2's unit.
     - ``make prove``: the seven gated units against release 1.2's, and the
       event report and peak finder with ``dp_rst`` left out of one gate,
       which must fail
     - fixed and proved (run 18)
   * - G2
     - The front-end stages and the ring writers' staging load on every
       sample, 100 of 115 core cycles, so gating their 580 flops saves at most
       0.45 mW of the 8.5 mW needed.
     - moderate
     - They stay on the free clock. Power and the change rate of every
       register group were measured first, and the gates follow the groups
       that hold in most cycles.
     - the measurement of the folded base, power by unit and register group
     - fixed (run 17)
   * - G3
     - The power target could be met by changing the power corner alone: the
       slow corner's core power is already 18% below the typical corner's.
     - minor
     - Both figures come from sign-off's power check at ``typ_1p20V_25C`` in
       the same configuration on the same bench, and the target is a goal of
       that configuration (``core_power_mw``).
     - sign-off's power check and ``goals``
     - fixed (run 19)
   * - G4
     - In the peak finder, ``lag_floor`` and ``ratio`` have no reset, and a
       planned gate opened on ``lag_floor != min_lag`` or
       ``ratio != match_ratio``. In a four-state simulation of the netlist the
       enable starts X, the gated clock goes 0 to X to 0, and the kit's flop
       model keeps X when D differs from Q, so ``lag_floor`` stays X after
       reset where release 1.2 loads 32 at the first edge.
     - moderate
     - ``lag_floor`` and ``ratio`` stay on the free clock, and so do the
       threshold products, whose planned gate rested on a reachable-state
       invariant.
     - the peak finder's proof, and the four-state reset simulation of the
       netlist
     - fixed, gates left out (run 18)
   * - G5
     - ``irq`` behind the interrupt gate loads
       ``|(irq_status_next & irq_enable_next)`` in every cycle. From the state
       ``irq_status = irq_enable = 1`` with ``irq = 0`` release 1.2 raises
       ``irq`` at the next edge and the gated unit does not. The gate was exact
       only through a reachable-state invariant.
     - minor
     - ``irq`` stays on the free clock.
     - the register file's proof
     - fixed (run 18)
   * - G6
     - The tally and interrupt gates take ``record_accepted``, whose full
       compare starts at the record FIFO's read pointer on ``report_div_clk``,
       behind the divider, the test mux and the report gate, and ends at a
       gate pin that the tree clocks early.
     - minor
     - The enables keep ``record_accepted``, and the path is timed at the
       gate's clock pin.
     - sign-off's setup check at every corner, and the gate enable report of
       the run record
     - timed with positive slack (run 18)

The gating review found sound the load conditions of every planned gate, every assignment of every
register behind them included, the soft reset of 16 cycles reaching each gated register, the gate latch
holding a low enable at the first edge after reset, the enables' sources (all on ``core_clk`` and behind
the synchronizers), scan shift through every gate with ``scan_en`` on its test enable, and capture with
enables that depend only on scanned registers.


Release 3.0
-----------

The plan of release 3.0, the 12-lane grade, was reviewed in the same way against the requirements, the
plan and release 2.0's specification and RTL. No serious fault was found. Its findings are T1 to T4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - T1
     - Placement runs about 1.25 points below routing, so release 2.0 placed at
       about 56.2%, and 43,000 um2 more cells would take the 12-lane placement
       to about 57.2%, above the CI floorplan check's band of 47% to 57%.
     - moderate
     - Placed and routed utilization are quoted apart, and if the placement
       crosses 57% the band's upper end moves, with the reason that the
       outline stays frozen at the 8-lane synthesis.
     - the CI floorplan check on the placed design
     - placed at 56.94%, inside the band, which stays (runs 20 and 22)
   * - T2
     - The setup argument skipped release 2.0's worst path, the accumulate
       into the lane sums, whose coefficient byte (about 80 to 120 loads) and
       group clear (176 to 264 sum bits) grow by half over a wider lane block.
     - minor
     - The coefficient byte and the step count behind the clear are
       registered once per block of four lanes, and the lane paths' slack is
       reported at placement, after routing and with 20% more capacitance.
     - ``scripts/report_slack.py --lanes``, and the correlator's proof
       against release 1.2's unit
     - fixed (runs 20 and 22)
   * - T3
     - The hold floors were release 1.2's (+0.054 and +0.028 ns), which would
       let hold fall by 21 and 29 ps from release 2.0's +0.075 ns in shift and
       +0.057 ns in capture.
     - minor
     - The floors are release 2.0's figures.
     - sign-off's hold check and the capture hold check
     - fixed; the test modes' hold is repaired again after routing (runs 21
       and 22)
   * - T4
     - Figure slips: the histograms update 1.50 times as often, chains hold
       about 952 flops, and the new registers split 128, 88 and 40 behind the
       lane, bank and hold gates, whose bank gate then opens in about 55% of
       cycles instead of 35%.
     - minor
     - The figures are corrected, and the bank gate's duty enters the power
       estimate and the skew balancing.
     - sign-off's power check, ``scripts/power_groups.py`` and the clock check
     - measured: chains of 956 to 957 flops, the bank gate open in 50.1% of
       cycles (run 22)



Release 4.0
-----------

The plan of release 4.0, the 125 MHz grade of release 3.0, was reviewed in the same way against the
requirements, the plan, runs 09, 22 and 23, the histogram RTL and memory wrapper, the test-mode repair
stage and the kit's memory LEF. Its findings are U1 to U4.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - U1
     - The plan clocked every macro at or ahead of its capture registers. Run
       09 met that rule only with 0.602 ns of skew and 4.6 mW more clock
       power, for at most 0.028 ns on the one read that failed at 8.000 ns
       (``histogram_a`` charge, -0.022 ns at +20%); +3.9 mW of clock power
       would give about 1.13 uJ a search against the goal of 1.094 uJ.
     - serious
     - The tree stays balanced, the failing read closes by placement, and a
       clock lead on that one macro is a last resort, reported with its clock
       power and skew.
     - sign-off's clock and power checks and the project's clock and SRAM read
       path checks, release 4.0 beside release 3.0
     - no lead: 12 of 13 macros clocked after their first capture register,
       skew 0.468 ns, clock network 11.62 mW against 9.79 mW, 1.023 uJ, every
       read path +0.087 ns or more at +20% (runs 24 and 25)
   * - U2
     - Guiding each read-data register to its data pin moves the wire into the
       histogram's one-cycle update: the 512x32 macro's read pins span 19 to
       666 um, so registers at their pins put 117 to 382 um between the lower
       and upper halves of the add into ``d_charge``.
     - moderate
     - The whole update stage is guided as one group over the pair's channel,
       and the read and the register-to-``d_charge`` paths are timed together
       at +20% on a trial placement first.
     - the trial layouts' class tables at +20% on sign-off's parasitics
     - fixed: the histogram_a read at +0.243 ns and its update stage at
       +0.474 ns at +20% (-0.022 and -0.136 ns in run 23); ring-buffer guides
       were tried and dropped for overflow (run 24)
   * - U3
     - The RTL fallback for the charge stage, a registered saturation flag,
       did not act on its failing path, since that flag does not depend on
       ``c_magnitude``, and registering it from the macro side would put logic
       before the capture register.
     - moderate
     - The fallback is a shorter carry path that keeps every cycle, for
       example carry-select on the lower 16 bits, with ``make prove`` on the
       unit.
     - the class table after the placement fixes
     - not needed: the placement fixes left the charge stage at +0.474 ns at
       +20%, and the RTL is release 3.0's (runs 24 and 25)
   * - U4
     - The setup gate of the test-mode repair stage timed only at the flow's
       extraction, where release 3.0's layout read +0.079 ns at 8.000 ns,
       while sign-off's parasitics at +20% read -0.183 ns, so the gate could
       not see the margin that it guards.
     - minor
     - The stage also times at +20% capacitance and fails on negative slack
       in either.
     - the stage's report ``5_route_test_setup.rpt``, seen to fail at 7.0 ns
     - fixed: +0.176 ns and +0.135 ns on release 4.0's layout (runs 24 and 25)

Release 4.1
-----------

Release 4.0 was reviewed after its sign-off, and the plan of release 4.1, its recovery at 125 MHz,
in the same way against the requirements, the plan, runs 22, 24 and 25, the power report, the
specification's clock and grid sections, the constraints and the flow's tree, grid, route and
test-mode stages. Findings V1 to V5 come from the review of release 4.0 and V6 to V10 from that of the
plan.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 26 20 10

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - V1
     - The report domain's hold padding is far beyond its need: 124 of the 330 endpoints that
       ``dp_rst`` reaches keep over 1 ns of hold at the fast corner, up to 10 delay cells on
       ``shift[8]``, because the flow's two-corner session would give the divided clock the slow
       corner's latency up to the divider.
     - moderate
     - Measure the latency first; repair the domain's hold against the corner being timed; pad only
       the endpoints under the margin, none more than 0.4 ns above it.
     - ``make report_domain`` on release 4.0 and 4.1 (run 26)
     - measured: the layout tool gives the fast corner's own latency with both corners loaded
       (2.045 ns in both sessions and in OpenROAD's), so the cause does not arise; the ``dp_rst``
       paths share cells with the storage-to-shift paths that need them. Every data pin of the
       domain keeps under the bound (+0.411 ns against 0.5 ns); 6 reset pins stay above it through
       the reset tree's shared root cell (open, run 26)
   * - V2
     - With rows 10 um from the charge macros' pins, the three Metal1 rails nearest each macro meet no
       strap via over about 830 um; the worst drop of both rails lies there.
     - moderate
     - Every rail reaches the grid at the core strap pitch, and the grid stage fails on such a rail.
     - the grid stage's rail check, seen to fail on release 4.0's grid (96 crossings); the drop at
       the channels
     - fixed: 96 stacks copied; VDD at ``histogram_a`` 0.381 to 0.181% of VDD at the workload
       (runs 26 and 27)
   * - V3
     - Clock network power rose 18.7%, about 1 mW of it beyond the clock rate, from a buffer mix
       that was not steered (1,219 ``sg13g2_buf_8`` against 885).
     - minor
     - Steer the buffer choice by stage of the tree, with the leaf aim, skew, insertion and
       transition kept.
     - sign-off's power and clock checks, the project's clock check (run 27)
     - fixed: 16x trunk, 8x or 16x branches, 4x or 8x leaves; 10.68 mW against 11.62 mW; insertion
       2.651 ns, skew 0.480 ns, slew 0.274 ns (run 27)
   * - V4
     - ``flow/place.tcl`` opens with about 200 lines of procedures before its first placement command.
     - minor
     - Move the guide procedures to a file of their own, with the placed DEF unchanged.
     - the placed DEF of the unchanged settings before and after
     - fixed: ``flow/place_guides.tcl``; DEF equal byte for byte (sha256 067bbcf7..., run 26)
   * - V5
     - Observed, not a fault: setup at +20% is +0.087 ns on the ``front_end_c`` ring read, the grade's
       binding path.
     - none
     - Judge each change by that path on a routed trial.
     - ``scripts/timing_classes.py --cap-scale 1.2`` on each trial (run 26)
     - release 4.1: +0.151 ns on the same read (run 27)
   * - V6
     - The energy goal of 1.000 uJ was beyond what the plan's fixes can give: it allows 45.346 mW of
       core power, while the tree's buffer sizes account for at most 0.98 mW of the 1.043 mW to go.
     - moderate
     - The goal is 1.010 uJ (45.80 mW), with the clock network reported beside releases 4.0 and 3.0.
     - sign-off's goals check
     - met: 1.003 uJ, 45.465 mW (run 27)
   * - V7
     - The rule for judging each change could not be measured before routing: placement runs with
       ideal clocks and no flow stage gives a +20% or power figure.
     - moderate
     - Judge each change on a routed trial, by the binding path at +20% on sign-off's parasitics and
       by sign-off's slack and power checks.
     - the trials of run 26
     - done. A further finding: the test-mode stage's gate at the nominal 1.0 and 1.2 times stood for
       sign-off's 1.07 times, since sign-off extracts the slow corner at 1.12 times, and a select path
       read -0.031 ns at the gate against -0.306 ns at sign-off's +20%; the gate now times at 1.12 and
       1.344 times, and the routed repair repairs setup at 1.344 times (runs 26 and 27)
   * - V8
     - The tree trial that halved the shift hold margin was misquoted as aimed at the 0.35 ns limit;
       it aimed at 185 ps.
     - minor
     - Quote it as built.
     - the plan
     - fixed in the plan; the leaf aim stays 92.5 ps (run 27)
   * - V9
     - The grid fix's baseline gave one drop figure for both rails.
     - minor
     - Give VDD in ``histogram_a``'s channel and VSS in ``histogram_b``'s.
     - ``scripts/channel_drop.py`` on runs 25 and 27
     - fixed: both rails at each channel, before and after (run 26)
   * - V10
     - One delay cell adds 0.24 to 0.37 ns at the fast corner, so a bound of 0.3 ns over the margin
       could not be met with whole cells.
     - minor
     - The bound is 0.4 ns over the repair's margin.
     - ``make report_domain``
     - applied (run 26)

