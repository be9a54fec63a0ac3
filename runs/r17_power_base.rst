Run 17: power of the folded base before gating
==============================================

Release 1.2's RTL, bench and model were folded into the sources (commit d1e8b1f) and the chip was built
from synthesis to the routed database on 8 threads (``make finish``). Sign-off's power and drop checks then
ran on it with the project's configuration, at ``typ_1p20V_25C`` on the locked bench's workload run::

    signoff run signoff/pdl_chip.toml --only power,ir --out build/so_base -j 4
    python3 scripts/power_groups.py build/so_base --netlist build/pdl_chip/6_final.v --groups 60

Both checks passed. The flow's own timing gave +0.747 ns of setup at the slow corner and +0.079 ns of
hold at the fast corner, on 49,237 cells (860,334 um2). The folded base was not signed off as a whole;
it is the starting point of the gating, and release 1.2 (run 15) is the baseline of the power target.

Power by group
--------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Sign-off figure (mW, typical corner, workload)
     - Release 1.2 (run 15)
     - Folded base (run 17)
   * - total
     - 66.174
     - 63.701
   * - pads
     - 9.389
     - 9.391
   * - core (total less pads)
     - 56.785
     - 54.310
   * - clock network
     - 14.228
     - 11.941
   * - sequential
     - 29.932
     - 29.834
   * - combinational
     - 4.883
     - 4.793
   * - macros
     - 7.742
     - 7.742
   * - leakage
     - 0.015
     - 0.015

The target is a core power of 48.267 mW or less, 15% below run 15's 56.785 mW. The folded base is
2.5 mW below release 1.2 already, all of it in the clock network: synthesis of the changed register file
and a fresh placement gave a tree with fewer large buffers (532 ``buf_8`` against 894), while the registers
and the workload are the same. That part depends on one layout and is not counted on.

Registers draw 29.8 mW, 55% of the core. A register clocked in every cycle draws 3.7 to 5.0 uW at the
typical corner whether or not it changes, and a gated one about 0.05 uW plus what its data input draws.

Power by unit
-------------

Cells other than registers, gates and macros keep only flat names after synthesis, so the unit figures
are those of the registers (and the unit's clock gates and macros). 2,358 of the 7,359 registers (32.0%)
sat behind a clock gate.

.. list-table::
   :header-rows: 1
   :widths: 26 16 16 14 16

   * - Unit
     - Registers (mW)
     - Macros (mW)
     - Gated
     - Change rate under 5%
   * - pulse_queue
     - 4.928
     - 0.038
     - 0 of 1,041
     - 942 flops, 4.44 mW
   * - correlator
     - 4.482
     -
     - 844 of 982
     - 85 flops, 0.36 mW
   * - front_end_a, _b, _c
     - 3.78, 3.73, 3.73
     - 2.58, 2.55, 2.58
     - 169 of 765 each
     - 140 flops each, 0.6 mW
   * - register_file
     - 3.393
     -
     - 0 of 699
     - 679 flops, 3.30 mW
   * - peak_finder
     - 1.957
     -
     - 0 of 451
     - 280 flops, 1.20 mW
   * - position_unit
     - 1.336
     -
     - 57 of 345
     - 288 flops, 1.34 mW
   * - event_report
     - 1.100
     -
     - 71 of 330
     - 259 flops, 1.10 mW
   * - spi_bridge
     - 0.344
     -
     - 0 of 104
     - 69 flops, 0.31 mW
   * - histogram_a, _b, _c
     - 0.33, 0.32, 0.32
     - 0.002 each
     - 293 of 355 each
     - 62 flops each, 0.3 mW

The change rate of a register group is the highest toggle rate of any of its outputs per clock cycle in
the workload run, a lower bound of the share of cycles in which the group loads. The last column counts
the ungated ``core_clk`` registers of groups below 5%.

Register groups
---------------

The largest groups by power (clock duty 1.000 means the clock runs in every cycle):

.. list-table::
   :header-rows: 1
   :widths: 18 30 10 12 12 14

   * - Unit
     - Group
     - Flops
     - Power (mW)
     - Clock duty
     - Change rate
   * - register_file
     - outcome_count
     - 480
     - 2.339
     - 1.000
     - 0.0001
   * - front_end_a to _c
     - u_template.history
     - 176 each
     - 1.29 to 1.30
     - 1.000
     - 0.437
   * - pulse_queue
     - ahead
     - 256
     - 1.257
     - 1.000
     - 0.0003
   * - correlator
     - window
     - 230
     - 1.234
     - 0.794
     - 0.410
   * - pulse_queue
     - t0
     - 256
     - 1.216
     - 1.000
     - 0.0002
   * - event_report
     - storage
     - 256
     - 1.087
     - 1.000
     - 0.0000
   * - correlator
     - hold
     - 310
     - 1.053
     - 0.794
     - 0.028
   * - correlator
     - sums, coefficients
     - 176, 128
     - 0.858, 0.733
     - 0.794
     - 0.361, 0.500
   * - peak_finder
     - bank
     - 154
     - 0.680
     - 1.000
     - 0.174
   * - pulse_queue
     - deq_template
     - 128
     - 0.589
     - 1.000
     - 0.0001
   * - front_end_a to _c
     - u_ring.slots
     - 48 each
     - 0.34 to 0.38
     - 1.000
     - 0.437
   * - front_end_a to _c
     - ring read registers
     - 80 each
     - 0.32 to 0.34
     - 1.000
     - 0.009
   * - position_unit
     - reciprocal, t_avg
     - 57, 48
     - 0.282, 0.237
     - 1.000
     - 0.0000
   * - register_file
     - searches, records, done_stamp, threshold
     - 32, 32, 32, 30
     - 0.15 each
     - 1.000
     - 0.0002
   * - spi_bridge
     - read_data
     - 32
     - 0.145
     - 1.000
     - 0.0021

What this decided
-----------------

The groups that hold in most cycles are the register file's settings, counters and tallies, the pulse
queue's slots, descriptors and dequeue state, the event report's record FIFO, the position unit's
averages and match state, the peak finder's bank, scan, context and result, the bridge's request and
answer registers, and the correlator's hold registers (3% change rate, clocked with the lanes in 79% of
cycles). Together they hold about 2,750 registers and 12 to 13 mW of register and leaf clock power. The
front-end stages, the template history, the ring writers' staging and the sample counters change in 44%
to 87% of cycles and stay ungated. The SRAM wrappers' read registers (about 400 flops, 1.7 mW) change in
under 1% of cycles but load from macros that the unit proofs treat as black boxes, so they are left out.
The gates and the saving expected from each are listed in the specification, section Clock gating.
