# ============================================================================
# test.patch : release 1.6 mode rule in the top's model, tests and bench
# ============================================================================
# Case files are not patched. The patched generator writes every top case
# again in the patched copy, since the new rule changes the expected mode
# reports of most runs.
# The patched testbench reads its cases from the patched copy of the sources,
# where make runs it from the project's root. It plays the cases of seeds 5
# and 23 in one run, reset_alone, so that the new run mode_ends leaves the
# bench at twelve runs.

--- a/model/top_model.py
+++ b/model/top_model.py
@@ -9,7 +9,7 @@
 # Constants
 # ----------------------------------------------------------------------------
 
-ID_VALUE = 0x4C4B5302
+ID_VALUE = 0x4C4B5303
 CHANNELS = 4
 WINDOW_TAPS = 64
 FRAME_PERIODS = 32
@@ -115,13 +115,15 @@
 
 
 def find_modes(powers, search, threshold):
-    """Up to eight (power, tap) pairs, strongest first, lower tap on ties."""
+    """Up to eight (power, tap) pairs, strongest first, lower tap on ties.
+
+    Taps 0 and search - 1 are never modes, since one of their neighbours
+    lies outside the range.
+    """
     modes = []
-    for tap in range(search):
-        left = powers[tap - 1] if tap > 0 else 0
-        right = powers[tap + 1] if tap + 1 < search else 0
+    for tap in range(1, search - 1):
         here = powers[tap]
-        if here >= threshold and here > left and here >= right:
+        if here >= threshold and here > powers[tap - 1] and here >= powers[tap + 1]:
             modes.append((here, tap))
     modes.sort(key=lambda mode: (-mode[0], mode[1]))
     return modes[:MAX_MODES]
--- a/tb/lokrum_ssc_tb.sv
+++ b/tb/lokrum_ssc_tb.sv
@@ -25,7 +25,7 @@
 
     localparam logic [31:0] CASE_MAGIC = 32'h4C4B5443;
     localparam logic [31:0] END_MAGIC  = 32'h454E4443;
-    localparam logic [31:0] ID_VALUE   = 32'h4C4B5302;
+    localparam logic [31:0] ID_VALUE   = 32'h4C4B5303;
 
     localparam logic [11:0] ADDRESS_ID      = 12'h000;
     localparam logic [11:0] ADDRESS_ENABLE  = 12'h004;
@@ -196,7 +196,7 @@
         return case_mem[report_offset[report] + 2 + position];
     endfunction
 
-    task automatic load_case();
+    task automatic load_case(input string name);
         string path;
         int    pointer;
         int    periods;
@@ -204,10 +204,10 @@
         int    kind;
 
         // the sweeps replay the enable sweep's segment
-        if (test_name inside {"presetn_sweep", "count_sweep"})
-            path = "tests/cases/top_enable_sweep.hex";
+        if (name inside {"presetn_sweep", "count_sweep"})
+            path = "build/eco/source/tests/cases/top_enable_sweep.hex";
         else
-            path = {"tests/cases/top_", test_name, ".hex"};
+            path = {"build/eco/source/tests/cases/top_", name, ".hex"};
         for (int word = 0; word < CASE_WORDS; word++)
             case_mem[word] = '0;
         for (int channel = 0; channel < CHANNELS; channel++) begin
@@ -1645,6 +1645,20 @@
         apb_expect(ADDRESS_RUNNING, 32'hF);
     endtask
 
+    // Peaks at the ends of each channel's search range, with the stream
+    // always ready, so that every mode report and map reaches the checks
+    task automatic run_mode_ends();
+        for (int channel = 0; channel < CHANNELS; channel++)
+            configure(channel, 0);
+        start_segments(4'hF, 0, SWITCH_NOW);
+        change_enable(4'h0, 4'hF);
+        wait_segments(4'hF, 100000);
+        wait_quiet(200);
+        for (int channel = 0; channel < CHANNELS; channel++)
+            finish_segment(channel, 0);
+        expect_drops(0);
+    endtask
+
     // Register values after an APB reset, apart from ENABLE
     task automatic expect_reset_configuration();
         for (int channel = 0; channel < CHANNELS; channel++) begin
@@ -2163,8 +2177,7 @@
     // Episode e runs segment 2e as traffic on a random set of channels and
     // segment 2e+1 after the reset. The case gives the kind of reset: the
     // recovery of a core reset has the traffic's configuration.
-    task automatic run_reset_alone();
-        int          seed;
+    task automatic play_reset_alone(int seed);
         int          traffic;
         int          recovery;
         bit          core_kind;
@@ -2175,8 +2188,8 @@
         int          phases [4];
         int          other;
 
-        if ($sscanf(test_name, "reset_alone_seed%d", seed) != 1)
-            fail({"no seed in the run name ", test_name});
+        random_reads = 0;
+        apb_resets = 0;
         random_state[0] = (32'(seed) * 32'h9E3779B9) | 32'h1;
         random_state[1] = (32'(seed) * 32'h85EBCA6B) ^ 32'h6A09E667;
         for (int choice = 0; choice < 4; choice++)
@@ -2221,8 +2234,30 @@
             join
         end
         if (random_reads < 100)
-            fail($sformatf("only %0d random APB reads", random_reads));
-        note($sformatf("%0d random APB reads", random_reads));
+            fail($sformatf("seed %0d: only %0d random APB reads", seed, random_reads));
+        note($sformatf("seed %0d: %0d random APB reads", seed, random_reads));
+    endtask
+
+    // Seeds of the reset_alone run, one case file each
+    localparam int RESET_ALONE_SEEDS [2] = '{5, 23};
+
+    function automatic string seed_case(int seed);
+        return $sformatf("reset_alone_seed%0d", seed);
+    endfunction
+
+    // The seeds' cases are played one after the other in one run. Every
+    // episode ends with its channels idle, disabled and checked, so the
+    // next case is loaded only then and starts as a new episode would.
+    task automatic run_reset_alone();
+        foreach (RESET_ALONE_SEEDS[number]) begin
+            if (number > 0)
+                load_case(seed_case(RESET_ALONE_SEEDS[number]));
+            if (!case_ok) begin
+                fail({"no case file for ", seed_case(RESET_ALONE_SEEDS[number])});
+                return;
+            end
+            play_reset_alone(RESET_ALONE_SEEDS[number]);
+        end
     endtask
 
     // ------------------------------------------------------------------------
@@ -2231,20 +2266,17 @@
 
     int max_cycles = 0;
     bit watchdog = 1'b0;
-    bit reset_alone;
 
     initial begin
         if (!$value$plusargs("test=%s", test_name))
             test_name = "workload";
-        load_case();
-
-        // runs named reset_alone_seedN
-        reset_alone = test_name.len() > 16 && test_name.substr(0, 15) == "reset_alone_seed";
+        load_case(test_name == "reset_alone" ? seed_case(RESET_ALONE_SEEDS[0]) : test_name);
 
         case (test_name)
             "workload":     max_cycles = 400000;
             "backpressure": max_cycles = 250000;
-            default:        max_cycles = reset_alone ? 250000 : 120000;
+            "reset_alone":  max_cycles = 250000;
+            default:        max_cycles = 120000;
         endcase
 
         // Power-up reset in two pulses. The first falls before the first clock
@@ -2289,9 +2321,7 @@
 
         if (case_ok) begin
             apb_expect(ADDRESS_ID, ID_VALUE);
-            if (reset_alone)
-                run_reset_alone();
-            else case (test_name)
+            case (test_name)
                 "workload":      run_workload();
                 "backpressure":  run_backpressure();
                 "apb":           run_apb();
@@ -2300,8 +2330,10 @@
                 "both_resets":   run_both_resets();
                 "enable_sweep":  run_enable_sweep();
                 "reenable":      run_reenable();
+                "mode_ends":     run_mode_ends();
                 "presetn_sweep": run_presetn_sweep();
                 "count_sweep":   run_count_sweep();
+                "reset_alone":   run_reset_alone();
                 default:         fail({"unknown test ", test_name});
             endcase
         end else begin
--- a/tests/cases/gen_top.py
+++ b/tests/cases/gen_top.py
@@ -538,6 +538,89 @@
     return case
 
 
+def mode_ends():
+    """Peaks at and next to both ends of the search range, one dump a period.
+
+    Channel 0 has the smallest range (R = 64), channel 1 the wrapped delay
+    axis (T = 1024, R = 2L = 254) and channel 3 an odd range (R = T = 99).
+    Channel 2 (R = T = 128) sends two frames. Its periods hold a weak path
+    at tap 80 and a strong one just past the range, whose slope rises into
+    tap 127, except period 31, whose only local maxima are taps 0 and 127.
+    The second frame therefore opens on the window that tap 80 set.
+    """
+    case = Case("mode_ends")
+
+    def plateau(delay, amplitude, doppler_bin, phase):
+        return [(delay, amplitude, doppler_bin, phase),
+                (delay + 1, amplitude, doppler_bin, phase)]
+
+    def crowd(last, first, step):
+        paths = [(0, 350, 2, 0.15), (last, 340, 29, 0.65)]
+        paths += [(first + step * number, 100 + 10 * number, 3 * number + 1, 0.11 * number)
+                  for number in range(9)]
+        return paths
+
+    # taps 0, 1, 62 and 63 alone, plateaus at both ends, a slope cut at
+    # tap 63, both ends alone, both ends among nine paths
+    smallest = [
+        [(0, 500, 1, 0.0)],
+        [(1, 500, 4, 0.25)],
+        [(62, 500, 7, 0.5)],
+        [(63, 500, 10, 0.75)],
+        plateau(0, 400, 13, 0.1),
+        plateau(62, 400, 16, 0.3),
+        [(64, 500, 19, 0.6)],
+        [(0, 500, 22, 0.2), (64, 450, 25, 0.8)],
+        crowd(63, 5, 6),
+    ]
+
+    # a path across the wrap, the same path on either side of it, peaks
+    # next to both ends, both ends with a path inside, both ends among nine
+    wrapped = [
+        [(253, 400, 3, 0.2), (0, 400, 3, 0.2)],
+        [(0, 500, 6, 0.7)],
+        [(253, 500, 11, 0.5)],
+        [(1, 500, 14, 0.3), (252, 450, 20, 0.6)],
+        [(253, 400, 3, 0.2), (0, 400, 3, 0.2), (120, 300, 25, 0.9)],
+        crowd(253, 20, 25),
+    ]
+
+    # tap 98 alone, a slope cut at tap 98, taps 1 and 97, both ends alone,
+    # plateaus at both ends
+    odd = [
+        [(98, 400, 5, 0.4)],
+        [(99, 400, 8, 0.1)],
+        [(1, 400, 12, 0.9), (97, 350, 17, 0.2)],
+        [(0, 400, 21, 0.5), (99, 350, 26, 0.3)],
+        plateau(0, 300, 30, 0.8) + plateau(97, 300, 9, 0.45),
+    ]
+
+    inside = [(80, 250, 5, 0.1), (128, 600, 9, 0.4)]
+    ends_only = [(0, 500, 2, 0.3), (128, 600, 9, 0.4)]
+
+    def windowed(period):
+        return ends_only if period == 31 else inside
+
+    configs = [
+        tm.ChannelConfig(taps=64, periods=1, **code(7, 0x009, 0x055),
+                         dshift=3, pshift=13, fshift=12, threshold=400),
+        tm.ChannelConfig(taps=1024, periods=1, **code(7, 0x027, 0x003),
+                         dshift=3, pshift=13, fshift=12, threshold=400),
+        tm.ChannelConfig(taps=128, periods=1, **code(7, 0x011, 0x07F),
+                         dshift=3, pshift=13, fshift=12, threshold=400),
+        tm.ChannelConfig(taps=99, periods=1, **code(8, 0x02B, 0x001),
+                         dshift=4, pshift=13, fshift=12, threshold=400),
+    ]
+    for channel, plan in ((0, smallest), (1, wrapped), (3, odd)):
+        config = configs[channel]
+        periods = stream(config, len(plan), None,
+                         schedule=lambda period, plan=plan: plan[min(period, len(plan) - 1)])
+        case.add(channel, Segment(config, periods))
+    case.add(2, Segment(configs[2], stream(configs[2], 64, None, schedule=windowed,
+                                           pauses={33: PAUSE_CYCLES})))
+    return case
+
+
 # Maximal degree-7 codes, so that a frame of 32 periods stays short
 RANDOM_POLYS = (0x003, 0x009, 0x011, 0x01D, 0x027)
 
@@ -595,6 +678,7 @@
     "both_resets": lambda: reset_pair("both_resets", [3, 3, 3, 1]),
     "enable_sweep": enable_sweep,
     "reenable": reenable,
+    "mode_ends": mode_ends,
     "reset_alone_seed5": lambda: reset_alone(5),
     "reset_alone_seed23": lambda: reset_alone(23),
 }
--- a/tests/test_top_model.py
+++ b/tests/test_top_model.py
@@ -86,11 +86,46 @@
         powers = [0, 5, 9, 9, 9, 2, 0, 0]
         self.assertEqual(tm.find_modes(powers, 8, 1), [(9, 2)])
 
-    def test_edges_use_zero_neighbours(self):
+    def test_ends_are_never_modes(self):
         powers = [7, 3, 3, 3, 3, 3, 4, 8]
-        self.assertEqual(tm.find_modes(powers, 8, 1), [(8, 7), (7, 0)])
-        # a shorter search range cuts the slope and makes its end a mode
-        self.assertEqual(tm.find_modes(powers, 7, 1), [(7, 0), (4, 6)])
+        self.assertEqual(tm.find_modes(powers, 8, 1), [])
+        # a shorter search range cuts the slope, which stays a slope
+        self.assertEqual(tm.find_modes(powers, 7, 1), [])
+
+    def test_taps_next_to_the_ends(self):
+        powers = [3, 7, 3, 3, 3, 3, 8, 4]
+        self.assertEqual(tm.find_modes(powers, 8, 1), [(8, 6), (7, 1)])
+        self.assertEqual(tm.find_modes(powers, 7, 1), [(7, 1)])
+
+    def test_plateaus_at_the_ends(self):
+        powers = [9, 9, 2, 2, 2, 6, 6]
+        self.assertEqual(tm.find_modes(powers, 7, 1), [(6, 5)])
+
+    def test_wrapped_range(self):
+        # With R = 2L the profile repeats every R taps, and a path across
+        # the wrap shows at both ends.
+        period = [1] * 254
+        period[253] = period[0] = 500
+        period[252] = period[1] = 120
+        self.assertEqual(tm.find_modes((period * 5)[:1024], 254, 10), [])
+        period[120] = 300
+        self.assertEqual(tm.find_modes((period * 5)[:1024], 254, 10), [(300, 120)])
+
+    def test_smallest_range(self):
+        self.assertEqual(tm.search_range(64, 12), 64)
+        for tap, expected in ((0, []), (1, [(900, 1)]), (62, [(900, 62)]), (63, [])):
+            powers = [1] * 64
+            powers[tap] = 900
+            self.assertEqual(tm.find_modes(powers, 64, 2), expected, tap)
+        self.assertEqual(tm.place_window([(900, 62)], 0, 64), 0)
+
+    def test_ends_leave_room_for_eight(self):
+        powers = [0] * 64
+        powers[0] = powers[63] = 1000
+        for number, tap in enumerate(range(5, 60, 6)):
+            powers[tap] = 100 + number
+        modes = tm.find_modes(powers, 64, 1)
+        self.assertEqual([tap for _, tap in modes], [59, 53, 47, 41, 35, 29, 23, 17])
 
     def test_threshold_and_eight_strongest(self):
         powers = [0] * 64
@@ -116,6 +151,21 @@
         self.assertEqual(tm.place_window([(10, 100), (9, 200)], 0, 254), 68)
         self.assertEqual(tm.place_window([], 77, 254), 77)
 
+    def test_only_end_maxima_keep_the_window(self):
+        model = tm.TopModel()
+        model.capture(0, tm.ChannelConfig(taps=128, threshold=10))
+        words = [(0, 0)] * 128
+        words[80] = (200, 0)
+        model.dump(0, words)
+        self.assertEqual(model.channels[0].window, 48)
+
+        words = [(0, 0)] * 128
+        words[0], words[1] = (250, 0), (100, 0)
+        words[126], words[127] = (90, 0), (240, 0)
+        model.dump(0, words)
+        self.assertEqual(model.channels[0].window, 48)
+        self.assertEqual([beat.tdata for beat in model.reports[-1].beats], [0, 0])
+
     def test_search_range(self):
         self.assertEqual(tm.search_range(1024, 7), 254)
         self.assertEqual(tm.search_range(64, 7), 64)
@@ -191,6 +241,9 @@
         self.assertTrue(registers.write(tm.ADDRESS_ID, 0))
         self.assertEqual(registers.read(0x010), (0, True))
 
+    def test_revision(self):
+        self.assertEqual(tm.RegisterFile().read(tm.ADDRESS_ID), (0x4C4B5303, False))
+
     def test_code_rules(self):
         self.assertFalse(tm.code_error(0x7001003))
         self.assertTrue(tm.code_error(0x7001002))
@@ -247,7 +300,7 @@
         sys.path.insert(0, str(ROOT / "tests" / "cases"))
         import gen_top
         for name in ("backpressure", "core_reset", "apb_reset", "reenable", "enable_sweep",
-                     "reset_alone_seed5", "reset_alone_seed23"):
+                     "mode_ends", "reset_alone_seed5", "reset_alone_seed23"):
             case = gen_top.RUNS[name]()
             for channel, segments in enumerate(case.segments):
                 for segment in segments:
@@ -265,7 +318,7 @@
         # lower channels first. The paused dumps come long after all four.
         sys.path.insert(0, str(ROOT / "tests" / "cases"))
         import gen_top
-        for name in ("backpressure", "reenable"):
+        for name in ("backpressure", "reenable", "mode_ends"):
             case = gen_top.RUNS[name]()
             for channel, segments in enumerate(case.segments):
                 for segment in segments:
@@ -341,6 +394,106 @@
         self.assertEqual(kept, self.KEPT)
 
 
+def modes_before_release_1_6(powers, search, threshold):
+    """The rule of releases 1.0 to 1.5, with zero power outside the range."""
+    modes = []
+    for tap in range(search):
+        left = powers[tap - 1] if tap > 0 else 0
+        right = powers[tap + 1] if tap + 1 < search else 0
+        if powers[tap] >= threshold and powers[tap] > left and powers[tap] >= right:
+            modes.append((powers[tap], tap))
+    modes.sort(key=lambda mode: (-mode[0], mode[1]))
+    return modes[:tm.MAX_MODES]
+
+
+def dump_modes(segment):
+    """(powers, modes, earlier modes, window, earlier window) of each dump."""
+    config = segment.config
+    search = tm.search_range(config.taps, config.degree)
+    window = earlier_window = 0
+    results = []
+    for words in segment.dump_words():
+        powers = [tm.tap_power(tm.scale_word(i, config.dshift), tm.scale_word(q, config.dshift),
+                               config.pshift) for i, q in words]
+        modes = tm.find_modes(powers, search, config.threshold)
+        earlier = modes_before_release_1_6(powers, search, config.threshold)
+        window = tm.place_window(modes, window, search)
+        earlier_window = tm.place_window(earlier, earlier_window, search)
+        results.append((powers, modes, earlier, window, earlier_window))
+    return results
+
+
+class ModeEndsCaseTest(unittest.TestCase):
+    """The mode_ends run covers the ends of the range, and the rule of
+    releases 1.0 to 1.5 fails it on every channel."""
+
+    @classmethod
+    def setUpClass(cls):
+        sys.path.insert(0, str(ROOT / "tests" / "cases"))
+        import gen_top
+        case = gen_top.RUNS["mode_ends"]()
+        cls.segments = [segments[0] for segments in case.segments]
+        cls.dumps = [dump_modes(segment) for segment in cls.segments]
+
+    def search(self, channel):
+        config = self.segments[channel].config
+        return tm.search_range(config.taps, config.degree)
+
+    def test_ranges(self):
+        self.assertEqual([self.search(channel) for channel in range(tm.CHANNELS)],
+                         [64, 254, 128, 99])
+        config = self.segments[1].config
+        self.assertEqual((config.taps, config.degree), (1024, 7))
+
+    def test_peaks_at_and_next_to_the_ends(self):
+        for channel in (0, 1, 3):
+            search = self.search(channel)
+            peaks, found = set(), set()
+            for powers, modes, _, _, _ in self.dumps[channel]:
+                if powers[0] > powers[1]:
+                    peaks.add(0)
+                if powers[search - 1] > powers[search - 2]:
+                    peaks.add(search - 1)
+                found |= {tap for _, tap in modes}
+            self.assertEqual(peaks, {0, search - 1}, channel)
+            self.assertLessEqual({1, search - 2}, found, channel)
+            self.assertFalse({0, search - 1} & found, channel)
+
+    def test_rule_of_earlier_releases_fails(self):
+        for channel in range(tm.CHANNELS):
+            differ = [modes != earlier for _, modes, earlier, _, _ in self.dumps[channel]]
+            self.assertTrue(any(differ), channel)
+
+    def test_path_across_the_wrap(self):
+        search = self.search(1)
+        self.assertIn(([], {0, search - 1}),
+                      [(modes, {tap for _, tap in earlier})
+                       for _, modes, earlier, _, _ in self.dumps[1]])
+
+    def test_slope_cut_by_the_range(self):
+        for channel in (0, 2, 3):
+            search = self.search(channel)
+            cut = [number for number, period in enumerate(self.segments[channel].periods[:-1])
+                   if any(ray.delay == search for ray in period.rays)]
+            self.assertTrue(cut, channel)
+            for number in cut:
+                powers, modes, earlier, _, _ = self.dumps[channel][number]
+                self.assertGreater(powers[search - 1], powers[search - 2])
+                self.assertNotIn(search - 1, [tap for _, tap in modes])
+                self.assertIn(search - 1, [tap for _, tap in earlier])
+
+    def test_only_end_maxima_keep_the_window(self):
+        dumps = self.dumps[2]
+        search = self.search(2)
+        _, modes, earlier, window, earlier_window = dumps[31]
+        self.assertEqual((modes, {tap for _, tap in earlier}), ([], {0, search - 1}))
+        self.assertEqual((dumps[30][3], window), (48, 48))
+        self.assertNotEqual(earlier_window, window)
+        reports, counts = self.segments[2].expected(2)
+        self.assertEqual(counts["skips"], 0)
+        self.assertEqual([report.window for report in reports if report.kind == tm.MAP], [0, 48])
+
+
 class CaseFileTest(unittest.TestCase):
     def test_case_files_are_current(self):
         sys.path.insert(0, str(ROOT / "tests" / "cases"))
