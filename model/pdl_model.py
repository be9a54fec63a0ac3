#!/usr/bin/env python3
"""Bit-accurate reference model of the partial-discharge locator core."""

import argparse
import re
from dataclasses import dataclass, field
from fractions import Fraction
from pathlib import Path

RING_SAMPLES = 4096
FEED_LEAD = 8
QUEUE_SLOTS = 16
TEMPLATE_LEN = 16
LAGS = 2048
BINS = 512
CHANNELS = 3
CORE_NS = 8.695
# the chip's constants hold from 115 MHz, where the writer adds the most samples per core cycle
SLOWEST_CORE_NS = Fraction(200, 23)
ADC_NS = 10.0
DEFAULT_OVERHEAD = 40
CHIP_ID = 0x50444C32

# register addresses
ID = 0x000
CONFIG = 0x001
CONFIG2 = 0x002
CTRL = 0x003
STATUS = 0x004
IRQ_STATUS = 0x005
IRQ_ENABLE = 0x006
THRESHOLD = 0x008
DEAD_TIME = 0x00C
MIN_LAG = 0x00D
MATCH_RATIO = 0x00E
ROUND_TRIP = 0x010
RECIPROCAL = 0x014
COUNTERS = 0x020
SEARCHES = 0x038
RECORDS = 0x039
DONE_STAMP = 0x03A
HIST = 0x4000

DETECTED, MATCHED, UNMATCHED, DROPPED_FULL, DROPPED_LATE = range(5)
COUNTER_NAMES = ("DETECTED", "MATCHED", "UNMATCHED", "DROPPED_FULL", "DROPPED_LATE")

IRQ_DROP, IRQ_CAL, IRQ_CLEAR, IRQ_SAT, IRQ_RECORD = (1, 2, 4, 8, 16)

# pulse shapes, scaled by amplitude / 128 when the stimulus is built
SHAPES = (
    (0, 18, 64, 112, 127, 108, 70, 28, -6, -30, -40, -38, -28, -16, -6, 2,
     7, 9, 8, 5, 2, 0, -2, -3, -3, -2, -1, 0, 0, 0, 0, 0),
    (0, 4, 14, 32, 56, 82, 104, 120, 127, 121, 104, 80, 53, 27, 6, -10,
     -20, -25, -25, -21, -15, -9, -4, 0, 2, 3, 3, 2, 1, 0, 0, 0),
    (0, 50, 100, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127, 127,
     127, 127, 100, 50, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0),
)
SHAPE_LEN = 32
# a change of the quiet level by the amplitude, from the event's sample to the end of the waveform
STEP = 3


def ceil_div(a, b):
    return -(-a // b)


def hist_address(channel, kind, index):
    return HIST + 0x400 * channel + 0x200 * kind + index


@dataclass
class Derived:
    lanes: int
    window: int
    groups: int
    multiply_cycles: int
    d_start: int
    d_keep: int
    d_keep_first: int
    limit: float


def derived(lanes, core_ns=SLOWEST_CORE_NS):
    """The window constants for a core period. The chip holds those of the slowest clock, 115 MHz; at a faster
    clock the writer adds fewer samples per cycle, so the same D_START holds and the true D_KEEP is larger."""
    written = Fraction(core_ns) / Fraction(ADC_NS)
    window = lanes + TEMPLATE_LEN - 1
    groups = ceil_div(LAGS, lanes)
    d_start = max(g * lanes + window + FEED_LEAD - int(16 * g * written) for g in range(groups)) + 4
    room = [RING_SAMPLES - 8 - (ceil_div((16 * (g + 1) * written).numerator, (16 * (g + 1) * written).denominator)
                                - g * lanes) for g in range(groups)]
    return Derived(lanes, window, groups, 16 * groups, d_start, min(room), room[0], 32768 / lanes + 110)


def period_fraction(core_ns):
    """A period in ns as an exact fraction, with 8.695 read as 115 MHz."""
    if abs(float(core_ns) - float(SLOWEST_CORE_NS)) < 0.001:
        return SLOWEST_CORE_NS
    return Fraction(str(core_ns))


def lanes_from_package(root):
    package = Path(root) / "rtl" / "pdl_pkg.sv"
    if package.exists():
        found = re.search(r"LANES\s*=\s*(\d+)\s*;", package.read_text())
        if found:
            return int(found[1])
    return 12


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def saturate(value, low, high):
    return max(low, min(high, value))


# stimulus

def lfsr_step(state):
    bit = ((state >> 15) ^ (state >> 13) ^ (state >> 12) ^ (state >> 10)) & 1
    return ((state << 1) | bit) & 0xFFFF


def noise_values(seed, bits, count):
    values = []
    state = seed
    half = (1 << bits) >> 1
    for _ in range(count):
        values.append((state & ((1 << bits) - 1)) - half if bits else 0)
        state = lfsr_step(state)
    return values


@dataclass
class Event:
    time: int
    channel: int
    amplitude: int
    shape: int = 0


@dataclass
class ChannelSetup:
    base: int = 512
    noise_bits: int = 3
    seed: int = 0xACE1


def waveform(channel_setup, events, length):
    """ADC codes of one channel for waveform samples 0..length-1."""
    samples = [channel_setup.base + n for n in noise_values(channel_setup.seed, channel_setup.noise_bits, length)]
    for event in events:
        if event.shape == STEP:
            for k in range(max(0, event.time), length):
                samples[k] += event.amplitude
            continue
        shape = SHAPES[event.shape]
        for k in range(SHAPE_LEN):
            if 0 <= event.time + k < length:
                samples[event.time + k] += (event.amplitude * shape[k]) >> 7
    return [saturate(x, 0, 1023) for x in samples]


# front end

@dataclass
class Pulse:
    channel: int
    trigger: int
    peak: int
    t0: int
    charge: int
    template: list
    number: int = 0


@dataclass
class FrontEnd:
    d11: list = field(default_factory=list)
    s10: list = field(default_factory=list)
    sat: list = field(default_factory=list)
    pulses: list = field(default_factory=list)


def front_end(channel, samples, threshold_at, dead_at, enabled_at):
    """Baseline, detector, template capture. The *_at callables give a register value at a sample index."""
    result = FrontEnd()
    acc = 512 << 6
    armed = False
    live_from = 64
    frozen_until = -1
    triggers = []
    for index, x in enumerate(samples):
        base = acc >> 6
        d11 = x - base
        s10 = saturate(d11, -512, 511)
        result.d11.append(d11)
        result.s10.append(s10)
        result.sat.append(d11 != s10)
        above = abs(d11) >= threshold_at(index)

        # a level that stays above the threshold triggers once, and the baseline then follows it
        if not above:
            armed = True
        elif armed and index >= live_from and enabled_at(index):
            dead = max(24, dead_at(index))
            triggers.append(index)
            armed = False
            live_from = index + dead
            frozen_until = index + dead - 1

        if index > frozen_until:
            acc = acc + x - base
    for trigger in triggers:
        if trigger + 7 >= len(samples):
            continue
        window = [abs(result.d11[trigger + k]) for k in range(8)]
        peak = trigger + window.index(max(window))
        t0 = peak - 4
        if t0 + TEMPLATE_LEN > len(samples):
            continue
        template = [result.s10[t0 + k] >> 2 for k in range(TEMPLATE_LEN)]
        charge = sum(result.d11[t0 + k] for k in range(TEMPLATE_LEN))
        result.pulses.append(Pulse(channel, trigger, peak, t0, charge, template))
    return result


# correlator and peak finder

def correlate(s10, t0, template):
    corr = []
    for lag in range(LAGS):
        start = t0 + lag
        total = 0
        for k in range(TEMPLATE_LEN):
            total += template[k] * s10[start + k]
        corr.append(total)
    return corr


def peak(corr, min_lag, ratio):
    best_lag = min_lag
    best = corr[min_lag]
    for lag in range(min_lag + 1, LAGS):
        if corr[lag] > best:
            best = corr[lag]
            best_lag = lag
    ref = corr[0]
    matched = ref > 0 and best * 64 >= ref * ratio
    return matched, best_lag, best, ref


# position unit

def reciprocal(t_avg):
    return (1 << 27) // max(t_avg, 512)


def position_bin(lag, t_avg, recip):
    if (lag << 4) >= t_avg:
        return 0
    return min(BINS - 1, ((t_avg - (lag << 4)) * recip) >> 18)


def calibrate(lag, t_avg):
    error = to_signed((lag << 4) - t_avg, 17)
    return (t_avg + (error >> 3)) & 0xFFFF


def make_record(channel, calibration, bin_index, lag, charge, t0):
    return ((channel & 3) << 62) | ((calibration & 1) << 61) | ((bin_index & 0x1FF) << 52) \
        | ((lag & 0x7FF) << 41) | ((charge & 0xFFFF) << 25) | (t0 & 0x1FFFFFF)


def split_record(record):
    return {"channel": record >> 62, "calibration": (record >> 61) & 1, "bin": (record >> 52) & 0x1FF,
            "lag": (record >> 41) & 0x7FF, "charge": to_signed(record >> 25, 16), "t0": record & 0x1FFFFFF}


# histograms

class Histograms:
    def __init__(self):
        self.charge = [[0] * BINS for _ in range(CHANNELS)]
        self.count = [[0] * BINS for _ in range(CHANNELS)]
        self.sweep = [None] * CHANNELS

    def update(self, channel, bin_index, magnitude):
        saturated = False
        charge = self.charge[channel][bin_index] + magnitude
        if charge >= 0xFFFFFFFF:
            charge = 0xFFFFFFFF
            saturated = True
        count = self.count[channel][bin_index] + 1
        if count >= 0xFFFF:
            count = 0xFFFF
            saturated = True
        self.charge[channel][bin_index] = charge
        self.count[channel][bin_index] = count
        return saturated

    def start_clear(self, channel, cycle):
        self.sweep[channel] = cycle

    def step(self, cycle):
        """Advance each clear sweep to this cycle. Returns the channels whose clear finished."""
        done = []
        for channel, start in enumerate(self.sweep):
            if start is None:
                continue
            position = cycle - start
            if 0 <= position < BINS:
                self.charge[channel][position] = 0
                self.count[channel][position] = 0
            if position >= BINS - 1:
                self.sweep[channel] = None
                done.append(channel)
        return done

    def value(self, address):
        offset = address - HIST
        channel, kind, index = offset >> 10, (offset >> 9) & 1, offset & 0x1FF
        return self.count[channel][index] if kind else self.charge[channel][index]


# chip

RESET_REGISTERS = {
    CTRL: 0, IRQ_ENABLE: 0, THRESHOLD: 100, THRESHOLD + 1: 100, THRESHOLD + 2: 100,
    DEAD_TIME: 32, MIN_LAG: 32, MATCH_RATIO: 24,
}


@dataclass
class Write:
    time: int
    address: int
    data: int
    after_record: int = -1
    less_bin: bool = False


@dataclass
class Probe:
    time: int
    address: int = 0
    record: int = -1
    kind: int = 1
    t_avg: int = None
    or_zero: bool = False
    # a ROUND_TRIP read after a write that meets the calibration update of record race_record, which gives
    # the written value or its calibration
    race_record: int = -1
    race_value: int = None
    either: tuple = ()


@dataclass
class Timing:
    overhead: int = DEFAULT_OVERHEAD
    fifo_ns: float = 40.0
    ready_cycles: int = 3


@dataclass
class Segment:
    name: str
    channels: list
    events: list
    setup: list = field(default_factory=list)
    writes: list = field(default_factory=list)
    probes: list = field(default_factory=list)
    length: int = 0
    prefix: int = 1024
    t_avg: list = None
    histograms: Histograms = None
    cut: bool = False
    cut_at: tuple = None


@dataclass
class Outcome:
    records: list
    record_cycles: list
    counters: list
    searches: int
    irq_status: int
    registers: dict
    probes: list
    histograms: Histograms
    t_avg: list
    done_stamps: list
    pulse_table: list
    end_cycle: int
    saturated: tuple
    quiet_sample: int
    absorbed: int
    searched: list = field(default_factory=list)
    fates: dict = field(default_factory=dict)
    starts: dict = field(default_factory=dict)
    correlations: dict = field(default_factory=dict)


class Chip:
    """One segment of operation from a reset, at the level of core cycles."""

    def __init__(self, lanes, timing=None, hold=True, core_ns=CORE_NS):
        self.lanes = lanes
        self.d = derived(lanes)
        self.timing = timing or Timing()
        self.hold = hold
        self.core_ns = core_ns

    def sample_cycle(self, index):
        return int(-(-(index * ADC_NS + self.timing.fifo_ns) // self.core_ns))

    def run(self, segment):
        d = self.d
        timing = self.timing
        prefix = segment.prefix
        total = prefix + segment.length
        registers = dict(RESET_REGISTERS)
        t_avg = list(segment.t_avg) if segment.t_avg else [0x7FF0] * CHANNELS
        recip = [reciprocal(t) for t in t_avg]
        hist = segment.histograms if segment.histograms is not None else Histograms()

        # register writes before the waveform, then timed ones
        for write in segment.setup:
            registers[write.address] = write.data
            if ROUND_TRIP <= write.address < ROUND_TRIP + CHANNELS:
                t_avg[write.address - ROUND_TRIP] = write.data & 0xFFFF
                recip[write.address - ROUND_TRIP] = reciprocal(write.data & 0xFFFF)
        timed = sorted(segment.writes, key=lambda w: w.time)

        def register_at(address, index, default):
            value = registers.get(address, default)
            for write in timed:
                if write.after_record < 0 and write.address == address and prefix + write.time <= index:
                    value = write.data
            return value

        # front end per channel
        fronts = []
        pulses = []
        for channel in range(CHANNELS):
            setup = segment.channels[channel]
            wave = waveform(setup, [e for e in segment.events if e.channel == channel], segment.length)
            samples = [setup.base] * prefix + wave
            fe = front_end(
                channel, samples,
                lambda i, c=channel: register_at(THRESHOLD + c, i, 100) & 0x3FF,
                lambda i: register_at(DEAD_TIME, i, 32) & 0xFF,
                lambda i, c=channel: (register_at(CTRL, i, 0) >> c) & 1)
            fronts.append(fe)
            pulses.extend(fe.pulses)

        # every pulse's result if it were searched with the setup registers
        results = {}

        def search(pulse):
            key = (pulse.channel, pulse.t0)
            if key not in results:
                s10 = fronts[pulse.channel].s10
                if pulse.t0 + LAGS + TEMPLATE_LEN > len(s10):
                    s10 = s10 + [0] * (pulse.t0 + LAGS + TEMPLATE_LEN - len(s10))
                results[key] = correlate(s10, pulse.t0, pulse.template)
            return results[key]

        pulse_table = []
        for pulse in pulses:
            if pulse.t0 + LAGS + TEMPLATE_LEN > total:
                continue
            matched, lag, _, _ = peak(search(pulse), registers.get(MIN_LAG, 32) & 0x7FF,
                                      registers.get(MATCH_RATIO, 24) & 0x7F)
            calibration = (registers.get(CTRL, 0) >> (4 + pulse.channel)) & 1
            bin_index = 0 if calibration else position_bin(lag, t_avg[pulse.channel], recip[pulse.channel])
            pulse_table.append((matched, make_record(pulse.channel, calibration, bin_index, lag, pulse.charge, pulse.t0)))

        # timing of samples, descriptors and the ring writer
        pop = [self.sample_cycle(i) for i in range(total)]
        detected_at = sorted(((pop[p.trigger], p.channel, p) for p in pulses), key=lambda e: (e[0], e[1]))
        ready = sorted(((pop[p.t0 + TEMPLATE_LEN - 1] + timing.ready_cycles, p.channel, p) for p in pulses),
                       key=lambda e: (e[0], e[1]))

        def written(cycle):
            lo, hi = 0, total
            while lo < hi:
                mid = (lo + hi) // 2
                if pop[mid] <= cycle:
                    lo = mid + 1
                else:
                    hi = mid
            return (lo // 4) * 4

        def lead(entry, cycle):
            return (written(cycle) - entry.t0) & 0xFFFF

        # an entry that the undecided search could still absorb outlives its deadline until the decision
        def held(entry):
            if not self.hold or busy is None or busy[0].channel != entry.channel:
                return False
            return (entry.t0 - busy[0].t0 + 8) & 0xFFFF <= LAGS - 1 + 16

        counters = [[0] * 5 for _ in range(CHANNELS)]
        irq = 0
        searches = 0
        records = []
        record_cycles = []
        done_stamps = []
        probe_values = []
        queue = []
        waiting = []
        order = 0
        busy = None
        absorbed = 0
        last_cycle = pop[-1] if pop else 0
        search_cycles = d.multiply_cycles + timing.overhead
        timed_cycles = []
        for write in timed:
            if write.after_record < 0:
                timed_cycles.append((pop[min(total - 1, prefix + write.time)], write))
        probe_cycles = sorted(((pop[min(total - 1, prefix + p.time)], p) for p in segment.probes), key=lambda e: e[0])
        relative = [w for w in timed if w.after_record >= 0]
        busy_from = None
        searched = []
        fates = {}
        starts = {}
        last_activity = 0
        saturated_spans = []
        detect_index = 0
        ready_index = 0
        cycle = 0
        end = last_cycle
        while cycle <= end:
            # register writes
            while timed_cycles and timed_cycles[0][0] <= cycle:
                last_activity = cycle
                write = timed_cycles.pop(0)[1]
                irq = self._write(write, registers, t_avg, recip, hist, cycle, irq)
            for write in list(relative):
                if write.after_record < len(record_cycles) and record_cycles[write.after_record] + write.time <= cycle:
                    relative.remove(write)
                    irq = self._write(write, registers, t_avg, recip, hist, cycle, irq)
            for channel in hist.step(cycle):
                irq |= IRQ_CLEAR
                last_activity = cycle

            while detect_index < len(detected_at) and detected_at[detect_index][0] <= cycle:
                counters[detected_at[detect_index][1]][DETECTED] += 1
                detect_index += 1
            while ready_index < len(ready) and ready[ready_index][0] <= cycle:
                waiting.append(ready[ready_index][2])
                ready_index += 1

            # deadline sweep, then one enqueue
            for entry in list(queue):
                if lead(entry, cycle) > d.d_keep and not held(entry):
                    queue.remove(entry)
                    counters[entry.channel][DROPPED_LATE] += 1
                    fates[(entry.channel, entry.t0)] = "late"
                    irq |= IRQ_DROP
            if waiting:
                waiting.sort(key=lambda p: p.channel)
                pulse = waiting.pop(0)
                if len(queue) >= QUEUE_SLOTS:
                    counters[pulse.channel][DROPPED_FULL] += 1
                    fates[(pulse.channel, pulse.t0)] = "full"
                    irq |= IRQ_DROP
                else:
                    pulse.number = order
                    order += 1
                    queue.append(pulse)

            # search completion
            if busy is not None and cycle >= busy[1]:
                pulse, _, floor = busy
                busy = None
                searches += 1
                done_stamps.append((searches, cycle))
                matched, lag, best, ref = peak(search(pulse), floor, registers[MATCH_RATIO] & 0x7F)
                searched.append((pulse.channel, pulse.t0, matched, lag, best, ref))
                fates[(pulse.channel, pulse.t0)] = "matched" if matched else "unmatched"
                channel = pulse.channel
                if matched:
                    counters[channel][MATCHED] += 1
                    for entry in list(queue):
                        if entry.channel == channel:
                            distance = to_signed(entry.t0 - (pulse.t0 + lag), 16)
                            if abs(distance) <= 8:
                                queue.remove(entry)
                                counters[channel][MATCHED] += 1
                                absorbed += 1
                                fates[(entry.channel, entry.t0)] = "absorbed"
                    if (registers[CTRL] >> (4 + channel)) & 1:
                        t_avg[channel] = calibrate(lag, t_avg[channel])
                        recip[channel] = reciprocal(t_avg[channel])
                        records.append(make_record(channel, 1, 0, lag, pulse.charge, pulse.t0))
                        irq |= IRQ_CAL
                    else:
                        bin_index = position_bin(lag, t_avg[channel], recip[channel])
                        if hist.update(channel, bin_index, abs(pulse.charge)):
                            irq |= IRQ_SAT
                        records.append(make_record(channel, 0, bin_index, lag, pulse.charge, pulse.t0))
                    record_cycles.append(cycle)
                    irq |= IRQ_RECORD
                else:
                    counters[channel][UNMATCHED] += 1

            # next search: oldest eligible entry
            if busy is None:
                candidates = sorted(queue, key=lambda e: e.number)
                chosen = None
                for entry in candidates:
                    if d.d_start <= lead(entry, cycle) <= d.d_keep:
                        chosen = entry
                        break
                if chosen is not None:
                    queue.remove(chosen)
                    starts[(chosen.channel, chosen.t0)] = cycle
                    # The search keeps MIN_LAG from here. The chip takes it with the first group a few cycles
                    # later, so a write between the two can give the model and the chip different floors.
                    busy = (chosen, cycle + search_cycles, registers[MIN_LAG] & 0x7FF)
                    if busy_from is None:
                        busy_from = searches
                elif busy_from is not None:
                    saturated_spans.append((busy_from, searches))
                    busy_from = None

            while probe_cycles and probe_cycles[0][0] <= cycle:
                last_activity = cycle
                probe = probe_cycles.pop(0)[1]
                probe_values.append(self._read(probe.address, registers, t_avg, recip, hist, counters,
                                               searches, len(records), irq, done_stamps))

            if segment.cut:
                pass
            elif busy is not None or queue or waiting or ready_index < len(ready) or relative \
                    or any(s is not None for s in hist.sweep):
                end = max(end, cycle + 1)
            cycle += 1
        if busy_from is not None:
            saturated_spans.append((busy_from, searches))
        longest = max(saturated_spans, key=lambda s: s[1] - s[0], default=(0, 0))

        final = {}
        for address in list(RESET_REGISTERS) + [ROUND_TRIP + c for c in range(CHANNELS)] + \
                [RECIPROCAL + c for c in range(CHANNELS)] + [IRQ_STATUS, SEARCHES, RECORDS] + \
                [COUNTERS + 8 * c + k for c in range(CHANNELS) for k in range(5)]:
            final[address] = self._read(address, registers, t_avg, recip, hist, counters, searches,
                                        len(records), irq, done_stamps)
        activity = max([c for _, c in done_stamps] + [c for c, _ in timed_cycles] + [0])
        activity = max(activity, last_activity)
        quiet = 0
        while quiet < total and pop[quiet] <= activity:
            quiet += 1
        return Outcome(records, record_cycles, counters, searches, irq, final, probe_values, hist, t_avg,
                       done_stamps, pulse_table, cycle, longest, quiet - prefix, absorbed, searched, fates,
                       starts, results)

    def _write(self, write, registers, t_avg, recip, hist, cycle, irq):
        address, data = write.address, write.data
        if address == IRQ_STATUS:
            return irq & ~data
        if address == CTRL:
            for channel in range(CHANNELS):
                if (data >> (12 + channel)) & 1:
                    hist.start_clear(channel, cycle)
            registers[CTRL] = data & 0x77
            return irq
        if ROUND_TRIP <= address < ROUND_TRIP + CHANNELS:
            t_avg[address - ROUND_TRIP] = data & 0xFFFF
            recip[address - ROUND_TRIP] = reciprocal(data & 0xFFFF)
            return irq
        if address in RESET_REGISTERS:
            registers[address] = data
        return irq

    def _read(self, address, registers, t_avg, recip, hist, counters, searches, records, irq, done_stamps):
        widths = {CTRL: 0x77, IRQ_ENABLE: 0x1F, DEAD_TIME: 0xFF, MIN_LAG: 0x7FF, MATCH_RATIO: 0x7F}
        if address == ID:
            return CHIP_ID
        if address == CONFIG:
            return self.lanes | (QUEUE_SLOTS << 8) | (self.d.d_keep << 16)
        if address == CONFIG2:
            return self.d.d_start
        if THRESHOLD <= address < THRESHOLD + CHANNELS:
            return registers[address] & 0x3FF
        if address in widths:
            return registers[address] & widths[address]
        if address == IRQ_STATUS:
            return irq
        if ROUND_TRIP <= address < ROUND_TRIP + CHANNELS:
            return t_avg[address - ROUND_TRIP]
        if RECIPROCAL <= address < RECIPROCAL + CHANNELS:
            return recip[address - RECIPROCAL]
        if COUNTERS <= address < COUNTERS + 8 * CHANNELS and (address & 7) < 5:
            return counters[(address - COUNTERS) >> 3][address & 7] & 0xFFFFFFFF
        if address == SEARCHES:
            return searches
        if address == RECORDS:
            return records
        if address >= HIST and address < HIST + 0x400 * CHANNELS:
            return hist.value(address)
        return 0


# peak workload

def workload_segment(pair_interval_us=66.0, pairs_per_channel=4):
    """All three channels, each pulse followed by its far-end reflection, staggered so that the queue never empties."""
    events = []
    spacing = int(pair_interval_us * 100)
    for number in range(pairs_per_channel):
        for channel in range(CHANNELS):
            start = 300 + number * spacing + channel * spacing // CHANNELS
            lag = 300 + (number * 7 + channel * 5) * 97 % 1600
            events.append(Event(start, channel, 300 + 20 * channel, 0))
            events.append(Event(start + lag, channel, 190 + 10 * number, 1))
    events.sort(key=lambda e: (e.time, e.channel))
    seeds = (0xACE1, 0x1D2C, 0x5EED)
    setup = [Write(-1, CTRL, 0x7)]
    last = max(e.time for e in events)
    return Segment("workload", [ChannelSetup(512, 3, s) for s in seeds], events, setup=setup,
                   length=last + 2 * LAGS + 200)


def full_rate_interval(lanes, core_ns=CORE_NS):
    """Pair interval per channel that offers the three channels together 1.09 pulses per search."""
    d = derived(lanes)
    return round(CHANNELS * (d.multiply_cycles + DEFAULT_OVERHEAD) * core_ns / 1000 / 1.09, 1)


def throughput_table(lanes_list, pairs_per_channel=8, core_ns=CORE_NS):
    rows = []
    for lanes in lanes_list:
        d = derived(lanes)
        chip = Chip(lanes, core_ns=core_ns)
        segment = workload_segment(full_rate_interval(lanes, core_ns), pairs_per_channel)
        segment.length += pairs_per_channel * 3 * (d.multiply_cycles + DEFAULT_OVERHEAD)
        outcome = chip.run(segment)
        first, last = outcome.saturated
        stamps = dict(outcome.done_stamps)
        if last - first >= 2:
            mean = (stamps[last] - stamps[first + 1]) / (last - first - 1)
        else:
            mean = float("nan")
        span_s = (stamps[last] - stamps[first + 1]) * core_ns * 1e-9 if last - first >= 2 else float("nan")
        pairs = sum(1 for c in outcome.record_cycles if stamps[first + 1] < c <= stamps[last])
        dropped = sum(outcome.counters[c][DROPPED_LATE] + outcome.counters[c][DROPPED_FULL] for c in range(CHANNELS))
        rows.append((lanes, full_rate_interval(lanes, core_ns), d.multiply_cycles, d.d_start, d.d_keep, mean, d.limit,
                     1e9 / core_ns / mean,
                     pairs / span_s if span_s else 0.0, dropped, outcome.absorbed))
    return rows


def print_throughput(rows):
    print("peak workload: three channels, pulse and reflection pairs, correlator saturated")
    print(f"search overhead assumed {DEFAULT_OVERHEAD} cycles, pair interval per channel in us")
    print()
    header = ("lanes", "interval", "multiply", "D_START", "D_KEEP", "search_cycles", "limit", "searches/s", "pairs/s",
              "dropped", "absorbed", "verdict")
    print("{:>5} {:>8} {:>8} {:>7} {:>6} {:>13} {:>8} {:>10} {:>9} {:>7} {:>8} {:>7}".format(*header))
    for lanes, interval, multiply, d_start, d_keep, mean, limit, rate, pairs, dropped, absorbed in rows:
        verdict = "holds" if mean <= limit else "misses"
        print(f"{lanes:5d} {interval:8.1f} {multiply:8d} {d_start:7d} {d_keep:6d} {mean:13.1f} {limit:8.1f} {rate:10.0f} "
              f"{pairs:9.0f} {dropped:7d} {absorbed:8d} {verdict:>7}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lanes", type=int, nargs="*", help="lane counts to tabulate (default: 8 to 16)")
    parser.add_argument("--period-ns", type=float, default=CORE_NS, help="core clock period")
    parser.add_argument("--root", default=str(Path(__file__).resolve().parent.parent))
    args = parser.parse_args()
    lanes = lanes_from_package(args.root)
    d = derived(lanes)
    bound = derived(lanes, period_fraction(args.period_ns))
    if bound.d_start > d.d_start or bound.d_keep < d.d_keep:
        raise SystemExit(f"at {args.period_ns} ns the chip's D_START {d.d_start} and D_KEEP {d.d_keep} are unsafe "
                         f"(they would need {bound.d_start} and at most {bound.d_keep})")
    print(f"LANES {lanes}: window {d.window} samples, {d.groups} groups, multiply phase {d.multiply_cycles} cycles")
    print(f"D_START {d.d_start} samples, D_KEEP {d.d_keep} samples (last lag group), "
          f"{d.d_keep_first} for the first group alone")
    print(f"at {args.period_ns} ns the true bounds are D_START {bound.d_start} and D_KEEP {bound.d_keep}")
    print(f"throughput limit {d.limit:.1f} cycles per search, overhead budget {d.limit - d.multiply_cycles:.1f} cycles")
    print()
    print_throughput(throughput_table(args.lanes or list(range(8, 17)), core_ns=args.period_ns))


if __name__ == "__main__":
    main()
