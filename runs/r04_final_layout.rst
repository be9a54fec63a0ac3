Run 04: fixes after the first sign-off, and the layout handed to sign-off
=========================================================================

Each failure of run 03 was traced to its cause and fixed in the flow or the
constraints, and the chip was rebuilt from synthesis. Four intermediate
builds decided the fixes.

Shift hold. The shift constraints time the scan inputs against the clock at
the pin, while the first flops of the chains see that clock about 3 ns later
at the slow corner. A stage between the tree and routing now repairs hold
with the shift and then the capture constraints (shift, slow corner: -1.352 ns
before, +0.158 ns after). In the first build with it, the setup repair after
global routing shrank the new delay cells back to buffers, because func mode
timed the scan-in pins into the first scan data pins as adc_clk crossings
against one core period; capture hold then missed by 1.83 ns. A false path
on those pins cured it but made sign-off read the pins as asynchronous and
find crossings with no bound, so each chain now starts at the ADC capture
register of its own scan-in pin instead, and that path stays within adc_clk.

Macro pin slew. The nine to ten slew misses on macro BIST and mask pins came
from one tie net of synthesis, buffered by repair across every macro.
``repair_tie_fanout`` after the first placement gave each pin its own tie
cell, but the router's post-route repair then crashed (LPN-0009, an index out
of bounds in the layout tool). Run before the first placement, the split
routed cleanly and the misses are gone.

Ports above Metal5. The signal ports sat on the bond pads' TopMetal2; they
now lie on the pads' Metal5.

Routing. With the chain heads moved, global routing again overflowed by one
track on 108 edges of the strip between the west pads and channel C's ring
buffers. The ring-buffer column now stands 20 um off the core edge, inside
its halo, which gives those nets a corridor of their own; no edge overflows.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow / fast (ns)
     - Hold slow / fast (ns)
     - Other
   * - Placement (ideal clocks)
     - see run 02
     -
     - 44,524 cells, 789,776 um2, 55.4% over the L
   * - Clock tree, after repair
     - +0.523 / +4.454
     - +0.158 / +0.100
     -
   * - Test-mode hold stage
     - shift +9.254 / +15.004
     - shift +0.158 / +0.055
     - capture the same
   * - Global route, after repair
     - +0.711 / +3.369
     - +0.147 / +0.100
     - overflow 0
   * - Detailed route
     -
     -
     - 121 s, 0 router markers, 0 antenna nets
   * - Final (flow's own extraction)
     - +0.549 / +3.338
     - +0.272 / +0.084
     - 48,248 cells, 844,376 um2

The intermediate builds: tie split after the first placement (router crash),
tie split before it (clean, setup +0.678 ns), chain heads at the ADC capture
registers (108 edges over capacity), and the 20 um corridor (this layout).
