======================================
PENNYROYAL-PDL interface specification
======================================

The chip is seen through three ADC input buses with their clock, a report port
that sends one 64-bit record per matched pulse pair, an SPI target with the
register map and histogram readout, an interrupt, and the clock, reset and test
pins. Every pin is a pad. The function behind the registers is described in the
PENNYROYAL-PDL specification, and its figures are given for ``LANES`` = 12,
the grade of release 3.0.


Pins
====

.. list-table::
   :header-rows: 1
   :widths: 15 7 7 10 22 39

   * - Pin
     - Dir
     - Bits
     - Side
     - Pad cell
     - Timing
   * - ``core_clk``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - clock, 8.695 ns (115 MHz) or 8.000 ns (125 MHz), 40 ns in scan shift
   * - ``rst_n``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - asynchronous, active low
   * - ``adc_clk``
     - in
     - 1
     - west
     - ``sg13g2_IOPadIn``
     - clock, 10.0 ns
   * - ``adc_a``
     - in
     - 10
     - west
     - ``sg13g2_IOPadIn``
     - 1.0 to 5.0 ns after ``adc_clk`` rises
   * - ``adc_b``
     - in
     - 10
     - north
     - ``sg13g2_IOPadIn``
     - 1.0 to 5.0 ns after ``adc_clk`` rises
   * - ``adc_c``
     - in
     - 10
     - south
     - ``sg13g2_IOPadIn``
     - 1.0 to 5.0 ns after ``adc_clk`` rises
   * - ``report_clk``
     - out
     - 1
     - south
     - ``sg13g2_IOPadOut30mA``
     - forwarded clock, ``core_clk`` divided by 2
   * - ``report_data``
     - out
     - 8
     - south
     - ``sg13g2_IOPadOut30mA``
     - valid 7.0 ns before ``report_clk`` rises
   * - ``report_valid``
     - out
     - 1
     - south
     - ``sg13g2_IOPadOut30mA``
     - valid 7.0 ns before ``report_clk`` rises
   * - ``spi_sclk``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - clock, 40 ns or longer
   * - ``spi_cs_n``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - 0 to 20 ns after ``spi_sclk`` rises
   * - ``spi_mosi``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - 0 to 20 ns after ``spi_sclk`` rises
   * - ``spi_miso``
     - out
     - 1
     - east
     - ``sg13g2_IOPadOut16mA``
     - valid 20 ns before ``spi_sclk`` rises
   * - ``irq``
     - out
     - 1
     - east
     - ``sg13g2_IOPadOut16mA``
     - level from a ``core_clk`` flop, active high
   * - ``scan_en``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - 0 in functional mode, 0 to 20 ns after ``core_clk`` in shift
   * - ``test_mode``
     - in
     - 1
     - east
     - ``sg13g2_IOPadIn``
     - 0 in functional mode, static in test

Releases 4.0 to 4.3 are timed with ``core_clk`` at 125 MHz (8.000 ns) and release 3.0 at 115 MHz. The 125 MHz grade keeps release 3.0's
pins and register map, releases 4.0 and 4.1 keep its behaviour in every cycle, release 4.2 differs only where its detector and queue are mended
(sections ADC inputs and Requests that meet), release 4.3 also where a search takes MIN_LAG (section Requests that meet), and a part of that
grade also runs at 115 MHz. The function holds for any ``core_clk`` from 115
MHz to 133.3 MHz, the
range over which the window constants ``D_START`` and ``D_KEEP`` in CONFIG and
CONFIG2 stay safe (PENNYROYAL-PDL specification, section Clock range). Below
115 MHz, entries could be searched after their samples were overwritten. The
periods that follow from ``core_clk`` are:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Period
     - 115 MHz (release 3.0)
     - 125 MHz (releases 4.0 to 4.3)
   * - ``core_clk``
     - 8.695 ns
     - 8.000 ns
   * - ``report_clk``
     - 17.39 ns
     - 16.00 ns
   * - DONE_STAMP cycle field wrap, 2^20 cycles
     - 9.12 ms
     - 8.39 ms
   * - one search of 2,736 multiply cycles
     - 23.8 us
     - 21.9 us

The 50 signal pins are timed with 10 pF on every output. The supply pads are
listed in the integration notes. In test mode ``adc_a[3:0]`` and ``adc_c[3:0]``
are the scan inputs of chains 0 to 3 and 4 to 7, and ``report_data[k]`` is the
scan output of chain ``k``. Scan pins are timed at 0 to 20 ns against
``core_clk`` at 25 MHz.

In functional mode ``report_clk``, ``report_valid``, ``report_data``, ``irq``
and ``spi_miso`` are 0 while ``rst_n`` is low. Whenever ``test_mode`` is 1,
``report_clk`` forwards ``core_clk``. ``rst_n`` must stay low for at least
100 ns with ``core_clk`` and ``adc_clk`` running, and ``spi_cs_n`` must stay
high while ``rst_n`` is low.


ADC inputs
==========

``adc_a``, ``adc_b`` and ``adc_c`` carry unsigned 10-bit codes (0 to 1,023)
from three ADCs that share ``adc_clk``. A code is sampled on every rising edge
of ``adc_clk``. The data at the pins must change no earlier than 1.0 ns and no
later than 5.0 ns after a rising edge of ``adc_clk``, and are captured on the
following rising edge. A quiet input may sit at any code, since the baseline
follows it, and pulses of either polarity are detected. A sample triggers when
it lies THRESHOLD or more from the baseline and a sample less than THRESHOLD
from it has come since the last trigger or reset. A step of a quiet input by
THRESHOLD or more is therefore detected once, and the channel then detects
nothing until its baseline, which moves 1/64 of the distance a sample, is less
than THRESHOLD from the new level. After a reset the baseline starts at code
512, and an input that sits THRESHOLD or more from it is not detected until the
baseline has come that close.

Sample 0, from which ``t0`` counts, is the code captured at the third rising
edge of ``adc_clk`` after ``rst_n`` rises, or at the fourth when ``rst_n``
rises within the recovery time of an edge. After a soft reset, sample 0 is the
first sample that leaves the channel's ADC FIFO after the soft reset ends.


Report port
===========

A record is sent in 8 consecutive cycles of ``report_clk`` with
``report_valid`` high, one byte per cycle, most significant byte first (bits
63:56 in the first cycle, bits 7:0 in the last). Records may follow each other
with no gap, and ``report_valid`` then stays high. The receiver frames records
by counting bytes from the cycle in which ``report_valid`` rises.
``report_data`` is 0 while ``report_valid`` is low.

In functional mode ``report_clk`` runs at half the ``core_clk`` frequency
whenever ``rst_n`` is high. Its first rising edge follows the third rising edge
of ``core_clk`` after ``rst_n`` rises, or the fourth when ``rst_n`` rises within
the recovery time of an edge. ``report_data`` and ``report_valid`` change after
a rising edge of ``report_clk`` and are valid at the pins at least 7.0 ns
before the next rising edge, on which the board samples them. They do not
change before that next edge (hold of 0 ns at the board).

A soft reset cuts off a record in transit, and ``report_valid`` falls at the next
rising edge of ``report_clk``. A record whose run of ``report_valid`` ends before
its eighth byte is incomplete and must be discarded.

Event record
------------

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - channel
     - 0 = A, 1 = B, 2 = C
   * - 61
     - calibration
     - 1 for a calibration pair
   * - 60:52
     - bin
     - position bin 0 to 511, 0 for a calibration pair
   * - 51:41
     - lag
     - lag ``L`` of the matched reflection in samples, 0 to 2,047
   * - 40:25
     - charge
     - apparent charge, signed 16 bits, sum of 16 baseline-removed samples
   * - 24:0
     - ``t0``
     - time stamp, sample index of the first template sample counted from the
       last reset, modulo 2^25

One record is sent per matched search, calibration pairs included. An absorbed
reflection sends none.


SPI
===

The target works in mode 0 (CPOL 0, CPHA 0), most significant bit first. Edges
below are the rising edges of ``spi_sclk`` counted from the fall of
``spi_cs_n``, the first being edge 1. ``spi_mosi`` is sampled on each rising
edge. ``spi_miso`` is launched on a rising edge and sampled by the host on the
next one.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Frame
     - Edges
     - Content
   * - command
     - 1 to 16
     - ``{rw, addr[14:0]}`` on ``spi_mosi``, ``rw`` = 1 for a read
   * - write data
     - 17 to 48
     - ``wdata[31:0]`` on ``spi_mosi``, bits 31:16 unused because every
       writable field lies in bits 15:0
   * - read turnaround
     - 17 to 24
     - ``spi_miso`` sampled as 0, ``spi_mosi`` ignored
   * - read data
     - 24 to 55 (launch), 25 to 56 (sample)
     - ``rdata[31:0]`` on ``spi_miso``, bit 31 launched on edge 24

A write takes effect at the fourth rising edge of ``core_clk`` after edge 48,
or at the fifth when edge 48 falls within a setup time of a ``core_clk`` edge.
ROUND_TRIP, which reads ``T_avg``, takes the value one edge later. A read is
performed by the core between edge 16 and edge 24 and returns the register's
value in the core cycle in which it is performed. The exact cycle is free. An
access in a later frame always sees the effect of an access in an earlier one.

A frame is ended by ``spi_cs_n`` rising, which resets the frame logic.

* A write frame cut short before edge 48 writes nothing.
* A read frame cut short after edge 16 still performs its read, which has no
  side effect.
* A frame of fewer than 16 edges does nothing.
* A frame whose command ends before the core has answered the access of the
  previous frame is ignored. Its write writes nothing and its read returns 0.
  This does not happen when frames follow the timing below.
* A read whose answer has not reached the SPI side by edge 24 returns 0.
* A frame during which ``rst_n`` is asserted does nothing up to the rise of
  ``spi_cs_n``, so that its remaining bits cannot start a new frame.
* Edges beyond 48 in a write and beyond 56 in a read are ignored, and
  ``spi_miso`` stays 0 for them. One frame carries one access.

``spi_miso`` is 0 outside the read data bits and while ``spi_cs_n`` is high.

Timing
------

``spi_sclk`` runs at 25 MHz or less. It is low when ``spi_cs_n`` falls, and it
may fall after ``spi_cs_n`` rises at the end of a frame. The host changes
``spi_mosi`` 0 to 20 ns after a rising edge, which a host that changes data on
the falling edge at 25 MHz meets. ``spi_miso`` is valid at the pin 20 ns before
the next rising edge. ``spi_cs_n`` falls at least 20 ns before edge 1, may rise
from 0 ns after the last edge on, and stays high for at least 40 ns between
frames.


Registers
=========

Registers are 32 bits wide at 15-bit word addresses. Bits not listed read 0 and
ignore writes. Undefined addresses read 0 and ignore writes, and writes to
read-only registers are ignored. A read has no side effect. Reset values are
those after ``rst_n``. Of the registers, only the counters (DETECTED to
DROPPED_LATE, SEARCHES and RECORDS) are also cleared by the soft reset.

.. list-table::
   :header-rows: 1
   :widths: 18 18 9 17 38

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ID
     - RO
     - 0x50444C32
     - register map identifier, see `Identification`_
   * - 0x001
     - CONFIG
     - RO
     - 0x0EA4100C
     - ``[4:0]`` LANES, ``[12:8]`` queue depth (16), ``[27:16]`` ``D_KEEP``
   * - 0x002
     - CONFIG2
     - RO
     - 0x00000027
     - ``[11:0]`` ``D_START``
   * - 0x003
     - CTRL
     - RW
     - 0x00000000
     - see below
   * - 0x004
     - STATUS
     - RO
     - 0x00000000
     - see below
   * - 0x005
     - IRQ_STATUS
     - W1C
     - 0x00000000
     - ``[4:0]`` interrupt sources, see `Interrupts`_
   * - 0x006
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - ``[4:0]`` enables, same bits as IRQ_STATUS
   * - 0x008 + c
     - THRESHOLD[c]
     - RW
     - 0x00000064
     - ``[9:0]`` trigger level on the magnitude of the baseline-removed
       sample, channel ``c`` = 0, 1, 2 for A, B, C
   * - 0x00C
     - DEAD_TIME
     - RW
     - 0x00000020
     - ``[7:0]`` samples from a trigger to the next possible trigger, values
       below 24 act as 24
   * - 0x00D
     - MIN_LAG
     - RW
     - 0x00000020
     - ``[10:0]`` smallest lag accepted for the reflection
   * - 0x00E
     - MATCH_RATIO
     - RW
     - 0x00000018
     - ``[6:0]`` match threshold in 64ths of ``corr(0)``
   * - 0x010 + c
     - ROUND_TRIP[c]
     - RW
     - 0x00007FF0
     - ``[15:0]`` ``T_avg`` in 1/16 sample, read as the current average
   * - 0x014 + c
     - RECIPROCAL[c]
     - RO
     - 0x00001002
     - ``[18:0]`` ``R``, the last completed reciprocal
   * - 0x020 + 8c + k
     - counters of channel ``c``
     - RO
     - 0x00000000
     - ``k`` = 0 DETECTED, 1 MATCHED, 2 UNMATCHED, 3 DROPPED_FULL,
       4 DROPPED_LATE
   * - 0x038
     - SEARCHES
     - RO
     - 0x00000000
     - searches completed
   * - 0x039
     - RECORDS
     - RO
     - 0x00000000
     - records accepted for sending
   * - 0x03A
     - DONE_STAMP
     - RO
     - 0x00000000
     - ``[31:20]`` SEARCHES[11:0] including the last completed search,
       ``[19:0]`` core cycle counter at its completion
   * - 0x4000 + 0x400c + 0x200t + bin
     - HIST
     - RO
     - undefined
     - bin of channel ``c``, ``t`` = 0 charge (32 bits), ``t`` = 1 count (16
       bits, zero-extended)

CONFIG and CONFIG2 are given at 12 lanes, where ``D_KEEP`` is 3,748 and
``D_START`` is 39. CONFIG tells the grades apart (see `Identification`_). Every
RW register reads back the value written, DEAD_TIME included, except that
ROUND_TRIP follows the calibration updates.

.. list-table:: CTRL
   :header-rows: 1
   :widths: 14 20 14 52

   * - Bits
     - Field
     - Access
     - Function
   * - 2:0
     - CH_ENABLE
     - RW
     - bit ``c`` enables detection on channel ``c``
   * - 6:4
     - CAL_MODE
     - RW
     - bit ``4+c`` makes every match on channel ``c`` a calibration pair
   * - 8
     - SOFT_RESET
     - W, reads 0
     - 1 starts a soft reset of 16 core cycles
   * - 14:12
     - HIST_CLEAR
     - W, reads 0
     - bit ``12+c`` starts a clear of the histograms of channel ``c``

A CTRL write that starts a soft reset or a clear also writes CH_ENABLE and
CAL_MODE, so the host sends their current values with it. A clear written
together with SOFT_RESET starts when the soft reset ends.

.. list-table:: STATUS
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 4:0
     - queue occupancy, 0 to 16
   * - 8
     - search in progress, 1 while the correlator fills a window, multiplies or
       waits for a decision
   * - 14:12
     - clear in progress, bit ``12+c`` for channel ``c``
   * - 16
     - soft reset active

The counters are 32 bits and wrap from 0xFFFFFFFF to 0. The core cycle counter
is a free-running 20-bit counter, and it and DONE_STAMP are reset by ``rst_n``
only. The mean search time is the difference of two DONE_STAMP cycle fields,
modulo 2^20, divided by the difference of their search fields, modulo 2^12.
The cycle field wraps every 2^20 core cycles (9.12 ms at 115 MHz, 8.39 ms at
125 MHz), about 380 searches of a saturated correlator at 12 lanes at either
rate, so the two reads must be less than that apart.


Interrupts
==========

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Source
     - Set when
   * - 0
     - drop
     - a pulse is dropped, queue full or late, on any channel
   * - 1
     - calibration
     - a calibration match is committed
   * - 2
     - clear done
     - a histogram clear writes the zero of bin 511
   * - 3
     - saturation
     - an update leaves a charge bin at 0xFFFFFFFF or a count bin at 0xFFFF,
       also when the bin was already saturated
   * - 4
     - record
     - a record is accepted for sending, in the cycle in which RECORDS
       advances, calibration records included

Bits 31:5 of IRQ_STATUS and IRQ_ENABLE read 0. A source sets its IRQ_STATUS
bit whether or not it is enabled. ``irq`` is high while any IRQ_STATUS bit is
set together with its IRQ_ENABLE bit, and it is driven from a flop updated in
the same cycle as IRQ_STATUS. Writing 1 to an IRQ_STATUS bit clears it, and
writing 0 leaves it. A source that fires in the same cycle as the write that
clears its bit leaves the bit set, so a record accepted in the cycle of the
write that clears bit 4 leaves bit 4 set. IRQ_STATUS is not cleared by the
soft reset.

The record interrupt lets the host's controller wake on each record instead of
polling RECORDS. A host that leaves IRQ_ENABLE bit 4 at 0, its reset value,
sees ``irq`` from bits 0 to 3 alone.


Histograms
==========

Each channel has 512 charge bins of 32 bits and 512 count bins of 16 bits,
addressed as HIST in the register map. A normal match adds the magnitude of its
charge to the charge bin, saturating at 0xFFFFFFFF, and 1 to the count bin,
saturating at 0xFFFF. Calibration pairs and absorbed reflections update no bin.
The contents are not reset and are undefined after power-up until cleared.

A read returns the bin including every operation issued before it. The
histogram issues one operation per cycle with priority update, then read, then
one clear step.

Writing 1 to HIST_CLEAR[c] starts a clear of both histograms of channel ``c``.
The sweep writes zero to bins 0 to 511 in order, one bin in each cycle in which
no update or read is issued, so it takes at least 512 core cycles (4.45 us).
STATUS shows the clear in progress, and the clear-done interrupt is raised
when the zero of bin 511 is written. A soft reset aborts a clear, which then
raises no interrupt and leaves the bins it has not reached unchanged. During a
soft reset the histograms issue no operation, and updates and reads already
issued complete within four cycles.


Outcome counters
================

Each detected pulse is counted in DETECTED at its trigger and, once it has been
handled, in exactly one of MATCHED, UNMATCHED, DROPPED_FULL and DROPPED_LATE of
its channel. MATCHED counts searched pulses that matched and the reflections
they absorbed. Once no pulse is in flight (being captured, queued or
searched), for every channel::

   DETECTED = MATCHED + UNMATCHED + DROPPED_FULL + DROPPED_LATE

modulo 2^32. Every outcome is counted, also when several occur in one cycle.
Pulses in flight at a soft reset are discarded with the counters, so the
equality holds again from zero.

An entry is kept for 37.48 us after its ``t0``, longer than the 23.8 us of one
search, so a pulse that waits for one search is still searched, and the late
drop acts later than in the 8-lane grade. DROPPED_LATE counts pulses that
would have had to wait for more than one search, such as the third of three
pulses that arrive together, while the second is searched. A reflection that
an undecided search of its channel may still absorb is kept past its deadline
until that search decides, so a reflection absorbed by the match is counted
MATCHED, not DROPPED_LATE. Only a reflection whose pulse's search started late,
after a wait in the queue, can pass its deadline before that decision. The
derivation is in the PENNYROYAL-PDL specification, section Deadline.

UNMATCHED advances in the same cycle as SEARCHES and DONE_STAMP. After a match,
MATCHED advances three core cycles after SEARCHES and then once more in each
following cycle for every entry that the match absorbs. DROPPED_LATE advances
within 21 core cycles of the ring write that takes the entry's lead past
``D_KEEP``, or, for an entry kept for an undecided search, of that search's
decision.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - histogram update and SPI read of the same bin in the same cycle
     - The update is issued first and the read returns the value including it.
   * - SPI read of a bin with updates in flight
     - The read returns the value after every update issued before it and
       after none issued later.
   * - updates to one bin in consecutive cycles
     - Each adds to the result of the one before, with the same result as
       updates far apart.
   * - histogram update and clear step in the same cycle
     - The clear step waits. An update to a bin the sweep has passed is kept,
       and one to a bin it has not yet reached is cleared by the sweep.
   * - HIST_CLEAR write in the same cycle as an update
     - The update is issued first and its bin is cleared by the sweep.
   * - SPI read during a clear
     - A bin already swept reads 0 plus any update issued after the sweep
       passed it. A bin not yet reached reads its old value.
   * - HIST_CLEAR write while that channel's clear runs
     - The sweep restarts at bin 0.
   * - HIST_CLEAR write during a soft reset, or with SOFT_RESET in one write
     - The clear starts when the soft reset ends, because the soft reset would
       abort it.
   * - queue enqueue and a deadline drop, search start or absorption in the
       same cycle
     - The removal is processed first, and a slot it frees takes the new
       pulse.
   * - descriptors waiting on several channels
     - One is enqueued at a time, every four cycles, in the order A, B, C. The
       others wait.
   * - pulses of one sample on several channels
     - Which is searched first is free, and so is which of three is dropped as
       late.
   * - entry held for the next search whose lead passes ``D_KEEP`` before
       the search starts
     - The entry is dropped as late and not searched.
   * - entry that expires while a match would absorb it
     - The entry is absorbed and counted once, as MATCHED.
   * - soft reset during an SPI access
     - Register accesses complete. A histogram read is served after the soft
       reset ends, within the read turnaround.
   * - ROUND_TRIP write and calibration update of one channel
     - The later of the two in core-cycle order sets ``T_avg``. A host write
       in the same cycle as the update, or while the update is pending (from
       the cycle its match reaches the position unit), wins and the update is
       dropped, because the update was computed from the old ``T_avg``.
   * - match committed while the divider runs
     - The bin uses the last completed ``R``.
   * - ``T_avg`` change while the divider runs
     - The running division completes and a new one follows.
   * - write of MIN_LAG, MATCH_RATIO or CAL_MODE during a search
     - The order is free. That search uses the old or the new value of each
       for all its lags. MIN_LAG is taken when the search reaches lag 0, and
       MATCH_RATIO and CAL_MODE at its decision.
   * - write of THRESHOLD or CH_ENABLE while a channel runs
     - The order is free. The new value applies from some sample after the
       write, so a host that needs the exact sample changes it with the
       channel disabled.
   * - write of DEAD_TIME during a dead time
     - The running dead time keeps its length, which was taken at its
       trigger. The new value applies from the next trigger.
   * - IRQ_STATUS write of 1 and an event of that bit in the same cycle
     - The bit stays set.
   * - write to a read-only register or an undefined address
     - It is ignored.

With one SPI host a histogram read cannot reach the core during a soft reset,
because the soft reset is started by a write and lasts 139 ns, while the next
read command takes at least 640 ns.


Identification
==============

ID identifies the register map, not the layout or the number of lanes.
Releases 1.2, 2.0, 3.0 and 4.0 to 4.3 read 0x50444C32, because releases 2.0, 3.0 and 4.0 to 4.3
keep the register map of release 1.2 exactly. Release 2.0 also keeps the function of
release 1.2 and changes only the implementation, so a host tells release 1.2
from release 2.0 only by the package marking. Release 2.0 is the 8-lane grade
and release 3.0 the 12-lane grade, and software tells them apart by CONFIG,
whose LANES field (bits 4:0) reads 8 in the 8-lane grade and 12 in the 12-lane
grade. ``D_KEEP`` in CONFIG and ``D_START`` in CONFIG2 follow from LANES and
differ between the grades as well. Release 4.0 is release 3.0 laid out for
125 MHz, with the same CONFIG and CONFIG2, so a host tells them apart only by
the package marking; release 4.1 is release 4.0 laid out again, with the same
CONFIG, CONFIG2 and function, and is told from it the same way. Release 4.2 is release 4.1 with the
detector's re-arm and the queue's late start mended, with the same CONFIG and CONFIG2, and is told from
it the same way. Release 4.3 is release 4.2 with MIN_LAG taken once for each search, with the same CONFIG
and CONFIG2, and is told from it the same way. Releases 1.0 and 1.1 read 0x50444C31 and
have no record interrupt, so bits 31:4 of their IRQ_STATUS and IRQ_ENABLE
read 0.
