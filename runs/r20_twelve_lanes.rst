Run 20: the first synthesis and placement at 12 lanes
=====================================================

``LANES`` went from 8 to 12 in ``rtl/pdl_pkg.sv`` (commit 462ce5b), and the correlator registers its
coefficient byte and its group clear once per block of four lanes, so that one copy drives four
multipliers and 88 sum bits instead of all twelve lanes and 264. The die, core outline, pad ring, macro
placement and power grid are those of release 2.0. The flow ran from synthesis on 8 threads.

Cases and bench
---------------

Before ``LANES`` changed, ``model/make_cases.py --lanes 8`` wrote the twelve case files again, and all
twelve were equal byte for byte to release 2.0's (the generator of commit 732569e, 3 minutes). At 12
lanes the generator then wrote new cases with the model unchanged: ``D_START`` 39 and ``D_KEEP`` 3,748.
Sign-off's bench (``--only lock,design,bench``) passed 17 of 17 items on the RTL::

    PASS  bench        17 of 17 items passed, 238 s
    figures: bench_search_cycles=2756.4 bench_lanes=12 bench_pairs_per_second=36034

That is 41,721 searches per second against 28,076 at 8 lanes (run 19), and an overhead of 25.7
cycles above 32,768 / 12. Matched pairs rose from 24,249 to 36,034 per second. Mutants gave 27 of 30 and 15 of 20, coverage 99.52% of lines and 96.56% of branches.
Mutant 90 (bit 9 of SEARCHES) survived, and the ``histogram`` case now carries SEARCHES past 512 (513
searches in its second segment), which catches it. With that case the generator at 8 lanes no longer
writes release 2.0's ``histogram.hex``; the other eleven files are still equal.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 2.0 (run 19's build)
     - 12 lanes, first
     - 12 lanes, step copies
   * - cells at synthesis (standard cells)
     - 38,047
     - 41,012
     - 40,992
   * - cell area at synthesis
     - 634,020 um2 (RTL freeze)
     - 677,897 um2
     - 677,522 um2
   * - registers at synthesis
     - 7,359
     - 7,642
     - 7,651
   * - placed cells, placed cell area
     - 46,133, 814,092 um2
     - 49,276, 858,893 um2
     - 49,177, 857,333 um2
   * - placed utilization over the L (floorplan check)
     - 55.97%
     - 56.98%
     - 56.94%
   * - worst setup slack at placement, before and after repair
     - -0.133 and +0.715 ns
     - -0.888 and +0.697 ns
     - +0.266 and +0.738 ns
   * - worst lane path at placement (own timing, slow corner)
     -
     - +0.868 ns
     - +0.813 ns

The placement stays inside the floorplan check's band of 47% to 57%, so the band is unchanged. The
last column is the RTL as released: the proof of the correlator against release 1.2's unit did not finish
with one registered clear per block (see below), and each block now keeps a registered copy of the step
count instead (``block_step``), from which it decodes its own clear. The worst lane path at placement
runs from a block's coefficient copy through the multiplier and adder into a lane sum, with a fanout of
six at the copy's buffer::

    lane +0.813  u_core.u_correlator.block_coefficient[17]$_DFFE_PP_ -> u_core.u_correlator.sums[9][20]$_DFFE_PP_/D
    lane +0.869  u_core.u_correlator.block_coefficient[17]$_DFFE_PP_ -> u_core.u_correlator.sums[10][21]$_DFFE_PP_/D

(``scripts/report_slack.py --placement --lanes 5``, the placed DEF timed with the placement estimate and
ideal clocks.) The flow places the logic without guides or fences, and the four new lanes went into the
correlator's block west of the notch, between the ring macros and the notch, without a guide.

Congestion in the corner
------------------------

``scripts/congestion_map.py`` routes the clocked DEF globally with the route stage's layers and
adjustments, and reads the congestion heat map over the core and over the middle 70% of the
correlator's named cells, outside macros and the notch (usage in percent of the adjusted capacity)::

    region of u_core.u_correlator.*: 1344 named cells, box 1305.4 1805.0 1703.3 2292.6 um
    area      gcells   mean    p99    max   >90%  >100%
    core      117890   66.0  100.0  100.0  42546      0
    region      3618   56.5   90.0  100.0     20      0
    overflow edges 0

The corner is less crowded than the core as a whole, no gcell is over its capacity, and the route stage's
own global route had no overflow either, so detailed routing went ahead unchanged. The first placement
gave 58.4% mean and 40 gcells over 90% in a larger box of the same corner. ``runs/correlator.png``
shows the corner with the correlator's named cells marked, beside the layout picture.

Proofs at 12 lanes
------------------

``make prove`` built release 1.2's units with the 12-lane package. Six units passed by register
correspondence as at 8 lanes, and the five planted changes were rejected. The correlator with one
registered clear per block did not finish: register correspondence stalled on the twelve multipliers
behind the per-block copies (600 s time-out with 2 and with 3 frames), because the copies have no
counterpart in release 1.2's unit. With the step count copied per block the design is the released one,
and the correlator is now proved by a miter with ABC's ``dprove`` (``--method miter --unbounded
dprove``), which pairs the copies with their originals itself: PROOF PASS in 71 s. A planted fault in
the step copies (one copy not cleared at a group boundary) was not rejected within 330 s (dprove
undecided); a bounded search reached only 12 cycles in 100 s, while the fault shows at about 46 cycles
after reset. No planted fault of the correlator is therefore shown rejected. The dprove path is seen to
fail on a small case whose outputs differ only after 45 loads (``tests/cases/prove_gates/late_difference``,
in the proof's own tests).

Not run here
------------

Sign-off's other checks, power and the layout figures of the 12-lane chip are in run 21 (the layouts)
and run 22 (the release).
