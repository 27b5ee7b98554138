--- a/model/fme_model.py
+++ b/model/fme_model.py
@@ -383,17 +383,20 @@
 
 
 # RESULT WORDS
+# Bit 62 marks the last word of a job from release 1.3 on.
 
-def result_word(vector, cost_value, pu_index, tag, error, code=0):
+def result_word(vector, cost_value, pu_index, tag, error, code=0, last=False):
+    final = int(last) << 62
     if error:
         if not CODE_RESERVED <= code <= CODE_WINDOW_LOST:
             raise ValueError(f"error word with reason code {code}")
-        return (code & 0xF) << 32 | (pu_index & 3) << 56 | (tag & 0xF) << 58 | 1 << 63
+        return (code & 0xF) << 32 | (pu_index & 3) << 56 | (tag & 0xF) << 58 | final | 1 << 63
     return ((vector[0] & 0xFFFF)
             | (vector[1] & 0xFFFF) << 16
             | (cost_value & 0xFFFFFF) << 32
             | (pu_index & 3) << 56
-            | (tag & 0xF) << 58)
+            | (tag & 0xF) << 58
+            | final)
 
 
 def lane_result_word(vector, cost_value):
@@ -402,7 +405,7 @@
 
 def error_results(job, code):
     count = 1 if job.mode == RESERVED else len(PU_LAYOUTS[job.mode])
-    return [result_word((0, 0), 0, index, job.tag, True, code) for index in range(count)]
+    return [result_word((0, 0), 0, index, job.tag, True, code, index == count - 1) for index in range(count)]
 
 
 # LANE VIEW
@@ -496,7 +499,8 @@
             sources.append(ctu[qy:qy + BLOCK, qx:qx + BLOCK])
         search = search_pu(footprints, sources, pu.vector, pu.predictor, job.lam)
         searches.append(search)
-        results.append(result_word(search.best_vector, search.best_cost, pu_index, job.tag, False))
+        last = pu_index == len(PU_LAYOUTS[job.mode]) - 1
+        results.append(result_word(search.best_vector, search.best_cost, pu_index, job.tag, False, last=last))
         for position, lane in enumerate(lanes):
             c0, r0 = origins[position]
             lane_results = []
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -312,6 +312,89 @@
             pass
 
 
+# LAST WORD
+
+# Mode, causes per PU, window good, window lost
+LAST_WORD_JOBS = (
+    (fm.QUAD, {}, True, False),
+    (fm.HALVES, {}, True, False),
+    (fm.WHOLE, {}, True, False),
+    (fm.QUAD, {3: ("bit0",)}, True, False),
+    (fm.QUAD, {0: ("outside",)}, True, False),
+    (fm.HALVES, {1: ("mvd",)}, True, False),
+    (fm.WHOLE, {0: ("bit1",)}, True, False),
+    (fm.RESERVED, {}, True, False),
+    (fm.RESERVED, {0: ("bit0",)}, False, False),
+    (fm.QUAD, {}, False, False),
+    (fm.HALVES, {}, False, False),
+    (fm.WHOLE, {}, False, False),
+    (fm.QUAD, {}, True, True),
+    (fm.HALVES, {0: ("outside",)}, True, True),
+    (fm.WHOLE, {}, False, True),
+    (fm.RESERVED, {}, True, True),
+)
+
+
+def test_last_word(rng):
+    window = rng.integers(0, 256, size=(fm.WINDOW, fm.WINDOW))
+    ctu = rng.integers(0, 256, size=(fm.CTU, fm.CTU))
+    for number, (mode, causes, window_good, window_lost) in enumerate(LAST_WORD_JOBS):
+        job = reason_job(mode, causes, number & 15)
+        outcome = fm.run_job(job, window, ctu, window_good=window_good, window_lost=window_lost)
+        name = f"last word job {number} ({fm.MODE_NAMES[mode]}, {causes}, window good {window_good}, lost {window_lost})"
+        count = 1 if mode == fm.RESERVED else len(fm.PU_LAYOUTS[mode])
+        check(len(outcome.results) == count, f"{name}: {len(outcome.results)} result words")
+        check(bool(outcome.reasons) == (bool(causes) or mode == fm.RESERVED or not window_good or window_lost),
+              f"{name}: reasons {outcome.reasons}")
+        for index, word in enumerate(outcome.results):
+            last = index == count - 1
+            check((word >> 62) & 1 == last, f"{name}: word {index} of {count} has bit 62 at {(word >> 62) & 1}")
+
+            # The rest of the word is release 1.2's.
+            if outcome.reasons:
+                older = outcome.code << 32 | index << 56 | job.tag << 58 | 1 << 63
+            else:
+                search = outcome.searches[index]
+                older = fm.result_word(search.best_vector, search.best_cost, index, job.tag, False)
+            check(word & ~(1 << 62) == older, f"{name}: word {index} is {word:016x} beside bit 62, release 1.2 gives {older:016x}")
+
+    # The flag adds bit 62 alone to either form.
+    for error, code in ((False, 0), (True, 3)):
+        plain = fm.result_word((-7, 12), 0xABCDEF, 1, 6, error, code)
+        flagged = fm.result_word((-7, 12), 0xABCDEF, 1, 6, error, code, last=True)
+        check(flagged == plain | 1 << 62 and not plain >> 62 & 1, f"bit 62 of the {'error' if error else 'good'} form")
+
+
+def test_last_word_stream(rng):
+    # Good, rejected, reserved and bad-window jobs of every mode in one stream. The flags
+    # must close each job's words in the concatenated results and mark nothing else.
+    window = rng.integers(0, 256, size=(fm.WINDOW, fm.WINDOW))
+    ctu = rng.integers(0, 256, size=(fm.CTU, fm.CTU))
+    jobs = (
+        (fm.QUAD, {}, True),
+        (fm.RESERVED, {}, True),
+        (fm.HALVES, {0: ("bit1",)}, True),
+        (fm.WHOLE, {}, True),
+        (fm.QUAD, {}, False),
+        (fm.HALVES, {}, True),
+        (fm.QUAD, {2: ("mvd",)}, True),
+    )
+    commands, sources, references, ends = [], [], [], []
+    for number, (mode, causes, window_good) in enumerate(jobs):
+        job = reason_job(mode, causes, number)
+        commands += fm.encode_job(job)
+        sources += fm.ctu_to_beats(ctu)
+        beats = fm.window_to_beats(window)
+        if not window_good:
+            beats = beats[:-1]
+        references += [(index == len(beats) - 1, beat) for index, beat in enumerate(beats)]
+        count = 1 if mode == fm.RESERVED else len(fm.PU_LAYOUTS[mode])
+        ends.append((ends[-1] if ends else 0) + count)
+    words = [word for outcome in fm.run_stream(commands, sources, references) for word in outcome.results]
+    flagged = [position + 1 for position, word in enumerate(words) if word >> 62 & 1]
+    check(flagged == ends, f"stream: bit 62 closes words {flagged}, the jobs end at {ends}")
+
+
 def main():
     rng = np.random.default_rng(20261223)
     test_filters(rng)
@@ -322,6 +405,8 @@
     test_lane_view(rng)
     test_ranges()
     test_reason_codes(rng)
+    test_last_word(rng)
+    test_last_word_stream(rng)
     for message in failures:
         print("FAIL", message)
     print("model self-test:", "FAIL" if failures else "PASS")
