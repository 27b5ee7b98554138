--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -322,28 +322,73 @@
             (-MARGIN - py, WINDOW - h - 2 * MARGIN - MARGIN - py))
 
 
+# REASON CODES
+# An error word carries its job's code in bits 35:32 from release 1.1 on.
+
+CODE_RESERVED = 1
+CODE_NOT_INTEGER = 2
+CODE_OUTSIDE = 3
+CODE_MVD = 4
+CODE_BAD_WINDOW = 5
+CODE_WINDOW_LOST = 6
+
+REASON_TEXT = {
+    CODE_RESERVED: "reserved mode",
+    CODE_NOT_INTEGER: "vector not integer",
+    CODE_OUTSIDE: "footprint outside the window",
+    CODE_MVD: "integer MVD out of range",
+    CODE_BAD_WINDOW: "window not 400 beats ending in tlast",
+    CODE_WINDOW_LOST: "window lost to a fabric reset",
+}
+
+
+def pu_causes(job, index):
+    pu = job.pus[index]
+    causes = []
+    if pu.vector[0] & 3 or pu.vector[1] & 3:
+        causes.append(CODE_NOT_INTEGER)
+    (xmin, xmax), (ymin, ymax) = displacement_range(job.mode, index)
+    d = displacement(job, pu)
+    if not (xmin <= d[0] <= xmax and ymin <= d[1] <= ymax):
+        causes.append(CODE_OUTSIDE)
+    if not is_legal(pu.vector, pu.predictor):
+        causes.append(CODE_MVD)
+    return causes
+
+
 def reject_reasons(job):
     if job.mode == RESERVED:
-        return ["reserved mode"]
-    reasons = []
-    for index, pu in enumerate(job.pus):
-        if pu.vector[0] & 3 or pu.vector[1] & 3:
-            reasons.append(f"PU {index} vector not integer")
-            continue
-        (xmin, xmax), (ymin, ymax) = displacement_range(job.mode, index)
-        d = displacement(job, pu)
-        if not (xmin <= d[0] <= xmax and ymin <= d[1] <= ymax):
-            reasons.append(f"PU {index} footprint outside the window")
-        if not is_legal(pu.vector, pu.predictor):
-            reasons.append(f"PU {index} integer MVD out of range")
-    return reasons
+        return [REASON_TEXT[CODE_RESERVED]]
+    return [f"PU {index} {REASON_TEXT[code]}" for index in range(len(job.pus)) for code in pu_causes(job, index)]
+
+
+def decoder_code(job):
+    # 0 when the decoder finds no cause
+    if job.mode == RESERVED:
+        return CODE_RESERVED
+    for index in range(len(job.pus)):
+        causes = pu_causes(job, index)
+        if causes:
+            return min(causes)
+    return 0
+
+
+def job_code(job, window_good=True, window_lost=False):
+    if window_lost:
+        return CODE_WINDOW_LOST
+    code = decoder_code(job)
+    if code == 0 and not window_good:
+        return CODE_BAD_WINDOW
+    return code
 
 
 # RESULT WORDS
 
-def result_word(vector, cost_value, pu_index, tag, error):
+def result_word(vector, cost_value, pu_index, tag, error, code=0):
     if error:
-        return (pu_index & 3) << 56 | (tag & 0xF) << 58 | 1 << 63
+        if not CODE_RESERVED <= code <= CODE_WINDOW_LOST:
+            raise ValueError(f"error word with reason code {code}")
+        return (code & 0xF) << 32 | (pu_index & 3) << 56 | (tag & 0xF) << 58 | 1 << 63
     return ((vector[0] & 0xFFFF)
             | (vector[1] & 0xFFFF) << 16
             | (cost_value & 0xFFFFFF) << 32
@@ -355,9 +400,9 @@
     return (vector[0] & 0xFFFF) | (vector[1] & 0xFFFF) << 16 | (cost_value & 0xFFFFFF) << 32
 
 
-def error_results(job):
+def error_results(job, code):
     count = 1 if job.mode == RESERVED else len(PU_LAYOUTS[job.mode])
-    return [result_word((0, 0), 0, index, job.tag, True) for index in range(count)]
+    return [result_word((0, 0), 0, index, job.tag, True, code) for index in range(count)]
 
 
 # LANE VIEW
@@ -416,15 +461,20 @@
     results: list
     lanes: list
     searches: list
+    code: int = 0
 
 
-def run_job(job, window, ctu, window_good=True, filler=None):
-    # A rejected job, or one with a bad window, gives error words and no lane views.
+def run_job(job, window, ctu, window_good=True, filler=None, window_lost=False):
+    # A rejected job, one with a bad window or one that lost its window gives error words
+    # and no lane views.
     reasons = reject_reasons(job)
     if not window_good:
-        reasons.append("window not 400 beats ending in tlast")
+        reasons.append(REASON_TEXT[CODE_BAD_WINDOW])
+    if window_lost:
+        reasons.insert(0, REASON_TEXT[CODE_WINDOW_LOST])
     if reasons:
-        return JobOutcome(job, reasons, error_results(job), [], [])
+        code = job_code(job, window_good, window_lost)
+        return JobOutcome(job, reasons, error_results(job, code), [], [], code)
 
     if filler is None:
         filler = iter(lambda: 0, None)
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -685,6 +685,85 @@
     return case
 
 
+def with_causes(rng, mode, tag, causes):
+    """A job at random legal displacements whose PUs then take the causes listed for them.
+
+    A footprint moved 48 samples to the right leaves every range, and a predictor 32,768 or
+    32,769 quarter samples away gives an MVD just outside its range.
+    """
+    job = random_job(rng, mode, tag)
+    for index, names in causes.items():
+        pu = job.pus[index]
+        vector = list(pu.vector)
+        predictor = list(pu.predictor)
+        for name in names:
+            if name == "bit0":
+                vector[0] += 1
+            elif name == "bit1":
+                vector[1] += 2
+            elif name == "outside":
+                vector[0] += 4 * 48
+            elif name == "mvd":
+                predictor[0] = vector[0] - 32768 if vector[0] >= 0 else vector[0] + 32769
+        pu.vector = tuple(vector)
+        pu.predictor = tuple(predictor)
+    return job
+
+
+def short_window(beats):
+    beats = beats[:fm.WINDOW_BEATS - 1]
+    return [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]
+
+
+def long_window(rng, beats):
+    beats = beats + [int(rng.integers(0, 1 << 63)) << 64 | int(rng.integers(0, 1 << 63)) for _ in range(5)]
+    return [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]
+
+
+def top_reasons():
+    case = TopCase("reasons", "Each cause of an error word alone (codes 1 to 5) and several causes in one job, between good jobs of every mode: "
+                   "two PUs with different causes where the first has the higher code, one PU with each pair of causes, "
+                   "a decoder cause with a bad window, and a reserved mode with a cause in its PU word and a bad window.", 208)
+    rng = case.rng
+    # Per job: the mode and the causes of each PU
+    rejected = {
+        3: (fm.QUAD, {2: ("bit0",)}),
+        4: (fm.HALVES, {0: ("outside",)}),
+        6: (fm.WHOLE, {0: ("mvd",)}),
+        8: (fm.QUAD, {1: ("mvd",), 3: ("bit1",)}),
+        10: (fm.HALVES, {1: ("outside", "mvd")}),
+        14: (fm.WHOLE, {0: ("bit1", "mvd")}),
+        16: (fm.QUAD, {0: ("bit0", "outside")}),
+    }
+    good = {0: fm.QUAD, 2: fm.HALVES, 5: fm.WHOLE, 9: fm.HALVES, 12: fm.WHOLE, 15: fm.QUAD, 17: fm.HALVES}
+    for number in range(18):
+        tag = number & 15
+        if number == 1:
+            job = fm.Job(window_vector=(0, 0), lam=100, tag=tag, mode=fm.RESERVED,
+                         pus=[fm.PuCommand(vector=(0, 0), predictor=(0, 0))])
+            case.add(job, None, None)
+        elif number in rejected:
+            mode, causes = rejected[number]
+            case.add(with_causes(rng, mode, tag, causes), None, None)
+        elif number == 7:
+            job, window, ctu = scene_job(rng, fm.QUAD, tag)
+            case.add(job, window, ctu, short_window(fm.window_to_beats(window)))
+        elif number == 11:
+            job = with_causes(rng, fm.QUAD, tag, {0: ("outside",)})
+            window = texture(rng, fm.WINDOW, fm.WINDOW)
+            case.add(job, window, None, long_window(rng, fm.window_to_beats(window)))
+        elif number == 13:
+            job = fm.Job(window_vector=(-5, 7), lam=4095, tag=tag, mode=fm.RESERVED,
+                         pus=[fm.PuCommand(vector=(1, 0), predictor=(-32768, 0))])
+            window = texture(rng, fm.WINDOW, fm.WINDOW)
+            case.add(job, window, None, short_window(fm.window_to_beats(window)))
+        else:
+            case.add(*scene_job(rng, good[number], tag))
+    codes = [outcome.code for outcome in case.expected()[3]]
+    assert codes == [0, 1, 0, 2, 3, 0, 4, 5, 4, 0, 3, 3, 0, 1, 2, 0, 2, 0], codes
+    return case
+
+
 # OUTPUT
 
 def write_lines(path, lines):
@@ -696,7 +775,7 @@
 
 
 LANE_CASES = (lane_workload, lane_align, lane_winners, lane_merged, lane_extremes, lane_bursty, lane_random)
-TOP_CASES = (top_workload, top_range, top_reject, top_window_errors, top_mv_limits, top_resets, top_random)
+TOP_CASES = (top_workload, top_range, top_reject, top_window_errors, top_mv_limits, top_resets, top_random, top_reasons)
 
 README_HEAD = """\
 Test cases
@@ -745,6 +824,8 @@
 
 The single ``tlast`` beat that the host sends after every reset is not in ``ref.hex``, and the bench sends it.
 A rejected job still has its window and source in the streams.
+Every error word in ``res.hex`` carries its job's reason code in bits 35:32 (release 1.1), as the specification's Window and range rules give it.
+Code 6, a window lost to a fabric reset, depends on when the reset falls, so no case holds it and the bench forms it.
 
 Cases
 -----
@@ -812,7 +893,8 @@
     for case in top_cases:
         outcomes = case.write(root / "top" / case.name)
         errors = sum(bool(o.reasons) for o in outcomes)
-        print(f"top/{case.name}: {len(case.jobs)} jobs, {errors} with error results")
+        codes = sorted({o.code for o in outcomes if o.reasons})
+        print(f"top/{case.name}: {len(case.jobs)} jobs, {errors} with error results (codes {codes})")
 
     remove_stale(root / "lane", {case.name for case in lane_cases})
     remove_stale(root / "top", {case.name for case in top_cases})
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -237,6 +237,81 @@
     check(not fm.is_legal((-32770, 0), (0, 0)), "vector below the range taken as legal")
 
 
+# REASON CODES
+
+def reason_job(mode, causes, tag):
+    """A job with every PU at displacement (0, 0) and its own predictor, with the listed causes per PU."""
+    window_vector = (100, -50)
+    count = 1 if mode == fm.RESERVED else len(fm.PU_LAYOUTS[mode])
+    pus = []
+    for index in range(count):
+        vector = [4 * window_vector[0], 4 * window_vector[1]]
+        predictor = tuple(vector)
+        for cause in causes.get(index, ()):
+            if cause == "bit0":
+                vector[0] += 1
+            elif cause == "bit1":
+                vector[1] += 2
+            elif cause == "outside":
+                vector[0] += 4 * 40
+            elif cause == "mvd":
+                predictor = (predictor[0] - 32768, predictor[1])
+        pus.append(fm.PuCommand(vector=tuple(vector), predictor=predictor))
+    return fm.Job(window_vector=window_vector, lam=9, tag=tag, mode=mode, pus=pus)
+
+
+# Mode, causes per PU, window good, window lost, expected code
+REASON_JOBS = (
+    (fm.QUAD, {}, True, False, 0),
+    (fm.RESERVED, {}, True, False, 1),
+    (fm.QUAD, {2: ("bit0",)}, True, False, 2),
+    (fm.HALVES, {1: ("bit1",)}, True, False, 2),
+    (fm.QUAD, {0: ("outside",)}, True, False, 3),
+    (fm.WHOLE, {0: ("mvd",)}, True, False, 4),
+    (fm.HALVES, {}, False, False, 5),
+    (fm.WHOLE, {}, True, True, 6),
+    (fm.QUAD, {1: ("mvd",), 3: ("bit0",)}, True, False, 4),
+    (fm.QUAD, {1: ("outside",), 2: ("bit1",), 3: ("mvd",)}, True, False, 3),
+    (fm.HALVES, {0: ("bit0",), 1: ("outside",)}, True, False, 2),
+    (fm.HALVES, {1: ("outside", "mvd")}, True, False, 3),
+    (fm.WHOLE, {0: ("bit1", "mvd")}, True, False, 2),
+    (fm.QUAD, {3: ("bit0", "outside", "mvd")}, True, False, 2),
+    (fm.QUAD, {2: ("mvd",)}, False, False, 4),
+    (fm.RESERVED, {0: ("bit0",)}, False, False, 1),
+    (fm.HALVES, {0: ("outside",)}, False, True, 6),
+    (fm.RESERVED, {}, True, True, 6),
+    (fm.QUAD, {}, False, True, 6),
+)
+
+
+def test_reason_codes(rng):
+    window = rng.integers(0, 256, size=(fm.WINDOW, fm.WINDOW))
+    ctu = rng.integers(0, 256, size=(fm.CTU, fm.CTU))
+    for number, (mode, causes, window_good, window_lost, code) in enumerate(REASON_JOBS):
+        job = reason_job(mode, causes, number & 15)
+        outcome = fm.run_job(job, window, ctu, window_good=window_good, window_lost=window_lost)
+        name = f"reason job {number} ({fm.MODE_NAMES[mode]}, {causes})"
+        count = 1 if mode == fm.RESERVED else len(fm.PU_LAYOUTS[mode])
+        check(len(outcome.results) == count, f"{name}: {len(outcome.results)} result words")
+        check(outcome.code == code, f"{name}: code {outcome.code}, not {code}")
+        for index, word in enumerate(outcome.results):
+            check(word >> 63 == (1 if code else 0), f"{name}: word {index} error flag")
+            check((word >> 56) & 3 == index and (word >> 58) & 15 == job.tag, f"{name}: word {index} PU index or tag")
+            if code:
+                check((word >> 32) & 15 == code, f"{name}: word {index} carries code {(word >> 32) & 15}")
+                check(word & ~(15 << 32 | 0xFF << 56) == 0, f"{name}: word {index} has bits beside the code, PU index and tag")
+
+    # Good words keep the release 1.0 layout, and no error word goes out without a code.
+    word = fm.result_word((-3, 5), 0x123456, 2, 9, False)
+    check(word == 0xFFFD | 5 << 16 | 0x123456 << 32 | 2 << 56 | 9 << 58, "good word layout")
+    for code in (0, 7):
+        try:
+            fm.result_word((0, 0), 0, 0, 0, True, code)
+            check(False, f"an error word took code {code}")
+        except ValueError:
+            pass
+
+
 def main():
     rng = np.random.default_rng(20261223)
     test_filters(rng)
@@ -246,6 +321,7 @@
     test_still_block(rng)
     test_lane_view(rng)
     test_ranges()
+    test_reason_codes(rng)
     for message in failures:
         print("FAIL", message)
     print("model self-test:", "FAIL" if failures else "PASS")
