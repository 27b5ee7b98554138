--- a/tb/README.rst
+++ b/tb/README.rst
@@ -90,6 +90,50 @@
 That job must return its results, and the accepted jobs behind it, whose transfer cannot have started, must end in error.
 The ready outputs of the reset domain must be low from the second edge of the reset (``ref_tready`` from the fourth fabric edge of either reset).
 
+Release 1.1 top bench
+---------------------
+
+The patch in ``eco/`` makes ``fme_top_tb`` the bench of release 1.1. It reads the patched model's cases in ``build/eco/cases/top`` and keeps every run of release 1.0.
+Each result word is still compared whole with the model's, so a good word must be that of release 1.0 bit for bit and an error word must carry its job's reason code in bits 35:32.
+An error word whose code is 0 or above 6 is also reported on its own.
+
+A fabric reset alone sets what each job in flight may return:
+
+* a job whose window the host had not sent whole must end with code 6
+* a job whose window had been sent whole may return its own words (good words, or error words with its own code) or end with code 6
+* once a job of the reset has ended with code 6, every later job of that reset must end with it too
+* a word other than code 6 means that the job took its window, so the bench fails it when the host had not sent that window whole
+
+After the reset the host sends again, in job order, exactly the jobs that ended with code 6, as the specification's Host restart rule allows from release 1.1, and checks them in full.
+A rejected job that kept its own code is not sent again, so a window still owed to it after the reset would be taken from the jobs sent again and show in their results.
+
+The sign-off takes at most twelve bench runs, so the new tests share one new run, and the resets swept over a dispatch join the fabric reset run.
+
+============================ ============== =====================================================================
+run                          case           what it adds in release 1.1
+============================ ============== =====================================================================
+``+test=fabric_reset``       resets         the reset stepped over eight fabric cycles from the last beat of a
+                                            job's window, across its dispatch, and three resets 0, 1 and 2 cycles
+                                            after ``src_ready`` rises for a job
+``+test=reasons``            reasons        every cause alone and several in one job, resets with codes held and
+                                            the first jobs after them, and fabric resets in mid-traffic and at a
+                                            rejected job's window end
+============================ ============== =====================================================================
+
+The window end sweep of the fabric reset run steps the reset one fabric cycle (about 1.3 core cycles) at a time.
+At the first delays the job loses its window and ends with code 6, and at the later ones it has been dispatched and must finish normally.
+The run fails unless the job loses its window at some delay and keeps it at the last three, so that at least three steps fall after the dispatch.
+``src_ready`` rises for a good job only once it has been dispatched, so a job reset 0 to 2 cycles after that must return good words, and the job behind it must end with code 6.
+
+The reasons run takes these steps:
+
+* It sends every job of the ``reasons`` case in order.
+* It makes two core resets and two of both resets with codes held in every stage. The error words of one rejected job wait at the port with ``res_ready`` low, a second rejected job waits behind them, and a third waits in the decoder without its window. After the reset the host starts with a rejected job and a good job, in one order and then the other. The rejected job has a code that none of the held jobs had, so a stale code would show.
+* It makes two fabric resets alone at beat 200 of the second window of a segment, while a good job runs in the lanes. The jobs behind it end with code 6, and the first job sent again is a rejected job the first time and a good job the second.
+* It steps eight fabric resets one fabric cycle at a time from the last beat of a rejected job's window, with codes 2, 3 and 4 in turn. The run fails unless some of these jobs keep their own code and some end with code 6.
+
+The code registers that release 1.1 adds (the decoder's, and the formatter's queue and current code) are each written before they are read (Bideford-FME design review, row 49), so no run can see one of them miss its reset.
+
 Latency bench
 -------------
 
--- a/tb/fme_top_tb.sv
+++ b/tb/fme_top_tb.sv
@@ -13,6 +13,8 @@
   localparam int RELEASE_EDGES = 3;       // fabric edges after release with ref_tready still low
   localparam real FABRIC_PERIOD_NS = 1.25;
   localparam int MAX_REPORTS   = 20;
+  localparam logic [3:0] CODE_LOST = 4'd6;  // reason code of a job whose window a fabric reset took
+  localparam int SWEEP_DELAYS  = 8;         // fabric cycles stepped after the last beat of a window
 
   // result outcomes allowed for a position
   localparam int CORRECT    = 0;
@@ -101,6 +103,7 @@
   bit    random_traffic;       // gaps on every stream and on res_ready
   bit    bursty_source;
   bit    long_backpressure;
+  bit    hold_results;         // res_ready low, so that error words wait at the port
   int    watchdog_cycles;
 
   // SEQUENCE
@@ -113,6 +116,7 @@
   int ref_sent     [MAX_POSITIONS];
 
   int limit;                   // the host sends positions below this
+  int window_limit;            // and windows of positions below this as well
   bit hold_commands;           // windows only, for a reset with no job in flight
   int segment;
   int segment_first;
@@ -141,6 +145,8 @@
   int  first_failed;           // first position that a fabric reset ended in error
   int  kept_after_reset;       // positions in flight at a fabric reset that returned results
   int  ended_after_reset;      // and those that ended in error
+  int  rejected_kept;          // rejected jobs in flight at a fabric reset that kept their own code
+  int  rejected_lost;          // and those that ended with code 6
   bit  res_pending;
   logic [63:0] res_held;
   int  res_stretch;
@@ -229,8 +235,8 @@
     end
   endtask
 
-  function automatic logic [63:0] error_word(logic [63:0] good);
-    return {1'b1, 1'b0, good[61:56], 56'h0};
+  function automatic logic [63:0] error_word(logic [63:0] good, logic [3:0] code);
+    return {1'b1, 1'b0, good[61:56], 20'h0, code, 32'h0};
   endfunction
 
   // CASE LOADING
@@ -249,7 +255,7 @@
     int src_total;
     int ref_total;
     int res_total;
-    dir = {"tests/cases/top/", name};
+    dir = {"build/eco/cases/top/", name};
 
     for (int i = 0; i <= 4 * MAX_JOBS; i++) index_mem[i] = {4'hf, 32'h0};
     for (int i = 0; i < MAX_CMD; i++) cmd_mem[i] = {4'hf, 64'h0};
@@ -349,6 +355,10 @@
     core_reset_edges = 0;
     kept_after_reset = 0;
     ended_after_reset = 0;
+    rejected_kept = 0;
+    rejected_lost = 0;
+    hold_results = 1'b0;
+    window_limit = MAX_POSITIONS;
   end
 
   // Moves every core side stream to one position after a core reset.
@@ -446,6 +456,9 @@
         res_pending = 1'b0;
         if (res_valid && res_ready) begin
           last_progress = cycle;
+          if (res_data[63] && (res_data[35:32] == 4'd0 || res_data[35:32] > CODE_LOST)) begin
+            report_error($sformatf("error word %h carries no reason code of 1 to 6", res_data));
+          end
           if (res_pos >= accepted || cycle < quiet_until) begin
             report_error($sformatf("result %h with no job expected (result position %0d, %0d accepted)", res_data, res_pos, accepted));
           end else begin
@@ -462,8 +475,19 @@
                 else kept_after_reset++;
                 if (res_as_error && first_failed < 0) first_failed = res_pos;
               end
+              if (outcome[res_pos] == MAY_ERROR && expected[63]) begin
+                if (res_as_error) rejected_lost++;
+                else rejected_kept++;
+              end
+
+              // Every word but code 6 means that the job took its window, which the host
+              // must then have sent whole.
+              if (!res_as_error && ref_sent[res_pos] != job_ref_beats[job]) begin
+                report_error($sformatf("position %0d job %0d returns %h with %0d of its %0d window beats sent",
+                                       res_pos, job, res_data, ref_sent[res_pos], job_ref_beats[job]));
+              end
             end
-            if (res_as_error) expected = error_word(expected);
+            if (res_as_error) expected = error_word(expected, CODE_LOST);
             if (res_data !== expected) begin
               report_error($sformatf("position %0d job %0d word %0d: result %h, expected %h%s", res_pos, job, res_word,
                                      res_data, expected, res_as_error ? " (error form)" : ""));
@@ -506,7 +530,9 @@
         src_valid <= 1'b0;
       end
 
-      if (random_traffic) begin
+      if (hold_results) begin
+        res_ready <= 1'b0;
+      end else if (random_traffic) begin
         if (step_random(core_rand, 6) == 0) res_ready <= ~res_ready;
       end else if (long_backpressure) begin
         if (res_stretch > 0) begin
@@ -631,6 +657,9 @@
         ref_pos = ref_restart_next;
         ref_beat = 0;
         ref_restart_pending = 1'b0;
+      end else if (ref_restart_pending && ref_pos == ref_restart_next) begin
+        // a segment that follows the last one with no reset between them
+        ref_restart_pending = 1'b0;
       end
       while (ref_pos >= 0 && ref_pos < limit && job_ref_beats[seq_job[ref_pos]] == 0) ref_pos++;
 
@@ -648,7 +677,7 @@
       end else if (ref_gap > 0) begin
         ref_gap--;
         ref_tvalid <= 1'b0;
-      end else if (ref_pos >= 0 && ref_pos < limit) begin
+      end else if (ref_pos >= 0 && ref_pos < limit && ref_pos < window_limit) begin
         job = seq_job[ref_pos];
         ref_tvalid <= 1'b1;
         ref_tdata <= ref_mem[job_ref_base[job] + ref_beat][127:0];
@@ -702,7 +731,7 @@
     error_seen = 1'b0;
     first_failed = -1;
     for (int p = res_pos + ((res_word != 0) ? 1 : 0); p < accepted; p++) begin
-      outcome[p] = (ref_sent[p] == 0) ? MUST_ERROR : MAY_ERROR;
+      outcome[p] = (ref_sent[p] < job_ref_beats[seq_job[p]]) ? MUST_ERROR : MAY_ERROR;
     end
   endtask
 
@@ -721,9 +750,17 @@
     for (int p = position; p < MAX_POSITIONS; p++) segment_of[p] = segment;
     restart_core_streams(position);
     limit = position + count;
+    window_limit = MAX_POSITIONS;
     restart_windows(position);
   endtask
 
+  // A segment of up to three listed case jobs.
+  task automatic start_listed(int position, int count, int job0, int job1, int job2);
+    start_segment(position, count, job0);
+    seq_job[position + 1] = job1;
+    seq_job[position + 2] = job2;
+  endtask
+
   // One fabric reset at a beat of the segment's first or second window. The host then
   // completes the source of every job it sent, waits for all their results, and restarts
   // from the first job that failed.
@@ -747,14 +784,32 @@
     start_segment(position, 2, first_job);
     while (!(src_pos == position && src_beat >= beat) && src_pos <= position) @(negedge core_clk);
     if (src_pos != position) report_error($sformatf("position %0d passed source beat %0d before the reset", position, beat));
+    $display("fabric reset at source beat %0d of position %0d: positions %0d to %0d in flight",
+             beat, position, res_pos, accepted - 1);
+    fabric_reset_behind(position, first_job);
+  endtask
+
+  // One fabric reset a few cycles after src_ready rises for the job's first source beat,
+  // which it does only once the dispatcher has taken the job. The job must finish normally
+  // and the jobs behind it end with code 6.
+  task automatic fabric_event_at_dispatch(inout int position, inout int first_job, input int delay);
+    start_segment(position, 2, first_job);
+    while (!(src_pos == position && src_ready)) @(negedge core_clk);
+    repeat (delay) @(negedge core_clk);
+    $display("fabric reset %0d cycles after src_ready rose for position %0d: positions %0d to %0d in flight",
+             delay, position, res_pos, accepted - 1);
+    fabric_reset_behind(position, first_job);
+  endtask
+
+  // Holds a fabric reset from now, with the job at the position dispatched and the accepted
+  // jobs behind it waiting.
+  task automatic fabric_reset_behind(inout int position, inout int first_job);
     fabric_rst_n = 1'b0;
     fabric_resets++;
     limit = accepted;
     mark_fabric_outcomes();
     outcome[position] = CORRECT;
     for (int p = position + 1; p < accepted; p++) outcome[p] = MUST_ERROR;
-    $display("fabric reset at source beat %0d of position %0d: positions %0d to %0d in flight",
-             beat, position, res_pos, accepted - 1);
     repeat (core_reset_cycles) @(negedge core_clk);
     fabric_rst_n = 1'b1;
     wait_for_results(accepted);
@@ -762,6 +817,74 @@
     position = accepted;
   endtask
 
+  // CASE JOBS BY CODE
+  function automatic int case_code(int job);
+    logic [63:0] word;
+    word = res_mem[job_res_base[job]][63:0];
+    return word[63] ? int'(word[35:32]) : 0;
+  endfunction
+
+  // The nth case job with the code, 0 for a good job, counted around the case.
+  function automatic int case_job(int code, int nth);
+    int found;
+    found = 0;
+    for (int k = 0; k < job_count * (nth + 1); k++) begin
+      if (case_code(k % job_count) == code) begin
+        if (found == nth) return k % job_count;
+        found++;
+      end
+    end
+    return -1;
+  endfunction
+
+  // RESETS WITH CODES HELD
+  // The error words of one rejected job wait at the port with res_ready low, a second
+  // rejected job waits behind them in the formatter and a third in the decoder without its
+  // window, when a core reset, or both resets, come. The host then starts with the two
+  // listed jobs, whose words must carry nothing of the held codes.
+  task automatic reset_with_codes(inout int position, input bit fabric, input int held0, input int held1, input int held2,
+                                  input int job0, input int job1);
+    int restart;
+    hold_results = 1'b1;
+    start_listed(position, 3, held0, held1, held2);
+    window_limit = position + 2;
+    while (!(res_valid && ref_pos == position + 2)) @(negedge core_clk);
+    repeat (100) @(negedge core_clk);
+    if (!res_data[63]) report_error($sformatf("no error word held at the port before the reset (%h)", res_data));
+    $display("reset with %h held at the port, %0d jobs accepted since position %0d", res_data, accepted - position, position);
+    apply_resets(1'b1, fabric, restart);
+    hold_results = 1'b0;
+    start_listed(restart, 2, job0, job1, job0);
+    wait_for_results(limit);
+    position = limit;
+  endtask
+
+  // A fabric reset alone in a listed segment at a beat of its first or second window. The
+  // host then sends again, in order, exactly the jobs that ended with code 6, so the first of
+  // them is the first job after the reset.
+  task automatic fabric_event_listed(inout int position, input int count, input int job0, input int job1, input int job2,
+                                     input int window, input int beat, input int delay);
+    int lost;
+    int ended;
+    start_listed(position, count, job0, job1, job2);
+    fabric_reset_at(position + window, beat, delay);
+    limit = accepted;
+    mark_fabric_outcomes();
+    $display("fabric reset %0d cycles after beat %0d of position %0d: positions %0d to %0d in flight",
+             delay, beat, position + window, res_pos, accepted - 1);
+    wait_for_fabric_release();
+    wait_for_results(accepted);
+    position = accepted;
+    if (first_failed < 0) return;
+    lost = first_failed;
+    ended = accepted;
+    start_segment(position, ended - lost, seq_job[lost]);
+    for (int p = lost; p < ended; p++) seq_job[position + p - lost] = seq_job[p];
+    $display("positions %0d to %0d sent again as %0d to %0d", lost, ended - 1, position, limit - 1);
+    wait_for_results(limit);
+    position = limit;
+  endtask
+
   // FIGURES
   function automatic int longest_result_interval();
     int longest;
@@ -781,6 +904,8 @@
     int ctu_cycles;
     int restart;
     int first_job;
+    int position;
+    int lost_mask;
 
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
@@ -795,7 +920,7 @@
     long_backpressure = 1'b0;
 
     case (test_name)
-      "workload", "range", "reject", "window_errors", "mv_limits", "random": case_name = test_name;
+      "workload", "range", "reject", "window_errors", "mv_limits", "random", "reasons": case_name = test_name;
       "core_reset", "fabric_reset", "backpressure", "bursty_source": case_name = "resets";
       "both_resets": case_name = "random";
       default: begin
@@ -861,10 +986,63 @@
         // a merged job, whose late lanes end last
         fabric_event_at_release(restart, first_job, 236);
         fabric_event_at_release(restart, first_job, 236);
+
+        // stepped over the end of a job's window, across the dispatch of the job
+        lost_mask = 0;
+        for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
+          position = restart;
+          fabric_event(restart, first_job, 0, job_ref_beats[first_job] - 1, delay);
+          if (first_failed == position) lost_mask |= 1 << delay;
+        end
+        $display("window end sweep: the job lost its window at the delays of mask %b (delay 0 rightmost)", lost_mask[SWEEP_DELAYS-1:0]);
+        if (lost_mask == 0 || (lost_mask >> (SWEEP_DELAYS - 3)) != 0) begin
+          report_error("the window end sweep did not reach three delays after the dispatch", 1'b1);
+        end
+
+        // just after the dispatch
+        for (int delay = 0; delay < 3; delay++) begin
+          fabric_event_at_dispatch(restart, first_job, delay);
+        end
         start_segment(restart, 2, first_job);
         wait_for_results(limit);
       end
 
+      "reasons": begin
+        for (int code = 0; code <= 4; code++) begin
+          if (case_job(code, 0) < 0) begin
+            report_error($sformatf("case %s holds no job with code %0d", case_name, code), 1'b1);
+            finish_run();
+          end
+        end
+
+        // every job of the case, in order
+        start_segment(0, job_count, 0);
+        wait_for_results(job_count);
+        restart = job_count;
+
+        // a core reset, then both resets, with codes held, and the first jobs after them
+        // a rejected one and a good one in both orders
+        reset_with_codes(restart, 1'b0, case_job(4, 0), case_job(3, 0), case_job(2, 0), case_job(1, 0), case_job(0, 0));
+        reset_with_codes(restart, 1'b0, case_job(1, 0), case_job(2, 1), case_job(3, 1), case_job(0, 1), case_job(4, 1));
+        reset_with_codes(restart, 1'b1, case_job(1, 1), case_job(3, 2), case_job(4, 0), case_job(2, 0), case_job(0, 2));
+        reset_with_codes(restart, 1'b1, case_job(2, 1), case_job(4, 1), case_job(1, 0), case_job(0, 3), case_job(3, 0));
+
+        // a fabric reset alone in mid-traffic, with a good job in the lanes and the job
+        // behind it losing its window, first a rejected one and then a good one
+        fabric_event_listed(restart, 3, case_job(0, 4), case_job(3, 0), case_job(0, 5), 1, 200, 0);
+        fabric_event_listed(restart, 3, case_job(0, 0), case_job(0, 1), case_job(2, 0), 1, 200, 0);
+
+        // stepped over the end of a rejected job's window
+        for (int delay = 0; delay < SWEEP_DELAYS; delay++) begin
+          first_job = case_job(2 + delay % 3, 0);
+          fabric_event_listed(restart, 2, first_job, case_job(0, delay), first_job, 0, job_ref_beats[first_job] - 1, delay);
+        end
+        $display("rejected window end sweep: %0d jobs kept their code, %0d ended with code 6", rejected_kept, rejected_lost);
+        if (rejected_kept == 0 || rejected_lost == 0) begin
+          report_error("the rejected jobs at a fabric reset did not show both codes", 1'b1);
+        end
+      end
+
       "both_resets": begin
         start_segment(0, MAX_POSITIONS - 8, 0);
         repeat (600 + step_random(core_rand, 2000)) @(negedge core_clk);
