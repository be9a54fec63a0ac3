Run 07: Activ, GatPoly and metal fill for the density rules
===========================================================

Run 05 left only the kit's density rules open: global Activ 29.6% against
35%, GatPoly 10.3% against 15%, and 800 um windows short of 25% on Activ (9)
and Metal2 to Metal5 (6, 7, 3, 12). The GDS stage filled metal only, on the
kit's fixed grid, whose squares do not fit between the routes over the core.

The GDS stage now adds, inside the seal ring and clear of every cell, macro,
pad and bond pad outline by 1.5 um, 3.4 um Activ fill squares on a 5 um grid,
each crossed by a GatPoly fill bar, and 1 um metal squares on Metal2 to
Metal5 in two passes of their own grid origin, 0.42 um from any metal. On the
run 04 layout it added 0.928 mm2 of Activ, 0.549 mm2 of GatPoly and 0.30,
0.49, 0.52 and 0.87 mm2 of metal on Metal2 to Metal5, and the stage took
6 min 42 s.

.. list-table::
   :header-rows: 1

   * - Rule
     - Run 05
     - Run 07
   * - AFil.g, global Activ (min 35%)
     - 29.6%
     - 40.5% (kit deck)
   * - GFil.g, global GatPoly (min 15%)
     - 10.3%
     - 16.7% (kit deck)
   * - AFil.g2, Activ windows
     - 9 short
     - none short
   * - M2Fil.h to M5Fil.h, metal windows
     - 6, 7, 3, 12 short
     - none short

Sign-off's DRC and LVS (``--only drc,lvs``) on the new GDS with the same
database: every DRC item and all 28 LVS items pass; the density rows of ``signoff/pending`` were then stale and are removed. The main rules show only the 876 markers where a
bond pad meets its I/O cell, which sign-off notes and does not count. The
figures of runs 04 to 06 are unchanged, since fill touches neither the
netlist nor the routing that timing, power and IR drop are extracted from.
