# ECO 1 model: the held mark and the zero rule, their tests, and the zeroed words in the reset figures
diff --git a/model/accuracy.py b/model/accuracy.py
index 3650711..2ec9ffd 100644
--- a/model/accuracy.py
+++ b/model/accuracy.py
@@ -22,11 +22,13 @@ def run(window, phase, noise_rms, seed):
     worst = 0.0
     decision_errors = 0
     for edge in range(CYCLES):
-        word, _, thetas, _ = datapath.finish(edge)
+        _, _, thetas, _ = datapath.finish(edge)
         for theta in thetas:
             error = (theta - true_units) % 256
             worst = max(worst, abs(error - 256 if error >= 128 else error))
-        for symbol in model.unpack_symbols(word):
+
+        # judge the rotated symbols, also of a word that leaves as zeros, so that the figures measure the estimate
+        for symbol in model.unpack_symbols(datapath.cycles[edge].rotated):
             if signals.nearest_point_distance(symbol) >= 24:
                 decision_errors += 1
     return worst, decision_errors
diff --git a/model/cpr_model.py b/model/cpr_model.py
index b695e18..d807652 100644
--- a/model/cpr_model.py
+++ b/model/cpr_model.py
@@ -139,7 +139,10 @@ class Cycle:
     ring: list = field(default_factory=list)
     coarse_partials: list = field(default_factory=list)
     coarse: list = field(default_factory=list)
+    marks: list = field(default_factory=list)
     fine_partials: list = field(default_factory=list)
+    rotated: int = 0
+    zeroed: bool = False
 
 
 class Datapath:
@@ -151,6 +154,7 @@ class Datapath:
 
     def clear_state(self):
         self.last_coarse = [0] * TILES
+        self.coarse_loaded = [False] * TILES
         self.last_theta = 0
         self.last_phase = 0
         self.coarse_done = -1
@@ -207,8 +211,14 @@ class Datapath:
             x_sum, y_sum = self.window(edge, tile, "coarse_partials")
             if x_sum == 0 and y_sum == 0:
                 coarse = self.last_coarse[tile]
+
+                # Mark a tile that has had no nonzero window since the reset. Its own flag is needed, because a
+                # real coarse estimate can be 0 as well.
+                cycle.marks.append(not self.coarse_loaded[tile])
             else:
                 coarse = atan10(x_sum, y_sum)
+                self.coarse_loaded[tile] = True
+                cycle.marks.append(False)
             self.last_coarse[tile] = coarse
             cycle.coarse.append(coarse)
         offset = cycle.config["offset"]
@@ -224,8 +234,15 @@ class Datapath:
                 vectors.append(angle_vector((cycle.phi4[n] - sign * offset) % 1024))
             cycle.fine_partials.append(partial_sums(vectors, cycle.config["window"]))
 
+    def zeroed(self, edge):
+        """A word leaves as zeros when a tile of it is held, or tile 7 was held in the cycle just before."""
+        cycle = self.cycles[edge]
+        previous = self.cycles.get(edge - 1)
+        return any(cycle.marks) or (previous is not None and previous.marks[TILES - 1])
+
     def finish(self, edge):
         """Output word and saturation flag of one accepted cycle."""
+        self.coarse_stage(edge - 1)
         self.coarse_stage(edge)
         self.coarse_stage(edge + 1)
         cycle = self.cycles[edge]
@@ -253,7 +270,12 @@ class Datapath:
             i_out, q_out, sat = rotate(i_value, q_value, phases[n // LANES])
             output.append((i_out, q_out))
             saturated = saturated or sat
-        return pack_symbols(output), saturated, thetas, phases
+
+        # zero a marked word after rotation, which still counts its saturation
+        cycle.rotated = pack_symbols(output)
+        cycle.zeroed = self.zeroed(edge)
+        word = 0 if cycle.zeroed else cycle.rotated
+        return word, saturated, thetas, phases
 
     def forget_before(self, edge):
         for old in [key for key in self.cycles if key < edge]:
@@ -284,7 +306,8 @@ class CprModel:
         response_data = 0
         ready = False
         outputs = {"sym_out_valid": [], "sym_out_data": [], "cfg_in_ready": [],
-                   "cfg_out_valid": [], "cfg_out_data": [], "estimates": {}, "phases": {}}
+                   "cfg_out_valid": [], "cfg_out_data": [], "estimates": {}, "phases": {}, "marks": {},
+                   "zeroed": {}}
 
         for j in range(edges):
             # record symbols sampled at this edge with the set active before it
@@ -301,6 +324,8 @@ class CprModel:
                 word, saturated, thetas, phases = datapath.finish(source)
                 outputs["estimates"][source] = thetas
                 outputs["phases"][source] = phases
+                outputs["marks"][source] = list(datapath.cycles[source].marks)
+                outputs["zeroed"][source] = datapath.cycles[source].zeroed
                 word_valid = True
 
             if reset_edge[j]:
diff --git a/model/reset_settling.py b/model/reset_settling.py
index fef9ad4..b278481 100644
--- a/model/reset_settling.py
+++ b/model/reset_settling.py
@@ -120,6 +120,31 @@ def dropped_probability(word, schedule, middle_share):
     return union_probability(lane_sets, middle_share)
 
 
+def zeroed_sets(word, schedule):
+    """Lane sets of the zero rule: a tile held in the word, or tile 7 held in the word before."""
+    lane_sets = [held_lanes(tile, word, schedule) for tile in range(TILES)]
+    if word > 0:
+        lane_sets.append(held_lanes(TILES - 1, word - 1, schedule))
+    return lane_sets
+
+
+def exposure_sets(word, schedule):
+    return [held_lanes(tile, cycle, schedule) for tile, cycle in sources(word, schedule)]
+
+
+def zeroing_row(name, schedule, middle_share=Fraction(1, 2)):
+    """Exact share of words zeroed, of those zeroed without need and of those exposed but not zeroed."""
+    row = {"name": name, "zeroed": [], "over": [], "missed": []}
+    for word in range(LAST_WORD + 1):
+        zeroed = union_probability(zeroed_sets(word, schedule), middle_share)
+        exposed = union_probability(exposure_sets(word, schedule), middle_share)
+        either = union_probability(zeroed_sets(word, schedule) + exposure_sets(word, schedule), middle_share)
+        row["zeroed"].append(zeroed)
+        row["over"].append(either - exposed)
+        row["missed"].append(either - zeroed)
+    return row
+
+
 def trusted_word(schedule, limit, middle_share=Fraction(1, 2)):
     for word in range(LAST_WORD + 1):
         if exposure_probability(word, schedule, middle_share) < limit:
@@ -197,7 +222,7 @@ def run_reset(schedule, phase, middle_share, seed):
     configs = []
     results = []
     held = []
-    result = {"disagree": 0, "hold_not_zero": 0}
+    result = {"disagree": 0, "hold_not_zero": 0, "mark_disagree": 0}
 
     def add_cycle():
         cycle = len(sent)
@@ -219,6 +244,8 @@ def run_reset(schedule, phase, middle_share, seed):
             if holding and datapath.cycles[cycle].coarse[tile] != 0:
                 result["hold_not_zero"] += 1
             flags.append(holding)
+        if flags != datapath.cycles[cycle].marks:
+            result["mark_disagree"] += 1
         held.append(flags)
 
     # run words until a word after the last cycle that held the reset value
@@ -240,6 +267,14 @@ def run_reset(schedule, phase, middle_share, seed):
     result["at_start"] = exposed[:sum(exposed)] == [True] * sum(exposed)
     result["rule_misses"] = 0
     result["changed_words"] = 0
+
+    # count the words that the model zeroes, by place after the reset and by need
+    zeroed = [datapath.cycles[n].zeroed for n in range(words)]
+    for n in range(3):
+        result[f"zeroed_{n}"] = int(n < words and zeroed[n])
+    result["over_marked"] = sum(1 for n in range(words) if zeroed[n] and not exposed[n])
+    result["under_marked"] = sum(1 for n in range(words) if exposed[n] and not zeroed[n])
+    result["zero_not_sent"] = sum(1 for n in range(words) if zeroed[n] and results[n][0] != 0)
     turns = set()
     result["held_error"] = 0.0
     result["neighbor_error"] = 0.0
@@ -261,8 +296,9 @@ def run_reset(schedule, phase, middle_share, seed):
             warm.add(cycle, received[cycle], configs[cycle])
 
     for n in range(words):
-        word_data, _, thetas, phases = results[n]
-        output = model.unpack_symbols(word_data)
+        # judge the rotated symbols, which a zeroed word still computes but does not send
+        _, _, thetas, phases = results[n]
+        output = model.unpack_symbols(datapath.cycles[n].rotated)
         if warm is not None:
             _, _, warm_thetas, _ = warm.finish(n)
             if thetas != warm_thetas:
@@ -365,8 +401,8 @@ def worst_case_sweep():
             datapath = model.Datapath()
             for cycle in range(2):
                 datapath.add(cycle, signals.received(cycle_points, phase), dict(model.RESET_CONFIG, window=0))
-            word, _, thetas, phases = datapath.finish(0)
-            output = model.unpack_symbols(word)
+            _, _, thetas, phases = datapath.finish(0)
+            output = model.unpack_symbols(datapath.cycles[0].rotated)
             for tile in range(TILES):
                 lanes = range(tile * LANES, (tile + 1) * LANES)
                 own, nearest, _ = symbol_figures(output, cycle_points, phases[tile], phase, lanes)
@@ -425,6 +461,7 @@ def main():
     print("exact figures, middle share 1/2", flush=True)
     rows = [exact_row(name, [schedule]) for name, schedule in SETTINGS]
     rows.append(exact_row("reset value, then any", LATER_SCHEDULES))
+    zeroing_rows = [zeroing_row(name, schedule) for name, schedule in SETTINGS + CHECK_SETTINGS]
 
     # sweep the worst case of a held tile
     print("worst case: all-middle windows of each mix, -45 to +44.75 degrees", flush=True)
@@ -481,6 +518,19 @@ def main():
         print(f"{row['name']:22} 1e-9: {first} cycles, {first * PERIOD_NS:.2f} ns, edge k+{38 + first}   "
               f"1e-12: {second} cycles, {second * PERIOD_NS:.2f} ns, edge k+{38 + second}")
 
+    # print the zeroed words
+    print()
+    print("Words zeroed after a reset, exact, uniform 16-QAM")
+    print(f"{'WINDOW':10} {'word 0':>10} {'word 1':>10} {'word 2':>10} {'words':>10} {'over 1':>10} "
+          f"{'over':>10} {'missed':>7}")
+    for row in zeroing_rows:
+        print(f"{row['name']:10} {float(row['zeroed'][0]):10.3e} {float(row['zeroed'][1]):10.3e} "
+              f"{float(row['zeroed'][2]):10.3e} {float(sum(row['zeroed'])):10.3e} {float(row['over'][1]):10.3e} "
+              f"{float(sum(row['over'])):10.3e} {float(sum(row['missed'])):7.1g}")
+    print("word n: probability that output word n leaves as zeros. words: mean number of zeroed words.")
+    print("over 1, over: probability that word 1, and mean number of words, are zeroed although no decision")
+    print("against 0 reaches them. missed: mean number of words with such a decision that are not zeroed.")
+
     # compare the simulated counts
     print()
     print("Simulated resets against the exact figures at the same middle share (observed/expected)")
@@ -502,6 +552,24 @@ def main():
                   f"{deviation(total['block_events'], first, resets):5.1f} "
                   f"{deviation(total['longer'], second, resets):5.1f} "
                   f"{total['disagree']:8} {total['rule_misses']:6} {total['steps']:5}")
+    print()
+    print("Simulated zeroed words against the exact figures at the same middle share (observed/expected)")
+    print(f"{'WINDOW':10} {'share':>5} {'resets':>6} {'word 0':>14} {'word 1':>14} {'word 2':>14} "
+          f"{'over':>14} {'under':>5} {'sent':>5}")
+    for name, schedule in SETTINGS + CHECK_SETTINGS:
+        for share in (uniform_share, biased_share):
+            total = combine(totals, [(name, float(share), phase) for phase in phases])
+            if not total:
+                continue
+            resets = total["resets"]
+            row = zeroing_row(name, schedule, share)
+            expected = [float(row["zeroed"][n]) * resets for n in range(3)]
+            over = float(sum(row["over"])) * resets
+            print(f"{name:10} {float(share):5.2f} {resets:6} "
+                  + " ".join(f"{total[f'zeroed_{n}']:6}/{expected[n]:7.1f}" for n in range(3))
+                  + f" {total['over_marked']:6}/{over:7.1f} {total['under_marked']:5} {total['zero_not_sent']:5}")
+    print("over: words zeroed that no decision against 0 reaches. under: words with such a decision that")
+    print("are not zeroed. sent: zeroed words that the model sent as anything but zeros.")
     everything = combine(totals, list(totals))
     print("word 0, word 1: resets whose word holds decisions against 0. tiles: tiles holding 0 in word 0.")
     print("z: deviation in binomial standard deviations. disagree: windows where a zero coarse sum and an")
@@ -509,7 +577,8 @@ def main():
     print("that starts with the carrier's coarse estimate. steps: resets whose output steps a quarter turn.")
     print(f"all runs: {everything['resets']} resets, {everything['exposed_total']} words with decisions "
           f"against 0, of which {everything['changed_words']} change an estimate, "
-          f"{everything['not_at_start']} not at the start, {everything['hold_not_zero']} held values other than 0")
+          f"{everything['not_at_start']} not at the start, {everything['hold_not_zero']} held values other than 0, "
+          f"{everything['mark_disagree']} cycles whose model marks differ from the held tiles")
 
     # print the error after a reset
     print()
diff --git a/model/test_model.py b/model/test_model.py
index df50961..16e7ad8 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -54,16 +54,11 @@ def test_phase_reference_sign():
     assert 0 < phi4 < 128
 
 
-FOLDED_MIDDLE = pytest.mark.xfail(
-    strict=True,
-    reason="the first window after a reset with only middle symbols decides them against a coarse "
-    "estimate of 0; at 24 degrees that gives one tile a wrong estimate (listed as open)")
-
-
-@pytest.mark.parametrize("window", [pytest.param(0, marks=FOLDED_MIDDLE), 1, 2, 3])
+@pytest.mark.parametrize("window", [0, 1, 2, 3])
 def test_constant_phase_quarter_turn(window):
     generator = signals.make_generator(11 + window)
     worst = 0.0
+    zeroed = 0
     configs = [(6, 0x8004), (7, window), (8, 0x8005), (9, 1)]
     for phase in range(-44, 46, 4):
         words = []
@@ -71,7 +66,13 @@ def test_constant_phase_quarter_turn(window):
             words.append(model.pack_symbols(signals.received(signals.ideal_points(64, generator), phase)))
         result, lead = run_stream(6, words, configs)
         true_units = phase / 360 * 1024
+
+        # Leave zeroed words out of both measures, because the demapper reads them as erasures. Their
+        # estimates still feed the unwrap, so the words after them are measured as sent.
         for edge, phases in result["phases"].items():
+            if result["zeroed"][edge]:
+                zeroed += 1
+                continue
             for value in phases:
                 error = abs(angle_error_units(value, true_units, 256))
                 worst = max(worst, error)
@@ -79,14 +80,127 @@ def test_constant_phase_quarter_turn(window):
                     assert error < 5
         # output lands on the nominal points, whatever the model computed
         for edge in range(len(result["sym_out_valid"])):
-            if result["sym_out_valid"][edge]:
-                for symbol in model.unpack_symbols(result["sym_out_data"][edge]):
-                    assert signals.nearest_point_distance(symbol) < 12.0
-    print(f"window {window}: worst estimate error {worst:.2f} LSB of 1024")
+            if not result["sym_out_valid"][edge]:
+                continue
+            if result["zeroed"][edge - (model.LATENCY - 1)]:
+                assert result["sym_out_data"][edge] == 0
+                continue
+            for symbol in model.unpack_symbols(result["sym_out_data"][edge]):
+                assert signals.nearest_point_distance(symbol) < 12.0
+    print(f"window {window}: worst estimate error {worst:.2f} LSB of 1024, {zeroed} words zeroed")
     # the linear reference reads sin(phi) for phi, 4.2 degrees short at 44 degrees
     assert worst < 14
 
 
+MIDDLE_POINTS = [(x, y) for x in (-72, -24, 24, 72) for y in (-72, -24, 24, 72) if abs(x) != abs(y)]
+
+
+def tile_lanes(tile, first=0, last=model.LANES):
+    return {tile * model.LANES + lane for lane in range(first, last)}
+
+
+def held_word(generator, phase, middle=()):
+    """A received word with middle symbols at the given places and an outer lane 4 in every other tile."""
+    points = signals.ideal_points(64, generator)
+    for n in middle:
+        points[n] = generator.choice(MIDDLE_POINTS)
+    for tile in range(model.TILES):
+        if tile * model.LANES + 4 not in middle:
+            points[tile * model.LANES + 4] = (72, 72)
+    return signals.received(points, phase)
+
+
+def run_words(words, window=0, gaps=(), reset_after=None):
+    """Run words after a reset at one window setting, with idle edges or a short reset between them."""
+    lead = 12
+    rst_n = [0, 0] + [1] * (lead - 2)
+    valid = [0] * lead
+    data = [0] * lead
+    edges = []
+    for index, word in enumerate(words):
+        if index in gaps:
+            rst_n.append(1)
+            valid.append(0)
+            data.append(0)
+        if index == reset_after:
+            rst_n[-model.RESET_DELAY] = 0
+            rst_n.append(1)
+            valid.append(0)
+            data.append(0)
+        edges.append(len(valid))
+        rst_n.append(1)
+        valid.append(1)
+        data.append(model.pack_symbols(word))
+    tail = model.LATENCY + 2
+    rst_n += [1] * tail
+    valid += [0] * tail
+    data += [0] * tail
+    count = len(rst_n)
+    cfg_valid = [0] * count
+    cfg_data = [0] * count
+    for edge, value in ((6, 0x8004), (7, window), (8, 0x8005), (9, 1)):
+        cfg_valid[edge] = 1
+        cfg_data[edge] = value
+    result = model.CprModel().run(rst_n, valid, data, cfg_valid, cfg_data, [1] * count)
+    return result, edges
+
+
+def test_held_tile_zeroes_its_word():
+    generator = signals.make_generator(21)
+    words = [held_word(generator, 30, tile_lanes(2) | tile_lanes(3) | tile_lanes(4))]
+    words += [held_word(generator, 30) for _ in range(2)]
+    result, edges = run_words(words, window=3)
+    assert result["marks"][edges[0]] == [False] * 3 + [True] + [False] * 4
+    assert not any(result["marks"][edges[1]])
+    assert [result["zeroed"][edge] for edge in edges] == [True, False, False]
+    output_edge = edges[0] + model.LATENCY - 1
+    assert result["sym_out_valid"][output_edge] == 1 and result["sym_out_data"][output_edge] == 0
+
+
+def test_held_tile_7_zeroes_the_next_word():
+    # tile 7's window reaches two lanes of each neighbor at k = 2
+    generator = signals.make_generator(22)
+    words = [held_word(generator, 24, tile_lanes(6, 6) | tile_lanes(7)), held_word(generator, 24, tile_lanes(0, 0, 2)),
+             held_word(generator, 24)]
+    result, edges = run_words(words, window=1)
+    assert result["marks"][edges[0]] == [False] * 7 + [True]
+    assert not any(result["marks"][edges[1]])
+    assert [result["zeroed"][edge] for edge in edges] == [True, True, False]
+
+
+def test_no_carry_across_a_gap_or_a_reset():
+    generator = signals.make_generator(23)
+    words = [held_word(generator, 30, tile_lanes(6, 6) | tile_lanes(7)), held_word(generator, 30)]
+    result, edges = run_words(words, window=1, gaps=(1,))
+    assert edges[1] == edges[0] + 2
+    assert result["marks"][edges[0]][7]
+    assert [result["zeroed"][edge] for edge in edges] == [True, False]
+
+    # the held word is lost to the reset, and the next one starts afresh
+    result, edges = run_words(words, window=1, reset_after=1)
+    assert edges[1] == edges[0] + 2
+    assert edges[0] not in result["zeroed"]
+    assert result["zeroed"][edges[1]] is False
+
+
+def test_window_0_zeroes_the_next_word_without_need():
+    generator = signals.make_generator(24)
+    words = [held_word(generator, 30, tile_lanes(7)), held_word(generator, 30)]
+    result, edges = run_words(words, window=0)
+    assert result["marks"][edges[0]] == [False] * 7 + [True]
+    assert [result["zeroed"][edge] for edge in edges] == [True, True]
+
+    # tile 0 takes nothing from tile 7 at k = 0, so the second word's estimates are those of a warm start
+    warm = model.Datapath()
+    warm.last_coarse = [round(4 * 30 / 360 * 1024)] * model.TILES
+    config = dict(model.RESET_CONFIG, window=0)
+    for edge, word in enumerate(words):
+        warm.add(edge, word, config)
+    warm.finish(0)
+    _, _, thetas, _ = warm.finish(1)
+    assert thetas == result["estimates"][edges[1]]
+
+
 def test_all_middle_window_keeps_last_coarse():
     config = model.RESET_CONFIG
     datapath = model.Datapath()
