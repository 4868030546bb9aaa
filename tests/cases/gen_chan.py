#!/usr/bin/env python3
# ============================================================================
# gen_chan.py : case files of the ssc_chan testbench
# ============================================================================

import argparse
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT))

from model.chan_model import (  # noqa: E402
    ChannelModel, Config, Stimulus, correlate_direct, half_chip_signs,
)

MAGIC = 0x5353_4343_4841_4E01

EVENT_RST = 1
EVENT_ENABLE = 2
EVENT_CFG_A = 3
EVENT_CFG_B = 4

FLAG_FIGURES = 1

CODE7 = dict(degree=7, poly=0x003, seed=0x001)
CODE10 = dict(degree=10, poly=0x009, seed=0x2A5)
CODE12 = dict(degree=12, poly=0x053, seed=0xACE)
PRIMITIVE = {7: 0x003, 8: 0x01D, 9: 0x011, 10: 0x009, 11: 0x005, 12: 0x053}


# ----------------------------------------------------------------------------
# Stimulus builder
# ----------------------------------------------------------------------------

def full_rate_offers(start, count, taps, block_samples):
    """Offers spread evenly at M samples per sweep of T' cycles."""
    span = taps + (taps & 1)
    return start + (np.arange(count) * span) // block_samples


def align_blocks(offers, first, zero, block_samples):
    """Delay the offers by one edge if blocks would end on odd edges.

    A block that ends on an odd edge gets its strobe two edges later, and at
    full rate the next sample is then refused once.
    """
    return offers + (int(offers[first + block_samples - 1]) - zero) % 2


def epochs_from_periods(count, first, periods):
    """Epoch flags at first, then after each listed period length."""
    flags = np.zeros(count, dtype=np.uint8)
    position = first
    flags[position] = 1
    for length in periods:
        position += length
        if position >= count:
            break
        flags[position] = 1
    return flags


def regular_epochs(count, first, length):
    flags = np.zeros(count, dtype=np.uint8)
    flags[first::length] = 1
    return flags


class Builder:
    def __init__(self, seed, block_samples):
        self.rng = np.random.default_rng(seed)
        self.m = block_samples
        self.rst = [(0, 0)]
        self.enable = [(0, 0)]
        self.config = []
        self.offer = []
        self.smp_i = []
        self.smp_q = []
        self.smp_epoch = []

    # port events
    def reset(self, edge, length):
        self.rst += [(edge, 0), (edge + length, 1)]
        return edge + length

    def set_enable(self, edge, level):
        self.enable.append((edge, level))

    def configure(self, edge, config):
        config.check()
        self.config.append((edge, config))

    # samples
    def samples(self, offers, epochs, config, delay=23, amplitude=400, noise=1400,
                spurious=None):
        """Samples of one path of the given code plus uniform noise.

        The transmitter restarts its code at every flag in ``epochs``. Flags
        in ``spurious`` are set on the samples without restarting it.
        """
        count = len(offers)
        signs = half_chip_signs(config.degree, config.poly, config.seed)
        length = len(signs)
        index = np.arange(count)
        starts = np.flatnonzero(epochs)
        if len(starts):
            which = np.searchsorted(starts, index, side="right") - 1
            origin = starts[np.maximum(which, 0)]
        else:
            origin = np.zeros(count, dtype=np.int64)
        position = (index - origin) % length
        path = signs[(position - delay) % length]
        smp_i = self.rng.integers(-noise, noise + 1, count) + amplitude * path
        smp_q = self.rng.integers(-noise, noise + 1, count) - (amplitude * 3 // 5) * path
        for values in (smp_i, smp_q):
            extreme = self.rng.random(count) < 0.02
            values[extreme] = np.where(self.rng.random(int(extreme.sum())) < 0.5, -2048, 2047)
        flags = np.asarray(epochs, dtype=np.uint8).copy()
        if spurious is not None:
            flags[np.asarray(spurious)] = 1
        self.offer.append(np.asarray(offers, dtype=np.int64))
        self.smp_i.append(np.clip(smp_i, -2048, 2047))
        self.smp_q.append(np.clip(smp_q, -2048, 2047))
        self.smp_epoch.append(flags)

    def stimulus(self, cycles):
        def joined(parts, dtype):
            if not parts:
                return np.zeros(0, dtype=dtype)
            return np.concatenate(parts).astype(dtype)

        return Stimulus.build(cycles, self.rst, self.enable, self.config,
                              joined(self.offer, np.int64), joined(self.smp_i, np.int64),
                              joined(self.smp_q, np.int64), joined(self.smp_epoch, np.uint8))

    def run(self, cycles):
        stim = self.stimulus(cycles)
        return stim, ChannelModel(self.m).run(stim)


def dumps_after(result, edge):
    return [dump for dump in result.dumps if dump.strobe > edge]


def require(condition, message):
    if not condition:
        raise SystemExit(f"gen_chan: {message}")


# ----------------------------------------------------------------------------
# Case file
# ----------------------------------------------------------------------------

def control_word(result):
    valid, first, last, _, _ = result.dump_port()
    return ((result.smp_ready.astype(np.int64) << 6) | (result.sts_running.astype(np.int64) << 5)
            | (result.sts_stall.astype(np.int64) << 4)
            | (result.sts_epoch_skip.astype(np.int64) << 3)
            | (valid.astype(np.int64) << 2) | (first.astype(np.int64) << 1)
            | last.astype(np.int64))


def event_words(stim):
    words = []
    for edge in np.flatnonzero(np.diff(stim.rst_n.astype(np.int8), prepend=-1)):
        words.append((int(edge), EVENT_RST, int(stim.rst_n[edge])))
    for edge in np.flatnonzero(np.diff(stim.cfg_enable.astype(np.int8), prepend=-1)):
        words.append((int(edge), EVENT_ENABLE, int(stim.cfg_enable[edge])))
    for edge, config in stim.config:
        words.append((edge, EVENT_CFG_A,
                       config.taps | (config.periods << 16) | (config.degree << 24)))
        words.append((edge, EVENT_CFG_B, config.poly | (config.seed << 16)))
    words.sort()
    return [(kind << 60) | (edge << 32) | value for edge, kind, value in words]


def check_environment(stim):
    """cfg_* change only while cfg_enable is low, as the top holds them."""
    for edge, _ in stim.config:
        if edge == 0:
            continue
        require(not stim.cfg_enable[edge] and not stim.cfg_enable[edge - 1],
                f"configuration changes at edge {edge} while enabled")


def check_disable_edges(stim, result):
    """No epoch flag on a sample accepted at a disable edge.

    Such a sample is discarded, but whether an ignored flag on it still
    pulses sts_epoch_skip is left open by the interface, so cases avoid it.
    """
    for edge in result.disables:
        taken = np.flatnonzero(result.accept == edge)
        require(not stim.smp_epoch[taken].any(), f"epoch flag accepted at disable edge {edge}")


def write_case(path, name, stim, result, block_samples, flags=0):
    check_environment(stim)
    check_disable_edges(stim, result)
    control = control_word(result)
    change = np.flatnonzero(np.diff(control, prepend=-1))
    valid, _, _, word_i, word_q = result.dump_port()
    valid = valid.astype(bool)

    events = event_words(stim)
    samples = [(int(offer) << 36) | (int(epoch) << 32) | ((int(i) & 0xFFF) << 16) | (int(q) & 0xFFF)
               for offer, epoch, i, q in zip(stim.offer, stim.smp_epoch, stim.smp_i, stim.smp_q)]
    accepts = [int(edge) & 0xFFFFFFFF for edge in result.accept]
    if len(accepts) % 2:
        accepts.append(0xFFFFFFFF)
    accept_words = [(accepts[n + 1] << 32) | accepts[n] for n in range(0, len(accepts), 2)]
    controls = [(int(edge) << 32) | int(control[edge]) for edge in change]
    dump_words = [((int(i) & 0xFFFFFFFF) << 32) | (int(q) & 0xFFFFFFFF)
                  for i, q in zip(word_i[valid], word_q[valid])]
    header = [MAGIC, block_samples, stim.cycles, len(events), len(samples),
              len(controls), len(dump_words), flags]

    lines = [f"// chan_{name}.hex : generated by tests/cases/gen_chan.py, do not edit",
             f"// {stim.cycles} cycles, {len(samples)} samples, {len(result.dumps)} dumps"]
    for section in (header, events, samples, accept_words, controls, dump_words):
        lines += [f"{word:016x}" for word in section]
    path.write_text("\n".join(lines) + "\n")
    return len(lines)


# ----------------------------------------------------------------------------
# Checks on the model's own output
# ----------------------------------------------------------------------------

def check_direct(stim, result, config, after, label, m):
    """Dumps of regular intervals against a correlation over K periods.

    Only the run captured first after edge ``after`` is looked at. An
    interval qualifies when it and the interval before it are exactly K
    periods long, so that every chip the blocks look back to belongs to the
    periodic code. Returns the epoch index of every dump that matched.
    """
    captures = [edge for edge, _ in result.captures if edge > after]
    start = captures[0]
    stop = captures[1] if len(captures) > 1 else stim.cycles
    period = 2 * ((1 << config.degree) - 1) * config.periods

    taken = (result.accept > start) & (result.accept < stop) & ~result.discarded
    run_samples = np.flatnonzero(taken)
    flagged = run_samples[stim.smp_epoch[run_samples] == 1]
    counted = [int(k) for k in flagged if not result.sts_epoch_skip[result.accept[k]]]
    bounds = counted[::config.periods]

    matched = []
    dumps = [d for d in result.dumps if start < d.strobe < stop and d.sent == d.taps]
    for number, dump in enumerate(dumps):
        if number + 1 >= len(bounds):
            break
        begin, end = bounds[number], bounds[number + 1]
        regular = end - begin == period
        previous_regular = number == 0 or begin - bounds[number - 1] == period
        if not (regular and previous_regular):
            continue
        direct_i, direct_q = correlate_direct(stim.smp_i[begin:end], stim.smp_q[begin:end], config)
        equal = np.array_equal(direct_i, dump.dump_i) and np.array_equal(direct_q, dump.dump_q)
        require(equal, f"{label}: dump {number} differs from the direct correlation")
        matched.append((end - counted[0]) % m)
    return matched


def summary(name, stim, result, lines):
    full = sum(dump.sent == dump.taps for dump in result.dumps)
    print(f"chan_{name}: {stim.cycles} cycles, {len(stim.offer)} samples, "
          f"{full}/{len(result.dumps)} full dumps, {result.tap_stalls()} tap stalls, "
          f"{int(result.sts_epoch_skip.sum())} skips, {lines} lines")


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

def case_workload(m):
    builder = Builder(101, m)
    release = builder.reset(0, 4)
    config = Config(taps=1024, periods=1, **CODE7)
    builder.configure(0, config)
    builder.set_enable(release + 3, 1)

    first = 13
    count = first + 254 * 7 + 40
    offers = full_rate_offers(release + 20, count, 1024, m)
    epochs = regular_epochs(count, first, 254)
    builder.samples(offers, epochs, config, delay=37, amplitude=500, noise=1500)
    stim, result = builder.run(int(offers[-1]) + 2400)

    require(result.tap_stalls() == 0, "workload stalls")
    require(sum(d.sent == d.taps for d in result.dumps) >= 6, "workload has too few dumps")
    require(int(np.argmax(result.dumps[2].dump_i)) % 254 == 37, "workload peak misplaced")
    check_direct(stim, result, config, 0, "workload", m)
    return stim, result, FLAG_FIGURES


def epoch_walk(m, period=254):
    """Epoch spacings that put checked dumps at block index M/2, 1, M-1, 0.

    Each target is reached by one early or late epoch and two regular
    periods, so the dump at the target and the interval before it are
    regular. A missing epoch follows at the end.
    """
    step = period % m
    periods = [period, period]
    index = 2 * step % m
    for number, target in enumerate((m // 2, 1, m - 1, 0)):
        shift = (target - 3 * step - index) % m or m
        if number == 1 and shift != m:
            shift -= m
        periods += [period + shift, period, period]
        index = target
    return periods + [2 * period, period, period]


def same_block_flags(epochs, first, m, offset, count):
    """Extra flags ``offset`` samples after counted epochs, inside their block."""
    flagged = np.flatnonzero(epochs)
    inside = [k + offset for k in flagged if (k - first) % m + offset < m]
    return inside[:count]


def case_epochs(m):
    builder = Builder(202, m)
    release = builder.reset(0, 3)

    # K = 1, epoch index marched through the block
    config = Config(taps=128, periods=1, **CODE7)
    builder.configure(0, config)
    builder.set_enable(release, 1)
    periods = epoch_walk(m)
    first = 5
    count = first + sum(periods) + m + 30
    epochs = epochs_from_periods(count, first, periods)
    spurious = same_block_flags(epochs, first, m, 5, 1)
    offers = full_rate_offers(release + 10, count, 128, m)
    builder.samples(offers, epochs, config, delay=11, spurious=spurious)
    stim, result = builder.run(int(offers[-1]) + 600)
    matched = check_direct(stim, result, config, 0, "epochs K=1", m)
    for index in (0, 1, m // 2, m - 1):
        require(index in matched, f"epochs: no checked dump with the epoch at index {index}")
    require(int(result.sts_epoch_skip.sum()) == 1, "epochs: expected one skipped epoch")
    end_first = int(offers[-1]) + 600

    # K = 4, a second epoch in one block
    builder.set_enable(end_first, 0)
    config4 = Config(taps=200, periods=4, degree=7, poly=0x009, seed=0x05B)
    builder.configure(end_first + 4, config4)
    builder.set_enable(end_first + 10, 1)
    first = 9
    count = first + 254 * 4 * 3 + 50
    epochs = regular_epochs(count, first, 254)
    spurious = same_block_flags(epochs, first, m, 3, 2)
    offers = full_rate_offers(end_first + 30, count, 200, m)
    builder.samples(offers, epochs, config4, delay=101, spurious=spurious)
    stim, result = builder.run(int(offers[-1]) + 900)
    matched = check_direct(stim, result, config4, end_first, "epochs K=4", m)
    require(len(matched) >= 1, "epochs: no K=4 dump checked")
    require(int(result.sts_epoch_skip.sum()) == 3, "epochs: expected three skipped epochs")
    end_second = int(offers[-1]) + 900

    # epochs in consecutive blocks, down to an interval of one sample
    builder.set_enable(end_second, 0)
    config1 = Config(taps=96, periods=1, **CODE7)
    builder.configure(end_second + 3, config1)
    builder.set_enable(end_second + 6, 1)
    first = 2
    periods = [2 * m - 1, 1, m, m + 5, 2 * m - 6, 254, 254]
    count = first + sum(periods) + 2 * m
    epochs = epochs_from_periods(count, first, periods)
    offers = full_rate_offers(end_second + 12, count, 96, m)
    builder.samples(offers, epochs, config1, delay=3)
    stim, result = builder.run(int(offers[-1]) + 500)
    indices = [d.strobe for d in dumps_after(result, end_second)]
    require(len(indices) == len(periods), "epochs: dumps missing in consecutive blocks")
    return stim, result, 0


def case_degrees(m):
    builder = Builder(303, m)
    release = builder.reset(0, 3)
    edge = release
    code8 = dict(degree=8, poly=0x02B, seed=0x0C1)
    code9 = dict(degree=9, poly=0x021, seed=0x1FF)
    code11 = dict(degree=11, poly=0x017, seed=0x400)
    parts = [(CODE7, 6), (code8, 2), (code9, 1), (CODE10, 2), (code11, 1), (CODE12, 1)]
    stim = result = None
    for code, intervals in parts:
        config = Config(taps=64, periods=1, **code)
        period = 2 * ((1 << config.degree) - 1)
        builder.configure(edge + 2, config)
        builder.set_enable(edge + 4, 1)
        count = period * intervals + m + 8
        offers = align_blocks(full_rate_offers(edge + 8, count, 64, m), 0, release, m)
        epochs = regular_epochs(count, 0, period)
        builder.samples(offers, epochs, config, delay=9 + config.degree)
        end = int(offers[-1]) + 200
        stim, result = builder.run(end)
        matched = check_direct(stim, result, config, edge, f"degree {config.degree}", m)
        require(len(matched) >= intervals,
                f"degrees: too few dumps at degree {config.degree}")
        builder.set_enable(end, 0)
        edge = end + 4
    require(result.tap_stalls() == 0, "degrees: full rate must not stall")
    return stim, result, 0


def case_taps(m):
    builder = Builder(404, m)
    release = builder.reset(0, 3)
    edge = release
    parts = [(64, 16, 1), (65, 1, 5), (1023, 1, 2), (1024, 2, 1)]
    stim = result = None
    for taps, periods, intervals in parts:
        config = Config(taps=taps, periods=periods, **CODE7)
        builder.configure(edge + 1, config)
        builder.set_enable(edge + 3, 1)
        count = 254 * periods * intervals + m + 8
        offers = align_blocks(full_rate_offers(edge + 10, count, taps, m), 3, release, m)
        epochs = regular_epochs(count, 3, 254)
        builder.samples(offers, epochs, config, delay=taps // 3 % 254)
        end = int(offers[-1]) + 2 * taps + 100
        stim, result = builder.run(end)
        matched = check_direct(stim, result, config, edge, f"taps {taps}", m)
        require(len(matched) >= intervals, f"taps: too few dumps at T={taps}")
        builder.set_enable(end, 0)
        edge = end + 2
    return stim, result, 0


def case_rates(m):
    builder = Builder(505, m)
    rng = builder.rng
    release = builder.reset(0, 3)
    config = Config(taps=128, periods=1, **CODE7)
    builder.configure(0, config)
    builder.set_enable(release + 1, 1)

    gaps = np.concatenate((
        np.full(300, 9),
        np.tile(np.r_[np.ones(7, dtype=int), 45], 40),
        rng.geometric(0.3, 400),
        np.zeros(500, dtype=int),
        np.full(200, 5),
    ))
    offers = release + 10 + np.cumsum(gaps)
    count = len(offers)
    epochs = regular_epochs(count, 6, 254)
    builder.samples(offers, epochs, config, delay=50)
    end = int(offers[-1]) + 6 * 200

    # T = 1024 with a source at one sample a cycle
    builder.set_enable(end, 0)
    config_long = Config(taps=1024, periods=1, **CODE7)
    builder.configure(end + 2, config_long)
    builder.set_enable(end + 5, 1)
    count = 254 * 3 + 10
    offers = np.full(count, end + 8)
    epochs = regular_epochs(count, 2, 254)
    builder.samples(offers, epochs, config_long, delay=70)
    stim, result = builder.run(end + 8 + (count // m + 3) * 1024)
    require(result.tap_stalls() > 1000, "rates: the fast source must stall")
    check_direct(stim, result, config, 0, "rates", m)
    return stim, result, 0


def case_enable(m):
    builder = Builder(606, m)
    release = builder.reset(0, 4)
    taps = 256
    config = Config(taps=taps, periods=1, **CODE7)
    builder.configure(0, config)
    builder.set_enable(release, 1)

    count = 254 * 30
    offers = full_rate_offers(release + 5, count, taps, m)
    epochs = regular_epochs(count, 7, 254)
    builder.samples(offers, epochs, config, delay=60)
    cycles = int(offers[-1]) + 3000
    _, result = builder.run(cycles)
    require(result.captures[0][0] == release, "enable: capture not at edge 0")

    # disable for one cycle between dumps
    dump = result.dumps[0]
    edge = dump.strobe + taps + 400
    require(result.dumps[1].strobe > edge + 100, "enable: no room between dumps")
    builder.set_enable(edge, 0)
    builder.set_enable(edge + 1, 1)
    _, result = builder.run(cycles)
    require(result.captures[-1][0] == edge + 2, "enable: recapture after one low cycle")

    # disable during a dump, new configuration, enable while it drains
    dump = dumps_after(result, edge)[0]
    disable = dump.strobe + 100
    builder.set_enable(disable, 0)
    builder.configure(disable + 5, Config(taps=200, periods=2, degree=7, poly=0x009, seed=0x35))
    builder.set_enable(dump.strobe + taps + 1, 1)
    _, result = builder.run(cycles)
    require(result.captures[-1][0] == dump.strobe + taps + 5, "enable: capture must wait")

    # disable at the dump strobe
    dump = dumps_after(result, dump.strobe + taps + 5)[0]
    builder.set_enable(dump.strobe, 0)
    builder.configure(dump.strobe + 3, config)
    builder.set_enable(dump.strobe + 40, 1)
    _, result = builder.run(cycles)
    require(any(d.strobe == dump.strobe and d.sent == d.taps for d in result.dumps),
            "enable: dump at the disable edge lost")

    # disable one cycle before the strobe
    dump = dumps_after(result, dump.strobe + 40)[0]
    builder.set_enable(dump.strobe - 1, 0)
    builder.set_enable(dump.strobe + 100, 1)
    _, result = builder.run(cycles)
    require(all(d.strobe != dump.strobe for d in result.dumps), "enable: dump not dropped")

    # disable after the last tap, words still in flight
    dump = dumps_after(result, dump.strobe + 100)[0]
    disable = dump.strobe + taps + 1
    builder.set_enable(disable, 0)
    builder.set_enable(disable + 3, 1)
    _, result = builder.run(cycles)
    require(result.captures[-1][0] == dump.strobe + taps + 5, "enable: late disable")

    # disable before the opening epoch
    capture = result.captures[-1][0]
    builder.set_enable(capture + 3, 0)
    builder.set_enable(capture + 5, 1)
    _, result = builder.run(cycles)
    require(len(dumps_after(result, capture + 10)) >= 3, "enable: too few dumps at the end")

    # back-to-back dumps, disable in the second while the next block waits
    builder.set_enable(cycles, 0)
    flood = Config(taps=301, periods=1, **CODE7)
    builder.configure(cycles + 3, flood)
    builder.set_enable(cycles + 6, 1)
    count = 30 * m
    epochs = regular_epochs(count, 4, m + m // 4)
    builder.samples(np.full(count, cycles + 10), epochs, flood, delay=80)
    end = cycles + 10 + (count // m + 4) * 302
    _, result = builder.run(end)
    strobes = [d.strobe for d in dumps_after(result, cycles)]
    dump = next(d for d in dumps_after(result, cycles) if d.strobe - 302 in strobes)
    disable = dump.strobe + 150
    waiting = [b for b in result.blocks if b.complete_edge < disable < b.strobe]
    require(waiting, "enable: no block waits at the disable edge")
    builder.set_enable(disable, 0)
    builder.set_enable(disable + 20, 1)
    stim, result = builder.run(end)
    require(result.captures[-1][0] == dump.strobe + flood.taps + 5, "enable: flood recapture")
    return stim, result, 0


def case_resets(m):
    builder = Builder(707, m)
    taps = 128
    config = Config(taps=taps, periods=1, **CODE7)
    builder.configure(0, config)
    release = builder.reset(0, 2)
    builder.set_enable(0, 1)

    count = 254 * 24
    offers = full_rate_offers(0, count, taps, m)
    epochs = regular_epochs(count, 3, 254)
    builder.samples(offers, epochs, config, delay=17)
    cycles = int(offers[-1]) + 1500
    _, result = builder.run(cycles)
    require(result.accept[0] == release + 1, "resets: no access right after reset")

    # reset between dumps, minimum length
    block = [b for b in result.blocks if b.kind == "ordinary"][6]
    edge = block.complete_edge + 1
    release = builder.reset(edge, 2)
    _, result = builder.run(cycles)
    require(result.captures[-1][0] == release, "resets: no capture at edge 0")

    # reset during a dump
    dump = dumps_after(result, release)[0]
    edge = dump.first_edge + 50
    release = builder.reset(edge, 5)
    _, result = builder.run(cycles)

    # reset while draining
    dump = dumps_after(result, release)[0]
    builder.set_enable(dump.strobe + 10, 0)
    edge = dump.strobe + 40
    release = builder.reset(edge, 3)
    builder.set_enable(edge + 1, 1)
    _, result = builder.run(cycles)

    # long reset with the channel disabled
    dump = dumps_after(result, release)[1]
    edge = dump.strobe + 2
    builder.set_enable(edge - 1, 0)
    release = builder.reset(edge, 30)
    builder.set_enable(release + 20, 1)
    stim, result = builder.run(cycles)
    require(len(dumps_after(result, release)) >= 2, "resets: too few dumps at the end")
    return stim, result, 0


def case_random(m):
    builder = Builder(808, m)
    rng = builder.rng
    edge = builder.reset(0, 3)
    stim = result = None
    for segment in range(9):
        long_sweep = segment in (2, 6)
        degree = 7 if long_sweep else int(rng.choice([7, 8]))
        mask = (1 << degree) - 1
        taps = int(rng.integers(300, 1025) if long_sweep else rng.integers(64, 300))
        config = Config(taps=taps, periods=1 if long_sweep else int(rng.integers(1, 3)),
                        degree=degree, poly=PRIMITIVE[degree],
                        seed=int(rng.integers(1, mask + 1)))
        period = 2 * mask
        builder.configure(edge + 1, config)
        builder.set_enable(edge + 2, 1)

        span = config.taps + (config.taps & 1)
        count = int(period * config.periods * 2 + rng.integers(0, 200))
        regime = segment % 3
        if regime == 0:
            offers = full_rate_offers(edge + 5, count, config.taps, m)
        elif regime == 1:
            gaps = rng.geometric(m / (span * 1.2), count)
            offers = edge + 5 + np.cumsum(gaps)
        else:
            gaps = np.where(rng.random(count) < 0.05, span, 0)
            offers = edge + 5 + np.cumsum(gaps)
        first = int(rng.integers(0, 40))
        lengths = []
        while sum(lengths) < count:
            roll = rng.random()
            if roll < 0.1:
                lengths.append(period - int(rng.integers(1, period // 2)))
            elif roll < 0.2:
                lengths.append(period + int(rng.integers(1, 40)))
            elif roll < 0.25:
                lengths.append(2 * period)
            else:
                lengths.append(period)
        epochs = epochs_from_periods(count, first, lengths)
        flagged = np.flatnonzero(epochs)
        near = flagged[:3]
        spurious = np.r_[rng.choice(count, 2, replace=False), near + rng.integers(1, 8, len(near))]
        spurious = spurious[spurious < count]
        builder.samples(offers, epochs, config, delay=int(rng.integers(0, 200)),
                        spurious=spurious)

        estimate = int(offers[-1]) + 3 * span + 200
        _, result = builder.run(estimate + 100)
        later = [d for d in dumps_after(result, edge) if d.strobe < estimate]
        ending = rng.random()
        if later and ending < 0.5:
            dump = later[-1]
            stop = dump.strobe + int(rng.integers(-3, config.taps + 6))
        else:
            stop = estimate
        if ending < 0.75:
            builder.set_enable(stop, 0)
            edge = stop + int(rng.integers(1, 2 * config.taps))
        else:
            release = builder.reset(stop, int(rng.integers(2, 6)))
            builder.set_enable(stop + 1, 0)
            edge = release + int(rng.integers(0, 20))
        stim, result = builder.run(edge + 100)
    return stim, result, 0


def case_xstart(m):
    builder = Builder(909, m)
    config = Config(taps=64, periods=1, **CODE7)
    builder.configure(0, config)
    release = builder.reset(0, 2)
    builder.set_enable(release, 1)
    count = 254 * 4 + 30
    offers = full_rate_offers(release + 1, count, 64, m)
    epochs = regular_epochs(count, 30, 254)
    builder.samples(offers, epochs, config, delay=5)
    stim, result = builder.run(int(offers[-1]) + 300)
    require(len(result.dumps) >= 3, "xstart: too few dumps")
    return stim, result, 0


CASES = {
    "workload": case_workload,
    "epochs": case_epochs,
    "degrees": case_degrees,
    "taps": case_taps,
    "rates": case_rates,
    "enable": case_enable,
    "resets": case_resets,
    "random": case_random,
    "xstart": case_xstart,
}


def main():
    parser = argparse.ArgumentParser(description="Write the ssc_chan case files.")
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent)
    parser.add_argument("--block-samples", type=int, default=32)
    parser.add_argument("names", nargs="*", default=list(CASES))
    args = parser.parse_args()

    args.out.mkdir(parents=True, exist_ok=True)
    for name in args.names:
        stim, result, flags = CASES[name](args.block_samples)
        lines = write_case(args.out / f"chan_{name}.hex", name, stim, result,
                           args.block_samples, flags)
        summary(name, stim, result, lines)


if __name__ == "__main__":
    main()
