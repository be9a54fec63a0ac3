Run 30: the route stage's stop in the layout tool's buffer-site map
===================================================================

From a clean checkout of commit 13ae556, ``make signoff`` was reported to end with status 2 on two
other machines, in the route stage: the layout tool stopped with an internal error, an index out of
bounds in its buffer-site map, and make's rule for ``5_route.odb`` failed. The tool's message, the
addresses and the commands of the reproduction are in the tools' notes, section Known faults.

This run looked for the cause, mended the flow (commits b66f2af and d20fc34) and signed the mended
flow off from a clean checkout. The layout did not change. Everything here ran on the machine of runs
28 and 29 with the tool versions of ``tools/README.rst``.

On this machine
---------------

``make signoff THREADS=8`` on a clean clone of 13ae556 gave SIGNOFF PASS with its own checks passing,
and its route stage wrote ``5_route.def`` ec73a0a4.... The
route stage, started from that clone's ``5_test_hold`` database, gave that DEF again in every one of
these runs: four CPU sets (15, 8, 4 and 2 CPUs) at 8 threads, 3, 4 and 15 threads, a clone in another
folder with an empty HOME, another locale and time zone, one CPU shared with a busy loop (366 s against
about 100 s), four of the layout tool's own settings given through the environment (effort, sign-off
aim, power test and closing of reachable ends), and 24 repeats at 3 threads. The whole flow from
synthesis at 4 and at 8 threads gave the same synthesis, placement, test-mode hold and route DEFs.
What makes the other machines take another path was not found.

The cause
---------

The debugger on the layout tool (gdb, on its machine code; the tools' notes, section Known faults,
give the addresses) placed the failing bounds check in the loop that files fixed cells into the core's
rows when the design repair plans buffer sites over the whole core: 591 rows of 3.78 um give 592 bins,
over the core from (336.00, 332.64) to (2569.92, 2566.62) um. A cell's box is clipped to the core and
taken as inside when the clipped width times the clipped height is positive, so a cell wholly below
and beside the core passes with two negative extents, and the loop over its rows runs from bin 0 past
bin 591. The four cells of this chip in that position are the two lower corner cells and the ring
fillers beside them (``IO_CORNER_SOUTH_WEST_INST``, ``IO_CORNER_SOUTH_EAST_INST``,
``IO_FILL_IO_SOUTH_0_0``, ``IO_FILL_IO_SOUTH_8_0``); the twelve ring cells wholly above the core and
beside it give an empty range of rows.

The map is built only where two choices of the design repair meet, its mode and its plan of all nets
anew. Every call of the design repair in a whole flow of 13ae556 on this machine (one at placement,
one at the clock tree, five in the route stage, four in the test-mode route stage) ran in mode 2
without that plan, so no map was built. With design repair margins of 45% given to the routed repair,
one of its rounds ran in mode 0; with the plan of all nets anew (``-pre_placement``) given to the
routed repair's design repair, the plan was taken in mode 2; neither ran into the map.
``repair_design -pre_placement`` on the routed database, with mode 0 forced at the planner's entry,
stopped at the first map with the reported error (index 592 of 592). With the four corner cells out
of placement it stopped on the filler ``IO_FILL_IO_SOUTH_0_0``, and with the four cells below and
beside the core out of placement it built eight maps and finished.

The reproduction
----------------

``tools/site_map_fault.gdb`` forces both choices from the second design repair call of the route
stage on, the calls inside the routed repair, and counts the calls and the maps built. On the flow of
13ae556 the route stage stopped at the first map with the reported message, and make ended with status
2 on the rule for ``5_route.odb``, as on the two machines. On the mended flow the same forcing gave
seven design repair calls and 29 maps, and the stage ended with status 0.

The mend
--------

Both routed repairs (the functional and the test-mode hook) run inside ``without_lower_ring_cells``
(``flow/settings.tcl``): the fixed cells wholly below and beside the core are taken out of the
database, the repair runs, and each cell is made again with its name, cell, place, orientation and
status, its supply pins joined by the pad ring's global connection rules, whether the repair ended
well or not. A cell in that position with a signal pin stops the stage before any cell is taken out;
on the routed database with the IOVDD net marked as a signal that check stopped with
``IO_CORNER_SOUTH_WEST_INST lies below and beside the core and has a signal pin``, and passed with the
net restored.

No routed wire of 13ae556's route DEF enters the four cells' boxes, and with the mend the route,
test-mode route and final DEFs, the final netlist and the GDS are byte for byte those of 13ae556
(``5_route.def`` ec73a0a4..., ``5_route_test.def`` d9103ef4..., ``6_final.def`` a9403131...,
``6_final.v`` 9915b0b2..., ``6_final.gds`` 99a7731b..., release 4.3's hand-off GDS). Only the order of
the instances in the layout tool's database changes, so the name map of the flow's SPEF files numbers
the pad instances differently.

Sign-off of the mended flow
---------------------------

``make signoff SIGNOFF_ARGS=--record THREADS=8`` on a clean clone of d20fc34 (the mend and the tools'
notes) took 52 minutes and gave::

    SIGNOFF PASS pdl_chip: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
    11 passed, 0 failed                                                    (the project's own checks)

The lock check was not applicable in the clone, which had no lock beside it; ``signoff lock`` in the
working repository gave LOCK PASS. The record wrote ``runs/signoff.csv`` with the same 22 figures as
run 29, byte for byte. Both route stages logged ``4 ring cells below and beside the core held out of
the routed repair``, and the clone's ``5_route.def``, ``5_route_test.def``, ``6_final.def``,
``6_final.v`` and ``6_final.gds`` have the sums above.

``bash scripts/rebuild_release.sh d20fc34 FOLDER 8`` took 11 minutes (status 0). Against ``make
handoff`` on the clone of 13ae556, nine of the twelve sums of its ``MANIFEST`` are equal (GDS, LEF,
netlist, the three timing models and the three constraint files); the three SPEF views differ, and
with each name-map index replaced by its name (a short Python script, not committed) the two
versions of each corner are equal, with 109,293 names each.

``.ci/run`` on a clean clone of 2043aaa (this record without this line) with an empty HOME: 13
passed, 0 failed in 15 minutes 6 seconds.

Not run
-------

The flow on the two machines that stopped, so whether their layouts sign off with the mend is not
known here: their route stage took another path than this machine's, and a layout made there can
differ from release 4.3's. The mend also covers no hard placement blockage below and beside the core;
the chip has none (its one hard blockage is the notch, inside the core). The other release commits
carry the same routed repairs and pad ring and were not run again.
