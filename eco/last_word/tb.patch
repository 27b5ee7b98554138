--- a/tb/README.rst
+++ b/tb/README.rst
@@ -134,6 +134,62 @@
 
 The code registers that release 1.1 adds (the decoder's, and the formatter's queue and current code) are each written before they are read (Bideford-FME design review, row 49), so no run can see one of them miss its reset.
 
+Release 1.3 top bench
+---------------------
+
+The patches in ``eco/last_word`` make ``fme_top_tb`` the bench of release 1.3, applied after release 1.1's.
+It reads the cases of the twice-patched model in ``build/metal/cases/top`` and keeps every run of release 1.1.
+``make sim`` runs it in the project's simulator as well.
+
+Bit 62 of a result word is set on the last word of each job and clear on every other word.
+The bench checks it on every word it takes by its own count of the job's words, apart from the model's word.
+It reads the mode from bits 49:48 of the job's header and counts the words as the interface notes do:
+
+======== ===================== ====================
+mode     words, good or not    flag set on word
+======== ===================== ====================
+quad     4                     3
+halves   2                     1
+whole    1                     0
+reserved 1 (error word)        0
+======== ===================== ====================
+
+A case whose command or result words differ from these counts fails when it is loaded.
+The whole word is still compared with the model's, and an error word with code 6, which the bench forms itself, takes its flag from the same count.
+A word held at the port must keep bit 62 with the rest of the word until it is taken.
+From the fifth edge of a core reset ``res_valid`` and ``res_data[62]`` must be low, since four core edges reach every core register (the specification's Minimum reset length section).
+Every run prints how many words it checked and how many of them were last.
+
+The sign-off takes at most twelve bench runs and release 1.1 uses all of them, so the new tests join existing runs.
+In each reset below ``res_ready`` is held low under one word of a job for eight cycles before the reset, and the bench checks that word's flag at the port.
+The first job after a core reset, or after both resets, is chosen so that its first word has the other flag, set after a middle word and clear after a last word, so that a flag or word count kept through the reset would show.
+
+============================ ================ =====================================================================
+run                          case             what it adds in release 1.3
+============================ ================ =====================================================================
+``+test=reject``             reject,          the ``last_word`` case after the ``reject`` case at full rate, then
+                             last_word        again with ``res_ready`` low for eight cycles under each last word
+                                              and two under every other word
+``+test=core_reset``         resets           a core reset at word 1 of a ``quad`` job with a ``whole`` job first
+                                              after it, and one at the last word of a ``halves`` job with a
+                                              ``quad`` job first
+``+test=fabric_reset``       resets           a fabric reset alone at word 1 of a ``quad`` job. The held word
+                                              leaves first after the reset, then the rest of its job, and the
+                                              jobs that ended with code 6 are sent again
+``+test=both_resets``        random           both resets at word 2 of a ``quad`` job, with a ``whole`` job first
+``+test=reasons``            reasons          a core reset at word 2 of a rejected ``quad`` job with the reserved
+                                              job first, and both resets at word 1 of another with a ``whole``
+                                              job first. The error word held by release 1.1's resets with codes
+                                              must carry its flag.
+============================ ================ =====================================================================
+
+The reject run fails unless it held a last word for eight cycles in every kind of job (good and rejected in each mode, and reserved), and unless some job's first word moved in the cycle after the last word before it.
+That happens when rejected and reserved jobs wait behind a good job, whose results they follow at once.
+
+The ``last_word`` case comes from the generator as patched in ``eco/last_word`` (``make metal-cases``).
+A copy is committed in ``tests/cases/top/last_word``, and ``make metal-cases-check`` compares it with the generated case.
+Its note differs from those of the base cases, so the base generator leaves the copy in place.
+
 Latency bench
 -------------
 
--- a/tb/fme_top_tb.sv
+++ b/tb/fme_top_tb.sv
@@ -15,6 +15,8 @@
   localparam int MAX_REPORTS   = 20;
   localparam logic [3:0] CODE_LOST = 4'd6;  // reason code of a job whose window a fabric reset took
   localparam int SWEEP_DELAYS  = 8;         // fabric cycles stepped after the last beat of a window
+  localparam int LAST_HOLD     = 8;       // cycles that res_ready stays low under a held last word
+  localparam int CLEAR_EDGES   = 4;       // core edges for a core reset to clear every core register
 
   // result outcomes allowed for a position
   localparam int CORRECT    = 0;
@@ -96,6 +98,12 @@
   int job_src_base  [MAX_JOBS];
   int job_ref_base  [MAX_JOBS];
   int job_res_base  [MAX_JOBS];
+  int job_mode      [MAX_JOBS];
+  int job_words     [MAX_JOBS];         // result words, from the mode in the header
+  int cmd_loaded;
+  int src_loaded;
+  int ref_loaded;
+  int res_loaded;
 
   // RUN SETTINGS
   string test_name = "workload";
@@ -104,6 +112,9 @@
   bit    bursty_source;
   bit    long_backpressure;
   bit    hold_results;         // res_ready low, so that error words wait at the port
+  bit    hold_last_words;      // res_ready low for LAST_HOLD cycles under every last word
+  int    stop_pos = -1;        // res_ready low while this word is the next one
+  int    stop_word;
   int    watchdog_cycles;
 
   // SEQUENCE
@@ -149,6 +160,13 @@
   int  rejected_lost;          // and those that ended with code 6
   bit  res_pending;
   logic [63:0] res_held;
+  int  offered;                // edges that the word at the port has waited
+  bit  last_word;
+  int  flags_checked;
+  int  last_flags;
+  int  last_word_cycle;        // cycle of the latest last word
+  int  joined_jobs;            // first words taken in the cycle after the job before ended
+  int  held_last [4][2];       // last words held LAST_HOLD cycles, by mode and error form
   int  res_stretch;
   int  quiet_until;
   int  core_rand;
@@ -235,8 +253,8 @@
     end
   endtask
 
-  function automatic logic [63:0] error_word(logic [63:0] good, logic [3:0] code);
-    return {1'b1, 1'b0, good[61:56], 20'h0, code, 32'h0};
+  function automatic logic [63:0] error_word(logic [63:0] good, logic [3:0] code, logic last);
+    return {1'b1, last, good[61:56], 20'h0, code, 32'h0};
   endfunction
 
   // CASE LOADING
@@ -249,28 +267,39 @@
     end
   endtask
 
+  task automatic clear_cases();
+    for (int i = 0; i < MAX_CMD; i++) cmd_mem[i] = {4'hf, 64'h0};
+    for (int i = 0; i < MAX_SRC; i++) src_mem[i] = {4'hf, 128'h0};
+    for (int i = 0; i < MAX_REF; i++) ref_mem[i] = {4'hf, 129'h0};
+    for (int i = 0; i < MAX_RES; i++) res_mem[i] = {4'hf, 64'h0};
+    job_count = 0;
+    cmd_loaded = 0;
+    src_loaded = 0;
+    ref_loaded = 0;
+    res_loaded = 0;
+  endtask
+
+  // Appends the case's jobs to those already loaded.
   task automatic load_case(string name);
     string dir;
+    int first;
+    int count;
     int cmd_total;
     int src_total;
     int ref_total;
     int res_total;
-    dir = {"build/eco/cases/top/", name};
+    dir = {"build/metal/cases/top/", name};
 
     for (int i = 0; i <= 4 * MAX_JOBS; i++) index_mem[i] = {4'hf, 32'h0};
-    for (int i = 0; i < MAX_CMD; i++) cmd_mem[i] = {4'hf, 64'h0};
-    for (int i = 0; i < MAX_SRC; i++) src_mem[i] = {4'hf, 128'h0};
-    for (int i = 0; i < MAX_REF; i++) ref_mem[i] = {4'hf, 129'h0};
-    for (int i = 0; i < MAX_RES; i++) res_mem[i] = {4'hf, 64'h0};
-
     $readmemh({dir, "/index.hex"}, index_mem);
     if (index_mem[0][35:32] !== 4'h0) begin
       report_error({"cannot read ", dir, "/index.hex"});
       finish_run();
     end
-    job_count = int'(index_mem[0][31:0]);
-    if (job_count < 1 || job_count > MAX_JOBS) begin
-      report_error($sformatf("%s holds %0d jobs, the bench takes 1 to %0d", dir, job_count, MAX_JOBS));
+    first = job_count;
+    count = int'(index_mem[0][31:0]);
+    if (count < 1 || first + count > MAX_JOBS) begin
+      report_error($sformatf("%s holds %0d jobs, the bench takes 1 to %0d in all", dir, count, MAX_JOBS));
       finish_run();
     end
 
@@ -278,40 +307,60 @@
     src_total = 0;
     ref_total = 0;
     res_total = 0;
-    for (int j = 0; j < job_count; j++) begin
-      job_cmd_words[j] = int'(index_mem[4 * j + 1][31:0]);
-      job_src_beats[j] = int'(index_mem[4 * j + 2][31:0]);
-      job_ref_beats[j] = int'(index_mem[4 * j + 3][31:0]);
-      job_res_words[j] = int'(index_mem[4 * j + 4][31:0]);
-      job_cmd_base[j] = cmd_total;
-      job_src_base[j] = src_total;
-      job_ref_base[j] = ref_total;
-      job_res_base[j] = res_total;
+    for (int k = 0; k < count; k++) begin
+      int j;
+      j = first + k;
+      job_cmd_words[j] = int'(index_mem[4 * k + 1][31:0]);
+      job_src_beats[j] = int'(index_mem[4 * k + 2][31:0]);
+      job_ref_beats[j] = int'(index_mem[4 * k + 3][31:0]);
+      job_res_words[j] = int'(index_mem[4 * k + 4][31:0]);
+      job_cmd_base[j] = cmd_loaded + cmd_total;
+      job_src_base[j] = src_loaded + src_total;
+      job_ref_base[j] = ref_loaded + ref_total;
+      job_res_base[j] = res_loaded + res_total;
       cmd_total += job_cmd_words[j];
       src_total += job_src_beats[j];
       ref_total += job_ref_beats[j];
       res_total += job_res_words[j];
       if (job_cmd_words[j] < 1 || job_cmd_words[j] > 5 || job_src_beats[j] != 256 || job_res_words[j] < 1 || job_res_words[j] > 4) begin
-        report_error($sformatf("%s job %0d has an index entry out of range", dir, j));
+        report_error($sformatf("%s job %0d has an index entry out of range", dir, k));
       end
     end
-    if (cmd_total > MAX_CMD || src_total > MAX_SRC || ref_total > MAX_REF || res_total > MAX_RES) begin
+    if (cmd_loaded + cmd_total > MAX_CMD || src_loaded + src_total > MAX_SRC || ref_loaded + ref_total > MAX_REF ||
+        res_loaded + res_total > MAX_RES) begin
       report_error($sformatf("%s is larger than the bench's memories", dir));
       finish_run();
     end
 
-    $readmemh({dir, "/cmd.hex"}, cmd_mem);
-    $readmemh({dir, "/src.hex"}, src_mem);
-    if (ref_total > 0) $readmemh({dir, "/ref.hex"}, ref_mem);
-    $readmemh({dir, "/res.hex"}, res_mem);
-
-    check_filled("index.hex", 4 * job_count + 1, index_mem[4 * job_count][35:32], index_mem[4 * job_count + 1][35:32]);
-    check_filled("cmd.hex", cmd_total, cmd_mem[cmd_total - 1][67:64], cmd_mem[cmd_total][67:64]);
-    check_filled("src.hex", src_total, src_mem[src_total - 1][131:128], src_mem[src_total][131:128]);
+    $readmemh({dir, "/cmd.hex"}, cmd_mem, cmd_loaded);
+    $readmemh({dir, "/src.hex"}, src_mem, src_loaded);
+    if (ref_total > 0) $readmemh({dir, "/ref.hex"}, ref_mem, ref_loaded);
+    $readmemh({dir, "/res.hex"}, res_mem, res_loaded);
+
+    check_filled("index.hex", 4 * count + 1, index_mem[4 * count][35:32], index_mem[4 * count + 1][35:32]);
+    check_filled("cmd.hex", cmd_total, cmd_mem[cmd_loaded + cmd_total - 1][67:64], cmd_mem[cmd_loaded + cmd_total][67:64]);
+    check_filled("src.hex", src_total, src_mem[src_loaded + src_total - 1][131:128], src_mem[src_loaded + src_total][131:128]);
     if (ref_total > 0) begin
-      check_filled("ref.hex", ref_total, ref_mem[ref_total - 1][132:129], ref_mem[ref_total][132:129]);
+      check_filled("ref.hex", ref_total, ref_mem[ref_loaded + ref_total - 1][132:129], ref_mem[ref_loaded + ref_total][132:129]);
+    end
+    check_filled("res.hex", res_total, res_mem[res_loaded + res_total - 1][67:64], res_mem[res_loaded + res_total][67:64]);
+    job_count = first + count;
+    cmd_loaded += cmd_total;
+    src_loaded += src_total;
+    ref_loaded += ref_total;
+    res_loaded += res_total;
+
+    // WORDS BY MODE
+    // One word for each PU of the mode and one for the reserved mode, as the interface
+    // notes count them. The bench frames every job by these counts.
+    for (int j = first; j < job_count; j++) begin
+      job_mode[j] = int'(cmd_mem[job_cmd_base[j]][49:48]);
+      job_words[j] = (job_mode[j] == 0) ? 4 : (job_mode[j] == 1) ? 2 : 1;
+      if (job_cmd_words[j] != 1 + job_words[j] || job_res_words[j] != job_words[j]) begin
+        report_error($sformatf("%s job %0d of mode %0d has %0d command and %0d result words, its mode gives %0d and %0d",
+                               dir, j - first, job_mode[j], job_cmd_words[j], job_res_words[j], 1 + job_words[j], job_words[j]));
+      end
     end
-    check_filled("res.hex", res_total, res_mem[res_total - 1][67:64], res_mem[res_total][67:64]);
     if (errors != 0) finish_run();
   endtask
 
@@ -359,6 +408,13 @@
     rejected_lost = 0;
     hold_results = 1'b0;
     window_limit = MAX_POSITIONS;
+    hold_last_words = 1'b0;
+    offered = 0;
+    flags_checked = 0;
+    last_flags = 0;
+    last_word_cycle = -2;
+    joined_jobs = 0;
+    for (int mode = 0; mode < 4; mode++) held_last[mode] = '{0, 0};
   end
 
   // Moves every core side stream to one position after a core reset.
@@ -399,6 +455,11 @@
         if (cmd_ready !== 1'b0) report_error("cmd_ready is not low during core reset");
         if (src_ready !== 1'b0) report_error("src_ready is not low during core reset");
       end
+      if (core_reset_edges > CLEAR_EDGES && (res_valid !== 1'b0 || res_data[62] !== 1'b0)) begin
+        report_error($sformatf("res_valid %b and res_data[62] %b after %0d edges of core reset, both must be 0",
+                               res_valid, res_data[62], core_reset_edges - 1));
+      end
+      offered = 0;
       cmd_valid <= 1'b0;
       src_valid <= 1'b0;
       res_ready <= 1'b1;
@@ -487,21 +548,37 @@
                                        res_pos, job, res_data, ref_sent[res_pos], job_ref_beats[job]));
               end
             end
-            if (res_as_error) expected = error_word(expected, CODE_LOST);
+            last_word = (res_word == job_words[job] - 1);
+            if (res_as_error) expected = error_word(expected, CODE_LOST, last_word);
+
+            // LAST-WORD FLAG
+            // Set by the bench's own count of the job's words, whatever the model's word holds.
+            flags_checked++;
+            if (last_word) last_flags++;
+            if (res_data[62] !== last_word) begin
+              report_error($sformatf("position %0d job %0d word %0d of %0d: bit 62 of %h is %b, the last-word flag must be %b",
+                                     res_pos, job, res_word, job_words[job], res_data, res_data[62], last_word));
+            end
+            if (last_word && offered >= LAST_HOLD) held_last[job_mode[job]][expected[63]]++;
+            if (res_word == 0 && last_word_cycle == cycle - 1) joined_jobs++;
+            if (last_word) last_word_cycle = cycle;
+
             if (res_data !== expected) begin
               report_error($sformatf("position %0d job %0d word %0d: result %h, expected %h%s", res_pos, job, res_word,
                                      res_data, expected, res_as_error ? " (error form)" : ""));
             end
             res_word++;
-            if (res_word == job_res_words[job]) begin
+            if (res_word == job_words[job]) begin
               last_result[res_pos] = cycle;
               res_word = 0;
               res_pos++;
             end
           end
+          offered = 0;
         end else if (res_valid) begin
           res_pending = 1'b1;
           res_held = res_data;
+          offered++;
         end
       end
 
@@ -530,8 +607,10 @@
         src_valid <= 1'b0;
       end
 
-      if (hold_results) begin
+      if (hold_results || (res_pos == stop_pos && res_word == stop_word)) begin
         res_ready <= 1'b0;
+      end else if (hold_last_words) begin
+        res_ready <= res_valid && offered >= ((res_word == job_words[seq_job[res_pos]] - 1) ? LAST_HOLD : 2);
       end else if (random_traffic) begin
         if (step_random(core_rand, 6) == 0) res_ready <= ~res_ready;
       end else if (long_backpressure) begin
@@ -837,6 +916,14 @@
     return -1;
   endfunction
 
+  // The first case job with the code and mode.
+  function automatic int mode_job(int code, int mode);
+    for (int k = 0; k < job_count; k++) begin
+      if (case_code(k) == code && job_mode[k] == mode) return k;
+    end
+    return -1;
+  endfunction
+
   // RESETS WITH CODES HELD
   // The error words of one rejected job wait at the port with res_ready low, a second
   // rejected job waits behind them in the formatter and a third in the decoder without its
@@ -851,6 +938,10 @@
     while (!(res_valid && ref_pos == position + 2)) @(negedge core_clk);
     repeat (100) @(negedge core_clk);
     if (!res_data[63]) report_error($sformatf("no error word held at the port before the reset (%h)", res_data));
+    if (res_data[62] !== (job_words[held0] == 1)) begin
+      report_error($sformatf("first error word of a %0d-word job held at the port as %h, with the wrong last-word flag",
+                             job_words[held0], res_data));
+    end
     $display("reset with %h held at the port, %0d jobs accepted since position %0d", res_data, accepted - position, position);
     apply_resets(1'b1, fabric, restart);
     hold_results = 1'b0;
@@ -864,8 +955,6 @@
   // them is the first job after the reset.
   task automatic fabric_event_listed(inout int position, input int count, input int job0, input int job1, input int job2,
                                      input int window, input int beat, input int delay);
-    int lost;
-    int ended;
     start_listed(position, count, job0, job1, job2);
     fabric_reset_at(position + window, beat, delay);
     limit = accepted;
@@ -875,6 +964,13 @@
     wait_for_fabric_release();
     wait_for_results(accepted);
     position = accepted;
+    send_lost_again(position);
+  endtask
+
+  // Sends again, in order, the positions from the first that ended with code 6.
+  task automatic send_lost_again(inout int position);
+    int lost;
+    int ended;
     if (first_failed < 0) return;
     lost = first_failed;
     ended = accepted;
@@ -885,6 +981,58 @@
     position = limit;
   endtask
 
+  // RESETS WHILE A JOB'S WORDS LEAVE
+  // res_ready falls under one word of the segment's first job, so that the reset finds it at
+  // the port with words of the same job before or behind it.
+  task automatic hold_at_word(int position, int word);
+    bit last;
+    stop_pos = position;
+    stop_word = word;
+    while (!(res_valid && res_pos == position && res_word == word)) @(negedge core_clk);
+    repeat (LAST_HOLD) @(negedge core_clk);
+    last = (word == job_words[seq_job[position]] - 1);
+    if (res_data[62] !== last) begin
+      report_error($sformatf("word %0d of %0d held at the port as %h, its last-word flag must be %b",
+                             word, job_words[seq_job[position]], res_data, last));
+    end
+  endtask
+
+  // A core reset, or both resets, with the word held. The host then starts with the two
+  // listed jobs, and the first word after the reset is checked like any other.
+  task automatic reset_in_words(inout int position, input bit fabric, input int held, input int word, input int behind,
+                                input int next0, input int next1);
+    int restart;
+    start_listed(position, 2, held, behind, behind);
+    hold_at_word(position, word);
+    $display("reset with word %0d of position %0d held at the port (%h)", word, position, res_data);
+    apply_resets(1'b1, fabric, restart);
+    stop_pos = -1;
+    start_listed(restart, 2, next0, next1, next0);
+    wait_for_results(limit);
+    position = limit;
+  endtask
+
+  // A fabric reset alone with the word held. The held word leaves first after the reset, the
+  // rest of its job follows, and the host sends again the jobs behind it that lost their
+  // windows.
+  task automatic fabric_reset_in_words(inout int position, input int held, input int word, input int behind0,
+                                       input int behind1);
+    start_listed(position, 3, held, behind0, behind1);
+    hold_at_word(position, word);
+    fabric_rst_n = 1'b0;
+    fabric_resets++;
+    limit = accepted;
+    mark_fabric_outcomes();
+    $display("fabric reset with word %0d of position %0d held at the port (%h): positions %0d to %0d in flight",
+             word, position, res_data, res_pos, accepted - 1);
+    repeat (core_reset_cycles) @(negedge core_clk);
+    fabric_rst_n = 1'b1;
+    stop_pos = -1;
+    wait_for_results(accepted);
+    position = accepted;
+    send_lost_again(position);
+  endtask
+
   // FIGURES
   function automatic int longest_result_interval();
     int longest;
@@ -906,6 +1054,10 @@
     int first_job;
     int position;
     int lost_mask;
+    int last_word_first;
+    int quad_job;
+    int halves_job;
+    int whole_job;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -932,7 +1084,17 @@
     bursty_source = (test_name == "bursty_source");
     long_backpressure = (test_name == "backpressure");
 
+    clear_cases();
     load_case(case_name);
+    last_word_first = job_count;
+    if (test_name == "reject") load_case("last_word");
+    quad_job = mode_job(0, 0);
+    halves_job = mode_job(0, 1);
+    whole_job = mode_job(0, 2);
+    if (quad_job < 0 || halves_job < 0 || whole_job < 0) begin
+      report_error($sformatf("case %s lacks a good job of some mode", case_name), 1'b1);
+      finish_run();
+    end
     positions = job_count;
     plan_sequence(0);
     watchdog_cycles = JOB_BOUND * (job_count + 24) + 20000;
@@ -959,6 +1121,12 @@
         apply_resets(1'b1, 1'b0, restart);
         start_segment(restart, 3, restart % job_count);
         wait_for_results(limit);
+
+        // in the middle of a quad job's words with a whole job first after it, and at the
+        // last word of a halves job with a quad job first
+        position = limit;
+        reset_in_words(position, 1'b0, quad_job, 1, halves_job, whole_job, quad_job);
+        reset_in_words(position, 1'b0, halves_job, 1, whole_job, quad_job, halves_job);
       end
 
       "fabric_reset": begin
@@ -1003,6 +1171,9 @@
         for (int delay = 0; delay < 3; delay++) begin
           fabric_event_at_dispatch(restart, first_job, delay);
         end
+
+        // in the middle of a quad job's words
+        fabric_reset_in_words(restart, quad_job, 1, halves_job, whole_job);
         start_segment(restart, 2, first_job);
         wait_for_results(limit);
       end
@@ -1041,6 +1212,15 @@
         if (rejected_kept == 0 || rejected_lost == 0) begin
           report_error("the rejected jobs at a fabric reset did not show both codes", 1'b1);
         end
+
+        // in the middle of a rejected quad job's error words, with a reserved job or a good
+        // whole job first after the reset
+        if (mode_job(2, 0) < 0 || mode_job(4, 0) < 0) begin
+          report_error($sformatf("case %s lacks a quad job with code 2 or 4", case_name), 1'b1);
+          finish_run();
+        end
+        reset_in_words(restart, 1'b0, mode_job(2, 0), 2, quad_job, case_job(1, 0), quad_job);
+        reset_in_words(restart, 1'b1, mode_job(4, 0), 1, halves_job, whole_job, case_job(1, 0));
       end
 
       "both_resets": begin
@@ -1051,6 +1231,32 @@
         apply_resets(1'b1, 1'b1, restart);
         limit = restart + 3;
         wait_for_results(limit);
+
+        // in the middle of a quad job's words, with a whole job first after the resets
+        position = limit;
+        reset_in_words(position, 1'b1, quad_job, 2, halves_job, whole_job, halves_job);
+      end
+
+      "reject": begin
+        // every job of both cases at full rate, then the last_word case again with res_ready
+        // low under each of its last words
+        start_segment(0, job_count, 0);
+        wait_for_results(job_count);
+        hold_last_words = 1'b1;
+        start_segment(job_count, job_count - last_word_first, last_word_first);
+        wait_for_results(limit);
+        hold_last_words = 1'b0;
+        if (joined_jobs == 0) begin
+          report_error("no job's first word followed the last word before it in the next cycle", 1'b1);
+        end
+        for (int mode = 0; mode < 4; mode++) begin
+          for (int error = (mode == 3) ? 1 : 0; error < 2; error++) begin
+            if (held_last[mode][error] == 0) begin
+              report_error($sformatf("no last word of a %s job of mode %0d was held for %0d cycles",
+                                     error ? "rejected" : "good", mode, LAST_HOLD), 1'b1);
+            end
+          end
+        end
       end
 
       default: begin
@@ -1071,6 +1277,8 @@
     if (fabric_releases == 0) begin
       report_error("ref_tready was never checked after a release of the resets", 1'b1);
     end
+    $display("last-word flag checked on %0d words, %0d of them last, %0d jobs began in the cycle after the last word before them",
+             flags_checked, last_flags, joined_jobs);
     if (test_name == "backpressure" && busy_commands == 0) begin
       report_error("no command met a busy engine (cmd_ready was never low under cmd_valid)", 1'b1);
     end
