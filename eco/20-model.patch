diff -ruN a/model/receiver.py b/model/receiver.py
--- a/model/receiver.py	2026-12-23 07:31:34.724227930 +0000
+++ b/model/receiver.py	2026-12-23 07:37:02.255515062 +0000
@@ -2,7 +2,9 @@
 
 The composition follows the sequencer at the resolution of decimated samples.
 It assumes ENABLE is set before raw sample 0 arrives, so the front end and the
-search start flushed at raw index 0.
+search start flushed at raw index 0. Given the clk_core cycle in which the
+receive FIFO delivers each raw sample, it also breaks the stream where a
+decimated sample overruns the search.
 """
 
 import importlib
@@ -24,6 +26,11 @@
 # last stored sample, so the store resumes before the next primary symbol
 RELEASE_SPAN = 147
 
+# the receive FIFO delivers a raw sample at most every 4 cycles, and the flush
+# of a search overrun comes 2 cycles after the early sample
+READ_SPACING = 4
+FLUSH_DELAY = 2
+
 REQUIRED = {
     "front_end": ("process",),
     "search": ("run",),
@@ -123,33 +130,106 @@
     return list(range(first, last + 1))
 
 
-def decimate(units, in_phase, quadrature, search_shift):
+def decimate(units, in_phase, quadrature, search_shift, start_index=0):
     samples = [(int(value_i), int(value_q)) for value_i, value_q in zip(in_phase, quadrature)]
-    outputs = units["front_end"].process(samples, 0, search_shift)
+    outputs = units["front_end"].process(samples, start_index, search_shift)
     keys = ("index", "i", "q", "search_i", "search_q")
     return [dict(zip(keys, output)) for output in outputs]
 
 
+def search_runs(units, in_phase, quadrature, arrivals, bin_lanes, threshold, search_shift):
+    """Decimated samples and search events of each run from one flush to the next.
+
+    Without arrivals the stream is one run. With them, a search overrun ends a
+    run, and the next starts with the first raw sample that the receive FIFO
+    delivers after the flush, because a sample in the cycle of the flush is lost.
+    """
+    latency = units["front_end"].LATENCY
+    runs = []
+    start = 0
+    while start < len(in_phase):
+        decimated = decimate(units, in_phase[start:], quadrature[start:], search_shift, start)
+        events = []
+        for sample in decimated:
+            event = ("sample", sample["search_i"], sample["search_q"], sample["index"], threshold)
+            if arrivals is not None:
+                event += (arrivals[8 * sample["index"] + 7] + latency,)
+            events.append(event)
+        observed = units["search"].run(events, bin_lanes)
+        overrun = next((event[1] for event in observed if event[0] == "overrun"), None)
+        if overrun is not None:
+            decimated = [sample for sample in decimated if sample["index"] <= overrun]
+        runs.append({"start": start, "decimated": decimated, "observed": observed, "overrun": overrun})
+        if overrun is None:
+            break
+        flush_cycle = arrivals[8 * overrun + 7] + latency + FLUSH_DELAY
+        start = next((raw for raw in range(8 * overrun + 8, len(in_phase)) if arrivals[raw] > flush_cycle),
+                     len(in_phase))
+        runs[-1]["restart"] = start
+    return runs
+
+
 def expected_results(in_phase, quadrature, window_period=WINDOW_PERIOD, bin_lanes=BIN_LANES,
                      threshold=THRESHOLD, search_shift=SEARCH_SHIFT):
     """Results of one run in order, each with its two beats and decoded fields."""
+    return stream_outcome(in_phase, quadrature, None, window_period, bin_lanes, threshold, search_shift)["results"]
+
+
+def stream_outcome(in_phase, quadrature, arrivals=None, window_period=WINDOW_PERIOD, bin_lanes=BIN_LANES,
+                   threshold=THRESHOLD, search_shift=SEARCH_SHIFT):
+    """Results, aborted subframes and search overruns of a raw sample stream.
+
+    arrivals gives the clk_core cycle in which each raw sample leaves the
+    receive FIFO. Without it the samples are taken to come at the specified
+    rate, which never overruns the search. Each overrun is listed with the
+    decimated index of the early sample and the raw index on which the front
+    end restarts.
+    """
     units = load_units()
-    decimated = decimate(units, in_phase, quadrature, search_shift)
     raw_count = len(in_phase)
-
-    samples = {sample["index"]: (sample["i"], sample["q"]) for sample in decimated}
-    events = [("sample", sample["search_i"], sample["search_q"], sample["index"], threshold) for sample in decimated]
-    confirmations = [event[1:] for event in units["search"].run(events, bin_lanes) if event[0] == "confirm"]
+    if arrivals is not None:
+        if len(arrivals) != raw_count:
+            raise ValueError("one arrival cycle is needed for each raw sample")
+        if any(later - earlier < READ_SPACING for earlier, later in zip(arrivals, arrivals[1:])):
+            raise ValueError(f"the receive FIFO delivers raw samples at least {READ_SPACING} cycles apart")
+
+    samples = {}
+    events = []
+    for run in search_runs(units, in_phase, quadrature, arrivals, bin_lanes, threshold, search_shift):
+        samples.update((sample["index"], (sample["i"], sample["q"])) for sample in run["decimated"])
+        run_start = run["decimated"][0]["index"] if run["decimated"] else None
+        events += [event + (run_start,) for event in run["observed"] if event[0] == "confirm"]
+        if run["overrun"] is not None:
+            events.append(("overrun", run["overrun"], run["restart"]))
 
     # a later confirmation is dropped while a subframe is processed, and after
     # its result only a window period of 1 ms keeps the search open
     accepted = []
     active = None
-    for index, root, lane, confirm_index, _ in confirmations:
+    resume = None
+    aborted = 0
+    overruns = []
+    for event in events:
+        index = event[1]
         if active is not None and index > active["freeze_last"] + RESULT_SPAN:
             if window_period > 1:
                 break
             active = None
+
+        # an overrun by the last sample of a subframe aborts it too, because the
+        # store registers that sample at the end of the cycle of the overrun
+        if event[0] == "overrun":
+            if active is not None and index > active["freeze_last"] and window_period > 1:
+                raise AmbiguousCase(f"an overrun at decimated index {index} may come before or after the search closes")
+            overruns.append(event[1:])
+            if active is not None and index <= active["freeze_last"]:
+                accepted.remove(active)
+                aborted += 1
+                active = None
+                resume = None
+            continue
+
+        _, index, root, lane, confirm_index, _, run_start = event
         if active is not None:
             if index > active["freeze_last"] and window_period == 1:
                 raise AmbiguousCase(f"confirmation at decimated index {index} may come before or after the last result")
@@ -158,14 +238,14 @@
         freeze_last = confirm_index + LAST_SAMPLE_OFFSET
         if 8 * freeze_last + 7 >= raw_count:
             raise AmbiguousCase("a confirmed subframe ends after the last sample of the file")
-        if accepted:
-            previous = accepted[-1]["freeze_last"]
-            starts = release_points(previous + 1, previous + RELEASE_SPAN)
+        if resume is not None:
+            starts = sorted({max(start, run_start) for start in release_points(resume + 1, resume + RELEASE_SPAN)})
         else:
-            starts = [decimated[0]["index"]]
+            starts = [run_start]
         confirmation = {"root": root, "lane": lane, "index": confirm_index}
         active = {"confirmation": confirmation, "freeze_last": freeze_last, "starts": starts}
         accepted.append(active)
+        resume = freeze_last
 
     results = []
     for subframe in accepted:
@@ -193,4 +273,4 @@
             reopen = 8 * result["subframe_start"] + (window_period - 1) * RAW_PER_MS
             if reopen < raw_count:
                 raise AmbiguousCase("the next sync window opens inside the file")
-    return results
+    return {"results": results, "aborted": aborted, "overruns": overruns}
diff -ruN a/model/search.py b/model/search.py
--- a/model/search.py	2026-12-23 07:31:34.724256975 +0000
+++ b/model/search.py	2026-12-23 07:31:58.845853167 +0000
@@ -31,6 +31,9 @@
 BLOCKER_DEPTH = 8
 PENDING_DEPTH = 2
 
+# the pulses of an evaluation come 36 + (BIN_LANES + 1) / 2 cycles after its sample
+PULSE_BASE = 36
+
 
 def reference_waveform(root):
     """Useful part of the PSSS symbol at 1.92 Msps, half-subcarrier shift included."""
@@ -63,6 +66,27 @@
     return np.arange(-half, half + 1, dtype=np.int64)
 
 
+def minimum_spacing(bin_lanes):
+    """Cycles from a sample that starts an evaluation to the first sample that does not overrun it."""
+    lane_offsets(bin_lanes)
+    return PULSE_BASE + (bin_lanes + 1) // 2
+
+
+def first_overrun(samples, bin_lanes):
+    """Position in a run of the first sample that comes while the one before is still evaluated.
+
+    Only samples from the 128th after a flush start an evaluation, so the first
+    position that can overrun is 128. Samples without a cycle never overrun.
+    """
+    spacing = minimum_spacing(bin_lanes)
+    for position in range(WINDOW, len(samples)):
+        previous = samples[position - 1]
+        sample = samples[position]
+        if len(previous) > 4 and len(sample) > 4 and sample[4] - previous[4] < spacing:
+            return position
+    return None
+
+
 def rotation_tables(bin_lanes):
     """COSINE and SINE entries of each lane (rows) for each segment (columns)."""
     k = np.outer(lane_offsets(bin_lanes), np.arange(SEGMENTS)) % 16
@@ -194,15 +218,58 @@
         return candidate
 
 
+def evaluate_run(samples, bin_lanes):
+    """Pulses of the evaluated windows of one run, in the order of run()."""
+    observed = []
+    if len(samples) < WINDOW:
+        return observed
+    values = np.array([sample[:2] for sample in samples], dtype=np.int64)
+    if values.min() < -8 or values.max() > 7:
+        raise ValueError("search samples are 4-bit signed")
+    windows = np.lib.stride_tricks.sliding_window_view(values, WINDOW, axis=0)
+    window_i = np.ascontiguousarray(windows[:, 0, :])
+    window_q = np.ascontiguousarray(windows[:, 1, :])
+    power = powers(window_i, window_q, bin_lanes)
+    energy = energies(window_i, window_q)
+
+    selection = Selection(bin_lanes)
+    for offset in range(len(windows)):
+        index, threshold = samples[offset + WINDOW - 1][2:4]
+        start = (index - (WINDOW - 1)) & INDEX_MASK
+        evaluation = Evaluation(power[offset], energy[offset], start)
+        candidate, confirmation = selection.step(evaluation, threshold)
+        if confirmation is not None:
+            observed.append(
+                (
+                    "confirm",
+                    index,
+                    confirmation["root"],
+                    confirmation["lane"],
+                    confirmation["index"],
+                    confirmation["metric"],
+                )
+            )
+        if candidate is not None:
+            observed.append(("candidate", index))
+    return observed
+
+
 def run(events, bin_lanes):
     """What the ports show for a list of events.
 
-    An event is ("flush",) or ("sample", i, q, index, threshold). The result
-    lists ("candidate", index) for each candidate_valid pulse and ("confirm",
-    index, root, lane, confirm_index, metric) for each confirm_valid pulse, in
-    the order of the samples whose evaluation gave them, with index the
-    dec_index of that sample. A confirmation is listed before a candidate of
-    the same sample.
+    An event is ("flush",) or ("sample", i, q, index, threshold), to which a
+    sample can add the clk_core cycle in which it reaches the search. The
+    result lists ("candidate", index) for each candidate_valid pulse and
+    ("confirm", index, root, lane, confirm_index, metric) for each
+    confirm_valid pulse, in the order of the samples whose evaluation gave
+    them, with index the dec_index of that sample. A confirmation is listed
+    before a candidate of the same sample.
+
+    A sample that comes less than minimum_spacing() cycles after one that
+    started an evaluation is an overrun, listed as ("overrun", index) after
+    the pulses of the samples before the one that it overran. The pulses of
+    that evaluation and of every later sample up to the next flush are
+    undefined and are not listed.
     """
     lane_offsets(bin_lanes)
     runs = [[]]
@@ -214,34 +281,10 @@
 
     observed = []
     for samples in runs:
-        if len(samples) < WINDOW:
-            continue
-        values = np.array([sample[:2] for sample in samples], dtype=np.int64)
-        if values.min() < -8 or values.max() > 7:
-            raise ValueError("search samples are 4-bit signed")
-        windows = np.lib.stride_tricks.sliding_window_view(values, WINDOW, axis=0)
-        window_i = np.ascontiguousarray(windows[:, 0, :])
-        window_q = np.ascontiguousarray(windows[:, 1, :])
-        power = powers(window_i, window_q, bin_lanes)
-        energy = energies(window_i, window_q)
-
-        selection = Selection(bin_lanes)
-        for offset in range(len(windows)):
-            _, _, index, threshold = samples[offset + WINDOW - 1]
-            start = (index - (WINDOW - 1)) & INDEX_MASK
-            evaluation = Evaluation(power[offset], energy[offset], start)
-            candidate, confirmation = selection.step(evaluation, threshold)
-            if confirmation is not None:
-                observed.append(
-                    (
-                        "confirm",
-                        index,
-                        confirmation["root"],
-                        confirmation["lane"],
-                        confirmation["index"],
-                        confirmation["metric"],
-                    )
-                )
-            if candidate is not None:
-                observed.append(("candidate", index))
+        overrun = first_overrun(samples, bin_lanes)
+        if overrun is None:
+            observed.extend(evaluate_run(samples, bin_lanes))
+        else:
+            observed.extend(evaluate_run(samples[:overrun - 1], bin_lanes))
+            observed.append(("overrun", samples[overrun][2]))
     return observed
diff -ruN a/model/test_sidelink.py b/model/test_sidelink.py
--- a/model/test_sidelink.py	2026-12-23 07:31:34.724313230 +0000
+++ b/model/test_sidelink.py	2026-12-23 07:36:56.226268016 +0000
@@ -7,11 +7,16 @@
 
 sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
 
-from model import sidelink  # noqa: E402
+from model import receiver, search, sidelink  # noqa: E402
 
 # tap delays of G0 = 133, G1 = 171, G2 = 165 (octal), read off the encoder figure
 GENERATOR_DELAYS = ((0, 2, 3, 5, 6), (0, 1, 2, 3, 6), (0, 1, 2, 4, 6))
 
+CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"
+
+# last decimated sample of the stream_break subframe, which is confirmed at 1179
+LAST_SAMPLE = 2688
+
 
 def test_crc_known_vector():
     message = sidelink.to_bits(int.from_bytes(b"123456789", "big"), 72)
@@ -111,6 +116,196 @@
             assert np.isclose(bins[(k - 36) % 128], grid[symbol, k] * 128 / np.sqrt(72))
 
 
+def random_events(count, spacings, seed=3, threshold=0x1000):
+    """Search events of random 4-bit samples, each spacings[n] cycles after the one before."""
+    rng = np.random.default_rng(seed)
+    values = rng.integers(-8, 8, (count, 2))
+    cycle = 0
+    events = []
+    for index in range(count):
+        cycle += spacings[index]
+        events.append(("sample", int(values[index, 0]), int(values[index, 1]), index, threshold, cycle))
+    return events
+
+
+def untimed(events):
+    return [event[:5] for event in events]
+
+
+def test_search_minimum_spacing():
+    assert [search.minimum_spacing(lanes) for lanes in (5, 9, 13)] == [39, 41, 43]
+
+
+def test_search_spacing_at_minimum():
+    events = random_events(700, [39] * 700)
+    observed = search.run(events, 5)
+    assert observed == search.run(untimed(events), 5)
+    assert any(event[0] == "candidate" for event in observed)
+
+
+def test_search_overrun_needs_an_evaluation():
+    # the 128th sample after a flush starts the first evaluation, so an early
+    # 128th sample overruns nothing and an early 129th does
+    for position in (127, 128):
+        spacings = [60] * 700
+        spacings[position] = 38
+        events = random_events(700, spacings)
+        observed = search.run(events, 5)
+        if position == 127:
+            assert observed == search.run(untimed(events), 5)
+        else:
+            assert observed[-1] == ("overrun", 128)
+
+
+def test_search_overrun_drops_the_overrun_evaluation():
+    # the early sample follows one that gives a candidate, which is then not listed
+    reference = search.run(untimed(random_events(700, [60] * 700)), 5)
+    candidate = next(event[1] for event in reference if event[0] == "candidate" and event[1] > 200)
+    spacings = [60] * 700
+    spacings[candidate + 1] = 38
+    observed = search.run(random_events(700, spacings), 5)
+    assert observed[-1] == ("overrun", candidate + 1)
+    assert observed[:-1] == [event for event in reference if event[1] < candidate]
+
+
+def test_search_flush_ends_overrun():
+    spacings = [60] * 300
+    spacings[200] = 38
+    broken = random_events(300, spacings)
+    fresh = [event[:3] + (event[3] + 300,) + event[4:] for event in random_events(400, [60] * 400, seed=4)]
+    observed = search.run(broken + [("flush",)] + fresh, 5)
+    overrun = observed.index(("overrun", 200))
+    assert observed[overrun + 1:] == search.run(untimed(fresh), 5)
+
+
+def read_hex(path):
+    return [int(line, 16) for line in path.read_text().splitlines() if line and not line.startswith("//")]
+
+
+def read_case(name):
+    words = read_hex(CASES_DIR / name / "rx.hex")
+    in_phase = [(word >> 12) - 4096 if word >> 23 else word >> 12 for word in words]
+    quadrature = [(word & 0xFFF) - 4096 if word & 0x800 else word & 0xFFF for word in words]
+    return in_phase, quadrature, read_hex(CASES_DIR / name / "expected.hex")
+
+
+def arrivals(count, first, last, pattern):
+    """Delivery cycles at 7.5 cycles a raw sample, with pattern repeated from raw sample first to last."""
+    cycles = [0]
+    for raw in range(1, count):
+        if first <= raw <= last:
+            spacing = pattern[(raw - first) % len(pattern)]
+        else:
+            spacing = 8 if raw % 2 else 7
+        cycles.append(cycles[-1] + spacing)
+    return cycles
+
+
+# raw spacings of 38 and 39 cycles a decimated sample
+EARLY = (5, 5, 5, 4, 5, 5, 5, 4)
+MINIMUM = (5, 5, 5, 5, 5, 5, 5, 4)
+
+
+def beats(outcome):
+    return [beat for result in outcome["results"] for beat in result["beats"]]
+
+
+def test_receiver_nominal_rate():
+    in_phase, quadrature, expected = read_case("stream_break")
+    outcome = receiver.stream_outcome(in_phase, quadrature, arrivals(len(in_phase), 0, -1, ()))
+    assert beats(outcome) == expected and outcome["aborted"] == 0 and outcome["overruns"] == []
+    assert outcome["results"][0]["freeze_last"] == LAST_SAMPLE
+
+
+def test_receiver_spacing_at_minimum():
+    in_phase, quadrature, expected = read_case("stream_break")
+    timing = arrivals(len(in_phase), 8 * 1000, 8 * 2700, MINIMUM)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
+    assert beats(outcome) == expected and outcome["aborted"] == 0 and outcome["overruns"] == []
+
+
+def test_receiver_overrun_aborts():
+    # the first early sample is decimated sample 2000, whose flush comes 12 cycles
+    # after raw sample 16007, so the front end restarts on raw sample 16010 (15
+    # cycles after it) and the next overrun waits for 128 samples of the new run
+    in_phase, quadrature, _ = read_case("stream_break")
+    timing = arrivals(len(in_phase), 8 * 2000, 8 * 2200, EARLY)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
+    assert outcome["results"] == [] and outcome["aborted"] == 1
+    assert outcome["overruns"] == [(2000, 16010), (2133, 8 * 2133 + 10)]
+
+
+def test_receiver_restart_after_flush():
+    # a raw sample delivered in the cycle of the flush, 12 cycles after the early
+    # sample, is lost, and one a cycle later starts the front end's new run
+    in_phase, quadrature, _ = read_case("stream_break")
+    for pattern, restart in (((4, 4, 4, 5, 5, 5, 5, 6), 16011), ((4, 4, 5, 5, 5, 5, 5, 5), 16010)):
+        timing = arrivals(len(in_phase), 8 * 2000, 8 * 2050, pattern)
+        outcome = receiver.stream_outcome(in_phase, quadrature, timing)
+        assert outcome["overruns"] == [(2000, restart)], pattern
+
+    # the front end needs 32 samples of the new run, so decimated samples 2001 to 2004 never come
+    units = receiver.load_units()
+    runs = receiver.search_runs(units, in_phase, quadrature, timing, 5, receiver.THRESHOLD, 0)
+    assert runs[0]["decimated"][-1]["index"] == 2000 and runs[1]["decimated"][0]["index"] == 2005
+
+
+def test_receiver_overrun_before_subframe():
+    in_phase, quadrature, expected = read_case("stream_break")
+    timing = arrivals(len(in_phase), 8 * 300, 8 * 420, EARLY)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
+    assert beats(outcome) == expected and outcome["aborted"] == 0
+    assert [index for index, _ in outcome["overruns"]] == [300]
+
+    # an overrun in the subframe's first symbol, before the confirmation: the
+    # store resumes after the symbol started, so it has zero soft bits
+    unbroken = receiver.stream_outcome(in_phase, quadrature)["results"][0]
+    timing = arrivals(len(in_phase), 8 * 790, 8 * 830, EARLY)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
+    assert beats(outcome) == expected and outcome["aborted"] == 0
+    assert outcome["results"][0]["soft"] != unbroken["soft"]
+
+
+def test_receiver_result_after_abort():
+    # adjacent: the first subframe is confirmed at decimated sample 604 and ends
+    # at 2112, and the second is found again after the overrun aborted the first
+    in_phase, quadrature, expected = read_case("adjacent")
+    timing = arrivals(len(in_phase), 8 * 1000, 8 * 1040, EARLY)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing, window_period=1)
+    assert outcome["aborted"] == 1 and [index for index, _ in outcome["overruns"]] == [1000]
+    assert beats(outcome) == expected[2:]
+
+
+def test_receiver_early_last_sample():
+    in_phase, quadrature, expected = read_case("stream_break")
+    timing = arrivals(len(in_phase), 8 * LAST_SAMPLE, 8 * LAST_SAMPLE + 40, EARLY)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing)
+    assert outcome["results"] == [] and outcome["aborted"] == 1
+
+    # one sample later the subframe is stored and kept, and the search stays open
+    # only with a window period of 1 ms
+    timing = arrivals(len(in_phase), 8 * LAST_SAMPLE + 8, 8 * LAST_SAMPLE + 48, EARLY)
+    outcome = receiver.stream_outcome(in_phase, quadrature, timing, window_period=1)
+    assert beats(outcome) == expected and outcome["aborted"] == 0
+    assert [index for index, _ in outcome["overruns"]] == [LAST_SAMPLE + 1]
+    try:
+        receiver.stream_outcome(in_phase, quadrature, timing)
+    except receiver.AmbiguousCase:
+        pass
+    else:
+        raise AssertionError("an overrun while the result forms decides SEARCH_OVERRUN")
+
+
+def test_receiver_fifo_spacing():
+    in_phase, quadrature, _ = read_case("stream_break")
+    timing = arrivals(len(in_phase), 8 * 300, 8 * 310, (4, 3))
+    try:
+        receiver.stream_outcome(in_phase, quadrature, timing)
+    except ValueError:
+        return
+    raise AssertionError("raw samples 3 cycles apart were taken")
+
+
 def main():
     tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
     failed = 0
@@ -121,7 +316,7 @@
             failed += 1
             print(f"FAIL {name}")
             traceback.print_exc()
-    print(f"sidelink: {len(tests) - failed} passed, {failed} failed")
+    print(f"model: {len(tests) - failed} passed, {failed} failed")
     return 1 if failed else 0
 
 
