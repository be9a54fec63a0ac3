Run 14: the metal-only ECO of release 1.2
==========================================

Release 1.2 adds IRQ_STATUS and IRQ_ENABLE bit 4 for accepted records and reads
ID as 0x50444C32, as a metal-only ECO on release 1.1's routed database
(specification, section Revision 1.2). Run 14 covers the development of the
ECO stages on 8 threads, ahead of the release run (run 15).

Release 1.1 rebuilt
-------------------

``make handoff`` from HEAD, with an empty build folder, rebuilt release 1.1 in
9 minutes. Its ``MANIFEST`` equals run 13's line for line, so the GDS, LEF,
netlist, Liberty, SPEF and constraints have the same SHA-256 sums, and its
final DEF is the same file. The ECO stages start from this database.

Finding the terms
-----------------

The new logic needs the address decodes of ID, IRQ_STATUS and IRQ_ENABLE, the
register path's answer to a bus request, the two write strobes and the record
acceptance outside the soft reset. A bit-parallel simulation of release 1.1's
netlist over 16,384 random states, with the bus address drawn mostly from the
low addresses, compared every net with each of these functions and their
complements. Each was found exactly:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Net
     - Function
   * - ``_04224_``
     - bus address is 0x005 (IRQ_STATUS), all 15 bits
   * - ``_04204_``
     - bus address is 0x006 (IRQ_ENABLE)
   * - ``_04194_``
     - bus address is not 0x000 (ID)
   * - ``_04142_``
     - no answer from the register path (``bus_ack`` and not the histogram's
       return)
   * - ``_10655_``, ``_10564_``
     - write to IRQ_STATUS, write to IRQ_ENABLE
   * - ``_10919_``
     - ``record_accepted`` and not ``dp_rst``, which is also RECORDS' count
       enable

The read register of the SPI bridge loads ``bus_rdata`` on every answer, so
the read data is patched at that register's input, qualified by the register
path's answer. Sign-off's equivalence check then compares every register,
these included, with the revised RTL synthesized afresh.

First layout
------------

The first edit script took its clock, reset and scan enable from
IRQ_STATUS[0] and an ``o21ai_1`` and ``inv_1`` for read bit 0. Its routed
layout was clean (no router marker, open, short or antenna fault), but sign-off
failed fanout on three pins at every corner::

    clkbuf_leaf_65_u_core_u_position_unit_u_gate_clk/X      8     10     -2 (VIOLATED)
    _34433_/Y                                 8      9        (VIOLATED)
    rebuffer12378/X                           8      9        (VIOLATED)

All three leaf nets of the IRQ registers already drive eight clock pins, the
Liberty fanout limit, and so does the tree everywhere near them. The new
registers moved to leaf 123 of the same tree, which drove six pins, among them
the drop flags that set IRQ_STATUS[0]. The reset moved to IRQ_ENABLE[0]'s net
(six loads) and the scan enable to IRQ_STATUS[3]'s (six). Read bit 0 became an
XOR of the old bit with the answer at address 0, which is exact because ID's
bit 0 is 1 in that answer, and it leaves ``_04142_`` at eight loads. The second
layout passed the electrical check with no fanout over its limit.

A first scratch routing held the other nets' wiring from the path iterator,
which skips the router's pin-access patches. The spliced layout then had one
Metal4 spacing marker between a rerouted net and a patch of ``net9937``. The
stage now takes the segments and patches from the shape iterator and the vias
from the path iterator, and the spliced layout has no marker.

Sign-off also counts the enclosure of a new Via1 cut as Metal1 wiring, so its
frozen check failed ``layer/Metal1`` with 40 new cuts while the Metal1 mask, by
the project's comparison of the two GDS files, is unchanged. Sign-off now holds
the four top layers and the comparison holds Metal1 as well.

Layout
------

The edit stage made 62 pin moves, 56 of them on 16 spare cells of islands 010,
019 and 024 and six on existing registers (the D pins of ``irq`` and of read
data bits 0, 1 and 4, and two scan inputs), and created 16 nets. 44 nets changed their pins:
the 16 new ones, the 16 tie nets and functional nets that lost a pin, and those
that gained one. The scratch session held 48,758 nets with 805,577 shapes as
special wiring, routed the 44 in 4 seconds with no overflow and no router
marker, and the splice copied them into the edited DEF. The final stage of the
ECO found no wiring fault, no router marker and no antenna violation, and its
own timing equals release 1.1's (setup +0.368 ns at the slow and hold +0.087 ns
at the fast corner, with the flow's extraction), since the worst paths lie
elsewhere. The new register and read paths have at least +1.05 ns of setup and
+0.37 ns of hold in that timing. The stages took 8 minutes, 6 of them the GDS.

The Activ and GatPoly fill came out as release 1.1's (928,349 um2 and 549,300
um2). The layer comparison of the two GDS files, on 4 threads in 5 minutes::

    changed layers: 12 of 57, masks: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4
    LAYERS PASS: no base layer and no held layer differs

The changed shapes are the new wiring and the metal fill drawn afresh around it
(Metal2 to Metal5 filler). Metal1, the contacts and every base layer are
unchanged, and so are TopMetal1, TopMetal2 and their vias.

Sign-off
--------

The whole sign-off of the second layout (``signoff/pdl_chip_eco.toml``, 8
threads, 29 minutes) passed 29 checks and failed two: ``frozen``, on
``layer/Metal1`` as above, and ``record``, since ``runs/signoff.csv`` had no
row for the ECO yet. Its figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (run 13)
     - Release 1.2 (run 14)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 44
   * - setup, func, slow
     - +0.731 ns
     - +0.731 ns
   * - hold, shift, fast
     - +0.054 ns
     - +0.054 ns
   * - power at the workload, typical
     - 66.28 mW
     - 66.17 mW
   * - static drop at the workload, VDD and VSS
     - 0.49% and 0.29%
     - 0.49% and 0.29%
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 27 of 30, 16 of 20
   * - coverage, lines and branches
     - 99.33%, 97.39%
     - 99.33%, 97.39%
   * - DRC and LVS
     - clean
     - clean

The power differs because the workload run now services every record's
interrupt over SPI. The mutant draw follows each expression's text, and the
patched register file moved it. Six survivors are release 1.1's six under new
numbers (7, 8, 19, 95, 101, 109). The seventh, 108, ignores ``dp_rst`` where
the front end passes a sample on (``front_end.sv``, line 112). Release 1.1's
run set the same mutant aside by proof, and here that proof ran out of time.
``tb/README.rst`` now argues it: the one sample that the FIFO can still deliver
in the first cycle of a soft reset only shifts the ring writer's four-sample
register, which has no reset, and the next four samples replace it before it is
written. No mutant of the changed lines survived; the one drawn there (91, the
IRQ_ENABLE write condition stuck at 1) is caught by ``spi_reset``.

The own checks on the ECO's layout (``make eco_checks``) passed 12 of 12:

- scan shift through eight chains of 919 and 920 flops (7,359 flops), and the
  four-state reset on the revised RTL and on the ECO's netlist;
- utilization over the L 57.08%;
- spares: 16 used, listed island by island, 914 cells left in 62 islands,
  18,754 um2 unused, 2.22% of the logic area, every row position within
  145.9 um of an island with a cell left;
- clock: insertion 2.602 ns and skew 0.469 ns at the slow corner, as in
  release 1.1; the new registers at 2.553 ns late and 2.237 ns early, 56 to
  65 ps after the IRQ registers (2.488 to 2.497 ns);
- trunk: three nets at double width and spacing;
- SRAM read paths: worst +0.613 ns at 1.2 times the capacitance;
- capture hold: +0.028 ns at the fast corner, as in release 1.1;
- current density: 38.6% of the LEF limit at worst (Metal1);
- TopMetal2 spacing clean;
- layers: as above.
