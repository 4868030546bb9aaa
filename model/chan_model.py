# ============================================================================
# chan_model.py : cycle model of the ssc_chan partition
# ============================================================================

from dataclasses import dataclass, field
from functools import lru_cache

import numpy as np

NEVER = -1

IDLE, RUN, DRAIN = 0, 1, 2


# ----------------------------------------------------------------------------
# Code generator
# ----------------------------------------------------------------------------

def parity(value):
    return bin(value).count("1") & 1


def lfsr_step(state, degree, poly):
    mask = (1 << degree) - 1
    feedback = parity(state & poly & mask)
    return (state >> 1) | (feedback << (degree - 1))


def lfsr_back(state, degree, poly):
    mask = (1 << degree) - 1
    shifted = (state << 1) & mask
    top = (state >> (degree - 1)) & 1
    return shifted | (top ^ parity(shifted & poly & mask & ~1))


@lru_cache(maxsize=64)
def code_cycle(degree, poly, seed):
    """States of the generator from the seed until it returns to the seed."""
    states = [seed]
    state = lfsr_step(seed, degree, poly)
    while state != seed:
        states.append(state)
        state = lfsr_step(state, degree, poly)
    return np.array(states, dtype=np.int64)


@lru_cache(maxsize=64)
def half_chip_signs(degree, poly, seed):
    """Sign (+1 for chip 0, -1 for chip 1) of every position u = 2i + h.

    Position u stands for (state i steps after the seed, half h). Forward
    and backward steps of the code are u + 1 and u - 1 modulo the length.
    """
    chips = code_cycle(degree, poly, seed) & 1
    signs = 1 - 2 * np.repeat(chips, 2)
    signs.setflags(write=False)
    return signs


# ----------------------------------------------------------------------------
# Stimulus and result
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Config:
    taps: int = 1024
    periods: int = 1
    degree: int = 7
    poly: int = 0x003
    seed: int = 0x001

    def check(self):
        mask = (1 << self.degree) - 1
        if not 64 <= self.taps <= 1024:
            raise ValueError(f"taps {self.taps} outside 64..1024")
        if not 1 <= self.periods <= 16:
            raise ValueError(f"periods {self.periods} outside 1..16")
        if not 7 <= self.degree <= 12:
            raise ValueError(f"degree {self.degree} outside 7..12")
        if not self.poly & 1 or self.poly & ~mask:
            raise ValueError(f"poly {self.poly:#x} not legal for degree {self.degree}")
        if self.seed == 0 or self.seed & ~mask:
            raise ValueError(f"seed {self.seed:#x} not legal for degree {self.degree}")


def levels(cycles, changes, initial=0):
    """Per-edge level array from (edge, value) changes."""
    out = np.full(cycles, initial, dtype=np.uint8)
    for edge, value in sorted(changes):
        out[edge:] = value
    return out


@dataclass
class Stimulus:
    """Inputs of one channel.

    ``rst_n`` and ``cfg_enable`` hold the level sampled at each edge.
    ``config`` lists (edge, Config): the values on ``cfg_*`` from that edge
    on. Sample k is offered (``smp_valid`` high with its data) from edge
    max(offer[k], accept[k-1] + 1) until the edge that accepts it.
    """

    cycles: int
    rst_n: np.ndarray
    cfg_enable: np.ndarray
    config: list
    offer: np.ndarray
    smp_i: np.ndarray
    smp_q: np.ndarray
    smp_epoch: np.ndarray

    @classmethod
    def build(cls, cycles, rst_n, cfg_enable, config, offer, smp_i, smp_q, smp_epoch):
        def as_levels(value):
            if isinstance(value, np.ndarray) and value.shape == (cycles,):
                return value.astype(np.uint8)
            return levels(cycles, value)

        return cls(
            cycles=cycles,
            rst_n=as_levels(rst_n),
            cfg_enable=as_levels(cfg_enable),
            config=sorted(config, key=lambda item: item[0]),
            offer=np.asarray(offer, dtype=np.int64),
            smp_i=np.asarray(smp_i, dtype=np.int64),
            smp_q=np.asarray(smp_q, dtype=np.int64),
            smp_epoch=np.asarray(smp_epoch, dtype=np.uint8),
        )

    def config_at(self, edge):
        current = None
        for start, config in self.config:
            if start > edge:
                break
            current = config
        if current is None:
            raise ValueError(f"no configuration at edge {edge}")
        return current


@dataclass
class Block:
    first_sample: int
    complete_edge: int
    strobe: int
    kind: str
    epoch_index: int


@dataclass(eq=False)
class Dump:
    """One dump. Word t is driven in cycle strobe + 4 + t for t < sent."""

    strobe: int
    taps: int
    dump_i: np.ndarray
    dump_q: np.ndarray
    sent: int

    @property
    def first_edge(self):
        return self.strobe + 4


@dataclass
class Result:
    """Outputs of one channel, per cycle, and the events behind them."""

    cycles: int
    accept: np.ndarray
    discarded: np.ndarray
    smp_ready: np.ndarray
    sts_running: np.ndarray
    sts_stall: np.ndarray
    sts_epoch_skip: np.ndarray
    dumps: list
    smp_valid: np.ndarray
    rst_n: np.ndarray
    blocks: list = field(default_factory=list)
    captures: list = field(default_factory=list)
    disables: list = field(default_factory=list)

    def dump_words(self):
        """Yield (edge, first, last, I, Q) for every word on the dump port."""
        for dump in self.dumps:
            for tap in range(dump.sent):
                yield (dump.first_edge + tap, tap == 0, tap == dump.taps - 1,
                       int(dump.dump_i[tap]), int(dump.dump_q[tap]))

    def dump_port(self):
        """Per-cycle arrays (valid, first, last, I, Q) of the dump port."""
        valid = np.zeros(self.cycles, dtype=np.uint8)
        first = np.zeros(self.cycles, dtype=np.uint8)
        last = np.zeros(self.cycles, dtype=np.uint8)
        word_i = np.zeros(self.cycles, dtype=np.int64)
        word_q = np.zeros(self.cycles, dtype=np.int64)
        for dump in self.dumps:
            start = dump.first_edge
            stop = min(start + dump.sent, self.cycles)
            if stop <= start:
                continue
            count = stop - start
            valid[start:stop] = 1
            word_i[start:stop] = dump.dump_i[:count]
            word_q[start:stop] = dump.dump_q[:count]
            first[start] = 1
            if count == dump.taps:
                last[stop - 1] = 1
        return valid, first, last, word_i, word_q

    def tap_stalls(self):
        """Edges with smp_valid high and smp_ready low out of reset.

        Dump bursts never have gaps in the model, so none are added.
        """
        refused = self.smp_valid[1:] & (self.smp_ready[:-1] ^ 1) & self.rst_n[1:]
        return int(refused.sum())


def wrap32(values):
    return ((np.asarray(values, dtype=np.int64) + (1 << 31)) & 0xFFFFFFFF) - (1 << 31)


# ----------------------------------------------------------------------------
# Block correlation
# ----------------------------------------------------------------------------

def block_sums(samples_i, samples_q, positions, signs, taps, epoch_index):
    """pre(t) and post(t) of one block for t = 0 .. taps-1.

    ``positions`` are the code positions of the block's samples. Positions
    before sample 0 are taken backwards from the first one, so they follow
    the periodic code even where the stream was restarted.
    """
    length = len(signs)
    count = len(positions)
    before = (positions[0] - np.arange(taps, 0, -1)) % length
    extended = signs[np.concatenate((before, positions))]
    windows = np.lib.stride_tricks.sliding_window_view(extended, count)
    matrix = windows[taps:0:-1]

    data = np.stack((samples_i, samples_q), axis=1)
    if epoch_index == 0:
        return np.zeros((taps, 2), dtype=np.int64), matrix @ data
    pre = matrix[:, :epoch_index] @ data[:epoch_index]
    post = matrix[:, epoch_index:] @ data[epoch_index:]
    return pre, post


def correlate_direct(smp_i, smp_q, config):
    """Correlation of samples that start at an epoch, without blocks.

    Sample n has code position n of the periodic code. The result is the
    dump that an interval of exactly these samples gives when its epochs
    fall every period (I and Q, one value per tap, not wrapped).
    """
    signs = half_chip_signs(config.degree, config.poly, config.seed)
    length = len(signs)
    folded = np.zeros((length, 2), dtype=np.int64)
    position = np.arange(len(smp_i)) % length
    np.add.at(folded, position, np.stack((smp_i, smp_q), axis=1))
    taps = np.arange(config.taps)
    index = (np.arange(length)[None, :] - taps[:, None]) % length
    result = signs[index] @ folded
    return result[:, 0], result[:, 1]


# ----------------------------------------------------------------------------
# Cycle model
# ----------------------------------------------------------------------------

class ChannelModel:
    """Cycle model of one ``ssc_chan`` instance.

    Time is counted in rising edges of ``clk`` from the start of the
    stimulus. Inputs are given as sampled at each edge. Outputs are given per
    cycle, where cycle g follows edge g, so a register loaded at edge g shows
    its value in cycle g. The edge numbers of the interface (edge 0 is the
    first edge with ``rst_n`` high) restart at every reset and only matter
    for the odd strobe rule, which the model applies itself.

    Example::

        stim = Stimulus.build(cycles, rst_n=[(0, 0), (3, 1)],
                              cfg_enable=[(10, 1)],
                              config=[(0, Config(taps=1024))],
                              offer=offer, smp_i=i, smp_q=q, smp_epoch=epoch)
        result = ChannelModel(block_samples=32).run(stim)
        for edge, first, last, dump_i, dump_q in result.dump_words():
            ...
    """

    def __init__(self, block_samples=32):
        if block_samples < 2 or block_samples % 2:
            raise ValueError("BLOCK_SAMPLES must be even")
        self.block_samples = block_samples

    def run(self, stim):
        """Simulate the stimulus and return a Result.

        The stimulus must hold ``rst_n`` low at edge 0, so that every output
        is defined from cycle 0 on.
        """
        if stim.rst_n[0]:
            raise ValueError("stimulus must start in reset")
        return _Run(self.block_samples, stim).execute()


def _next_change(levels_array):
    """For each edge, the next edge at which the level differs."""
    cycles = len(levels_array)
    change = np.flatnonzero(np.diff(levels_array.astype(np.int8))) + 1
    result = np.full(cycles, cycles, dtype=np.int64)
    position = np.searchsorted(change, np.arange(cycles), side="right")
    valid = position < len(change)
    result[valid] = change[position[valid]]
    return result


class _Run:
    def __init__(self, block_samples, stim):
        self.m = block_samples
        self.stim = stim
        cycles = stim.cycles
        count = len(stim.offer)

        self.accept = np.full(count, NEVER, dtype=np.int64)
        self.discarded = np.zeros(count, dtype=bool)
        self.ready_out = np.zeros(cycles, dtype=np.uint8)
        self.running_out = np.zeros(cycles, dtype=np.uint8)
        self.stall_out = np.zeros(cycles, dtype=np.uint8)
        self.skip_out = np.zeros(cycles, dtype=np.uint8)
        self.dumps = []
        self.blocks = []
        self.captures = []
        self.disables = []

        self.rst_change = _next_change(stim.rst_n)
        self.enable_change = _next_change(stim.cfg_enable)

        self.next_sample = 0
        self.in_reset = True
        self.zero_edge = 0
        self.clear()

    # reset state
    def clear(self):
        self.mode = IDLE
        self.ready = 0
        self.running = 0
        self.run_dumps = []
        self.pending_strobe = None
        self.drain_end = None

    # capture
    def capture(self, edge):
        config = self.stim.config_at(edge)
        config.check()
        self.config = config
        self.signs = half_chip_signs(config.degree, config.poly, config.seed)
        self.mode = RUN
        self.ready = 1
        self.running = 1
        self.opened = False
        self.previous_strobe = None
        self.run_dumps = []
        self.captures.append((edge, config))

    # block bookkeeping
    def open_block(self, kind):
        self.block_samples = []
        self.block_positions = []
        self.block_counted = False
        self.block_kind = kind
        self.block_epoch = 0

    def take_sample(self, sample, edge):
        stim = self.stim
        epoch = bool(stim.smp_epoch[sample])
        skip = 0

        if not self.opened:
            if not epoch:
                self.discarded[sample] = True
                return 0
            self.opened = True
            self.epochs = 0
            self.accumulator = np.zeros((self.config.taps, 2), dtype=np.int64)
            self.open_block("opening")
            self.block_counted = True
            self.position = 0
        else:
            if epoch and self.block_counted:
                skip = 1
                epoch = False
            if epoch:
                self.block_counted = True
                self.position = 0
                self.epochs += 1
                if self.epochs == self.config.periods:
                    self.epochs = 0
                    self.block_kind = "dump"
                    self.block_epoch = len(self.block_samples)
            else:
                self.position = (self.position + 1) % len(self.signs)

        self.block_samples.append(sample)
        self.block_positions.append(self.position)
        if len(self.block_samples) == self.m:
            self.close_block(edge)
        return skip

    def close_block(self, edge):
        taps = self.config.taps
        taps_even = taps + (taps & 1)
        relative = edge - self.zero_edge
        strobe = relative + 1
        if strobe % 2 == 0:
            strobe += 1
        if self.previous_strobe is not None:
            strobe = max(strobe, self.previous_strobe + taps_even)
        self.previous_strobe = strobe
        strobe += self.zero_edge

        index = np.array(self.block_samples)
        pre, post = block_sums(self.stim.smp_i[index], self.stim.smp_q[index],
                               np.array(self.block_positions), self.signs,
                               taps, self.block_epoch)
        kind = self.block_kind
        if kind == "opening":
            self.accumulator = post
        elif kind == "ordinary":
            self.accumulator = self.accumulator + post
        else:
            words = wrap32(self.accumulator + pre)
            dump = Dump(strobe=int(strobe), taps=taps, dump_i=words[:, 0],
                        dump_q=words[:, 1], sent=taps)
            self.dumps.append(dump)
            self.run_dumps.append(dump)
            self.accumulator = post

        self.blocks.append(Block(first_sample=int(index[0]), complete_edge=int(edge),
                                 strobe=int(strobe), kind=kind,
                                 epoch_index=self.block_epoch))
        self.ready = 0
        self.pending_strobe = strobe
        self.open_block("ordinary")

    # disable
    def disable(self, edge):
        self.disables.append(edge)
        self.ready = 0
        self.pending_strobe = None
        kept = []
        drain_end = edge + 1
        for dump in self.run_dumps:
            if dump.strobe > edge:
                self.dumps.remove(dump)
                continue
            kept.append(dump)
            drain_end = max(drain_end, dump.strobe + dump.taps + 4)
        self.run_dumps = kept
        self.drain_end = drain_end
        self.mode = DRAIN

    def assert_reset(self, edge):
        for dump in self.run_dumps:
            dump.sent = int(np.clip(edge - dump.first_edge, 0, dump.taps))
        self.dumps = [dump for dump in self.dumps if dump.sent > 0]
        self.clear()

    # one edge
    def presented(self, edge):
        sample = self.next_sample
        if sample >= len(self.stim.offer):
            return False
        start = self.stim.offer[sample]
        if sample > 0:
            start = max(start, self.accept[sample - 1] + 1)
        return edge >= start

    def edge(self, g):
        stim = self.stim
        if not stim.rst_n[g]:
            if not self.in_reset:
                self.assert_reset(g)
            self.in_reset = True
            self.ready = self.running = 0
            self.record(g, 0, 0)
            return
        if self.in_reset:
            self.in_reset = False
            self.zero_edge = g
            self.clear()

        offered = self.presented(g)
        accepted = offered and self.ready == 1
        stall = int(offered and not self.ready and self.running)
        skip = 0
        enable = stim.cfg_enable[g]

        if accepted:
            sample = self.next_sample
            self.accept[sample] = g
            self.next_sample += 1

        if self.mode == IDLE:
            if enable:
                self.capture(g)
        elif self.mode == RUN:
            if not enable:
                if accepted:
                    self.discarded[sample] = True
                self.disable(g)
            else:
                if accepted:
                    skip = self.take_sample(sample, g)
                if self.pending_strobe == g:
                    self.ready = 1
                    self.pending_strobe = None
        else:
            if g == self.drain_end:
                self.mode = IDLE
                self.running = 0
                self.drain_end = None

        self.record(g, stall, skip)

    def record(self, g, stall, skip):
        self.ready_out[g] = self.ready
        self.running_out[g] = self.running
        self.stall_out[g] = stall
        self.skip_out[g] = skip

    # quiet stretch after edge g
    def quiet_until(self, g):
        """First edge after g at which anything can happen."""
        stim = self.stim
        horizon = min(self.rst_change[g], self.enable_change[g])
        if not stim.rst_n[g]:
            return horizon
        if self.mode == IDLE:
            return g + 1 if stim.cfg_enable[g] else horizon
        if self.mode == RUN and not stim.cfg_enable[g]:
            return g + 1
        if self.pending_strobe is not None:
            horizon = min(horizon, self.pending_strobe)
        if self.drain_end is not None:
            horizon = min(horizon, self.drain_end)

        sample = self.next_sample
        if sample < len(stim.offer):
            start = stim.offer[sample]
            if sample > 0:
                start = max(start, self.accept[sample - 1] + 1)
            if start <= g + 1:
                if self.ready:
                    return g + 1
            else:
                horizon = min(horizon, start)
        return horizon

    def execute(self):
        cycles = self.stim.cycles
        g = 0
        while g < cycles:
            self.edge(g)
            stop = min(self.quiet_until(g), cycles)
            if stop > g + 1:
                self.fill(g + 1, stop)
            g = max(stop, g + 1)

        for dump in self.dumps:
            dump.sent = min(dump.sent, max(0, cycles - dump.first_edge))
        return Result(cycles=cycles, accept=self.accept, discarded=self.discarded,
                      smp_ready=self.ready_out, sts_running=self.running_out,
                      sts_stall=self.stall_out, sts_epoch_skip=self.skip_out,
                      dumps=self.dumps, smp_valid=self.valid_levels(),
                      rst_n=self.stim.rst_n, blocks=self.blocks,
                      captures=self.captures, disables=self.disables)

    def valid_levels(self):
        """smp_valid as sampled at each edge."""
        stim = self.stim
        valid = np.zeros(stim.cycles, dtype=np.uint8)
        previous = NEVER
        for sample, offer in enumerate(stim.offer):
            start = max(offer, previous + 1) if sample else offer
            if start >= stim.cycles:
                break
            done = self.accept[sample]
            if done == NEVER:
                valid[start:] = 1
                break
            valid[start:done + 1] = 1
            previous = done
        return valid

    def fill(self, start, stop):
        """Outputs of edges start .. stop-1, at which nothing changes."""
        self.ready_out[start:stop] = self.ready
        self.running_out[start:stop] = self.running
        self.skip_out[start:stop] = 0
        offered = self.stim.rst_n[start] and self.presented(start)
        self.stall_out[start:stop] = int(bool(offered) and not self.ready and self.running)
