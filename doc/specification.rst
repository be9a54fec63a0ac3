============================
PENNYROYAL-PDL specification
============================

PENNYROYAL-PDL locates partial discharges on a power cable that is in service.
A discharge launches a pulse in both directions along the cable. The sensor at
the monitored end sees the direct pulse and, later, its reflection from the far
end, and the delay between the two gives the position of the discharge.

The chip samples three ADC channels at 100 MS/s. Each detected pulse is
captured as a 16-sample template, queued, and correlated against the following
2,048 samples of its own channel (about 1.7 km of XLPE cable). The lag of the
correlation peak is converted to one of 512 position bins, the charge and count
histograms of that bin are updated, and a 64-bit event record is sent out of
the report port. Every detected pulse ends as matched, unmatched or dropped,
and each outcome has its own counter.

The chip is one flat level, ``pdl_chip``, in IHP SG13G2 with a 70-pad ring. The
core logic is ``pdl_core``. It runs at 125 MHz in releases 4.0 to 4.3 and at 115 MHz
in release 3.0, and its constants hold for a core clock of 115 to 133.3 MHz (see `Clock range`_). It
holds 13 SRAM macros. There
are no hardened partitions, so the clock tree is built in one view of the whole
core.

The size parameter is ``LANES`` in ``pdl_pkg``, which may be set from 8 to 16.
At first synthesis it was set to 8, the nearest to the 32,000 cells planned,
since whole-chip synthesis gave 37,316 standard cells at 8 lanes, 39,989 at 12
and 42,586 at 16 (Run 01: cell count against LANES). Release 3.0 sets it to 12,
the planned size of the requirements, which gives the search rate that the
requirements describe for about 2,700 more cells, in the same die and outline.
A search takes 2,736 multiply cycles, and a saturated correlator completes the
search rate of about 40,000 per second that the requirements describe (see
`Search overhead`_). Every
figure below is given for 12 lanes unless a formula is shown. What is seen at
the pins and registers is specified in the PENNYROYAL-PDL interface
specification, and the pinout and hand-off in the PENNYROYAL-PDL integration
notes.


Clocks and modes
================

.. list-table::
   :header-rows: 1
   :widths: 16 30 22 32

   * - Clock
     - Source
     - Period
     - Domain
   * - ``core_clk``
     - pad ``core_clk``, east
     - 8.000 ns (125 MHz) in releases 4.0 to 4.3, 8.695 ns (115 MHz)
       in release 3.0
     - all processing, register file, core side of the SPI bridge
   * - ``adc_clk``
     - pad ``adc_clk``, west
     - 10.0 ns, asynchronous
     - ADC capture registers and FIFO write sides
   * - ``spi_sclk``
     - pad ``spi_sclk``, east
     - 40 ns or longer, asynchronous, runs only inside frames
     - SPI frame logic and SPI side of the bridge
   * - ``report_div_clk``
     - ``core_clk`` divided by 2 in a core-domain flop, taken after the test
       clock mux
     - 17.39 ns (16.00 ns)
     - report serializer
   * - ``report_clk``
     - output port, the forwarded ``report_div_clk``
     - 17.39 ns (16.00 ns)
     - board

The ``core_clk`` to ``report_div_clk`` transfer is synchronous and needs no
exception. The report registers run on ``report_div_clk``, so the report port
gets its own clock at the boundary. The ADC FIFOs, the SPI bridge and the reset
synchronizers are the only asynchronous crossings. Their paths are bounded by
one core period (8.000 ns in releases 4.0 to 4.3, 8.695 ns in release
3.0) and are not timed for hold. The functional constraints take another
grade's period from the environment variable ``CORE_PERIOD_NS``, so that both grades are timed from one
file, and the crossing bound follows it.

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 34 30

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocking
     - Timed by
   * - ``func``
     - 0
     - 0
     - as in the table above
     - sign-off
   * - ``shift``
     - 1
     - 1
     - ``core_clk`` at 40 ns (25 MHz), every domain on ``core_clk``
     - sign-off
   * - capture
     - 1
     - 0
     - ``core_clk`` at 40 ns, every domain on ``core_clk``
     - the project's capture hold check (see `Test`_)

Setup uncertainty is 0.26 ns and hold uncertainty 0.05 ns on every clock, with
5% OCV. Setup is signed off at the slow corner (1.08 V, 125 C) and hold also at
the fast corner (1.32 V, -40 C). The typical corner is 1.20 V, 25 C.


Resets
======

.. list-table::
   :header-rows: 1
   :widths: 16 36 24 24

   * - Reset
     - Reach
     - Assertion and release
     - Minimum length
   * - ``rst_n`` (pad, active low)
     - every flop of the chip, but not the memories
     - asynchronous assertion, release through a two-flop synchronizer in
       the ``core_clk`` and in the ``adc_clk`` domain
     - 100 ns low with ``core_clk`` and ``adc_clk`` running
   * - soft reset (``dp_rst``, active high)
     - the core datapath listed below
     - synchronous, asserted by a write of 1 to CTRL.SOFT_RESET
     - exactly 16 core cycles (139 ns), fixed by the register file
   * - ``spi_cs_n`` high
     - SPI bit counter, shift register, frame state and ``spi_miso``
     - asynchronous, held while ``spi_cs_n`` is high or ``rst_n`` is low,
       released at the falling edge of ``spi_cs_n``
     - 40 ns high

``rst_n`` is not synchronized into ``spi_sclk``, because that clock runs only
inside frames and a synchronizer there would hold the first bits of the first
frame in reset. The host keeps ``spi_cs_n`` high while ``rst_n`` is low, so
``spi_sclk`` is stopped when the SPI-side flops leave reset and the release has
no timing hazard. A low time of 100 ns gives at least 11 ``core_clk`` and 10
``adc_clk`` edges. That is more than the two synchronizer stages and the deepest
pipeline (under 10 cycles) need. The memories are not reset, so the histograms
must be cleared after power-up before they are read.

The soft reset clears the core-clock datapath. It reaches the front-end state
after each FIFO (baseline, detector, template capture and the ring writer's
sample counters), the pulse queue, the correlator, the peak finder, the
position unit pipeline, the issue logic and clear sweep of the histograms,
``event_report`` and the counters DETECTED, MATCHED, UNMATCHED, DROPPED_FULL,
DROPPED_LATE, SEARCHES and RECORDS. It does not reach the register settings,
IRQ_STATUS, DONE_STAMP, the core cycle counter, the round-trip averages and
reciprocals, the memory contents, the ADC FIFOs, the ``adc_clk`` domain or the
SPI side. While it lasts the histograms issue no operation and a clear in
progress is aborted, and operations already issued complete within four
cycles. The record FIFO is emptied, and ``report_valid`` falls at the next edge
of ``report_div_clk``, which cuts off a record being serialized. The deepest
pipeline is under 10 cycles, so 16 cycles clear it with margin.

The SPI frame logic is held in reset while ``spi_cs_n`` is high or ``rst_n`` is
low, and leaves it at the falling edge of ``spi_cs_n``. A frame in which
``rst_n`` falls stays dead until ``spi_cs_n`` rises, so that its remaining bits
cannot start a new frame. The bridge's request toggle, held access and
acknowledge synchronizer are reset by ``rst_n`` alone, so that a frame which
ends just after its last edge still delivers exactly one access with the data
sent.

Crossings with one side in reset
--------------------------------

``rst_n`` asserts every domain at once, so one side of a crossing is in reset
alone only during the release, for at most three cycles of the slower clock,
and during a soft reset.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Crossing
     - Side in reset
     - What the other side sees
   * - ADC FIFO
     - write side (``adc_clk`` release pending)
     - The read side sees an empty FIFO and pops nothing.
   * - ADC FIFO
     - read side (``core_clk`` release pending)
     - The write side sees the read pointer at zero and keeps writing. The
       release skew is at most three cycles, which the eight entries absorb.
   * - ADC FIFO
     - core datapath in soft reset
     - The read side keeps popping and the samples are discarded, so the write
       side sees a normal reader.
   * - SPI bridge
     - core side (``core_clk`` release pending)
     - Nothing, because a request comes no earlier than the 16th edge of a
       frame.
   * - SPI bridge
     - SPI frame logic (``spi_cs_n`` high)
     - The core sees no new request. A request already toggled is served with
       its held address and data, which ``spi_cs_n`` does not reset.
   * - SPI bridge
     - core datapath in soft reset
     - The register file is not reset and register accesses complete. A
       histogram read is held and served after the soft reset ends.
   * - report
     - core datapath in soft reset
     - The record FIFO is empty and ``report_valid`` falls at the next edge of
       ``report_div_clk``.

No port accepts a transfer while the logic behind it is in reset. ADC samples
that arrive while the ``adc_clk`` domain is in reset are not written, and those
that arrive during a soft reset are discarded at the FIFO read side. SPI frames
are not sent while ``rst_n`` is low, and a histogram read that reaches the core
during a soft reset waits until it ends. The first ADC sample after the
``adc_clk`` synchronizer releases is written, and a frame may start as soon as
``rst_n`` is high, because the core side leaves reset within three core cycles,
long before the request at the 16th edge.


Units
=====

Unit names are module names, one module per file.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - Unit
     - Clock
     - Function
   * - ``adc_capture``
     - adc
     - input registers of one channel beside its pads
   * - ``adc_fifo``
     - adc to core
     - 8 entries of 10 bits, Gray pointers, two-flop synchronizers
   * - ``baseline``
     - core
     - running baseline, signed 11-bit difference, saturated 10-bit sample
   * - ``pulse_detect``
     - core
     - threshold, peak and dead time
   * - ``template_capture``
     - core
     - 16-sample template, time stamp and apparent charge
   * - ``ring_writer``
     - core
     - packs four samples with flags into a word and writes the ring
   * - ``pulse_queue``
     - core
     - 16 pending pulses, start rule, both drop rules, reflection absorption
   * - ``correlator``
     - core
     - ``LANES`` lanes of 10x8 multiply-accumulate, sample window, template
       broadcast
   * - ``peak_finder``
     - core
     - best lag and match test
   * - ``position_unit``
     - core
     - round-trip average, sequential reciprocal divider, lag to bin
   * - ``histogram``
     - core
     - one per channel, read-modify-write with forwarding, readout and clear
   * - ``event_report``
     - core to report
     - record FIFO and byte serializer
   * - ``spi_target``
     - spi
     - mode 0 target, frame logic reset by ``spi_cs_n``
   * - ``spi_bridge``
     - spi to core
     - request and acknowledge toggles with held data
   * - ``register_file``
     - core
     - settings, counters, interrupts, soft reset, configuration registers

``front_end`` holds one channel's units from ``adc_capture`` to
``ring_writer``. SRAMs, clock gates (``pdl_clock_gate``), clock muxes (``pdl_clock_mux``),
synchronizers (``pdl_sync``, ``pdl_reset_sync``), pads (``pdl_pad_in``,
``pdl_pad_out``, ``pdl_pad_supply``) and the scan-out anchors (``pdl_scan_tap``)
are behind wrappers.

Front end
---------

``adc_capture`` registers the 10-bit pad data on ``adc_clk`` and ``adc_fifo``
carries it into the core. The FIFO is written on every ``adc_clk`` cycle and
read on every core cycle in which it is not empty, so it never fills (an RTL
assertion checks this). The read side gives a stream of samples ``x`` at about
0.87 per core cycle. A 25-bit ``sample_count`` numbers the samples popped since
the last reset, from 0.

The baseline is a 16-bit accumulator, reset to 32,768::

   base = acc[15:6]
   d11  = x - base                  signed 11 bits, -1023 to 1023
   s10  = d11 saturated to -512 .. 511
   sat  = (d11 != s10)
   acc  = acc + x - base            on each sample outside a freeze

``d11`` uses the base before the sample's own update. The ring and the
correlator take ``s10`` with its flag ``sat``, and the charge is summed from
``d11``. A sample ``x`` is carried unclipped only while
``base - 512 <= x <= base + 511``. With the baseline at mid-scale (512) that is
the whole input range, and with the baseline at code 600 a pulse to code 40
(``d11`` = -560) is clipped to -512 in the ring and the template while its charge
is exact.

The detector triggers at sample ``n`` when ``n`` is 64 or more (which stays
so when the 25-bit count wraps), its channel is enabled (CTRL.CH_ENABLE), ``n``
is outside the dead time, ``|d11| >= THRESHOLD``, and the detector is armed.
Every sample with ``|d11| < THRESHOLD`` arms it, and a trigger or either reset
disarms it. The peak ``p`` is the first sample of largest ``|d11|`` among
samples ``n`` to ``n+7``, and the time stamp is ``t0 = p - 4``. The dead time
DEAD is taken at the trigger as the larger of DEAD_TIME and 24, and the
detector can trigger again from ``n + DEAD`` on once it is armed. The baseline
is frozen for samples ``n`` to ``n + DEAD - 1``, the trigger sample included,
and runs on every other sample, so a pulse's charge and template are taken
against the baseline from before the pulse. Only the trigger depends on
CH_ENABLE, so the baseline of a disabled channel keeps tracking its input.
DETECTED counts at the trigger.

A quiet level that stays ``THRESHOLD`` or more from the baseline through a
whole dead time triggers once and leaves the detector disarmed. The baseline
then follows the level at a gain of 1/64 a sample, and the detector arms at the
first sample less than ``THRESHOLD`` from it, about
``64 * ln(|step| / THRESHOLD)`` samples after the dead time for a step of the
level. After a reset the baseline starts at 512, so an input that sits
``THRESHOLD`` or more from mid-scale holds the detector disarmed in the same
way, without a trigger, until the baseline is less than ``THRESHOLD`` from it.

``template_capture`` forms::

   template[k] = s10[t0 + k] >>> 2            signed 8 bits, k = 0 .. 15
   charge      = sum of d11[t0 + k]           signed 16 bits

The charge is at most 16 x 1,023 = 16,368 in magnitude and cannot overflow.
Capture ends when sample ``t0 + 15`` arrives, at most 18 samples after the
trigger, and the descriptor {channel, t0, charge, template} is held until the
queue takes it. The dead time of at least 24 samples ensures that it is taken
before the next pulse of the channel is captured.

Ring buffer
-----------

Each channel keeps its last 4,096 samples in 1,024 words of four samples, in
two 512x64 macros. The word for samples ``4w`` to ``4w+3`` is written when
sample ``4w+3`` arrives. Slot ``i`` holds sample ``4w+i`` in bits
``[16i+15:16i]`` as follows: ``[9:0]`` ``s10``, ``[10]`` ``sat``, ``[11]``
``|d11| >= THRESHOLD`` and ``[15:12]`` zero. Word address ``a = w mod 1024``
selects the macro by ``a[0]`` and the row by ``a[9:1]``, so consecutive words
alternate between the two macros.

The writer has priority at the port of the macro it writes, and a correlator
read of that macro waits one cycle, while a read of the other macro is granted
in the same cycle. Read data are valid exactly two cycles after the read is
granted (the macro read and the wrapper's output register). The writer
count ``wr_count`` (16 bits) advances by 4 when a word is written.

Pulse queue
-----------

The queue holds 16 pulses in one 64x64 macro, four rows per slot at rows
``4*slot`` to ``4*slot + 3``. Row 0 holds template samples 0 to 7 (sample 0 in
bits 7:0), row 1 samples 8 to 15, and row 2 holds ``t0`` in bits 24:0, the
charge in bits 40:25 and the channel in bits 42:41. Row 3 is neither written
nor read and keeps the slot address a shift. Each slot also holds, in flops, a
valid bit, the channel, ``t0[15:0]`` and its enqueue order.

The lead of an entry is ``(wr_count - t0) mod 2^16`` on its own channel.
Descriptors are enqueued one at a time with priority A, B, C, each as three row
writes. A pulse that finds all 16 slots valid is dropped (DROPPED_FULL). A
sweep reads one slot per cycle, so it visits every slot every 16 cycles. It
drops an entry whose lead exceeds ``D_KEEP`` (DROPPED_LATE) and marks an entry
eligible once its lead has reached ``D_START``. Entries of one channel become
eligible in order. The derivation of both limits is in `Search timing`_.

When the correlator asks for work, the queue takes the oldest eligible entry in
enqueue order, reads its three rows from the macro and holds it for the
correlator until the search starts. The lead of the held entry is checked
again every cycle. It is dropped as late if its lead passes ``D_KEEP`` before
the start, and withdrawn if a match absorbs it. An enqueue and the reading of a
held entry share the macro port and do not overlap.

When a search of channel ``c`` matches at lag ``L``, every queued entry of
channel ``c`` with ``|t0' - (t0 + L)| <= 8`` (mod 2^16) is removed and counted as
MATCHED, without a record or a histogram update. This absorbs the reflection,
which crosses the threshold on its own and would otherwise be searched as a
pulse. Without it about half the searches under saturation go to reflections,
which halves the matched pairs per second while the search rate still meets
its limit. A reflection can expire before the match only when the search of
its own pulse started late, as described in `Deadline`_.

Correlator and peak finder
--------------------------

The correlation over the whole look-ahead is::

   corr(L) = sum over k = 0 .. 15 of template[k] * s10[t0 + L + k]
             L = 0 .. 2047, signed 22 bits

The lags are computed in ``G = ceil(2048 / LANES)`` groups (171 at 12 lanes).
Group ``g`` computes lags ``g*LANES`` to ``g*LANES + LANES - 1`` in 16 cycles,
with template coefficient ``k`` broadcast to every lane in cycle ``k``. Lags of
2,048 and above in the last group are ignored, which at 12 lanes are lags 2,048
to 2,051 of group 170. A shift register feeds lane ``j`` the sample
``s10[t0 + g*LANES + j + k]`` in cycle ``k``, which takes a window of
``N_WIN = LANES + 15`` samples (27) per group and ``LANES`` new samples, three
ring words, from one group to the next. The feeder reads ring words two words
(8 samples, ``FEED_LEAD``) ahead of the window. An RTL assertion checks that
every ring word read has been written and has not yet been overwritten.

The lanes stand in blocks of four. Each block has its own registered copy of
the coefficient byte (``block_coefficient``) and of the group clear that starts
the lane sums at step 0 of each group (``block_clear``), so that each copy
drives four multipliers and 88 sum bits rather than the whole row of lanes.

The correlator asks the queue for the next entry during the last two groups of
a search and fills its window during the last group, so the next search
normally starts in the cycle after the last multiply. The exception is an
entry of the same channel whose ``t0`` lies within the absorption window of the
running search (``t0`` - 8 to ``t0`` + 2,055), because it may be that search's
reflection. The correlator then waits for the decision, which comes about 9
cycles after the last multiply, and starts the entry only if the match has not
absorbed it.

The peak finder takes the lanes of each group one per cycle, 12 in every 16
cycles, and stops at lag 2,047, so it takes eight lanes of the last group. It
keeps the largest ``corr(L)`` over ``MIN_LAG <= L <= 2047`` as ``best`` (the
smallest lag wins a tie) and ``ref = corr(0)``. The search matches when
``ref > 0`` and ``best * 64 >= ref * MATCH_RATIO``, both sides compared as
signed 30-bit products, so a negative ``best`` never matches. A search takes
MIN_LAG with its first group and keeps it to its last lag, and it takes
MATCH_RATIO at its decision, so a write of either during a search applies to
the whole search or to none of it. Every decision
increments SEARCHES, and DONE_STAMP latches the new count with the core cycle
counter. An unmatched search is counted in UNMATCHED. A matched search goes to
the position unit and sends the queue an absorption request for its channel
at ``t0 + L``. The queue then gives one MATCHED count for the search and one
for each entry it absorbs.

Position unit
-------------

A discharge at distance ``x`` from the monitored end of a cable of length
``l`` reaches the sensor directly and again, by way of the far end,
``2(l - x)/v`` later. With the round trip ``T = 2l/v``, the matched lag is
``L = T(1 - x/l)``, and the bin ``512 (T - L)/T`` is the position in 512ths of
the cable length, with bin 0 at the monitored end.

Each channel keeps ``T_avg``, 16 bits unsigned in 1/16 of a sample, reset to
0x7FF0 (2,047 samples) and writable as ROUND_TRIP. A sequential restoring
divider recomputes the 19-bit reciprocal ``R = floor(2^27 / max(T_avg, 512))``
whenever ``T_avg`` changes. The new ``R`` is ready within 45 cycles of the
change. A change during a division does not restart it, and the divider runs
again once that division is done. The reset value of ``R`` is 4,098. For a
normal match::

   bin = 0                                          if (L << 4) >= T_avg
   bin = min(511, ((T_avg - (L << 4)) * R) >> 18)   otherwise

The bin uses the last completed ``R`` at the cycle the match is committed.
CAL_MODE is read once for each match, when the position unit takes it in the
cycle after the decision. While CAL_MODE is set for a channel, each match on it
is a calibration pair from
a pulse injected at the monitored end, whose reflection lag is the full round
trip::

   e     = (L << 4) - T_avg        signed 17 bits
   T_avg = T_avg + (e >>> 3)       rounds toward minus infinity

A calibration match sends a record with the calibration flag and bin 0, updates
no histogram, and raises the calibration interrupt. A ROUND_TRIP write wins
over a calibration update that is pending for the same channel, and that
update is dropped.

Histograms
----------

Each channel has a charge histogram in a two-port 512x32 macro and a count
histogram in a two-port 512x16 macro. Port A reads and port B writes. One
operation is issued per cycle with priority update, then read, then a clear
step. An update adds the charge magnitude (16 bits unsigned) to the charge bin,
saturating at 0xFFFFFFFF, and 1 to the count bin, saturating at 0xFFFF.

An update reads the bin on port A and registers the macro output directly. In
that stage its bin is compared with the three older operations still in flight
(9-bit compares), and a one-hot select of the newest match is registered. The
next stage forwards the selected value, adds with saturation (a carry select
on the upper half of the charge) and registers the result, and the stage
after writes port B. Updates can follow each other to the same bin in every
cycle, so the forward select and the 32-bit saturating add must fit in one core
cycle. Every update whose result is 0xFFFFFFFF or 0xFFFF raises the
saturation interrupt, including further updates of a saturated bin.

A clear writes zero to bins 0 to 511 in cycles with no update or read, and ends
when the zero of bin 511 is written. A clear started while one runs restarts
at bin 0. The order in which updates, reads and clears see each other is given
in the interface specification, section Requests that meet.

Event report
------------

A matched search, calibration included, commits one record into a four-entry
FIFO in the core domain, and RECORDS counts it. If the FIFO is full, the
position unit holds the result and the correlator starts no further search
until it is taken. This cannot happen at the rated load, because a record takes
139 ns to send and a search about 24 us. The serializer runs on
``report_div_clk`` and sends a record as eight bytes, and ``report_data`` is 0
between records. The record format and framing are in the interface
specification.

SPI target and bridge
---------------------

``spi_target`` shifts the frame on ``spi_sclk``. After the command of a read, or
the data of a write, the SPI side of ``spi_bridge`` holds {rw, address, write
data} and toggles its request. The write data are 16 bits inside the chip,
because every writable field lies in bits 15:0, while the frame still carries
32. The core side synchronizes the toggle through two flops, performs the
access, holds the read data and toggles the acknowledge, which is synchronized
back on ``spi_sclk``. A command that arrives before the previous access has
been acknowledged is ignored. The SPI side loads the read data at the 24th edge
of the frame, 320 ns after the command ends at 25 MHz, and only if the
acknowledge has come back. Otherwise the read returns 0. The slowest access is
a histogram read that arrives as a soft reset begins. It takes three cycles to
synchronize, 16 cycles of soft reset and the histogram read path, which is
budgeted at 8 cycles, so 27 cycles (235 ns) in all.

Register file
-------------

``register_file`` holds the settings, the counters, the soft reset and the
interrupt registers. The five interrupt sources come from these signals:

.. list-table::
   :header-rows: 1
   :widths: 10 26 64

   * - Bit
     - Source
     - Event
   * - 0
     - drop
     - ``dropped_full`` or ``dropped_late`` of any channel
   * - 1
     - calibration
     - ``cal_event`` of any channel
   * - 2
     - clear done
     - ``hist_clear_done`` of any channel
   * - 3
     - saturation
     - ``hist_sat`` of any channel
   * - 4
     - record
     - ``record_accepted & ~dp_rst``

The record source is true in exactly the cycles in which RECORDS advances,
calibration records included, because RECORDS is held at 0 during a soft reset.
In every cycle the next IRQ_STATUS is the present one less the bits written 1
in that cycle, ORed with the cycle's events, so an event wins over a clear of
its bit in the same cycle. ``irq`` is a flop loaded with the OR of the next
IRQ_STATUS masked by the next IRQ_ENABLE, so it changes in the same cycle as
IRQ_STATUS. ``rst_n`` resets IRQ_STATUS, IRQ_ENABLE and ``irq``, and the soft
reset reaches none of them.


Search timing
=============

The ring is written at ``r = 100 / f`` samples per core cycle, for a core
clock of ``f`` MHz: ``20 / 23`` (0.87) at 115 MHz and 0.8 at 125 MHz. A search
reads ``LANES`` new samples per 16 cycles, 0.75 per cycle at 12 lanes, which is
slower than the writer at either rate. Once a search has started the reader therefore
never overtakes the writer, and the last lag group, not the first sample, sets
the deadline.

Start rule
----------

A search may start when the writer is far enough ahead that every group finds
its samples written. Group ``g`` begins in cycle ``16g`` of the multiply phase
and needs the first ``g*LANES + N_WIN + FEED_LEAD`` samples from ``t0`` on,
while the writer has added ``floor(16g * r)`` samples since the start.
With one word (4 samples) of margin::

   D_START = max over g of (g*LANES + N_WIN + FEED_LEAD - floor(16g * r)) + 4

At 12 lanes the maximum is at ``g = 0``, where the term is
``N_WIN + FEED_LEAD = 27 + 8``, so ``D_START`` is 39 samples (0.39 us after
``t0``) at 115 MHz and at 125 MHz alike, since every later group's term is
smaller at either rate (``16g * r`` is at least ``12g``). From 14 lanes up the search reads faster than the writer and the
maximum moves to the last group. An entry becomes eligible when the sweep next
visits it, which can add up to about 19 cycles, and the queue read and window
fill follow. A search on an idle correlator therefore starts some 65 samples
after ``t0`` at 115 MHz, and a few samples fewer at 125 MHz, where the same
cycles span fewer samples.

Deadline
--------

The first sample of group ``g`` is ``t0 + g*LANES``. It is read by the end of
cycle ``16(g+1)``, when the writer has added ``ceil(16(g+1) * r)`` samples,
and it is overwritten when the writer reaches 4,096 samples past it. With 8
samples of margin, because the writer writes whole words and the feeder reads
two words ahead::

   D_KEEP = min over g of (4096 - 8 - (ceil(16(g+1) * r) - g*LANES))

The chip's constants are derived at 115 MHz (``r = 20/23``).

.. list-table::
   :header-rows: 1
   :widths: 26 10 16 12 12 12 12

   * - Limit at 12 lanes
     - Group
     - First sample past ``t0``
     - Writer advance, 115 MHz
     - Lead, 115 MHz
     - Writer advance, 125 MHz
     - Lead, 125 MHz
   * - last lag group (``D_KEEP``)
     - 170
     - 2,040
     - 2,380
     - 3,748
     - 2,189
     - 3,939
   * - first sample
     - 0
     - 0
     - 14
     - 4,074
     - 13
     - 4,075

An entry is kept while its lead is at most 3,748 samples, so it expires
37.48 us after ``t0``. A rule set on the first sample alone would keep leads
from 3,749 to 4,074 whose later groups read samples already overwritten. The
sweep checks the lead of a queued entry every 16 cycles, and the lead of the
held entry is checked every cycle until its search starts. The held entry is
offered to the correlator only while that lead is at most ``D_KEEP``, so a late
entry never starts, whatever holds back its drop. That check runs on
a registered count, so the lead at the first multiply is at most
``D_KEEP + 4``. The derivation takes the first sample of each group as read at
the end of the group, while the feeder has it in the window before the group
begins, so the excess stays within the margin.

A search takes 2,736 cycles, in which the writer advances 2,380 samples
(23.8 us) at 115 MHz and 2,189 samples (21.9 us) at 125 MHz. Either is shorter
than ``D_KEEP`` (37.48 us). An entry that waits behind one search is therefore
kept, and a pulse is dropped as late only if its search cannot start within
37.48 us of its ``t0``. That takes more than one search ahead of it, because a
wait for one search leaves a lead of about 2,450 samples at the start (2,250 at
125 MHz), while two whole searches take 4,760 samples (4,378). A pulse that
arrives while a search runs is kept if it is the next one searched, and so is
an entry that was already queued when that search started, if its lead was
then at most 3,748 - 2,380 = 1,368 samples (13.7 us) at 115 MHz, or
3,748 - 2,189 = 1,559 samples (15.6 us) at 125 MHz. Of two pulses on two
channels at one sample, with the correlator idle, both are searched, the second
at a lead of about 2,450 samples (2,250). A third pulse at the same sample
would wait for two searches and is dropped as late at either rate.

A reflection at lag ``L`` passes ``D_KEEP`` once the writer reaches
``t0 + L + 3,748``. The search of its own pulse decides 2,745 cycles of search
and compare after it starts (2,387 samples at 115 MHz, 2,196 at 125 MHz), so a
reflection expires before that decision when ``L`` is below the start lead of
the search less 1,361 samples (1,552 at 125 MHz). On an idle correlator the
start lead is about 65 samples and the decision comes some 2,450 samples after
``t0`` (2,260), before any reflection can expire. A reflection can expire first
only when its pulse waited in the queue: after a wait for one search at lags
below about 1,090 samples (10.9 us) at 115 MHz or 700 samples (7.0 us) at
125 MHz, and at every lag once the start lead passes about 3,410 samples
(3,600). The queue therefore records each started search until its
decision, and an entry of that search's channel whose ``t0`` lies within the
absorption window of the search (``t0`` - 8 to ``t0`` + 2,055) is exempt from
the late drop meanwhile. The exemption thus still acts, but only behind a search
that started late. Such an entry is never started, since its window is no
longer whole. When the decision comes, an absorbed entry is counted MATCHED and
any other exempt entry that is late is dropped as late, by the sweep or, for
the held entry, by its own check.

Clock range
-----------

``D_START`` and ``D_KEEP`` are constants of the RTL, derived at 115 MHz. They
hold for any core clock from 115 to 133.3 MHz, so one netlist serves release
3.0 and its 125 MHz grade, with the same behaviour in every cycle.

- ``D_START`` keeps its maximum at group 0 (39 samples) while the writer adds
  at least ``LANES`` samples in 16 cycles, ``16 * 100 / f >= 12``, which holds
  up to 133.3 MHz.
- ``D_KEEP`` is set by the slowest clock, at which the writer adds the most
  samples per cycle. A faster clock only widens the true bound, to 3,939 samples
  at 125 MHz. Leads of 3,749 to 3,939 samples are therefore dropped as late at
  125 MHz although their windows would still be whole. The rule is conservative
  there, and the extra drops are expected.
- Below 115 MHz the writer adds more than ``20/23`` samples per cycle, and an
  entry kept at a lead of 3,748 samples could have its last lag group
  overwritten before it is read. The chip must not run there.

At a given clock the function is the same cycle for cycle. Which pulses are
dropped depends on the rate, because a search takes fewer samples at 125 MHz,
so the testbench holds one set of cases for each rate.

Search overhead
---------------

The multiply phase is ``16 * G`` cycles, 16 x 171 = 2,736 at 12 lanes, which
is 5.3 cycles above 32,768 / 12 = 2,730.67 because 12 does not divide 2,048.
The limit of 32,768 / ``LANES`` + 110 cycles per search (2,840.67 cycles,
24.70 us) therefore leaves 104.7 of the 110 cycles for the fixed overhead. The
items below are design targets, counted on the path from one search to the next
when nothing overlaps. The measured overhead is the workload run's search
cycles less 32,768 / ``LANES``.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - Item
     - Target
     - Work
   * - multiply drain
     - 1
     - lane sums registered after the last coefficient
   * - peak compare
     - 8
     - compare the last group's lanes up to lag 2,047 with ``best``, one lane
       per cycle
   * - decision
     - 3
     - match test, SEARCHES, DONE_STAMP and the absorption request, and the
       queue's removal of absorbed entries
   * - queue read
     - 10
     - choose the entry, check its lead and read its three queue rows
       through the two-cycle macro read
   * - window fill
     - 12
     - read the seven or eight ring words of the first window through the
       two-cycle read
   * - total
     - 34
     - limit 104.7

A write at the ring macro being read, or an enqueue at the queue macro, can
delay the queue read or window fill by a few cycles. In normal operation the
queue read and window fill of the next search overlap the last two groups of
the current one, and its drain, compare and decision overlap the first group
of the next, so a saturated correlator is expected to take about 2,736 cycles
per search, the multiply phase alone. When the next entry may be a reflection of the running search, the
correlator waits for the decision and starts about 12 cycles after the last
multiply. Only when that entry is absorbed do a new queue read and window fill
follow, which costs the full 34.

.. list-table::
   :header-rows: 1
   :widths: 34 14 13 13 13 13

   * - Cycles per search
     - Cycles
     - Time at 115 MHz (us)
     - Searches per second at 115 MHz
     - Time at 125 MHz (us)
     - Searches per second at 125 MHz
   * - expected, overlapped
     - 2,736
     - 23.79
     - about 42,000
     - 21.89
     - about 45,700
   * - at the targets, nothing overlapped
     - 2,770
     - 24.09
     - 41,516
     - 22.16
     - 45,126
   * - limit
     - 2,840.67
     - 24.70
     - 40,484
     - 22.73
     - 44,004
   * - measured, workload run of run 20 (115 MHz) and run 23 (125 MHz)
     - 2,756.4 and 2,756.6
     - 23.97
     - 41,721
     - 22.05
     - 45,346

The search rate is shared by the three channels. The requirements give about
40,000 pairs per second at 12 lanes, one search for each discharge, so the
target is a search rate of 40,000 per second or more, which the limit (2,840.67
cycles, 40,484 per second) meets. Run 20, the first run at 12 lanes, measured
2,756.4 cycles between search completions on the locked testbench's workload
run while the correlator was saturated, an overhead of 2,756.4 - 2,730.67 =
25.7 cycles. The measured figure lies above the overlapped one because at the
workload the next entry is often a possible reflection of the running search,
for which the correlator waits for the decision. Matched pairs per second
(36,034 in the same run) are fewer than searches, since not every searched
pulse has its reflection within reach.

The overhead is counted in core cycles, so it does not depend on the clock.
With the case set for 8.000 ns, whose workload offers pulses at the same rate
per search, the testbench measured 2,756.6 cycles per search and 41,403 matched
pairs per second (run 23). More pairs are matched per search at 125 MHz because
a search spans fewer samples, so fewer reflections expire while their pulse
waits (3 dropped as late against 5 in the workload's model run, none dropped
at a full queue at either rate).


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 30 36 20 14

   * - Use
     - Macro
     - Size (um)
     - Count
   * - ring buffers, two per channel
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - 6
   * - pulse queue
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - 1
   * - charge histograms
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 685.49 x 219.77
     - 3
   * - count histograms
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 402.61 x 219.77
     - 3

The macros take 1.668 mm2. Each wrapper ties ``*_BIST_EN`` low and ``*_DLY``
high and registers the macro output directly, with no logic before the flop.
The slow-corner clock-to-output is 6.3 to 6.9 ns for the 512-word macros and 5.0
to 5.5 ns for the 64x64, against a period of 8.000 ns (8.695 ns in release
3.0), so every read costs two cycles. Each read path is timed with its macro's clock arrival as built, and
must keep positive setup slack at the slow corner with every extracted
capacitance raised by 20%, which stands for the load of the metal fill. A macro
may be clocked after its capture flops where that holds. The clock tree
balances the macro clock pins with the registers, and a rule that every macro
lead its capture flops would only repeat the timed read path, at the cost of the
skew limit. Input
hold into the macros is up to 1.4 ns at the slow corner, so their address and
data pins need hold buffering. The kit's fast SRAM Liberty is characterized at
-55 C rather than -40 C, and fast-corner figures at the macros rest on it.


Floorplan
=========

The die is square and derived from the core outward. Each side needs, from the
die edge inward:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Item
     - Width (um)
   * - seal ring
     - 36
   * - bond pads outside the pad cells
     - 70
   * - pad row
     - 180
   * - core ring and pad-to-core routing
     - 50
   * - per side
     - 336

The core is an L with a bounding box of ``W`` by ``W``. Its northeast notch of
``W/3`` by ``W/3`` is a placement and routing blockage on every layer up to
Metal5 and stays empty for the next revision's analog front end. The L has an
area of ``8/9 W^2``. ``W`` is set so that the standard cells at synthesis and
the macros fill 52% of it::

   W = sqrt((A_cells + A_macros) / 0.52 / (8/9))

With the 0.628 mm2 of cells of the first synthesis at 8 lanes (Run 01: cell
count against LANES) and 1.668 mm2 of macros the L is 4.42 mm2, ``W`` is about
2,229 um and the notch about 743 um square. The die is then
2,229 + 2 x 336 = 2,901 um, about 2,900 um (8.4 mm2). The outline is fixed at
RTL freeze from the standard-cell area of that synthesis. A die of 2,700 um
would leave about 235 um per side and has no room for the bond pads and seal
ring.

Pads are 80 um wide and the corners 180 um. At a 2,901 um die each side has
about 2,329 um between the corners, which holds the 26 pads of the south side
(2,080 um). The north pads stay west of the notch and the east pads below it,
and each of those stretches is about 1,500 um long for 12 and 15 pads. The ring
positions beside the notch, on the north side east of it and on the east side
above it, hold only fillers, so the next revision can place its analog pads
there without moving any pad of this die. The pads by side are listed in the
integration notes.

Macros
------

The twelve large macros form an L along the west and south edges of the core,
and every macro has a 40 um halo, except on the pin edge of a histogram macro,
where it is 10 um. Orientations are R0 and MX only, because the signal pins are
on Metal2 at the bottom edge.

* The west arm holds the three ring-buffer pairs. Each pair is two macros whose
  pin edges face a 100 um logic channel. Channel B's pair is at the top, nearest
  its north pads. Channel A's pair is at the height of channel A's pads with its
  channel opening onto them. Channel C's pair is lowest.
* The south row holds two histogram pairs, each a 512x32 macro below with its
  pins up facing a 512x16 macro above with its pins down. The 80 um channel
  between the pins keeps 60 um of rows and holds the pair's whole update stage
  (read-data registers, forward select, the adds, ``d_charge``, ``d_count`` and
  the forwarding registers) in an exclusive placement region with the macros'
  tie cells, since the 512x32 macro's read pins span 647 um. The gaps between
  pairs, at least 80 um (two halos), line up with the channel C and report pads
  and hold their capture and launch registers.
* The third histogram pair stands in the east arm just above the east end of the
  row. Three 512x32 macros in the row would take 2,056.5 um and leave gaps under
  the 80 um that global routing needs between SRAMs on this kit.
* The pulse queue macro and the correlator sit at the inner corner where the
  arms meet, to keep the ring read buses, the template fanout and the histogram
  feeds short.

The front ends of channels A and B sit at their pads and at the mouths of their
ring-buffer channels. The SPI target, register file and reset logic sit in the
east arm beside their pads, and the position unit lies between the correlator
and the histogram arm.

Routing layers
--------------

Signals route on Metal1 to Metal5. TopMetal1 and TopMetal2 carry power only.
The SRAMs block Metal1 to Metal4, so over the macros only Metal5 is open, and
the power stripes there share it with signals.


Power grid
==========

Core supply comes from six VDD and six VSS pads, two of each on the west, south
and east sides. Each side also has one IOVDD and IOVSS pair for the pad ring.
The grid has:

* a core ring that follows the L, on TopMetal1 for vertical and TopMetal2 for
  horizontal segments, joined to the supply pads,
* straps over the whole core, TopMetal1 vertical and TopMetal2 horizontal,
* Metal5 stripes over the macros that reach their Metal4 supply pins (``VDD!``,
  ``VDDARRAY!`` and ``VSS!``),
* Metal1 rails in the standard-cell rows, each joined by a via stack to every
  TopMetal1 strap of its net that crosses it, at the core's strap pitch of
  75.6 um for each net, the rows beside the macros included.

The grid stage fails on any rail crossing of a strap of its net without a
stack. The north arm has no supply pads of its own, and its straps are fed from the
west pads through the grid. Two TopMetal2 lines keep 5 um apart wherever either
of them is 5 um wide or more and they run side by side for over 50 um (the kit's
rule TM2.bR). The rule holds in rings, straps and pad connections alike, for a
wide line beside a narrow one as well as for two wide lines. Ring and strap
widths are chosen in the power-grid script against the current-density and IR
budgets below.


Clock structure
===============

``core_clk`` enters at the east pad, far from the west-edge macros. Its trunk,
from the pad to the first branching buffers, is routed on double-width,
double-spaced wiring. The tree must reach every sink within 3.5 ns of the pad at
the slow corner, with at most 0.6 ns of skew. The macro clock pins are balanced
with the registers, and the SRAM read paths are timed as built (see Memories).

Every clock network is limited to a transition of 0.35 ns in every mode, set by
``set_max_transition -clock_path`` in the constraints and so judged at every
corner. The limit is 4% of the ``core_clk`` period. It keeps the clock edges
within the range where the cells' clock-to-output and setup tables are dense,
and keeps a slow edge from adding its delay spread across corners to the skew.
It lies above the 0.27 ns that the board's driver gives at the clock pads at the
slow corner, which the chip cannot change, and leaves room over the 0.21 ns of
the tree as built in release 1.0. The tree's leaves aim at 92.5 ps at the
registers, the pace of the cell libraries, well inside the limit. The tree takes
its buffers by stage: the 16x buffer on the trunk, the 8x or 16x on the branches
and the 4x or 8x on the leaves that drive the registers and macros, each sized
by its load. A tree whose
leaves aimed at the limit itself (185 ps) drew 4.8 mW less clock power at the
workload, but halved the hold margin in ``shift`` at the fast corner (+0.028
against +0.054 ns) and took the register clock pins to 110 ps at the typical
corner, near sign-off's limit of 150 ps. The board-side pins
of the output pads, including that of the forwarded ``report_clk``, drive 10 pF
and are held to the pads' own delay tables instead.

Clock gates (``sg13g2_slgcp_1``) gate the correlator lanes and window (enabled
while searching), the descriptor registers of each template capture, each
histogram pipeline, the position unit divider, the report serializer, and the
register groups listed in section Clock gating. Their test enable is
``scan_en``.

``adc_clk`` enters at the west pad and reaches the capture registers and FIFO
write sides of all three channels, on the west, north and south edges. The ADC
input window needs hold buffering at the capture registers once the ``adc_clk``
insertion exceeds about 0.85 ns at the fast corner. ``spi_sclk`` serves a small
tree in the east arm. The ``report_div_clk`` divider flop sits in the core domain,
and its output passes the test clock mux before it drives the report registers
and the ``report_clk`` pad.

Test clock muxes (``sg13g2_mux2_2``) put the ``adc_clk``, ``spi_sclk`` and
``report_div_clk`` domains on ``core_clk`` while ``test_mode`` is 1.


Clock gating
============

Most registers outside the front end hold their value for thousands of cycles at the peak workload, so
release 2.0 gates their clocks. A gate is a ``pdl_clock_gate`` (``sg13g2_slgcp_1``) on ``core_clk`` in
front of one register group, with ``scan_en`` on its test enable, so that every register behind it shifts
in scan. Its enable is the group's whole load condition: every condition under which a register behind it
can take a new value, the soft reset and every clear included. The group's own ``if`` conditions stay in
its block, so a register behind an open gate still holds by itself. Each enable comes from registers
through a few levels of logic and meets setup at the gate's own clock pin, which the tree clocks ahead of
the registers behind it. The asynchronous resets are unchanged, and the gate latch holds the reset state's
enable, which is low, at the first edge after a reset.

Registers that load on every sample (the front-end stages, the ring writers' staging, the template
history) stay on the free clock, as do the queue sweep and lead counters and the peak finder's products
and settings, which load in every cycle. The SRAM wrappers' read registers are not gated.

The duty is the share of core cycles in which the gate is open in the workload run at 12 lanes (run 22).
The saving expected is release 2.0's estimate at 8 lanes: the group's clock power in release 1.2 at the
typical corner (about 4.5 uW a register plus 1.9 uW of the tree's leaves) times the share of cycles in
which the gate was shut.

.. list-table::
   :header-rows: 1
   :widths: 16 30 36 8 10

   * - Gate
     - Registers (flops)
     - Enable
     - Duty
     - Saving expected (mW)
   * - ``u_register_file.u_control_gate``
     - channel_enable, cal_mode, dead_time, min_lag, match_ratio, threshold, round_trip_data,
       round_trip_write, soft_count, dp_rst, clear_pending (90)
     - ``write_strobe || dp_rst || soft_count != 0 || clear_pending != 0 || round_trip_write != 0``
     - 0.04%
     - 0.58
   * - ``u_register_file.u_interrupt_gate``
     - irq_status, irq_enable (10)
     - ``write_strobe || irq_events != 0 || dp_rst``
     - 0.06%
     - 0.06
   * - ``u_register_file.g_outcome[c].u_outcome_gate``, one per channel
     - the five outcome counters of channel c (160 each)
     - ``dp_rst || detected[c] || matched[c] || unmatched[c] || dropped_full[c] || dropped_late[c]``
     - 0.04%
     - 1.02 each
   * - ``u_register_file.u_tally_gate``
     - searches, records, done_stamp (96)
     - ``dp_rst || search_done || record_accepted``
     - 0.05%
     - 0.61
   * - ``u_spi_bridge.u_request_gate``
     - bus_write, bus_addr, bus_wdata (32)
     - ``request_edge``
     - 0.38%
     - 0.20
   * - ``u_spi_bridge.u_answer_gate``
     - ack_toggle, read_data (33)
     - ``bus_ack``
     - 0.38%
     - 0.21
   * - ``u_event_report.u_record_gate``
     - storage, write_pointer (259)
     - ``rec_valid || dp_rst``
     - 0.02%
     - 1.66
   * - ``u_correlator.u_hold_gate``
     - hold (350)
     - ``insert || (run && step == 15) || (feed_active && !feed_started) || dp_rst``
     - 18.8%
     - 1.2
   * - ``u_pulse_queue.u_slot_gate``
     - channel, t0, ahead (544)
     - ``dp_rst || enq_pick``
     - 0.05%
     - 3.68
   * - ``u_pulse_queue.u_status_gate``
     - valid, eligible, stamp (48)
     - ``dp_rst || enq_pick || absorb_pending || sweep_valid || deq_state != DEQ_IDLE``
     - 11.5%
     - 0.30
   * - ``u_pulse_queue.u_descriptor_gate``
     - deq_template, deq_t0, deq_charge, deq_channel (171)
     - ``dp_rst || capture_2 != 0``
     - 0.12%
     - 1.11
   * - ``u_pulse_queue.u_dequeue_gate``
     - deq_state, selected, deq_start, read_phase, capture_1, capture_2, running, running_channel,
       running_t0 (67)
     - ``dp_rst || (deq_request && |candidates) || deq_commit || search_done || deq_state != DEQ_IDLE
       || read_phase != 0 || capture_1 != 0 || capture_2 != 0``
     - 1.35%
     - 0.41
   * - ``u_pulse_queue.u_enqueue_gate``
     - enq_phase, enq_channel, enq_slot (9)
     - ``dp_rst || enq_pick || enq_phase != 0``
     - 0.21%
     - 0.06
   * - ``u_pulse_queue.u_absorb_gate``
     - absorb_hits, absorb_held_channel, owed (23)
     - ``dp_rst || absorb_valid || absorb_pending || owed != 0``
     - 0.09%
     - 0.15
   * - ``u_position_unit.u_average_gate``
     - t_avg, reciprocal, dirty, div_busy, div_channel (111)
     - ``dp_rst || |round_trip_write || state == POS_CALIBRATE || div_busy || |dirty``
     - 0%
     - 0.76
   * - ``u_position_unit.u_match_gate``
     - state, mul_count, cal_event, error, product_high, product_low, bin (71)
     - ``dp_rst || result_valid || state != POS_IDLE || sent || |cal_event || bin != 0``
     - 0.47%
     - 0.45
   * - ``u_peak_finder.u_bank_gate``
     - bank (242)
     - ``dp_rst || group_valid || bank_moves``, where ``bank_moves`` is high while an entry differs
       from the next
     - 50.1%
     - 0.64
   * - ``u_peak_finder.u_scan_gate``
     - scan_active, scan_first, scan_last, scan_left, scan_lag, best, best_lag, best_valid (53)
     - ``dp_rst || group_valid || scan_active``
     - 54.6%
     - 0.20
   * - ``u_peak_finder.u_context_gate``
     - context_channel, context_t0, context_charge, reference (65)
     - ``dp_rst || (group_valid && group_first) || (scan_active && scan_first)``
     - 0.32%
     - 0.40
   * - ``u_peak_finder.u_result_gate``
     - absorb_channel, absorb_t_ref, result_channel, result_t0, result_charge, result_lag (72)
     - ``dp_rst || judge``
     - 0.03%
     - 0.44

The 22 gates hold 2,876 registers. With the gates of release 1.2 (the correlator lanes and window, the
template descriptors, the histogram pipelines, the divider and the report serializer), 5,026 of the
7,651 registers are gated (run 22). The correlator's lane gate holds the window, the sums, the
coefficients and the blocks' coefficient copies (686 registers), and is open in 73.2% of cycles; the
blocks' step copies stay on the free clock with the step count they follow. A few enables are wider than the exact load condition to keep them short.
The tally and interrupt gates take ``record_accepted``, which passes the record FIFO's full compare and
starts at the report clock's read pointer. The event report's gate takes ``rec_valid`` instead of the
accepted record, and the correlator's hold gate takes ``run && step == 15`` and the start of a feed for the
loads that follow a multiply. The bridge registers have no soft reset, so their gates need no ``dp_rst``.
``irq`` stays on the free clock, so that it never rests on the gated IRQ registers matching it.

Each gated unit is proved equal, cycle for cycle at its ports, to the same unit of release 1.2, with every
gate modelled as a clock enable of its enable or its test enable (``make prove``, ``scripts/prove_gates.py``
with Yosys). The proof fails on the same unit with ``dp_rst`` left out of a gate's enable.


Peak workload
=============

The peak workload has all three channels enabled, with every pulse a discharge
followed by its far-end reflection at a lag between 300 and 1,900 samples.
Each channel gets a discharge about every 66 us at 12 lanes and 115 MHz (about
61 us in the case set for 125 MHz), a third of that apart from channel to
channel, so the three channels together offer about 1.09
discharges per search and the correlator is saturated. Every matched pair
updates its histogram, and the SPI host reads counters and histogram bins
throughout. The testbench's workload run (``+test=workload``) supplies this
load and its activity for power. It reports the mean cycles between search
completions while saturated (``FIGURE search_cycles``, from DONE_STAMP),
``LANES`` (``FIGURE lanes``, from CONFIG) and the matched pairs per second
(``FIGURE pairs_per_second``).


Budgets
=======

.. list-table::
   :header-rows: 1
   :widths: 26 38 36

   * - Item
     - Budget
     - Measured by
   * - utilization
     - 52% of the L at the outline freeze; placed 47% to 58%, routed 47% to
       62%. The placed ceiling is 58% because the outline stays frozen at the
       8-lane synthesis while the 12 lanes and the 125 MHz grade's sizing add
       cells.
     - project script over the L
   * - static IR drop
     - 2% per rail at 1.25 times the workload power, so 1.6% at the workload
       power
     - sign-off IR analysis
   * - current density
     - 60% of the LEF DC limit at 1.25 times the workload power, so 48% at the
       workload power, in every ring, strap and via
     - project script on the sign-off current files
   * - core clock insertion
     - 3.5 ns or less from the pad, slow corner
     - project script on the routed design
   * - core clock skew
     - 0.6 ns or less
     - project script on the routed design
   * - clock trunk
     - double width, double spacing from pad to first branching buffers
     - project script on the routed design
   * - clock transition
     - 0.35 ns on every clock network pin, every mode and corner
     - sign-off electrical check and project script on the routed design
   * - SRAM read paths
     - positive setup slack at the slow corner with every extracted
       capacitance raised by 20%
     - project script on the sign-off parasitics
   * - spare cells
     - 1% to 3% of the logic cell area, every row position within 150 um of
       an island
     - project script on the final DEF
   * - cells
     - 32,000 planned, 64,000 ceiling
     - sign-off size
   * - throughput
     - 32,768 / ``LANES`` + 110 cycles per search at most, 2,840.67 at 12
       lanes
     - sign-off goal on the workload run's figures

Static drop and current density scale with the load, so each limit at 1.25
times the workload power is divided by 1.25 to give the limit at the workload
power. The derating to 60% covers a 125 C junction over a 20-year life in a
substation cabinet.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Layer
     - LEF DC limit
     - 60%
     - 48% (at workload)
   * - Metal1
     - 1.0 mA/um
     - 0.6 mA/um
     - 0.48 mA/um
   * - Metal2 to Metal5
     - 2.0 mA/um
     - 1.2 mA/um
     - 0.96 mA/um
   * - Via1 to Via4
     - 0.4 mA/cut
     - 0.24 mA/cut
     - 0.192 mA/cut
   * - TopVia1
     - 1.4 mA/cut
     - 0.84 mA/cut
     - 0.672 mA/cut
   * - TopVia2
     - 10 mA/cut
     - 6.0 mA/cut
     - 4.8 mA/cut
   * - TopMetal1
     - 15 mA/um
     - 9.0 mA/um
     - 7.2 mA/um
   * - TopMetal2
     - 16 mA/um
     - 9.6 mA/um
     - 7.68 mA/um


Test
====

Every flop is a scan flop, inserted by the flow, and the macros are outside the
chains. Eight chains of equal length are stitched by location after the first
global placement. Chains 0 to 3 enter on ``adc_a[3:0]`` and chains 4 to 7 on
``adc_c[3:0]``, and chain ``k`` leaves on ``report_data[k]`` through the test
mux. The last flop of each chain drives the buffer of a ``pdl_scan_tap``,
whose input the flow moves from its tie-off to the chain. No chain ends on the
first stage of a synchronizer. ``scan_en`` drives the scan enable of every scan
flop and the test enable of every clock gate through a buffer tree.

While ``test_mode`` is 1 the test clock muxes put every domain on ``core_clk``,
the synchronized resets are replaced by ``rst_n``, and ``report_data`` carries
the scan outputs. Shift runs at 25 MHz with budgets of 0 and 20 ns at the scan
pins. During shift ``rst_n`` must be high and ``spi_cs_n`` low, because the
SPI frame flops are reset asynchronously while ``spi_cs_n`` is high or
``rst_n`` is low.

In capture (``test_mode`` 1, ``scan_en`` 0) every domain is on ``core_clk``,
and the paths that ``func`` treats as asynchronous, from the ADC FIFO storage
and the SPI bridge into the core and back, become synchronous. Neither ``func``
nor ``shift`` checks their hold. A project timing check therefore times capture
at every corner, with every domain on ``core_clk`` at 25 MHz and without the
asynchronous exceptions, and its hold violations are repaired. The check is
written with the layout flow.


Spare cells
===========

From release 1.1 the base layers carry spare cells, so that a functional change
after tape-out can be made in the metal layers alone. The spares stand in
islands of three rows, 30.72 um wide, spread over the standard-cell rows of the
L. Every row position lies within 150 um of an island, so that a new gate
anywhere in the logic is reached by a short wire, and the islands take 1% to 3%
of the logic cell area.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Cell
     - Count
     - Use in an ECO
   * - ``sg13g2_inv_1``
     - 2
     - inversion, or a pair as a short delay
   * - ``sg13g2_nand2_1``
     - 2
     - any two-input function together with the inverters
   * - ``sg13g2_nor2_1``
     - 2
     - the same, with the other polarity
   * - ``sg13g2_a21oi_1``
     - 1
     - an enable or set term on a register's input in one cell
   * - ``sg13g2_o21ai_1``
     - 1
     - the same for a clear or qualify term
   * - ``sg13g2_xor2_1``
     - 1
     - a compare or parity bit, three simple gates otherwise
   * - ``sg13g2_mux2_1``
     - 1
     - a select, or the hold path of a register
   * - ``sg13g2_buf_1``, ``sg13g2_buf_4``
     - 1 each
     - a hold delay, and a driver for a wire across the core
   * - ``sg13g2_sdfrbpq_1``
     - 2
     - a new register, of the type of every register in the design, so that it
       resets and times like its neighbours
   * - ``sg13g2_slgcp_1``
     - 1
     - a clock gate for a new enabled register
   * - ``sg13g2_tielo``
     - 5
     - holds the inputs above low, at most eight pins each (the Liberty fanout
       limit)

An island is 306.6 um2. Every input is held low by a tie cell of its own
island, clock pins included, and every output is left open. ``RESET_B`` low
keeps the spare registers at 0 and ``GATE`` low keeps the clock gate shut, so
no spare toggles. A change connects a spare by moving its inputs from the tie
net to the new logic.

The islands stand on a staggered grid with a pitch of 250 um along a grid row
and 216.5 um between grid rows, alternate rows shifted by half a pitch. A grid
point takes an island where a free block of three rows lies within 30 um of it,
and is dropped where it falls on a macro, a halo or the notch. The grid leaves
rows farther than 145 um from an island in the channels between the ring-buffer
pairs and in the strips beside the macros and along the core's edge, and those
rows get an island each where it covers most of them.

The flow adds the spares after the power grid and before placement, as cells of
the layout database, not of the RTL. They are named ``spare_NNN_cellKK`` and
``spare_NNN_tieK`` for island ``NNN``, and their tie nets ``spare_NNN_lowK``.
They are placed as fixed and marked don't-touch, so placement, the clock tree,
timing repair, the tie-cell repair and the ECO stage neither move nor remove
them. The scan stitch skips them, so no spare is in a chain. A project check
reads the final DEF and reports the islands, the spares by type, their share of
the logic cell area (every standard cell but the spares and fillers) and the
largest distance from a row position to an island, and fails when an island
lacks a kind of cell, an input is not tied within its island, a spare output is
connected or a spare is not fixed.

The synthesized netlist has no spares, and the layout netlist has them. They
drive nothing, so the equivalence checks of the layout against the synthesized
netlist and against the RTL have nothing of them to compare, and sign-off's
structure check passes them with no entry. The gate-level simulation starts
them in reset, where they stay.

The Activ and GatPoly fill is drawn from the placed cells, macros and pads and
the seal ring alone, never from routing, so a change in the metal layers leaves
it as it is.


Fill
====

The GDS stage adds the fill to the GDS alone, after the seal ring, so the
database from which sign-off extracts and times holds none of it. Its load on
the SRAM read paths is covered by the 20% capacitance margin (see Memories).
The Activ and GatPoly fill is drawn from the placed cells, macros and pads and
the seal ring (see Spare cells). The kit's fill script draws the first metal
fill, and a second metal fill then fills the gaps that it leaves between routes
on Metal2 to Metal5. The second fill uses squares of 1 um that stand 0.42 um
from each other and from the metal and 1 um from TRANS and the outlines of
macros and pads, and is drawn in tiles of 200 um.

The second fill is drawn in two passes on grids fixed to the die, both at a
pitch of 1.42 um. The first pass fills every gap on one grid. The second fills
what the first leaves, kept 0.42 um from its squares, on a grid offset by half
a pitch in both directions. Squares of one grid stand at least 0.42 um apart
wherever their gaps lie, and the second pass keeps 0.42 um from the first, so
every pair of squares keeps the kit's filler space (0.42 um, rules M2Fil.b to
M5Fil.b). A grid of its own for each gap would not ensure this between
neighbouring gaps. A check after the stream (``scripts/check_fill_space.py``)
measures the space between every filler shape of Metal2 to Metal5 in the whole
layout, the kit's filler cells included. It fails the GDS stage on any pair
closer than 0.42 um, or when the fill cell is missing or empty or holds
anything but boxes.


Releases
========

Releases 1.0 and 1.1 are base releases, built from the RTL through the whole
flow. Release 1.1 added the spare cells to the base layers and kept the
function of release 1.0. Release 1.2 was a metal-only ECO on release 1.1's
routed database. It added the record interrupt and ID 0x50444C32 by connecting
16 spare cells of three islands with new wiring, and changed only the masks
Metal2 to Metal5 and Via1 to Via4. Its function is now in the sources. Release
2.0 is a base release with release 1.2's function and register map, which adds
the clock gates of section Clock gating and draws the metal fill on grids fixed
to the die. Its core power at the peak workload is 40.855 mW at the typical
corner, 28% below release 1.2's 56.785 mW (PENNYROYAL-PDL power and
electromigration report). Release 3.0 sets ``LANES`` to 12 and keeps release
2.0's register map, die, outline, pad ring, macro placement and power grid. It
completes 41,721 searches per second at the peak workload against 28,076, and
its core power there is 43.460 mW, so a search takes 1.042 uJ against release
2.0's 1.455 uJ (run 22). The correlator registers its coefficient byte and a
copy of its step count once per block of four lanes, and the test modes' hold
is repaired again on extracted wires after routing. Releases 4.0 and 4.1 lay
release 3.0 out again for 125 MHz. Release 4.2 changes the function in two
places: the detector arms only at a sample less than THRESHOLD from the
baseline (see Front end), and the queue never offers a late held entry to the
correlator (see Deadline). Release 4.3 takes MIN_LAG once for each search (see
Correlator and peak finder).

Release 1.2's GDS stage removed the squares of the second metal fill that stood
closer than 0.42 um to another, because the fill of that time aligned the
squares of each gap on an origin of its own and neighbouring gaps could come
too close. Release 1.1's GDS keeps such pairs (PENNYROYAL-PDL integration
notes, section Hand-off views). The GDS stage now avoids them by aligning the
fill on grids fixed to the die (see Fill).


Verification
============

A bit-accurate reference model and a self-checking testbench are written from
this specification. The testbench drives the pins of ``pdl_chip`` and checks
records, counters and histogram bins against the model, and the outcome
invariant in the interface specification. Its runs are selected by plusarg.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Checks
   * - ``+test=smoke``
     - pulses on each channel, records, counters and histogram bins, reset
       values, undefined addresses and field widths
   * - ``+test=deadline``
     - with a channel C search running, an A pulse that waits less than
       ``D_KEEP`` is searched and a B pulse 5.0 us after it, which waits for
       both searches, is dropped as late, a B pulse placed later is kept, and
       a burst of twenty pulses fills the queue and leaves entries that expire
       together, and an entry that passes ``D_KEEP`` while it is held for the
       next search is dropped as late and not started
   * - ``+test=workload``
     - the peak workload, search cycles against the limit, matched pairs per
       second, and every record interrupt serviced and counted against
       RECORDS, which must be equal
   * - ``+test=saturation``
     - baseline 88 codes off centre and a pulse to the far rail, charge and
       flags, quiet steps of THRESHOLD or more detected once and then
       followed, and an input settled 360 codes from mid-scale detected
       neither when its channel is enabled nor after a soft reset
   * - ``+test=spi_reset``
     - a write in the first frame after ``rst_n``, ``rst_n`` in mid-frame,
       ``spi_cs_n`` rising half a period after the last edge of a write
   * - ``+test=reflection``
     - reflections at lags of 400 to 1,990 samples, none searched and each
       absorbed as MATCHED, and discharges each followed by pulses on the
       other channels, where a pulse searched after a whole search keeps the
       later pulses of its channel past ``D_KEEP`` until it decides, and they
       are then absorbed or dropped as late
   * - ``+test=coincident``
     - with the correlator idle, pulses on A and B at one sample and on A and
       C 7.0 us apart, where A is searched first and the other pulse, which
       waits for the search of A, is searched after it and matched
   * - ``+test=resets``
     - each reset alone in mid-traffic at its minimum length, together, and an
       access in the first cycle after each, and the record interrupt left set
       by the soft reset
   * - ``+test=histogram``
     - back-to-back updates to one bin, a clear during updates, readout order,
       and 256 matched pairs of channel C into one bin, which sets count bit 8
   * - ``+test=calibration``
     - calibration average, reciprocal and bin mapping, and ROUND_TRIP writes
       one core cycle apart around channel A calibration updates
   * - ``+test=registers``
     - THRESHOLD, CH_ENABLE, DEAD_TIME at and above its floor of 24, MIN_LAG
       and MATCH_RATIO written between pulses, MIN_LAG lowered and raised,
       MATCH_RATIO lowered and CAL_MODE set during a search, a pulse matched
       at each of the four phases of ``t0`` to the ring words, and each rule of
       IRQ_STATUS and IRQ_ENABLE bit 4, with a clear that acts in the cycle
       of an acceptance and one and two cycles either side of it
