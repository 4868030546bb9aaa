# ============================================================================
# test_chan_model.py : unit tests of the channel model
# ============================================================================

import sys
import unittest
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

from model.chan_model import (  # noqa: E402
    ChannelModel, Config, Stimulus, block_sums, code_cycle, correlate_direct,
    half_chip_signs, lfsr_back, lfsr_step,
)

M = 32


def stream(config, count, first_epoch, rate, start, seed=5, delay=9, epochs=None):
    """Regular samples with one code path, epochs every period."""
    rng = np.random.default_rng(seed)
    signs = half_chip_signs(config.degree, config.poly, config.seed)
    period = len(signs)
    position = (np.arange(count) - first_epoch) % period
    path = signs[(position - delay) % period]
    smp_i = np.clip(rng.integers(-1200, 1200, count) + 500 * path, -2048, 2047)
    smp_q = np.clip(rng.integers(-1200, 1200, count) - 300 * path, -2048, 2047)
    if epochs is None:
        epochs = (position == 0) & (np.arange(count) >= first_epoch)
    offer = start + rate * np.arange(count)
    return offer, smp_i, smp_q, np.asarray(epochs, dtype=np.uint8)


def simulate(config, offer, smp_i, smp_q, epochs, enable=((4, 1),), rst=((0, 0), (2, 1)),
             extra=3000, block_samples=M):
    cycles = int(offer[-1]) + extra
    stim = Stimulus.build(cycles, list(rst), list(enable), [(0, config)],
                          offer, smp_i, smp_q, epochs)
    return ChannelModel(block_samples).run(stim)


class CodeTests(unittest.TestCase):
    def test_default_period(self):
        self.assertEqual(len(code_cycle(7, 0x003, 1)), 127)

    def test_degree_twelve_period(self):
        self.assertEqual(len(code_cycle(12, 0x053, 1)), 4095)

    def test_back_undoes_step(self):
        for degree, poly in ((7, 0x003), (9, 0x11), (12, 0x053), (12, 0x801)):
            for state in range(1, 1 << degree):
                forward = lfsr_step(state, degree, poly)
                self.assertEqual(lfsr_back(forward, degree, poly), state)
                self.assertEqual(lfsr_step(lfsr_back(state, degree, poly), degree, poly),
                                 state)

    def test_positions_follow_steps(self):
        degree, poly, seed = 10, 0x009, 0x2A5
        signs = half_chip_signs(degree, poly, seed)
        state, half = seed, 0
        for position in range(3 * len(signs)):
            self.assertEqual(signs[position % len(signs)], 1 - 2 * (state & 1))
            if half:
                state = lfsr_step(state, degree, poly)
            half ^= 1
        state, half = seed, 0
        for position in range(0, -len(signs) - 5, -1):
            self.assertEqual(signs[position % len(signs)], 1 - 2 * (state & 1))
            if half:
                half = 0
            else:
                state, half = lfsr_back(state, degree, poly), 1


class CorrelationTests(unittest.TestCase):
    def test_split_sums_add_up(self):
        rng = np.random.default_rng(3)
        signs = half_chip_signs(7, 0x003, 1)
        positions = (np.arange(M) + 40) % len(signs)
        smp_i = rng.integers(-2048, 2048, M)
        smp_q = rng.integers(-2048, 2048, M)
        _, whole = block_sums(smp_i, smp_q, positions, signs, 300, 0)
        for split in (1, M // 2, M - 1):
            pre, post = block_sums(smp_i, smp_q, positions, signs, 300, split)
            np.testing.assert_array_equal(pre + post, whole)

    def test_block_sum_by_definition(self):
        rng = np.random.default_rng(4)
        signs = half_chip_signs(7, 0x003, 1)
        positions = np.array([(100 + n) % 254 if n < 11 else n - 11 for n in range(M)])
        smp_i = rng.integers(-2048, 2048, M)
        smp_q = rng.integers(-2048, 2048, M)
        taps = 70
        pre, post = block_sums(smp_i, smp_q, positions, signs, taps, 11)
        for tap in range(taps):
            expected = np.zeros(2, dtype=np.int64)
            for n in range(M):
                where = positions[n - tap] if n >= tap else (positions[0] - (tap - n)) % 254
                sign = signs[where]
                if n >= 11:
                    expected += sign * np.array([smp_i[n], smp_q[n]])
            np.testing.assert_array_equal(post[tap], expected)
        self.assertEqual(pre.shape, (taps, 2))

    def test_dump_equals_direct(self):
        for periods, first_epoch in ((1, 0), (1, 1), (3, M // 2), (2, M - 1)):
            config = Config(taps=300, periods=periods)
            offer, smp_i, smp_q, epochs = stream(config, 254 * periods * 4 + first_epoch + 40,
                                                 first_epoch, 10, 10)
            result = simulate(config, offer, smp_i, smp_q, epochs)
            starts = np.flatnonzero(epochs)
            self.assertGreaterEqual(len(result.dumps), 2)
            for number, dump in enumerate(result.dumps):
                begin = starts[number * periods]
                end = starts[(number + 1) * periods]
                self.assertEqual(end - begin, 254 * periods)
                direct_i, direct_q = correlate_direct(smp_i[begin:end], smp_q[begin:end], config)
                np.testing.assert_array_equal(dump.dump_i, direct_i)
                np.testing.assert_array_equal(dump.dump_q, direct_q)

    def test_peak_at_path_delay(self):
        config = Config(taps=256)
        offer, smp_i, smp_q, epochs = stream(config, 254 * 3 + 10, 10, 8, 10, delay=37)
        result = simulate(config, offer, smp_i, smp_q, epochs)
        self.assertEqual(int(np.argmax(result.dumps[0].dump_i)), 37)


class HandshakeTests(unittest.TestCase):
    def test_strobe_rule(self):
        config = Config(taps=65)
        offer, smp_i, smp_q, epochs = stream(config, 600, 3, 1, 20)
        result = simulate(config, offer, smp_i, smp_q, epochs)
        previous = None
        for block in result.blocks:
            strobe = block.strobe - 2
            self.assertEqual(strobe % 2, 1)
            self.assertGreaterEqual(block.strobe, block.complete_edge + 1)
            if previous is not None:
                self.assertGreaterEqual(block.strobe, previous + 66)
            low = result.smp_ready[block.complete_edge:block.strobe]
            self.assertFalse(low.any())
            self.assertEqual(result.smp_ready[block.strobe], 1)
            previous = block.strobe
        self.assertGreater(result.tap_stalls(), 0)

    def test_full_rate_has_no_stalls(self):
        for taps, degree, poly in ((64, 12, 0x053), (1024, 7, 0x003)):
            config = Config(taps=taps, degree=degree, poly=poly)
            rate = taps // M
            count = 3000
            offer, smp_i, smp_q, epochs = stream(config, count, 5, rate, 20)
            result = simulate(config, offer, smp_i, smp_q, epochs)
            self.assertEqual(result.tap_stalls(), 0)
            self.assertEqual(int(result.sts_stall.sum()), 0)

    def test_capture_and_discard(self):
        config = Config(taps=64)
        offer, smp_i, smp_q, epochs = stream(config, 200, 7, 3, 30)
        result = simulate(config, offer, smp_i, smp_q, epochs, enable=((10, 1),))
        self.assertEqual(result.smp_ready[9], 0)
        self.assertEqual(result.smp_ready[10], 1)
        self.assertEqual(result.sts_running[10], 1)
        self.assertTrue(result.discarded[:7].all())
        self.assertFalse(result.discarded[7:result.blocks[0].first_sample + M].any())
        self.assertEqual(result.blocks[0].first_sample, 7)

    def test_epoch_skip(self):
        config = Config(taps=64)
        epochs = np.zeros(200, dtype=np.uint8)
        epochs[[4, 10, 36, 40]] = 1
        offer, smp_i, smp_q, _ = stream(config, 200, 4, 3, 30, epochs=epochs)
        result = simulate(config, offer, smp_i, smp_q, epochs)
        skips = np.flatnonzero(result.sts_epoch_skip)
        self.assertEqual(list(skips), [result.accept[10], result.accept[40]])


class EnableTests(unittest.TestCase):
    def setUp(self):
        self.config = Config(taps=200)
        self.data = stream(self.config, 2000, 5, 4, 20)

    def test_disable_without_dump(self):
        result = simulate(self.config, *self.data, enable=((4, 1), (1000, 0)))
        self.assertEqual(result.sts_running[1000], 1)
        self.assertEqual(result.sts_running[1001], 0)
        self.assertEqual(result.smp_ready[1000], 0)

    def test_disable_during_dump(self):
        reference = simulate(self.config, *self.data)
        dump = reference.dumps[0]
        edge = dump.strobe + 10
        result = simulate(self.config, *self.data, enable=((4, 1), (edge, 0), (edge + 20, 1)))
        self.assertEqual(result.dumps[0].sent, dump.taps)
        np.testing.assert_array_equal(result.dumps[0].dump_i, dump.dump_i)
        end = dump.strobe + dump.taps + 4
        self.assertEqual(result.sts_running[end - 1], 1)
        self.assertEqual(result.sts_running[end], 0)
        self.assertEqual(result.captures[1][0], end + 1)

    def test_disable_at_strobe_keeps_dump(self):
        reference = simulate(self.config, *self.data)
        dump = reference.dumps[0]
        result = simulate(self.config, *self.data, enable=((4, 1), (dump.strobe, 0)))
        self.assertEqual(len(result.dumps), 1)
        self.assertEqual(result.dumps[0].sent, dump.taps)
        self.assertEqual(result.sts_running[dump.strobe + dump.taps + 3], 1)
        self.assertEqual(result.sts_running[dump.strobe + dump.taps + 4], 0)

    def test_dump_port_matches_words(self):
        result = simulate(self.config, *self.data)
        valid, first, last, word_i, word_q = result.dump_port()
        words = list(result.dump_words())
        self.assertEqual(int(valid.sum()), len(words))
        for edge, is_first, is_last, value_i, value_q in words:
            self.assertEqual((first[edge], last[edge]), (is_first, is_last))
            self.assertEqual((word_i[edge], word_q[edge]), (value_i, value_q))

    def test_disable_before_strobe_drops_dump(self):
        reference = simulate(self.config, *self.data)
        dump = reference.dumps[0]
        result = simulate(self.config, *self.data,
                          enable=((4, 1), (dump.strobe - 1, 0)))
        self.assertEqual(len(result.dumps), 0)


class ResetTests(unittest.TestCase):
    def test_reset_truncates_dump(self):
        config = Config(taps=200)
        data = stream(config, 2000, 5, 4, 20)
        reference = simulate(config, *data)
        dump = reference.dumps[0]
        edge = dump.first_edge + 50
        result = simulate(config, *data, rst=((0, 0), (2, 1), (edge, 0), (edge + 2, 1)))
        self.assertEqual(result.dumps[0].sent, 50)
        self.assertEqual(result.sts_running[edge], 0)
        self.assertEqual(result.smp_ready[edge + 1], 0)
        self.assertEqual(result.captures[1][0], edge + 2)
        self.assertEqual(result.smp_ready[edge + 2], 1)


# ----------------------------------------------------------------------------
# Plain per-edge loop, written apart from the model
# ----------------------------------------------------------------------------

def plain_loop(stim, block_samples):
    """Edge-by-edge reading of the interface, with explicit code states."""
    cycles = stim.cycles
    ready = np.zeros(cycles, dtype=np.uint8)
    running = np.zeros(cycles, dtype=np.uint8)
    stall = np.zeros(cycles, dtype=np.uint8)
    skip = np.zeros(cycles, dtype=np.uint8)
    words = {}
    accept = np.full(len(stim.offer), -1)

    mode = "reset"
    state = {}
    next_sample = 0
    zero = 0
    ready_now = running_now = 0

    def chip(position, steps_back, config):
        value, half = position
        for _ in range(steps_back):
            if half:
                half = 0
            else:
                value, half = lfsr_back(value, config.degree, config.poly), 1
        return value & 1

    for edge in range(cycles):
        if not stim.rst_n[edge]:
            if mode != "reset":
                for key in [key for key in words if key >= edge]:
                    del words[key]
            mode = "reset"
            ready_now = running_now = 0
            continue
        if mode == "reset":
            mode, zero = "idle", edge

        offered = False
        if next_sample < len(stim.offer):
            begin = stim.offer[next_sample]
            if next_sample:
                begin = max(begin, accept[next_sample - 1] + 1)
            offered = edge >= begin
        stall[edge] = offered and not ready_now and running_now
        taken = offered and ready_now
        if taken:
            accept[next_sample] = edge
            sample = next_sample
            next_sample += 1

        if mode == "idle":
            if stim.cfg_enable[edge]:
                config = stim.config_at(edge)
                state = dict(config=config, opened=False, last_strobe=None, block=[],
                             counted=False, kind="ordinary", split=0, epochs=0,
                             waiting=None, dumps=[])
                mode, ready_now, running_now = "run", 1, 1
        elif mode == "run" and not stim.cfg_enable[edge]:
            end = edge + 1
            for strobe, taps in state["dumps"]:
                if strobe > edge:
                    for tap in range(taps):
                        words.pop(strobe + 4 + tap, None)
                else:
                    end = max(end, strobe + taps + 4)
            mode, ready_now, state["end"] = "drain", 0, end
        elif mode == "run":
            config = state["config"]
            if taken:
                epoch = bool(stim.smp_epoch[sample])
                if not state["opened"] and epoch:
                    state.update(opened=True, counted=True, kind="opening", position=(config.seed, 0))
                    state["block"] = [(sample, state["position"])]
                elif state["opened"]:
                    value, half = state["position"]
                    if epoch and state["counted"]:
                        skip[edge] = 1
                        epoch = False
                    if epoch:
                        state["counted"] = True
                        state["position"] = (config.seed, 0)
                        state["epochs"] += 1
                        if state["epochs"] == config.periods:
                            state.update(epochs=0, kind="dump", split=len(state["block"]))
                    else:
                        state["position"] = (lfsr_step(value, config.degree, config.poly), 0) if half else (value, 1)
                    state["block"].append((sample, state["position"]))
                if len(state["block"]) == block_samples:
                    strobe = edge - zero + 1
                    strobe += 1 - strobe % 2
                    span = config.taps + config.taps % 2
                    if state["last_strobe"] is not None:
                        strobe = max(strobe, state["last_strobe"] + span)
                    state["last_strobe"] = strobe
                    strobe += zero
                    block = state["block"]
                    sums = np.zeros((config.taps, 2, 2), dtype=np.int64)
                    for tap in range(config.taps):
                        for n, (index, _) in enumerate(block):
                            if n >= tap:
                                bit = block[n - tap][1][0] & 1
                            else:
                                bit = chip(block[0][1], tap - n, config)
                            part = 0 if n < state["split"] else 1
                            value = np.array([stim.smp_i[index], stim.smp_q[index]])
                            sums[tap, part] += (1 - 2 * bit) * value
                    pre, post = sums[:, 0], sums[:, 1]
                    if state["kind"] == "opening":
                        state["acc"] = post
                    elif state["kind"] == "ordinary":
                        state["acc"] = state["acc"] + post
                    else:
                        dump = state["acc"] + pre
                        for tap in range(config.taps):
                            words[strobe + 4 + tap] = (tap, tuple(int(v) for v in dump[tap]))
                        state["dumps"].append((strobe, config.taps))
                        state["acc"] = post
                    state.update(block=[], counted=False, kind="ordinary", split=0,
                                 waiting=strobe)
                    ready_now = 0
            if state["waiting"] == edge:
                ready_now, state["waiting"] = 1, None
        elif mode == "drain" and edge == state["end"]:
            mode, running_now = "idle", 0

        ready[edge], running[edge] = ready_now, running_now
    return ready, running, stall, skip, words, accept


class PlainLoopTests(unittest.TestCase):
    def test_random_traffic_agrees(self):
        rng = np.random.default_rng(12)
        count = 1400
        config_a = Config(taps=70, periods=2, degree=7, poly=0x009, seed=0x41)
        config_b = Config(taps=65, periods=1, degree=8, poly=0x01D, seed=0x9C)
        offer = 20 + np.cumsum(rng.geometric(0.5, count))
        epochs = ((np.arange(count) % 57 == 3) | (rng.random(count) < 0.01)).astype(np.uint8)
        smp_i = rng.integers(-2048, 2048, count)
        smp_q = rng.integers(-2048, 2048, count)
        cycles = int(offer[-1]) + 400
        enable = [(5, 1), (900, 0), (903, 1), (1700, 0), (1750, 1)]
        rst = [(0, 0), (3, 1), (2300, 0), (2302, 1)]
        config = [(0, config_a), (1705, config_b)]
        stim = Stimulus.build(cycles, rst, enable, config, offer, smp_i, smp_q, epochs)
        result = ChannelModel(M).run(stim)
        self.assertGreater(len(result.dumps), 3)

        ready, running, stall, skip, words, accept = plain_loop(stim, M)
        np.testing.assert_array_equal(result.accept, accept)
        np.testing.assert_array_equal(result.smp_ready, ready)
        np.testing.assert_array_equal(result.sts_running, running)
        np.testing.assert_array_equal(result.sts_stall, stall)
        np.testing.assert_array_equal(result.sts_epoch_skip, skip)
        model_words = {edge: (i, q) for edge, _, _, i, q in result.dump_words()}
        self.assertEqual(set(model_words), set(words))
        for edge, (_, values) in words.items():
            self.assertEqual(model_words[edge], values)


if __name__ == "__main__":
    unittest.main()
