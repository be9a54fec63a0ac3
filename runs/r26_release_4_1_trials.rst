Run 26: release 4.1 trials, recovery at 125 MHz
===============================================

Release 4.1 lays release 4.0 out again with its RTL, limits, die, outline, pad ring, pinout and macro
placement. This run holds the measurements and trials that led to its flow; run 27 is its sign-off.
The baseline is release 4.0 as built from main at the start (commits after 6e653fb change no flow
file; its GDS was e86b4942..., run 25's) and run 25's sign-off folder of release 4.0. Each trial was
routed and judged on sign-off's parasitics: ``signoff run ... --only slack,power,clocks,electrical,ir``
with a folder of its own, and ``scripts/timing_classes.py --cap-scale 1.2`` on that run's parasitics.
Trials ran at 7 or 8 threads in work trees of their own; the release build ran at 8.

Report-domain hold padding
--------------------------

Measured first, on release 4.0's final DEF with run 25's sign-off parasitics, and again on release 4.1
(``make report_domain``; ``scripts/report_clock_latency.tcl``, ``scripts/report_domain_hold.tcl``).
The capture clock's arrival at ``event_report.read_pointer[0]``'s clock pin at the fast corner, and
that register's hold slack from the worst path:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Session
     - Release 4.0 (ns)
     - Release 4.1 (ns)
   * - layout tool, slow and fast corners loaded (as the flow's repairs time)
     - 2.045, hold +0.243
     - 1.919, hold +0.331
   * - layout tool, fast corner alone
     - 2.045, hold +0.243
     - 1.919, hold +0.331
   * - OpenROAD, fast corner alone (as sign-off times)
     - 2.045, hold +0.243
     - 1.918, hold +0.362

The layout tool gives the divided clock the fast corner's own latency with both corners loaded, on
sign-off's parasitics and also on the flow's placement estimate (``5_cts.odb``: 2.189 ns in both
sessions) and extraction (``5_route.odb``: 1.392 ns in both). The plan's cause, a slow latency up to
the divider at the fast corner, does not arise in this flow. What the run 25 count showed is that the
``dp_rst`` paths share their delay cells with paths that need them: the worst hold path into
``shift[8]`` comes from ``storage[1][8]`` (core_clk into the divided clock, +0.282 ns with its 4 delay
cells, about -0.66 ns without them at some 0.24 ns a cell), and the ``dp_rst`` path into the same pin passes those 4 cells and 3 more
that ``read_pointer[0]`` needs, so it reads +1.569 ns.

Judged by each endpoint's worst path, at the fast corner on sign-off's parasitics, against the routed
repair's margin (release 4.0: 0.05 ns; release 4.1: 0.1 ns) and the bound of 0.4 ns above it:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Endpoints captured by ``report_div_clk``
     - Release 4.0
     - Release 4.1
   * - endpoints; with a delay cell on the worst path
     - 214; 195
     - 214; 197
   * - data and scan inputs over margin + 0.4 ns
     - 0 (worst +0.405 ns)
     - 0 (worst +0.411 ns)
   * - reset pins (removal) over margin + 0.4 ns
     - 37 (+0.62 to +0.74 ns)
     - 6 (+0.58 to +0.62 ns)
   * - delay cells on the worst paths
     - 476
     - 491
   * - ``dp_rst`` paths over 1 ns of hold; delay cells on them
     - 63 of 72; 249
     - 18 of 72; 275

The reset pins' excess comes from one delay cell at the root of the core reset tree, after the
bypass mux, which every reset pin shares; the worst removal check below it keeps +0.220 ns at the fast
corner (release 4.1), so the cell is needed by the tree and not by these pins. No report-domain repair
of its own was added. The routed repair now pads only the endpoints under its margin (below), as the
plan asks.

Grid beside the histogram channels
----------------------------------

The grid generator warned of rails without a via over two strap pitches beside each charge macro
(3 rails, 827 um) and beside ``front_end_c``'s upper ring macro (2 rails). Trials of the grid stage on
release 4.0's floorplan: the charge macros' grid halo at 0 on the pin side, every macro grid's halo at
0, the instances' halos at 0 during the grid, ``-grid_over_pg_pins`` in place of
``-grid_over_boundary``, the macro stripes' offset at 15 um, and the macro grids defined ahead of the
core grid all left the same four warnings. Without the macro grids no rail was left; without their
Metal5 to TopMetal1 connection the count macros warned too. Nothing of the grid lies where the stacks
go. ``flow/pdn_rails.tcl`` therefore copies a stack of the core straps (Metal1 to TopMetal1, 4 um, with
its Metal5 patch) to every crossing of a rail with a strap of its net that has none, after a check of
the room around it, and the stage fails on any crossing left without one. On release 4.0's grid
(``rail_stacks_repair 0``) the check failed: "96 crossings of a rail with a strap of its net have no via
stack". Its first version copied a stack of the 10 um core ring, which left 192 Min Width markers on
TopMetal1 for the router's finishing step; the stack is now chosen by the strap's width.

Worst static drop in the box over each charge macro's width and 25 um beyond its pin edge
(``scripts/channel_drop.py`` on sign-off's drop results at the workload; the figures at 1.25 times are
1.25 times these):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Place
     - VDD 4.0 (%)
     - VDD 4.1 (%)
     - VSS 4.0 (%)
     - VSS 4.1 (%)
   * - ``histogram_a`` channel
     - 0.381
     - 0.181
     - 0.158
     - 0.118
   * - ``histogram_b`` channel
     - 0.293
     - 0.221
     - 0.258
     - 0.143
   * - ``histogram_c`` channel
     - 0.325
     - 0.178
     - 0.201
     - 0.108
   * - whole die
     - 0.381 (``histogram_a``)
     - 0.371 (north of the core)
     - 0.258 (``histogram_b``)
     - 0.224 (north of the core)

Extraction against sign-off
---------------------------

The first tree trial (A) passed the test-mode stage's setup gate at nominal capacitance and 1.2 times
(+0.126, -0.031 ns) but read -0.306 ns on sign-off's parasitics at +20%, on ``histogram_c``'s select
register into ``d_charge``. Two causes were measured on the same nets: the flow's extraction took the
platform's 2 ohms for each via, so routed nets' resistance was 2 to 5 times below sign-off's (a leaf
clock net 69 against 359 ohms; with the technology LEF's 20 ohms it read 357); and sign-off extracts
the slow corner at 1.12 times the nominal capacitance, so its +20% is 1.344 times the flow's. That
select path loses 0.5 ns for 20% more load. From global routing on, the flow now takes the LEF's cut
resistances, and the gate times at 1.12 and 1.344 times the capacitance. Trial E, release 4.0's tree
with these cut resistances, failed that gate (-0.117 ns, ``histogram_b``'s select path).

Clock tree and repairs
----------------------

Each trial's tree from release 4.0's placement unless said. Gate: the test-mode stage's setup at 1.12
and 1.344 times the capacitance (the old gate's 1.0 and 1.2 where marked). Power from sign-off's power
check at the workload, typical corner.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - Trial
     - Change
     - Result
   * - A
     - ``-buf_list`` 4x and 8x with a 16x root
     - clock network 10.425 mW, core 45.327 mW; old gate -0.031 ns at 1.2; sign-off +20%: -0.306 ns
       (``histogram_c`` select), -0.128 ns (``pulse_queue``); routed setup margin 0.2 ns changed
       nothing (the repair stopped at the SRAM reads), nor did its area price; with 2x, 4x and 8x
       the repair panicked at that margin
   * - D
     - A's tree, cut resistances from global routing on
     - gate +0.210 / +0.034 ns; clock 10.085 mW, core 44.976 mW (0.992 uJ); setup +0.263 ns, hold
       +0.104 ns; +20%: every path +0.086 ns; area 935,648 um2, over the goal (748 hold buffers in the
       routed repair)
   * - F
     - D, routed hold at 0.1 ns with the endpoints under it only
     - 292 routed hold buffers; area 933,563 um2; core 44.956 mW; +20%: +0.075 ns; hold +0.104 ns
   * - G
     - F, the same limit in the tree, global-route and test-mode repairs
     - gate -0.033 ns (``correlator`` feed select); 279 test-mode hold buffers after routing: dropped
   * - main 1
     - cut resistances in every stage
     - the tree builder saw 3.29 to 3.38 ns of insertion (2.81 to 2.88 ns with the platform's) and
       built a deeper tree; gate -0.024 ns (``adc_b`` inputs)
   * - main 2
     - A's tree on the corrected grid's placement
     - macros clocked 0.13 to 0.18 ns after their capture registers; gate -0.043 ns
       (``histogram_c`` charge read)
   * - H
     - tree by stage: 16x trunk, 8x or 16x branches, 4x or 8x leaves
     - macro leads -0.034 to +0.001 ns; gate +0.198 / -0.119 ns (``correlator`` feed select,
       ``histogram_b`` select)
   * - I
     - H with 16x branches alone
     - global routing over capacity on 1 edge: stopped
   * - J
     - H, routed repair with the fill share 0.0344 in one call
     - gate +0.198 / +0.122 ns; 1,226 routed hold buffers; area 937,228 um2
   * - L
     - H, routed repair in two calls: hold under the margin, then setup with the fill share
     - gate +0.200 / +0.122 ns; 407 routed hold buffers; area 931,693 um2; built again at 8 threads
       on main, the same figures: release 4.1 (run 27)

Release 4.1's tree, against release 4.0's: 1,636 buffers (128 16x, 549 8x, 959 4x) against 1,518
(155 16x, 1,219 8x, 104 4x, 40 smaller); 1,313 leaves against 1,099. A skew limit of 0.07 ns in place of
0.1 ns built the same tree.

Downsizing (optional)
---------------------

A stage after the test-mode repair gave each cell whose pins kept over 1.2 ns of setup at 1.344 times
the capacitance the next smaller drive of its family, with the hold of its pins and of the other pins
on its input nets held over 0.15 ns at the fast corner, and routed the changed nets again. On J it
resized 1,145 cells and saved 3,859 um2; on L, 1,083 cells and 3,756 um2, with setup at 1.344 times
from +0.122 to +0.117 ns but the fast corner's worst hold from +0.090 to +0.073 ns. The stage failed
on its own rule (no worst slack lower by over 10 ps), and it is not in the flow: L meets the area goal
without it.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 4.0 (run 25)
     - Release 4.1 (main at f0b720c, sign-off checks of this run)
   * - every path at +20% (sign-off's parasitics); SRAM reads
     - +0.087 ns (``front_end_c`` ring read)
     - +0.151 ns (``front_end_c`` ring read)
   * - setup, slow corner; hold, fast corner
     - +0.176 ns; +0.114 ns
     - +0.232 ns; +0.104 ns
   * - clock network; core power; energy per search
     - 11.62 mW; 46.389 mW; 1.023 uJ
     - 10.68 mW; 45.465 mW; 1.003 uJ
   * - cell area
     - 932,830 um2
     - 931,693 um2
