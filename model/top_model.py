# ============================================================================
# top_model.py : reference model of the lokrum_ssc top level
# ============================================================================

import math
from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

ID_VALUE = 0x4C4B5304
CHANNELS = 4
WINDOW_TAPS = 64
FRAME_PERIODS = 32
MAX_MODES = 8

PROFILE = 0
MAP = 1
MODES = 2

ADDRESS_ID = 0x000
ADDRESS_ENABLE = 0x004
ADDRESS_RUNNING = 0x008
ADDRESS_DROPS = 0x00C
CHANNEL_BASE = 0x100
CHANNEL_STRIDE = 0x20

OFFSET_TAPS = 0x00
OFFSET_PERIODS = 0x04
OFFSET_CODE = 0x08
OFFSET_SCALE = 0x0C
OFFSET_THRESHOLD = 0x10
OFFSET_DUMPS = 0x14
OFFSET_EVENTS = 0x18

TWIDDLES = tuple(
    (math.floor(32767 * math.cos(2 * math.pi * m / 32) + 0.5),
     math.floor(32767 * math.sin(2 * math.pi * m / 32) + 0.5))
    for m in range(16))


# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def usat16(value):
    return max(0, min(65535, value))


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value & 0x80000000 else value


def scale_word(word, dshift):
    return sat16(signed32(word) >> dshift)


def tap_power(i16, q16, pshift):
    return usat16((i16 * i16 + q16 * q16) >> pshift)


def rev5(index):
    return int(f"{index:05b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Doppler FFT
# ----------------------------------------------------------------------------

def fft32(samples):
    """Radix-2 DIT transform of 32 (re, im) pairs, bit exact."""
    work = [list(samples[rev5(i)]) for i in range(32)]

    for stage in range(1, 6):
        half = 1 << (stage - 1)
        for group in range(0, 32, 2 * half):
            for k in range(half):
                m = k * 16 // half
                u_re, u_im = work[group + k]
                v_re, v_im = work[group + k + half]

                if m == 0:
                    p_re, p_im = v_re, v_im
                elif m == 8:
                    p_re, p_im = v_im, -v_re
                else:
                    cos_m, sin_m = TWIDDLES[m]
                    p_re = (cos_m * v_re + sin_m * v_im + 16384) >> 15
                    p_im = (cos_m * v_im - sin_m * v_re + 16384) >> 15

                work[group + k] = [sat16((u_re + p_re) >> 1),
                                   sat16((u_im + p_im) >> 1)]
                work[group + k + half] = [sat16((u_re - p_re) >> 1),
                                          sat16((u_im - p_im) >> 1)]

    return [tuple(pair) for pair in work]


def bin_powers(bins, fshift):
    return [usat16((re * re + im * im) >> fshift) for re, im in bins]


# ----------------------------------------------------------------------------
# Mode tracking and window placement
# ----------------------------------------------------------------------------

def search_range(taps, degree):
    return min(taps, 2 * ((1 << degree) - 1))


def find_modes(powers, search, threshold):
    """Up to eight (power, tap) pairs, strongest first, lower tap on ties.

    Taps 0 and search - 1 are never modes, since one of their neighbours
    lies outside the range.
    """
    modes = []
    for tap in range(1, search - 1):
        here = powers[tap]
        if here >= threshold and here > powers[tap - 1] and here >= powers[tap + 1]:
            modes.append((here, tap))
    modes.sort(key=lambda mode: (-mode[0], mode[1]))
    return modes[:MAX_MODES]


def place_window(modes, window, search):
    if not modes:
        return window
    return max(0, min(modes[0][1] - 32, search - WINDOW_TAPS))


# ----------------------------------------------------------------------------
# Result stream beats
# ----------------------------------------------------------------------------

@dataclass
class Beat:
    tdata: int
    tuser: int
    tlast: bool

    @property
    def index(self):
        return self.tuser & 0x7FF


@dataclass
class Report:
    channel: int
    kind: int
    number: int
    window: int
    beats: list = field(default_factory=list)


def beat_user(index, window, number, first, loss=False):
    return (index | (window << 11) | ((number % 256) << 21)
            | (int(first) << 29) | (int(loss) << 30))


def pack16(elements):
    data = 0
    for position, element in enumerate(elements):
        data |= (element & 0xFFFF) << (16 * position)
    return data


def pack32(elements):
    data = 0
    for position, element in enumerate(elements):
        data |= (element & 0xFFFFFFFF) << (32 * position)
    return data


def close_report(report, items):
    for position, (index, data) in enumerate(items):
        user = beat_user(index, report.window if report.kind == MAP else 0,
                         report.number, position == 0)
        report.beats.append(Beat(data, user, position == len(items) - 1))
    return report


def profile_report(channel, number, powers):
    items = []
    for first in range(0, len(powers), 8):
        chunk = powers[first:first + 8]
        items.append((first, pack16(chunk + [0] * (8 - len(chunk)))))
    return close_report(Report(channel, PROFILE, number, 0), items)


def mode_word(mode):
    power, tap = mode
    return (power << 16) | (1 << 15) | tap


def mode_report(channel, number, modes):
    words = [mode_word(mode) for mode in modes] + [0] * (MAX_MODES - len(modes))
    items = [(0, pack32(words[0:4])), (4, pack32(words[4:8]))]
    return close_report(Report(channel, MODES, number, 0), items)


def map_order():
    """(window tap, first bin) of each map beat in sending order."""
    order = []
    for pair in range(WINDOW_TAPS // 2):
        for first_bin in range(0, 32, 8):
            order.append((2 * pair, first_bin))
            order.append((2 * pair + 1, first_bin))
    return order


def map_report(channel, number, window, powers):
    items = [(tap * 32 + first_bin, pack16(powers[tap][first_bin:first_bin + 8]))
             for tap, first_bin in map_order()]
    return close_report(Report(channel, MAP, number, window), items)


# ----------------------------------------------------------------------------
# Channel configuration
# ----------------------------------------------------------------------------

@dataclass
class ChannelConfig:
    taps: int = 1024
    periods: int = 1
    degree: int = 7
    poly: int = 0x003
    seed: int = 0x001
    dshift: int = 0
    pshift: int = 0
    fshift: int = 0
    threshold: int = 0

    @property
    def code_register(self):
        return self.poly | (self.seed << 12) | (self.degree << 24)

    @property
    def scale_register(self):
        return self.dshift | (self.pshift << 8) | (self.fshift << 16)

    def registers(self):
        return [self.taps, self.periods, self.code_register,
                self.scale_register, self.threshold]

    @classmethod
    def from_registers(cls, taps, periods, code, scale, threshold):
        return cls(taps=taps & 0x7FF, periods=periods & 0x1F,
                   degree=(code >> 24) & 0xF, poly=code & 0xFFF,
                   seed=(code >> 12) & 0xFFF, dshift=scale & 0x1F,
                   pshift=(scale >> 8) & 0x1F, fshift=(scale >> 16) & 0x1F,
                   threshold=threshold & 0xFFFF)


# ----------------------------------------------------------------------------
# Data path
# ----------------------------------------------------------------------------

@dataclass
class ChannelState:
    config: ChannelConfig
    dumps: int = 0
    window: int = 0
    period: int = 0
    frame_window: int = 0
    frame: list = field(default_factory=list)
    frames: int = 0
    frame_waiting: bool = False
    skips: int = 0


class TopModel:
    """Takes the partitions' dump streams and predicts every report."""

    def __init__(self):
        self.channels = [None] * CHANNELS
        self.reports = []

    def capture(self, channel, config):
        self.channels[channel] = ChannelState(config)

    def dump(self, channel, words, frame_read=True):
        """One dump of T (I, Q) words.

        frame_read tells whether a complete frame of this channel has been
        wholly read by the FFT when the dump's first word arrives.
        """
        state = self.channels[channel]
        config = state.config
        if len(words) != config.taps:
            raise ValueError(f"dump of {len(words)} words, T = {config.taps}")

        scaled = [(scale_word(i, config.dshift), scale_word(q, config.dshift))
                  for i, q in words]
        powers = [tap_power(i, q, config.pshift) for i, q in scaled]
        number = state.dumps
        state.dumps += 1

        # corner turn
        skipped = False
        if state.frame_waiting:
            if frame_read:
                state.frame_waiting = False
            else:
                skipped = True
                state.skips += 1
        if not skipped:
            if state.period == 0:
                state.frame_window = state.window
                state.frame = []
            window = state.frame_window
            state.frame.append(scaled[window:window + WINDOW_TAPS])
            state.period += 1
            if state.period == FRAME_PERIODS:
                self.reports.append(self.transform(channel, state))
                state.period = 0
                state.frames += 1
                state.frame_waiting = True

        # profile and modes
        self.reports.append(profile_report(channel, number, powers))
        search = search_range(config.taps, config.degree)
        modes = find_modes(powers, search, config.threshold)
        self.reports.append(mode_report(channel, number, modes))
        state.window = place_window(modes, state.window, search)
        return skipped

    def transform(self, channel, state):
        powers = []
        for tap in range(WINDOW_TAPS):
            column = [state.frame[period][tap] for period in range(FRAME_PERIODS)]
            powers.append(bin_powers(fft32(column), state.config.fshift))
        return map_report(channel, state.frames, state.frame_window, powers)

    def reports_of(self, channel, kind):
        return [report for report in self.reports
                if report.channel == channel and report.kind == kind]


# ----------------------------------------------------------------------------
# APB registers
# ----------------------------------------------------------------------------

def code_error(code):
    poly = code & 0xFFF
    seed = (code >> 12) & 0xFFF
    degree = (code >> 24) & 0xF
    if degree < 7 or degree > 12:
        return True
    if not poly & 1 or seed == 0:
        return True
    return (poly >> degree) != 0 or (seed >> degree) != 0


class RegisterFile:
    """Configuration and status registers as seen from APB.

    Status values (RUNNING, DROPS, DUMPS, EVENTS) are set by the caller.
    """

    WRITABLE = {
        OFFSET_TAPS: (0x7FF, lambda value: not 64 <= (value & 0x7FF) <= 1024),
        OFFSET_PERIODS: (0x1F, lambda value: not 1 <= (value & 0x1F) <= 16),
        OFFSET_CODE: (0x0FFFFFFF, code_error),
        OFFSET_SCALE: (0x001F1F1F, lambda value: False),
        OFFSET_THRESHOLD: (0xFFFF, lambda value: False),
    }
    RESET = {
        OFFSET_TAPS: 1024,
        OFFSET_PERIODS: 1,
        OFFSET_CODE: 0x7001003,
        OFFSET_SCALE: 0,
        OFFSET_THRESHOLD: 0,
    }

    def __init__(self):
        self.reset()

    def reset(self):
        self.enable = 0
        self.config = [dict(self.RESET) for _ in range(CHANNELS)]
        self.running = 0
        self.drops = 0
        self.dumps = [0] * CHANNELS
        self.events = [0] * CHANNELS

    @staticmethod
    def decode(address):
        """(channel, offset) of a channel register, else (None, address)."""
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_STRIDE:
            channel, offset = divmod(address - CHANNEL_BASE, CHANNEL_STRIDE)
            if offset in (OFFSET_TAPS, OFFSET_PERIODS, OFFSET_CODE, OFFSET_SCALE,
                          OFFSET_THRESHOLD, OFFSET_DUMPS, OFFSET_EVENTS):
                return channel, offset
        return None, address

    def mapped(self, address):
        channel, offset = self.decode(address)
        if channel is not None:
            return True
        return address in (ADDRESS_ID, ADDRESS_ENABLE, ADDRESS_RUNNING,
                           ADDRESS_DROPS)

    def read(self, address):
        """Returns (data, error)."""
        channel, offset = self.decode(address)
        if channel is not None:
            if offset == OFFSET_DUMPS:
                return self.dumps[channel] & 0xFFFF, False
            if offset == OFFSET_EVENTS:
                return self.events[channel] & 0xFFFFFF, False
            return self.config[channel][offset], False
        if address == ADDRESS_ID:
            return ID_VALUE, False
        if address == ADDRESS_ENABLE:
            return self.enable, False
        if address == ADDRESS_RUNNING:
            return self.running, False
        if address == ADDRESS_DROPS:
            return self.drops & 0xFFFF, False
        return 0, True

    def write(self, address, data):
        """Returns the error flag; an erroneous write changes nothing."""
        channel, offset = self.decode(address)
        if channel is not None:
            if self.enable >> channel & 1 or offset not in self.WRITABLE:
                return True
            mask, illegal = self.WRITABLE[offset]
            if illegal(data):
                return True
            self.config[channel][offset] = data & mask
            return False
        if address == ADDRESS_ENABLE:
            self.enable = data & 0xF
            return False
        return True

    def channel_config(self, channel):
        values = self.config[channel]
        return ChannelConfig.from_registers(
            values[OFFSET_TAPS], values[OFFSET_PERIODS], values[OFFSET_CODE],
            values[OFFSET_SCALE], values[OFFSET_THRESHOLD])


# ----------------------------------------------------------------------------
# Beat digests shared with the testbench
# ----------------------------------------------------------------------------

def beat_hash(tdata):
    value = 0x811C9DC5
    for word in range(4):
        value = ((value ^ (tdata >> (32 * word) & 0xFFFFFFFF)) * 0x01000193) & 0xFFFFFFFF
        value ^= value >> 15
    return value


def report_digest(report):
    value = 0
    for beat in report.beats:
        value = ((value ^ beat_hash(beat.tdata)) * 0x9E3779B1) & 0xFFFFFFFF
        value ^= value >> 16
    return value
