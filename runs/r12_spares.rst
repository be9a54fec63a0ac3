Run 12: spare cells, the clock transition limit and the SRAM read paths
=======================================================================

Release 1.1 adds spare-cell islands to the base layers, a clock transition
limit to the constraints, and times the SRAM read paths as built. Run 12 covers the
development builds of these changes on 8 threads, ahead of the release run
(run 13).

Spare islands
-------------

The new stage after the power grid placed 62 islands, 47 on the staggered grid
and 15 in the rows that the grid left farther than 145 um from an island. The
channel islands stand in the three channels between the ring-buffer pairs and
in the strips beside the macros (``runs/spares.png``). All 1,240 spare cells
reached the final DEF fixed and unchanged, and the project check on it gave::

    islands 62, spare cells 1240
    logic cell area 843253 um2, taken as every CORE cell other than spares, fill (sg13g2_fill_*) and decap (sg13g2_decap_*)
    spare area 19011 um2, 2.25% of the logic cell area (band 1 to 3%)
    largest distance from a row site to an island 145.9 um, at (1083.8, 1164.2) to spare_051 (limit 150 um)
    SPARES PASS

Sign-off's structure, equivalence, RTL and gate-level simulation checks passed
with the spares in the netlist and no entry for them. The scan shift passed on
the same eight chains of 919 and 920 flops, and the floorplan check found none
of the 124 spare flops in a chain.

``make base_fill_test`` filled the routed DEF, a copy with all routing of the
nets and special nets removed, and a copy with the cells in a 30 um box
removed. The first two gave the same Activ and GatPoly fill (80,307 shapes on
each layer, empty XOR), and the third differed by 12 shapes on each layer, so
the comparison sees a change in the base layers.

Clock leaf aim
--------------

The tree builder takes a clock-path transition limit as its aim at the
registers, capped at twice the libraries' pace. With the 0.35 ns limit its
leaves aimed at 185 ps, where release 1.0's had aimed at the libraries'
92.5 ps, and drove 7,378 register clock pins from 924 ``sg13g2_buf_2`` cells.

The first whole sign-off of that layout reported 69.1 mW, 7% over run 10, and
the clock-tree hook was then set to aim at 92.5 ps. That reading was wrong:
the sign-off had been started while make was still writing the layout's
database, so its timing and power checks read the database of run 09's first
attempt, whose figures they repeat (+0.715 and +0.073 ns, 17.1 mW of clock
power). A later sign-off of each tree on the final flow, with the trunk fix
below, gives:

.. list-table::
   :header-rows: 1

   * - Layout
     - Leaf aim (ps)
     - Clock power (mW)
     - Total power (mW)
     - Setup (ns)
     - Hold (ns)
     - Clock-pin slew, typical (ps)
     - Core clock arrival, slow (ns)
   * - run 10, release 1.0
     - 92.5
     - 12.50
     - 64.51
     - +0.632
     - +0.068
     - 76
     - 2.889
   * - spares, aim from the limit
     - 185.1
     - 9.41
     - 61.18
     - +0.606
     - +0.028
     - 110
     - 2.282
   * - spares, aim 92.5 ps (run 13)
     - 92.5
     - 14.23
     - 66.28
     - +0.731
     - +0.054
     - 56
     - 2.350

Power is at the workload at the typical corner, setup and hold are sign-off's
worst over all modes and corners (``--only power,slack,clocks`` for the second
row, the whole sign-off of run 13 for the third), and the clock-pin slew is
sign-off's figure, against its limit of 150 ps. The 185 ps aim saves 4.8 mW,
but halves the hold margin in ``shift`` at the fast corner, where the
project's capture check, which reads about 0.026 ns below sign-off, would be
left at about zero. The 92.5 ps aim stays. Its tree uses more
``sg13g2_buf_8`` leaf drivers than release 1.0's (874 against 517), which is
where its 1.7 mW of clock power over run 10 comes from.

Clock trunk
-----------

The whole sign-off of the second layout, ``make signoff SIGNOFF_ARGS=--record``,
gave SIGNOFF PASS, and ten of the eleven own checks passed. The trunk check
failed on one segment::

    error: clknet_0_u_core_u_position_unit_u_gate_clk: Metal4 segment at (2566.56, 1011.36) is 0.2 um wide, under twice the minimum 0.2 um (tapered)
    CLOCK TRUNK FAIL: 1 faults on 3 trunk nets

The router had left a 1.05 um taper at single width where the trunk leaves the
output pin of its first buffer, over the check's 1 um allowance for pin access.
Rerouting the net alone gave the same wire. With the trunk nets kept to Metal5
where they can, the router left the pin through Metal2 with tapers of 0.84 um
and less, and the check passed on all three nets. The routing stage now sources
a hook that sets this ahead of global routing, and the third layout carries it.
Its flow figures against the second layout's: setup +0.368 against +0.383 ns
and hold +0.299 and +0.087 against +0.257 and +0.070 ns (slow and fast corner,
flow extraction), with no router marker.

SRAM read paths
---------------

On the second layout, with sign-off's slow-corner parasitics and every
capacitance raised by 20% in a second session, the worst read path keeps
+0.627 ns (channel B's first ring macro). Nine of the 13 macros are clocked
after their first capture register, by up to 0.109 ns, which the plan now
allows. The release run gives the figures of the final layout.

Not run here
------------

The release bars and the hand-off views, which run 13 covers on the third
layout. The records that ``--record`` wrote were not committed, since the
third layout changed the routing after them.
