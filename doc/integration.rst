================================
PENNYROYAL-PDL integration notes
================================

``pdl_chip`` is a complete die with a 70-pad ring, seal ring and fill, about
2,900 um square. Its core is an L whose northeast notch is kept empty for the
next revision's analog front end, and the pinout is arranged so that it carries
over to that part unchanged. The pin functions and timing are specified in the
PENNYROYAL-PDL interface specification.


Pad ring
========

Every pad cell is 80 um wide and 180 um deep, with its bond pad outside it and
a corner cell in each corner. Fillers fill the ring between pads, and a supply
pad always has a filler on each side. The ring positions beside the notch, on
the north side east of it and on the east side above it, hold only fillers.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 14 44

   * - Side
     - Signal
     - Core supply
     - I/O supply
     - Total
   * - west
     - 11
     - 4
     - 2
     - 17
   * - north
     - 10
     - 0
     - 2
     - 12, all west of the notch
   * - south
     - 20
     - 4
     - 2
     - 26
   * - east
     - 9
     - 4
     - 2
     - 15, all below the notch
   * - total
     - 50
     - 12
     - 8
     - 70

The pads are listed below in ring order, from the south end of the west and
east sides and from the west end of the north and south sides. Each group is
centred on the logic it serves, and the exact positions are set by the
floorplan script and delivered in the LEF and GDS.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Side
     - Pads in order
   * - west
     - VDD, VSS, IOVSS, IOVDD, ``adc_a[0]`` to ``adc_a[4]``, ``adc_clk``,
       ``adc_a[5]`` to ``adc_a[9]``, VSS, VDD
   * - north
     - IOVDD, IOVSS, ``adc_b[0]`` to ``adc_b[9]``
   * - south
     - ``adc_c[0]`` to ``adc_c[9]``, VDD, VSS, ``report_clk``,
       ``report_valid``, ``report_data[0]`` to ``report_data[7]``, IOVDD,
       IOVSS, VSS, VDD
   * - east
     - VDD, VSS, ``rst_n``, ``test_mode``, ``scan_en``, ``core_clk``,
       ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``, ``spi_miso``, ``irq``, IOVSS,
       IOVDD, VSS, VDD

Supplies
========

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 40

   * - Supply
     - Pad cell
     - Pads
     - Use
   * - VDD
     - ``sg13g2_IOPadVdd``
     - 6
     - core, 1.2 V nominal, two each on west, south and east
   * - VSS
     - ``sg13g2_IOPadVss``
     - 6
     - core ground, two each on west, south and east
   * - IOVDD
     - ``sg13g2_IOPadIOVdd``
     - 4
     - pad ring, 3.3 V nominal, one on each side
   * - IOVSS
     - ``sg13g2_IOPadIOVss``
     - 4
     - pad ring ground, one on each side

The core is signed off from 1.08 V to 1.32 V and the pad ring from 3.0 V to
3.6 V. The north arm has no core supply
pads and is fed through the grid from the west side, so the board must connect
every VDD and VSS pad.


Loads and drive
===============

Every output is timed into 10 pF on the board, and every input is modelled as
driven by a strong buffer (``sg13g2_buf_8``). Inputs use ``sg13g2_IOPadIn``.
``spi_miso`` and ``irq`` use ``sg13g2_IOPadOut16mA``, and ``report_clk``,
``report_data`` and ``report_valid`` use ``sg13g2_IOPadOut30mA``, so that the
forwarded clock and its data see the same pad delay. The
4 mA pad is not used, because its slow-corner transition at 10 pF (14 ns) is
longer than half the ``report_clk`` period.


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 18 32 50

   * - Clock
     - Source on the board
     - Requirement
   * - ``core_clk``
     - oscillator
     - 115 MHz, 25 MHz in scan shift
   * - ``adc_clk``
     - forwarded by the ADCs
     - 100 MHz, one clock for all three channels, with every ADC bus inside
       the input window at the chip pins
   * - ``spi_sclk``
     - SPI host
     - 25 MHz or less, only inside frames, low between them
   * - ``report_clk``
     - output of the chip
     - ``core_clk`` / 2, forwarded with the report data

``adc_clk`` and ``spi_sclk`` are asynchronous to ``core_clk``. The board routes
``adc_b`` to the north side and ``adc_c`` to the south side, so their traces
must be matched to ``adc_clk`` at the pins, not at the ADCs.


Reset and start-up
==================

The host brings the chip up as follows:

1. Keep ``spi_cs_n`` high, ``spi_sclk`` low and ``test_mode`` and ``scan_en``
   low.
2. Start ``core_clk`` and ``adc_clk`` and hold ``rst_n`` low for at least
   100 ns.
3. Release ``rst_n``. The first SPI frame may start at once.
4. Clear the histograms (CTRL.HIST_CLEAR = 0b111) and wait until the clear bits
   in STATUS read 0 or the clear-done interrupt is raised.
5. Set THRESHOLD, DEAD_TIME, MIN_LAG, MATCH_RATIO, ROUND_TRIP or CAL_MODE, and
   IRQ_ENABLE, then set CH_ENABLE.

``spi_cs_n`` must stay high while ``rst_n`` is low and for at least 40 ns
between frames. A soft reset (CTRL.SOFT_RESET) lasts 16 core cycles, clears the
datapath and the counters, and keeps every setting. Pulses in the first 64
samples after either reset are not detected while the baseline settles.


Scan
====

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Pin
     - Use in test
   * - ``test_mode``
     - 1 for the whole test, puts every clock domain on ``core_clk`` and the
       resets on ``rst_n``
   * - ``scan_en``
     - 1 in shift, 0 in capture
   * - ``core_clk``
     - scan clock, 25 MHz
   * - ``rst_n``
     - 1 in shift
   * - ``spi_cs_n``
     - 0 in shift, because it resets the SPI frame flops while high
   * - ``adc_a[3:0]``
     - scan inputs of chains 0 to 3
   * - ``adc_c[3:0]``
     - scan inputs of chains 4 to 7
   * - ``report_data[7:0]``
     - scan output of chain ``k`` on bit ``k``

The eight chains have equal length. Scan pins are timed at 0 to 20 ns against
``core_clk`` at the pins. The SRAMs are not in the chains and their BIST ports
are tied off.


Hand-off views
==============

``make handoff`` builds the views from the routed database.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - View
     - Content
   * - GDS
     - the full die merged with the kit's seal ring and metal fill
   * - LEF
     - abstract of ``pdl_chip`` with its pads and blockages
   * - Liberty
     - timing model of ``pdl_chip`` at the slow, typical and fast corners
   * - netlist
     - gate-level Verilog with scan chains, pads and macros
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``

The IR drop and current-density results at the peak workload, with the margin
per supply layer, are produced by the sign-off run and handed over with the
views.


Status
======

The hand-off views are produced by the flow. Their sign-off status is given in
the README.
