# ============================================================================
# test_top_model.py : unit tests of the top-level reference model
# ============================================================================

import math
import sys
import unittest
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import top_model as tm  # noqa: E402

# Table 4 of the interface datasheet, typed in
TABLE_4 = [
    (32767, 0), (32137, 6393), (30273, 12539), (27245, 18204),
    (23170, 23170), (18204, 27245), (12539, 30273), (6393, 32137),
    (0, 32767), (-6393, 32137), (-12539, 30273), (-18204, 27245),
    (-23170, 23170), (-27245, 18204), (-30273, 12539), (-32137, 6393),
]


def tone(amplitude, doppler_bin, phase=0.0):
    return [(int(round(amplitude * math.cos(2 * math.pi * (doppler_bin * p / 32 + phase)))),
             int(round(amplitude * math.sin(2 * math.pi * (doppler_bin * p / 32 + phase)))))
            for p in range(32)]


class TwiddleTest(unittest.TestCase):
    def test_table_4(self):
        self.assertEqual(list(tm.TWIDDLES), TABLE_4)


class FftTest(unittest.TestCase):
    def test_tone_lands_in_its_bin(self):
        for doppler_bin in (0, 1, 5, 8, 16, 23, 31):
            bins = tm.fft32(tone(20000, doppler_bin, 0.17))
            powers = tm.bin_powers(bins, 14)
            self.assertEqual(max(range(32), key=powers.__getitem__), doppler_bin)
            re, im = bins[doppler_bin]
            self.assertAlmostEqual(math.hypot(re, im), 20000, delta=40)
            others = [abs(re) + abs(im) for k, (re, im) in enumerate(bins) if k != doppler_bin]
            self.assertLess(max(others), 40)

    def test_close_to_scaled_dft(self):
        generator = np.random.default_rng(5)
        samples = [tuple(int(v) for v in pair)
                   for pair in generator.integers(-30000, 30000, size=(32, 2))]
        exact = np.fft.fft([complex(re, im) for re, im in samples]) / 32
        for got, want in zip(tm.fft32(samples), exact):
            self.assertAlmostEqual(got[0], want.real, delta=8)
            self.assertAlmostEqual(got[1], want.imag, delta=8)

    def test_butterflies_saturate(self):
        corner = [(-32768, -32768)] * 32
        bins = tm.fft32(corner)
        self.assertEqual(bins[0], (-32768, -32768))
        for re, im in tm.fft32([(32767, 32767), (-32768, 32767)] * 16):
            self.assertTrue(-32768 <= re <= 32767 and -32768 <= im <= 32767)

    def test_rounding_of_one_twiddle(self):
        # Floor shifts make the impulse response lopsided: +2047 halves to
        # 1023 and -2047 to -1024.
        samples = [(0, 0)] * 32
        samples[1] = (32767, 0)
        bins = tm.fft32(samples)
        self.assertEqual(bins[0], (1023, 0))
        self.assertEqual(bins[8], (0, -1024))
        self.assertEqual(bins[16], (-1024, 0))
        self.assertEqual(bins[4], ((23170 * 2047 + 16384 >> 15) >> 1,
                                   (-23170 * 2047 + 16384 >> 15) >> 1))


class ModeTest(unittest.TestCase):
    def test_equal_powers_lower_tap_first(self):
        powers = [0] * 100
        powers[70] = powers[20] = powers[45] = 500
        powers[90] = 900
        modes = tm.find_modes(powers, 100, 1)
        self.assertEqual(modes, [(900, 90), (500, 20), (500, 45), (500, 70)])

    def test_plateau_counts_once_at_its_left_end(self):
        powers = [0, 5, 9, 9, 9, 2, 0, 0]
        self.assertEqual(tm.find_modes(powers, 8, 1), [(9, 2)])

    def test_ends_are_never_modes(self):
        powers = [7, 3, 3, 3, 3, 3, 4, 8]
        self.assertEqual(tm.find_modes(powers, 8, 1), [])
        # a shorter search range cuts the slope, which stays a slope
        self.assertEqual(tm.find_modes(powers, 7, 1), [])

    def test_taps_next_to_the_ends(self):
        powers = [3, 7, 3, 3, 3, 3, 8, 4]
        self.assertEqual(tm.find_modes(powers, 8, 1), [(8, 6), (7, 1)])
        self.assertEqual(tm.find_modes(powers, 7, 1), [(7, 1)])

    def test_plateaus_at_the_ends(self):
        powers = [9, 9, 2, 2, 2, 6, 6]
        self.assertEqual(tm.find_modes(powers, 7, 1), [(6, 5)])

    def test_wrapped_range(self):
        # With R = 2L the profile repeats every R taps, and a path across
        # the wrap shows at both ends.
        period = [1] * 254
        period[253] = period[0] = 500
        period[252] = period[1] = 120
        self.assertEqual(tm.find_modes((period * 5)[:1024], 254, 10), [])
        period[120] = 300
        self.assertEqual(tm.find_modes((period * 5)[:1024], 254, 10), [(300, 120)])

    def test_smallest_range(self):
        self.assertEqual(tm.search_range(64, 12), 64)
        for tap, expected in ((0, []), (1, [(900, 1)]), (62, [(900, 62)]), (63, [])):
            powers = [1] * 64
            powers[tap] = 900
            self.assertEqual(tm.find_modes(powers, 64, 2), expected, tap)
        self.assertEqual(tm.place_window([(900, 62)], 0, 64), 0)

    def test_ends_leave_room_for_eight(self):
        powers = [0] * 64
        powers[0] = powers[63] = 1000
        for number, tap in enumerate(range(5, 60, 6)):
            powers[tap] = 100 + number
        modes = tm.find_modes(powers, 64, 1)
        self.assertEqual([tap for _, tap in modes], [59, 53, 47, 41, 35, 29, 23, 17])

    def test_threshold_and_eight_strongest(self):
        powers = [0] * 64
        for number, tap in enumerate(range(3, 60, 5)):
            powers[tap] = 100 + number
        modes = tm.find_modes(powers, 64, 102)
        self.assertEqual(len(modes), tm.MAX_MODES)
        self.assertEqual(modes[0], (111, 58))
        self.assertEqual(modes[-1], (104, 23))


class WindowTest(unittest.TestCase):
    def test_clamp_low_end(self):
        self.assertEqual(tm.place_window([(10, 5)], 100, 254), 0)
        self.assertEqual(tm.place_window([(10, 32)], 100, 254), 0)

    def test_clamp_high_end(self):
        self.assertEqual(tm.place_window([(10, 253)], 0, 254), 190)
        self.assertEqual(tm.place_window([(10, 250)], 0, 1024), 218)
        self.assertEqual(tm.place_window([(10, 63)], 7, 64), 0)

    def test_middle_and_unchanged(self):
        self.assertEqual(tm.place_window([(10, 100), (9, 200)], 0, 254), 68)
        self.assertEqual(tm.place_window([], 77, 254), 77)

    def test_only_end_maxima_keep_the_window(self):
        model = tm.TopModel()
        model.capture(0, tm.ChannelConfig(taps=128, threshold=10))
        words = [(0, 0)] * 128
        words[80] = (200, 0)
        model.dump(0, words)
        self.assertEqual(model.channels[0].window, 48)

        words = [(0, 0)] * 128
        words[0], words[1] = (250, 0), (100, 0)
        words[126], words[127] = (90, 0), (240, 0)
        model.dump(0, words)
        self.assertEqual(model.channels[0].window, 48)
        self.assertEqual([beat.tdata for beat in model.reports[-1].beats], [0, 0])

    def test_search_range(self):
        self.assertEqual(tm.search_range(1024, 7), 254)
        self.assertEqual(tm.search_range(64, 7), 64)
        self.assertEqual(tm.search_range(1024, 12), 1024)


class ReportTest(unittest.TestCase):
    def test_profile_beats(self):
        report = tm.profile_report(2, 300, list(range(1, 66)))
        self.assertEqual(len(report.beats), 9)
        first, last = report.beats[0], report.beats[-1]
        self.assertEqual(first.tuser, (1 << 29) | (44 << 21))
        self.assertEqual(first.tdata & 0xFFFF, 1)
        self.assertEqual(last.index, 64)
        self.assertEqual(last.tdata, 65)
        self.assertTrue(last.tlast and not first.tlast)

    def test_map_order(self):
        order = tm.map_order()
        self.assertEqual(order[:6], [(0, 0), (1, 0), (0, 8), (1, 8), (0, 16), (1, 16)])
        self.assertEqual(order[8], (2, 0))
        self.assertEqual(len(set(order)), 256)

    def test_mode_words(self):
        report = tm.mode_report(1, 3, [(0x1234, 0x3FF), (5, 0)])
        self.assertEqual(report.beats[0].tdata & 0xFFFFFFFF, 0x123483FF)
        self.assertEqual(report.beats[0].tdata >> 32 & 0xFFFFFFFF, 0x00058000)
        self.assertEqual(report.beats[1].tdata, 0)
        self.assertEqual(report.beats[1].index, 4)


class CornerTurnTest(unittest.TestCase):
    def dumps(self, value):
        return [(value << 4, -value << 4)] * 64

    def test_skip_holds_period_count(self):
        model = tm.TopModel()
        model.capture(0, tm.ChannelConfig(taps=64, dshift=4, threshold=65535))
        for number in range(32):
            model.dump(0, self.dumps(number))
        self.assertEqual(len(model.reports_of(0, tm.MAP)), 1)
        self.assertTrue(model.dump(0, self.dumps(99), frame_read=False))
        for number in range(32):
            self.assertFalse(model.dump(0, self.dumps(number)))
        maps = model.reports_of(0, tm.MAP)
        self.assertEqual([report.number for report in maps], [0, 1])
        self.assertEqual(maps[0].beats[0].tdata, maps[1].beats[0].tdata)
        self.assertEqual(model.channels[0].skips, 1)
        self.assertEqual(model.channels[0].dumps, 65)

    def test_frame_window_taken_at_period_zero(self):
        model = tm.TopModel()
        model.capture(0, tm.ChannelConfig(taps=256, dshift=0, threshold=1))
        words = [(0, 0)] * 256
        words[200] = (30000, 0)
        for _ in range(33):
            model.dump(0, words)
        self.assertEqual(model.channels[0].window, 168)
        self.assertEqual(model.reports_of(0, tm.MAP)[0].window, 0)
        self.assertEqual(model.channels[0].frame_window, 168)


class RegisterTest(unittest.TestCase):
    def test_errors_change_nothing(self):
        registers = tm.RegisterFile()
        taps = tm.CHANNEL_BASE + tm.OFFSET_TAPS
        self.assertTrue(registers.write(taps, 63))
        self.assertTrue(registers.write(taps, 1025))
        self.assertFalse(registers.write(taps, 64))
        self.assertFalse(registers.write(tm.ADDRESS_ENABLE, 1))
        self.assertTrue(registers.write(taps, 100))
        self.assertEqual(registers.read(taps), (64, False))
        self.assertTrue(registers.write(tm.ADDRESS_ID, 0))
        self.assertEqual(registers.read(0x010), (0, True))

    def test_revision(self):
        self.assertEqual(tm.RegisterFile().read(tm.ADDRESS_ID), (0x4C4B5304, False))

    def test_code_rules(self):
        self.assertFalse(tm.code_error(0x7001003))
        self.assertTrue(tm.code_error(0x7001002))
        self.assertTrue(tm.code_error(0x7000003))
        self.assertTrue(tm.code_error(0x7080003))
        self.assertTrue(tm.code_error(0x7001083))
        self.assertTrue(tm.code_error(0xD001003))
        self.assertFalse(tm.code_error(0xCFFFFFF))


def partition_run(segment, block_samples):
    """Runs a case segment through the partition model with the bench's pacing."""
    import chan_model
    sys.path.insert(0, str(ROOT / "tests" / "cases"))
    import gen_top

    config = segment.config
    signs = gen_top.sample_signs(config)
    samples_i, samples_q, epochs, pauses = [], [], [], {}
    for period in segment.periods:
        part_i, part_q = segment.period_samples(period, signs)
        if period.pause:
            pauses[len(samples_i)] = period.pause
        flags = [0] * period.samples
        flags[0] = 1
        if period.double_epoch and period.samples > 1:
            flags[1] = 1
        samples_i += list(part_i)
        samples_q += list(part_q)
        epochs += flags

    count = len(samples_i)
    offer = np.full(count, 10, dtype=np.int64)
    spacing = max(segment.gap + 1, config.taps // block_samples + 2)
    cycles = 400 + 2 * count * spacing + 2 * sum(pauses.values())
    if segment.gap:
        offer = 10 + np.arange(count) * (segment.gap + 1)
    for _ in range(len(pauses) + 1):
        stimulus = chan_model.Stimulus.build(
            cycles, rst_n=[(0, 0), (3, 1)], cfg_enable=[(5, 1)],
            config=[(0, chan_model.Config(config.taps, config.periods, config.degree,
                                          config.poly, config.seed))],
            offer=offer, smp_i=samples_i, smp_q=samples_q, smp_epoch=epochs)
        result = chan_model.ChannelModel(block_samples).run(stimulus)
        for sample, pause in pauses.items():
            offer[sample] = result.accept[sample - 1] + 1 + pause
    return result


class PartitionAgreementTest(unittest.TestCase):
    """Case dumps against the partition model, for the legal range of M, or
    for the planned M alone where a segment has an epoch in every block."""

    def test_dump_words(self):
        sys.path.insert(0, str(ROOT / "tests" / "cases"))
        import gen_top
        for name in ("backpressure", "core_reset", "apb_reset", "reenable", "enable_sweep",
                     "mode_ends", "reset_alone_seed5", "reset_alone_seed23"):
            case = gen_top.RUNS[name]()
            for channel, segments in enumerate(case.segments):
                for segment in segments:
                    expected = segment.dump_words()
                    sizes = (gen_top.PLANNED_BLOCK,) if segment.block_epochs else (16, 32, 48)
                    for block_samples in sizes:
                        dumps = partition_run(segment, block_samples).dumps
                        self.assertEqual(len(dumps), len(expected), name)
                        for dump, words in zip(dumps, expected):
                            self.assertEqual(list(dump.dump_i), [w[0] for w in words], name)
                            self.assertEqual(list(dump.dump_q), [w[1] for w in words], name)

    def test_skips_are_not_timing_races(self):
        # A frame read takes at least 512 cycles, since the corner turn of a
        # channel gives at most four samples a cycle, and the FFT serves the
        # lower channels first. The paused dumps come long after all four.
        sys.path.insert(0, str(ROOT / "tests" / "cases"))
        import gen_top
        for name in ("backpressure", "reenable", "mode_ends"):
            case = gen_top.RUNS[name]()
            for channel, segments in enumerate(case.segments):
                for segment in segments:
                    if not any(period.pause for period in segment.periods):
                        continue
                    self.check_pause(name, channel, segment)

    def check_pause(self, name, channel, segment):
        for block_samples in (16, 32, 48):
            dumps = partition_run(segment, block_samples).dumps
            complete = dumps[31].first_edge + segment.config.taps
            after = dumps[32].first_edge - complete
            if 32 in segment.busy_dumps:
                self.assertLess(after, 512 * (channel + 1), (name, channel))
                after = dumps[33].first_edge - complete
            self.assertGreater(after, 6000, (name, channel, block_samples))

    def test_early_epochs_shift_the_blocks(self):
        # Every channel needs blocks that open on the second half of a chip,
        # with dumps after them, in the core reset run.
        sys.path.insert(0, str(ROOT / "tests" / "cases"))
        import gen_top
        case = gen_top.RUNS["core_reset"]()
        for channel, segments in enumerate(case.segments):
            segment = segments[1]
            epochs = np.cumsum([0] + [period.samples for period in segment.periods])
            for block_samples in (16, 32, 48):
                result = partition_run(segment, block_samples)
                shifted = [number for number, block in enumerate(result.blocks)
                           if (block.first_sample
                               - epochs[np.searchsorted(epochs, block.first_sample, "right") - 1]) % 2]
                dumps = [number for number, block in enumerate(result.blocks)
                         if block.kind == "dump"]
                self.assertTrue(shifted and dumps[-1] > shifted[0], (channel, block_samples))


def frame_windows(segment, channel):
    """(window, modes in the dump before) of every frame after the first."""
    model = tm.TopModel()
    model.capture(channel, segment.config)
    frames = []
    found = False
    for number, words in enumerate(segment.dump_words()):
        state = model.channels[channel]
        read = number not in segment.busy_dumps
        opens = state.period == 0 and not (state.frame_waiting and not read)
        if opens and state.frames > 0:
            frames.append((state.window, found))
        model.dump(channel, words, frame_read=read)
        found = model.reports[-1].beats[0].tdata != 0
    return frames


class WindowCoverageTest(unittest.TestCase):
    """Maps that show the window moved by a mode and kept without one."""

    # Channel 1 moves only back to 0 and channel 2 never keeps a window.
    MOVED = {0, 2, 3}
    KEPT = {0, 1, 3}

    def test_windows_seen(self):
        sys.path.insert(0, str(ROOT / "tests" / "cases"))
        import gen_top
        moved, kept = set(), set()
        for name in ("backpressure", "reenable"):
            case = gen_top.RUNS[name]()
            for channel, segments in enumerate(case.segments):
                for segment in segments:
                    for window, found in frame_windows(segment, channel):
                        if window:
                            (moved if found else kept).add(channel)
        self.assertEqual(moved, self.MOVED)
        self.assertEqual(kept, self.KEPT)


def modes_before_release_1_6(powers, search, threshold):
    """The rule of releases 1.0 to 1.5, with zero power outside the range."""
    modes = []
    for tap in range(search):
        left = powers[tap - 1] if tap > 0 else 0
        right = powers[tap + 1] if tap + 1 < search else 0
        if powers[tap] >= threshold and powers[tap] > left and powers[tap] >= right:
            modes.append((powers[tap], tap))
    modes.sort(key=lambda mode: (-mode[0], mode[1]))
    return modes[:tm.MAX_MODES]


def dump_modes(segment):
    """(powers, modes, earlier modes, window, earlier window) of each dump."""
    config = segment.config
    search = tm.search_range(config.taps, config.degree)
    window = earlier_window = 0
    results = []
    for words in segment.dump_words():
        powers = [tm.tap_power(tm.scale_word(i, config.dshift), tm.scale_word(q, config.dshift),
                               config.pshift) for i, q in words]
        modes = tm.find_modes(powers, search, config.threshold)
        earlier = modes_before_release_1_6(powers, search, config.threshold)
        window = tm.place_window(modes, window, search)
        earlier_window = tm.place_window(earlier, earlier_window, search)
        results.append((powers, modes, earlier, window, earlier_window))
    return results


class ModeEndsCaseTest(unittest.TestCase):
    """The mode_ends run covers the ends of the range, and the rule of
    releases 1.0 to 1.5 fails it on every channel."""

    @classmethod
    def setUpClass(cls):
        sys.path.insert(0, str(ROOT / "tests" / "cases"))
        import gen_top
        case = gen_top.RUNS["mode_ends"]()
        cls.segments = [segments[0] for segments in case.segments]
        cls.dumps = [dump_modes(segment) for segment in cls.segments]

    def search(self, channel):
        config = self.segments[channel].config
        return tm.search_range(config.taps, config.degree)

    def test_ranges(self):
        self.assertEqual([self.search(channel) for channel in range(tm.CHANNELS)],
                         [64, 254, 128, 99])
        config = self.segments[1].config
        self.assertEqual((config.taps, config.degree), (1024, 7))

    def test_peaks_at_and_next_to_the_ends(self):
        for channel in (0, 1, 3):
            search = self.search(channel)
            peaks, found = set(), set()
            for powers, modes, _, _, _ in self.dumps[channel]:
                if powers[0] > powers[1]:
                    peaks.add(0)
                if powers[search - 1] > powers[search - 2]:
                    peaks.add(search - 1)
                found |= {tap for _, tap in modes}
            self.assertEqual(peaks, {0, search - 1}, channel)
            self.assertLessEqual({1, search - 2}, found, channel)
            self.assertFalse({0, search - 1} & found, channel)

    def test_rule_of_earlier_releases_fails(self):
        for channel in range(tm.CHANNELS):
            differ = [modes != earlier for _, modes, earlier, _, _ in self.dumps[channel]]
            self.assertTrue(any(differ), channel)

    def test_path_across_the_wrap(self):
        search = self.search(1)
        self.assertIn(([], {0, search - 1}),
                      [(modes, {tap for _, tap in earlier})
                       for _, modes, earlier, _, _ in self.dumps[1]])

    def test_slope_cut_by_the_range(self):
        for channel in (0, 2, 3):
            search = self.search(channel)
            cut = [number for number, period in enumerate(self.segments[channel].periods[:-1])
                   if any(ray.delay == search for ray in period.rays)]
            self.assertTrue(cut, channel)
            for number in cut:
                powers, modes, earlier, _, _ = self.dumps[channel][number]
                self.assertGreater(powers[search - 1], powers[search - 2])
                self.assertNotIn(search - 1, [tap for _, tap in modes])
                self.assertIn(search - 1, [tap for _, tap in earlier])

    def test_only_end_maxima_keep_the_window(self):
        dumps = self.dumps[2]
        search = self.search(2)
        _, modes, earlier, window, earlier_window = dumps[31]
        self.assertEqual((modes, {tap for _, tap in earlier}), ([], {0, search - 1}))
        self.assertEqual((dumps[30][3], window), (48, 48))
        self.assertNotEqual(earlier_window, window)
        reports, counts = self.segments[2].expected(2)
        self.assertEqual(counts["skips"], 0)
        self.assertEqual([report.window for report in reports if report.kind == tm.MAP], [0, 48])


class CaseFileTest(unittest.TestCase):
    def test_case_files_are_current(self):
        sys.path.insert(0, str(ROOT / "tests" / "cases"))
        import gen_top
        for name, build in gen_top.RUNS.items():
            path = ROOT / "tests" / "cases" / f"top_{name}.hex"
            lines = path.read_text().splitlines()
            self.assertIn("gen_top.py", lines[0])
            words = [int(line, 16) for line in lines[1:]]
            self.assertEqual(words, [w & 0xFFFFFFFF for w in gen_top.case_words(build())],
                             f"{path.name} is stale")


if __name__ == "__main__":
    unittest.main()
