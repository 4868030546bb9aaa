#!/usr/bin/env python3
# ============================================================================
# gen_top.py : case files of the top-level testbench
# ============================================================================

import argparse
import math
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import top_model as tm  # noqa: E402

CASE_DIR = Path(__file__).resolve().parent
MAGIC = 0x4C4B5443
END_MAGIC = 0x454E4443

# Largest legal BLOCK_SAMPLES. A dump is only relied on when this many
# samples follow its closing epoch, so the cases hold for every legal M.
MAX_BLOCK = 48

# BLOCK_SAMPLES of the top. A segment with an epoch in every block holds
# only for this M.
PLANNED_BLOCK = 32

# Gap after a frame that lets the FFT read the frames of all four channels.
# The workload leaves 8128 cycles for the same work.
PAUSE_CYCLES = 8000

# Map rounds of the back-pressure run's second segment
MAP_ROUNDS = 5

# Periods with an ignored epoch in the same segment, past the 255 at which
# the EVENTS field stops
IGNORED_PERIODS = 260

APB_WRITE = 0
APB_READ = 1
APB_WAIT = 2

FLAG_ERROR = 1 << 4
FLAG_CHECK_ERROR = 1 << 5
FLAG_CHECK_DATA = 1 << 6
FLAG_BACK_TO_BACK = 1 << 7


# ----------------------------------------------------------------------------
# Code and samples
# ----------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def code_chips(degree, poly, seed):
    mask = (1 << degree) - 1
    state = seed
    chips = []
    for _ in range(mask):
        chips.append(state & 1)
        feedback = parity(state & poly & mask)
        state = (state >> 1) | (feedback << (degree - 1))
    if state != seed:
        raise ValueError(f"code {degree}/{poly:#x}/{seed:#x} is not maximal")
    return chips


def sample_signs(config):
    chips = code_chips(config.degree, config.poly, config.seed)
    return np.repeat(1 - 2 * np.array(chips, dtype=np.int64), 2)


@dataclass
class Ray:
    delay: int
    i: int
    q: int


@dataclass
class Period:
    samples: int
    rays: list
    double_epoch: bool = False
    pause: int = 0
    quiet: int = 0


@dataclass
class Segment:
    config: tm.ChannelConfig
    periods: list
    gap: int = 0
    busy_dumps: set = field(default_factory=set)
    digest: bool = False
    block_epochs: bool = False

    def period_samples(self, period, signs):
        length = len(signs)
        index = np.arange(period.samples)
        x_i = np.zeros(period.samples, dtype=np.int64)
        x_q = np.zeros(period.samples, dtype=np.int64)
        for ray in period.rays:
            sign = signs[(index - ray.delay) % length]
            x_i += sign * ray.i
            x_q += sign * ray.q
        x_i[:period.quiet] = 0
        x_q[:period.quiet] = 0
        if np.abs(x_i).max() > 2047 or np.abs(x_q).max() > 2047:
            raise ValueError("sample outside 12 bits")
        return x_i, x_q

    def dump_words(self):
        """Dump words of every interval that the stimulus closes.

        A period one sample short ends with an early epoch, which leaves the
        following blocks starting on the second half of a chip. Taps that
        reach back across that epoch depend on where the blocks fall, so the
        next period must open with at least T zero samples.

        With block_epochs every period is one block of the planned M, so
        each epoch opens a block (e = 0) and every dump holds one block.
        """
        config = self.config
        signs = sample_signs(config)
        length = len(signs)
        closed = self.periods[:-1]
        if self.block_epochs:
            if any(p.samples != PLANNED_BLOCK or p.quiet for p in self.periods):
                raise ValueError("every period must be one quiet-free block")
        elif any(p.samples not in (length, length - 1) for p in closed):
            raise ValueError("only the last period may be partial")
        elif self.periods[-1].samples not in (length, length - 1) \
                and self.periods[-1].samples < MAX_BLOCK:
            raise ValueError("a partial last period needs a whole block")
        for early, following in zip(self.periods, self.periods[1:]):
            if early.samples == length - 1 and following.quiet < config.taps:
                raise ValueError("an early epoch needs T quiet samples after it")

        taps = np.arange(config.taps)[:, None]
        offsets = np.arange(length)[None, :]
        matrix = signs[(offsets - taps) % length]

        dumps = []
        closing = config.periods
        while closing < len(self.periods):
            sum_i = np.zeros(length, dtype=np.int64)
            sum_q = np.zeros(length, dtype=np.int64)
            for period in self.periods[closing - config.periods:closing]:
                x_i, x_q = self.period_samples(period, signs)
                sum_i[:period.samples] += x_i
                sum_q[:period.samples] += x_q
            words_i = matrix @ sum_i
            words_q = matrix @ sum_q
            dumps.append([(tm.signed32(int(i)), tm.signed32(int(q)))
                          for i, q in zip(words_i, words_q)])
            closing += config.periods
        return dumps

    def expected(self, channel):
        model = tm.TopModel()
        model.capture(channel, self.config)
        dumps = self.dump_words()
        for number, words in enumerate(dumps):
            model.dump(channel, words, frame_read=number not in self.busy_dumps)
        state = model.channels[channel]
        ignored = sum(1 for p in self.periods if p.double_epoch and p.samples > 1)
        counts = {"dumps": len(dumps), "ignored": ignored, "skips": state.skips}
        return model.reports, counts


# ----------------------------------------------------------------------------
# Stimulus helpers
# ----------------------------------------------------------------------------

def rotation(amplitude, doppler_bin, phase, period):
    angle = 2 * math.pi * (doppler_bin * period / 32 + phase)
    return (int(round(amplitude * math.cos(angle))),
            int(round(amplitude * math.sin(angle))))


def rays_at(paths, period):
    """paths: (delay, amplitude, Doppler bin, phase) tuples."""
    rays = []
    for delay, amplitude, doppler_bin, phase in paths:
        i, q = rotation(amplitude, doppler_bin, phase, period)
        rays.append(Ray(delay, i, q))
    return rays


def stream(config, count, paths, tail=MAX_BLOCK, schedule=None,
           double_every=0, pauses=None, early=()):
    """count full periods and a partial one of tail samples.

    schedule(period) may return other paths for a period. A period listed in
    early ends one sample short, and the next one opens with T zero samples.
    Periods 1, 1 + double_every and so on repeat the epoch flag on their
    second sample, and double_every = 1 repeats it in every period.
    """
    length = 2 * ((1 << config.degree) - 1)
    pauses = pauses or {}
    periods = []
    for number in range(count + (1 if tail else 0)):
        active = schedule(number) if schedule else paths
        samples = length if number < count else tail
        if number in early:
            samples -= 1
        quiet = config.taps if number - 1 in early else 0
        periods.append(Period(samples, rays_at(active, number),
                              double_every > 0 and number % double_every == 1 % double_every,
                              pauses.get(number, 0), quiet))
    return periods


def blocks(count, paths):
    """count periods of one planned block each, every one opening with an epoch."""
    return [Period(PLANNED_BLOCK, rays_at(paths, number)) for number in range(count)]


def code(degree, poly, seed):
    return dict(degree=degree, poly=poly, seed=seed)


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name):
        self.name = name
        self.apb = []
        self.segments = [[] for _ in range(tm.CHANNELS)]

    def add(self, channel, segment):
        self.segments[channel].append(segment)


def workload():
    case = Case("workload")
    paths = [
        [(20, 500, 3, 0.00), (75, 300, 25, 0.30), (160, 200, 12, 0.70)],
        [(5, 450, 1, 0.10), (130, 350, 30, 0.50), (250, 250, 17, 0.90)],
        [(45, 300, 8, 0.20), (100, 500, 16, 0.40), (200, 250, 0, 0.60)],
        [(2, 400, 31, 0.25), (63, 400, 31, 0.25), (247, 300, 20, 0.80)],
    ]
    # One sample every 32 cycles, 128 MHz x M / 1024 at the planned M of 32
    for channel in range(tm.CHANNELS):
        config = tm.ChannelConfig(taps=1024, periods=1, **code(7, 0x003, 0x001),
                                  dshift=3, pshift=13, fshift=13, threshold=1000)
        case.add(channel, Segment(config, stream(config, 32, paths[channel]),
                                  gap=31, digest=True))
    return case


def backpressure():
    """Drops, skips and window placement over two frames of every channel.

    Channels 2 and 3 dump right after their first frame is complete, while
    the FFT still reads it, so that dump is skipped. Channels 0 and 1 pause
    first and skip nothing. A second segment sends rounds of three maps, in
    which the bench drops maps whole and in part, and takes channel 3's
    ignored-epoch count past its limit.
    """
    case = Case("backpressure")
    codes = [code(7, 0x003, 0x001), code(7, 0x009, 0x055),
             code(7, 0x011, 0x07F), code(7, 0x027, 0x003)]

    high = [(90, 500, 5, 0.1), (30, 300, 11, 0.4), (95, 200, 23, 0.7)]

    def low(period):
        if period == 31:
            return [(10, 600, 7, 0.2), (70, 100, 19, 0.5), (40, 150, 2, 0.9)]
        return [(70, 500, 7, 0.2), (10, 150, 19, 0.5), (40, 200, 2, 0.9)]

    many = [(50, 300, 1, 0.0)]
    many += [(delay, 160, 9, 0.35) for delay in (12, 64)]
    many += [(delay, 120 + 8 * number, 3 + number, 0.1 * number)
             for number, delay in enumerate((0, 6, 24, 34, 73, 82, 93))]

    def unchanged(period):
        if period in (31, 32):
            return [(60, 20, 3, 0.3), (0, 15, 8, 0.6), (85, 10, 13, 0.1)]
        return [(60, 500, 3, 0.3), (0, 300, 8, 0.6), (85, 200, 13, 0.1)]

    designs = [(high, None, 400), (None, low, 400), (many, None, 100),
               (None, unchanged, 400)]
    for channel, (paths, schedule, threshold) in enumerate(designs):
        config = tm.ChannelConfig(taps=96, periods=1, **codes[channel], dshift=3,
                                  pshift=12, fshift=12, threshold=threshold)
        if channel < 2:
            periods = stream(config, 64, paths, schedule=schedule,
                             pauses={33: PAUSE_CYCLES}, double_every=5 + channel)
            busy = set()
        else:
            periods = stream(config, 65, paths, schedule=schedule,
                             pauses={34: PAUSE_CYCLES}, double_every=5 + channel)
            busy = {32}
        case.add(channel, Segment(config, periods, busy_dumps=busy))

    # Channels 0 to 2 complete their frames together, so each round sends
    # three maps back to back. Channel 3 has an ignored epoch in every
    # period and makes no frame.
    pauses = {32 * number + 33: PAUSE_CYCLES for number in range(MAP_ROUNDS - 1)}
    for channel in range(3):
        config = tm.ChannelConfig(taps=64, periods=1, **codes[channel], dshift=3,
                                  pshift=12, fshift=12, threshold=400)
        case.add(channel, Segment(config, stream(config, 32 * MAP_ROUNDS, high,
                                                 pauses=pauses)))
    config = tm.ChannelConfig(taps=64, periods=16, **codes[3], dshift=7, pshift=12,
                              fshift=12, threshold=400)
    case.add(3, Segment(config, stream(config, IGNORED_PERIODS, high, double_every=1)))
    return case


def apb():
    case = Case("apb")
    registers = tm.RegisterFile()
    ops = case.apb

    def write(address, data, back_to_back=False):
        error = registers.write(address, data)
        mapped = registers.mapped(address)
        flags = (FLAG_ERROR if error else 0) | (FLAG_CHECK_ERROR if mapped else 0)
        flags |= FLAG_BACK_TO_BACK if back_to_back else 0
        ops.append([APB_WRITE | flags, address, data, 0, 0])

    def read(address, mask=0xFFFFFFFF, back_to_back=False):
        data, error = registers.read(address)
        flags = (FLAG_ERROR if error else 0) | FLAG_CHECK_ERROR | FLAG_CHECK_DATA
        flags |= FLAG_BACK_TO_BACK if back_to_back else 0
        ops.append([APB_READ | flags, address, 0, data & mask, mask])

    def wait(nanoseconds):
        ops.append([APB_WAIT, 0, nanoseconds, 0, 0])

    def channel_addresses(channel):
        base = tm.CHANNEL_BASE + tm.CHANNEL_STRIDE * channel
        return [base + offset for offset in (0x00, 0x04, 0x08, 0x0C, 0x10, 0x14, 0x18)]

    def read_all():
        for address in (tm.ADDRESS_ID, tm.ADDRESS_ENABLE, tm.ADDRESS_RUNNING,
                        tm.ADDRESS_DROPS):
            read(address)
        for channel in range(tm.CHANNELS):
            for number, address in enumerate(channel_addresses(channel)):
                read(address, back_to_back=number > 0)

    # reset values
    read_all()

    # unmapped reads
    for address in (0x010, 0x014, 0x0FC, 0x11C, 0x13C, 0x15C, 0x17C, 0x180, 0x184,
                    0x200, 0x7FC, 0x800, 0xFFC):
        read(address)

    # read-only registers
    for address in (tm.ADDRESS_ID, tm.ADDRESS_RUNNING, tm.ADDRESS_DROPS):
        write(address, 0xFFFFFFFF)
        read(address)
    for channel in range(tm.CHANNELS):
        base = tm.CHANNEL_BASE + tm.CHANNEL_STRIDE * channel
        for offset in (tm.OFFSET_DUMPS, tm.OFFSET_EVENTS):
            write(base + offset, 0x00FFFFFF)
            read(base + offset)

    # legal values and read-back
    legal = {
        tm.OFFSET_TAPS: [64, 1024, 777, 65],
        tm.OFFSET_PERIODS: [16, 1, 9],
        tm.OFFSET_CODE: [(12 << 24) | (0xFFF << 12) | 0xFFF,
                         (11 << 24) | (0x7FF << 12) | 0x005,
                         (10 << 24) | (0x200 << 12) | 0x009,
                         (9 << 24) | (0x1AA << 12) | 0x111,
                         (8 << 24) | (0x080 << 12) | 0x01D,
                         (7 << 24) | (0x07F << 12) | 0x07F],
        tm.OFFSET_SCALE: [0x001F1F1F, 0x00150A03],
        tm.OFFSET_THRESHOLD: [0xFFFF, 0x8001],
    }
    for channel in range(tm.CHANNELS):
        base = tm.CHANNEL_BASE + tm.CHANNEL_STRIDE * channel
        for offset, values in legal.items():
            for number, value in enumerate(values):
                write(base + offset, value, back_to_back=number % 2 == 1)
                read(base + offset, back_to_back=True)

    # illegal values, one field at a time
    illegal = {
        tm.OFFSET_TAPS: [0, 63, 1025, 2047],
        tm.OFFSET_PERIODS: [0, 17, 31],
        tm.OFFSET_CODE: [(6 << 24) | (0x001 << 12) | 0x003,
                         (13 << 24) | (0x001 << 12) | 0x003,
                         (0 << 24) | (0x001 << 12) | 0x003,
                         (15 << 24) | (0x001 << 12) | 0x003,
                         (7 << 24) | (0x001 << 12) | 0x002,
                         (7 << 24) | (0x000 << 12) | 0x003,
                         (12 << 24) | (0x000 << 12) | 0xFFF],
    }
    for degree in range(7, 12):
        illegal[tm.OFFSET_CODE].append((degree << 24) | (0x001 << 12) | (1 << degree) | 1)
        illegal[tm.OFFSET_CODE].append((degree << 24) | ((1 << degree) << 12) | 0x003)
    for channel in range(tm.CHANNELS):
        base = tm.CHANNEL_BASE + tm.CHANNEL_STRIDE * channel
        for offset, values in illegal.items():
            for value in values:
                write(base + offset, value)
                read(base + offset)

    # writes to an enabled channel
    write(tm.ADDRESS_ENABLE, 0x2)
    read(tm.ADDRESS_ENABLE)
    for address in channel_addresses(1)[:5]:
        write(address, 0x40)
        read(address)
    write(tm.CHANNEL_BASE + tm.OFFSET_TAPS, 200)
    read(tm.CHANNEL_BASE + tm.OFFSET_TAPS)
    wait(500)
    registers.running = 0x2
    read(tm.ADDRESS_RUNNING)

    write(tm.ADDRESS_ENABLE, 0xF)
    for channel in range(tm.CHANNELS):
        for number, address in enumerate(channel_addresses(channel)[:5]):
            write(address, 0x41 + number, back_to_back=True)
    wait(500)
    registers.running = 0xF
    read_all()

    write(tm.ADDRESS_ENABLE, 0x0)
    wait(500)
    registers.running = 0x0
    read(tm.ADDRESS_RUNNING)
    for channel in range(tm.CHANNELS):
        base = tm.CHANNEL_BASE + tm.CHANNEL_STRIDE * channel
        write(base + tm.OFFSET_TAPS, 128 + channel)
        write(base + tm.OFFSET_THRESHOLD, 0x1234 + channel, back_to_back=True)
    read_all()
    return case


def core_reset():
    case = Case("core_reset")

    # A core reset keeps the registers, so both segments share a configuration.
    configs = [
        tm.ChannelConfig(taps=64, periods=1, **code(7, 0x003, 0x001),
                         dshift=3, pshift=10, fshift=10, threshold=200),
        tm.ChannelConfig(taps=80, periods=2, **code(7, 0x01D, 0x040),
                         dshift=4, pshift=10, fshift=10, threshold=300),
        tm.ChannelConfig(taps=64, periods=1, **code(9, 0x011, 0x0AB),
                         dshift=5, pshift=10, fshift=10, threshold=300),
        tm.ChannelConfig(taps=96, periods=1, **code(8, 0x01D, 0x0F0),
                         dshift=4, pshift=9, fshift=9, threshold=300),
    ]
    before = [(12, 500, 3, 0.1), (40, 300, 11, 0.3), (58, 200, 21, 0.6)]
    after = [(5, 400, 7, 0.7), (27, 450, 30, 0.2), (49, 250, 14, 0.9)]
    counts_before = [14, 6, 2, 4]
    counts_after = [4, 4, 2, 2]
    for channel, config in enumerate(configs):
        case.add(channel, Segment(config, stream(config, counts_before[channel], before,
                                                 double_every=3)))
        case.add(channel, Segment(config, stream(config, counts_after[channel], after,
                                                 early={0})))
    return case


def reset_pair(name, counts):
    case = Case(name)
    paths = [(9, 450, 6, 0.2), (30, 350, 14, 0.5), (47, 250, 29, 0.7)]
    codes = [code(7, 0x003, 0x001), code(7, 0x027, 0x019),
             code(8, 0x02B, 0x001), code(10, 0x009, 0x2A5)]
    for channel in range(tm.CHANNELS):
        config = tm.ChannelConfig(taps=64, periods=1, **code(7, 0x003, 0x001),
                                  dshift=3, pshift=10, fshift=10, threshold=200)
        case.add(channel, Segment(config, stream(config, 12, paths)))
    after = [
        tm.ChannelConfig(taps=128, periods=1, **codes[0], dshift=3, pshift=11,
                         fshift=10, threshold=250),
        tm.ChannelConfig(taps=64, periods=3, **codes[1], dshift=5, pshift=10,
                         fshift=10, threshold=250),
        tm.ChannelConfig(taps=72, periods=1, **codes[2], dshift=4, pshift=10,
                         fshift=10, threshold=250),
        tm.ChannelConfig(taps=64, periods=1, **codes[3], dshift=8, pshift=10,
                         fshift=10, threshold=250),
    ]
    for channel, config in enumerate(after):
        case.add(channel, Segment(config, stream(config, counts[channel], paths)))
    return case


def enable_sweep():
    case = Case("enable_sweep")
    paths = [(7, 500, 0, 0.1), (22, 300, 0, 0.4), (51, 200, 0, 0.8)]
    for channel in range(tm.CHANNELS):
        config = tm.ChannelConfig(taps=64, periods=1, **code(7, 0x003, 1 + channel),
                                  dshift=3, pshift=10, fshift=10, threshold=200)
        case.add(channel, Segment(config, stream(config, 1, paths)))
    return case


def fading(paths):
    """Paths whose period 31 is too weak for a mode."""
    weak = [(delay, amplitude // 100, doppler_bin, phase)
            for delay, amplitude, doppler_bin, phase in paths]
    return lambda period: weak if period == 31 else paths


def reenable():
    """Re-enables and window placement over two frames.

    Channel 0 is disabled in mid-dump and channel 2 after its map has left.
    The second frame of channels 0 and 1 follows a dump without modes, so
    its window (1 for T = 65) is the one that the dump kept. That of channel
    3 follows dumps whose strongest mode moved the window.

    The third segment of channel 0 sends six dumps, one a block, into a
    stream held low, and is enabled again while the last beat of its first
    mode report waits at the port.
    """
    case = Case("reenable")
    first = tm.ChannelConfig(taps=256, periods=1, **code(7, 0x003, 0x001),
                             dshift=3, pshift=12, fshift=12, threshold=400)
    first_paths = [(150, 600, 4, 0.1), (20, 300, 9, 0.3), (230, 200, 18, 0.6)]
    case.add(0, Segment(first, stream(first, 4, first_paths, tail=100)))

    second = tm.ChannelConfig(taps=65, periods=1, **code(7, 0x011, 0x02A),
                              dshift=2, pshift=14, fshift=0, threshold=300)
    second_paths = [(60, 500, 6, 0.2), (8, 350, 22, 0.5), (33, 250, 13, 0.8)]
    case.add(0, Segment(second, stream(second, 64, None, schedule=fading(second_paths),
                                       pauses={33: PAUSE_CYCLES})))

    stalled = tm.ChannelConfig(taps=64, periods=1, **code(7, 0x003, 0x001),
                               dshift=1, pshift=8, fshift=4, threshold=0)
    stalled_paths = [(11, 150, 0, 0.1), (29, 100, 0, 0.4), (46, 60, 0, 0.7)]
    case.add(0, Segment(stalled, blocks(7, stalled_paths), block_epochs=True))

    # Saturates the scaling, the tap power and the butterflies. The channel
    # is enabled again once its map has left.
    running = tm.ChannelConfig(taps=64, periods=1, **code(7, 0x027, 0x033),
                               dshift=0, pshift=0, fshift=16, threshold=300)
    running_paths = [(14, 700, 10, 0.125), (37, 600, 2, 0.375), (62, 250, 26, 0.25)]
    case.add(2, Segment(running, stream(running, 32, running_paths)))
    idle_next = tm.ChannelConfig(taps=72, periods=2, **code(8, 0x04D, 0x0C3),
                                 dshift=4, pshift=10, fshift=10, threshold=300)
    case.add(2, Segment(idle_next, stream(idle_next, 4, running_paths)))

    staying = tm.ChannelConfig(taps=65, periods=1, **code(7, 0x009, 0x005),
                               dshift=3, pshift=14, fshift=12, threshold=300)
    staying_paths = [(50, 600, 4, 0.1), (12, 300, 21, 0.6), (30, 200, 9, 0.3)]
    case.add(1, Segment(staying, stream(staying, 64, None, schedule=fading(staying_paths),
                                        pauses={33: PAUSE_CYCLES})))

    moving = tm.ChannelConfig(taps=65, periods=1, **code(7, 0x01D, 0x041),
                              dshift=3, pshift=14, fshift=12, threshold=300)
    moving_paths = [(44, 550, 27, 0.7), (5, 350, 3, 0.2), (61, 250, 15, 0.9)]
    case.add(3, Segment(moving, stream(moving, 64, moving_paths,
                                       pauses={33: PAUSE_CYCLES})))
    return case


def mode_ends():
    """Peaks at and next to both ends of the search range, one dump a period.

    Channel 0 has the smallest range (R = 64), channel 1 the wrapped delay
    axis (T = 1024, R = 2L = 254) and channel 3 an odd range (R = T = 99).
    Channel 2 (R = T = 128) sends two frames. Its periods hold a weak path
    at tap 80 and a strong one just past the range, whose slope rises into
    tap 127, except period 31, whose only local maxima are taps 0 and 127.
    The second frame therefore opens on the window that tap 80 set.
    """
    case = Case("mode_ends")

    def plateau(delay, amplitude, doppler_bin, phase):
        return [(delay, amplitude, doppler_bin, phase),
                (delay + 1, amplitude, doppler_bin, phase)]

    def crowd(last, first, step):
        paths = [(0, 350, 2, 0.15), (last, 340, 29, 0.65)]
        paths += [(first + step * number, 100 + 10 * number, 3 * number + 1, 0.11 * number)
                  for number in range(9)]
        return paths

    # taps 0, 1, 62 and 63 alone, plateaus at both ends, a slope cut at
    # tap 63, both ends alone, both ends among nine paths
    smallest = [
        [(0, 500, 1, 0.0)],
        [(1, 500, 4, 0.25)],
        [(62, 500, 7, 0.5)],
        [(63, 500, 10, 0.75)],
        plateau(0, 400, 13, 0.1),
        plateau(62, 400, 16, 0.3),
        [(64, 500, 19, 0.6)],
        [(0, 500, 22, 0.2), (64, 450, 25, 0.8)],
        crowd(63, 5, 6),
    ]

    # a path across the wrap, the same path on either side of it, peaks
    # next to both ends, both ends with a path inside, both ends among nine
    wrapped = [
        [(253, 400, 3, 0.2), (0, 400, 3, 0.2)],
        [(0, 500, 6, 0.7)],
        [(253, 500, 11, 0.5)],
        [(1, 500, 14, 0.3), (252, 450, 20, 0.6)],
        [(253, 400, 3, 0.2), (0, 400, 3, 0.2), (120, 300, 25, 0.9)],
        crowd(253, 20, 25),
    ]

    # tap 98 alone, a slope cut at tap 98, taps 1 and 97, both ends alone,
    # plateaus at both ends
    odd = [
        [(98, 400, 5, 0.4)],
        [(99, 400, 8, 0.1)],
        [(1, 400, 12, 0.9), (97, 350, 17, 0.2)],
        [(0, 400, 21, 0.5), (99, 350, 26, 0.3)],
        plateau(0, 300, 30, 0.8) + plateau(97, 300, 9, 0.45),
    ]

    inside = [(80, 250, 5, 0.1), (128, 600, 9, 0.4)]
    ends_only = [(0, 500, 2, 0.3), (128, 600, 9, 0.4)]

    def windowed(period):
        return ends_only if period == 31 else inside

    configs = [
        tm.ChannelConfig(taps=64, periods=1, **code(7, 0x009, 0x055),
                         dshift=3, pshift=13, fshift=12, threshold=400),
        tm.ChannelConfig(taps=1024, periods=1, **code(7, 0x027, 0x003),
                         dshift=3, pshift=13, fshift=12, threshold=400),
        tm.ChannelConfig(taps=128, periods=1, **code(7, 0x011, 0x07F),
                         dshift=3, pshift=13, fshift=12, threshold=400),
        tm.ChannelConfig(taps=99, periods=1, **code(8, 0x02B, 0x001),
                         dshift=4, pshift=13, fshift=12, threshold=400),
    ]
    for channel, plan in ((0, smallest), (1, wrapped), (3, odd)):
        config = configs[channel]
        periods = stream(config, len(plan), None,
                         schedule=lambda period, plan=plan: plan[min(period, len(plan) - 1)])
        case.add(channel, Segment(config, periods))
    case.add(2, Segment(configs[2], stream(configs[2], 64, None, schedule=windowed,
                                           pauses={33: PAUSE_CYCLES})))
    return case


# Maximal degree-7 codes, so that a frame of 32 periods stays short
RANDOM_POLYS = (0x003, 0x009, 0x011, 0x01D, 0x027)


def random_config(rng):
    return tm.ChannelConfig(taps=rng.randint(64, 80), periods=1, degree=7,
                            poly=rng.choice(RANDOM_POLYS), seed=rng.randint(1, 127),
                            dshift=rng.randint(2, 4), pshift=rng.randint(9, 11),
                            fshift=rng.randint(9, 11), threshold=rng.randint(150, 400))


def random_paths(rng, taps):
    return [(rng.randrange(taps), rng.randint(150, 550), rng.randrange(32), rng.random())
            for _ in range(3)]


def reset_alone(seed, episodes=4):
    """Random traffic, each reset alone in mid-traffic, then a recovery.

    Episode e uses segment 2e for traffic, a whole frame of 32 dumps, and
    segment 2e+1 after the reset. A core reset keeps the registers, so its
    recovery segment repeats the traffic configuration. An APB reset clears
    them, so its recovery segment has a new code, which the bench reads as
    the kind of the episode.
    """
    rng = random.Random(seed)
    case = Case(f"reset_alone_seed{seed}")
    kinds = ["core", "apb"] * (episodes // 2)
    rng.shuffle(kinds)
    for kind in kinds:
        for channel in range(tm.CHANNELS):
            config = random_config(rng)
            periods = stream(config, 32, random_paths(rng, config.taps),
                             double_every=rng.choice((0, 3, 4)))
            case.add(channel, Segment(config, periods, gap=rng.choice((0, 1))))

            if kind == "apb":
                after = random_config(rng)
                while after.seed == config.seed:
                    after.seed = rng.randint(1, 127)
            else:
                after = config
            periods = stream(after, rng.randint(2, 4), random_paths(rng, after.taps),
                             double_every=rng.choice((0, 2)))
            case.add(channel, Segment(after, periods, gap=rng.choice((0, 1))))
    return case


RUNS = {
    "workload": workload,
    "backpressure": backpressure,
    "apb": apb,
    "core_reset": core_reset,
    "apb_reset": lambda: reset_pair("apb_reset", [3, 6, 3, 1]),
    "both_resets": lambda: reset_pair("both_resets", [3, 3, 3, 1]),
    "enable_sweep": enable_sweep,
    "reenable": reenable,
    "mode_ends": mode_ends,
    "reset_alone_seed5": lambda: reset_alone(5),
    "reset_alone_seed23": lambda: reset_alone(23),
}


# ----------------------------------------------------------------------------
# File format
# ----------------------------------------------------------------------------

def segment_words(channel, segment):
    reports, counts = segment.expected(channel)
    words = segment.config.registers()
    words += [segment.gap, counts["dumps"], counts["ignored"], counts["skips"],
              len(segment.periods)]
    for period in segment.periods:
        if period.quiet > 127:
            raise ValueError("more quiet samples than the period header holds")
        words.append(period.samples | (len(period.rays) << 16)
                     | (int(period.double_epoch) << 24) | (period.quiet << 25))
        words.append(period.pause)
        for ray in period.rays:
            words.append(ray.delay)
            words.append(((ray.i & 0xFFFF) << 16) | (ray.q & 0xFFFF))

    ordered = sorted(reports, key=lambda report: (report.kind, report.number))
    words.append(len(ordered))
    for report in ordered:
        digest = segment.digest and report.kind != tm.MODES
        words.append(report.kind | (int(digest) << 4) | (len(report.beats) << 16))
        words.append((report.number & 0xFFFF) | (report.window << 16))
        if digest:
            words.append(tm.report_digest(report))
        else:
            words += [tm.beat_hash(beat.tdata) for beat in report.beats]
    return words


def case_words(case):
    words = [MAGIC, len(case.apb)]
    for operation in case.apb:
        words += operation
    for channel in range(tm.CHANNELS):
        words.append(len(case.segments[channel]))
        for segment in case.segments[channel]:
            words += segment_words(channel, segment)
    words.append(END_MAGIC)
    return words


def write_case(case):
    words = case_words(case)
    path = CASE_DIR / f"top_{case.name}.hex"
    with path.open("w") as handle:
        handle.write("// Generated by tests/cases/gen_top.py from model/top_model.py;"
                     " regenerate, never edit.\n")
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")
    return path, len(words)


def show(case, channel, segment_number, kind, number):
    segment = case.segments[channel][segment_number]
    reports, counts = segment.expected(channel)
    print(f"counts {counts}")
    for report in reports:
        if report.kind == kind and report.number == number:
            for beat in report.beats:
                print(f"tuser {beat.tuser:08x} tlast {int(beat.tlast)} "
                      f"hash {tm.beat_hash(beat.tdata):08x} tdata {beat.tdata:032x}")


def main():
    parser = argparse.ArgumentParser(description="Writes tests/cases/top_*.hex.")
    parser.add_argument("runs", nargs="*", default=sorted(RUNS))
    parser.add_argument("--show", nargs=4, type=int,
                        metavar=("CHANNEL", "SEGMENT", "TDEST", "NUMBER"),
                        help="print the expected beats of one report")
    arguments = parser.parse_args()

    for name in arguments.runs:
        case = RUNS[name]()
        if arguments.show:
            show(case, *arguments.show)
            continue
        path, count = write_case(case)
        print(f"{path.relative_to(ROOT)}: {count} words")


if __name__ == "__main__":
    main()
