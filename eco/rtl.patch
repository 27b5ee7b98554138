--- a/rtl/fme_cmd_decoder.sv
+++ b/rtl/fme_cmd_decoder.sv
@@ -15,6 +15,7 @@
   output logic [11:0]         head_lambda,
   output logic [3:0]          head_tag,
   output logic                head_error,
+  output logic [2:0]          head_reason,
   output logic                head_lost,
   output logic [3:0][63:0]    head_word,
   output logic [3:0][6:0]     head_c0,
@@ -26,6 +27,12 @@
   localparam logic [1:0] MODE_WHOLE    = 2'd2;
   localparam logic [1:0] MODE_RESERVED = 2'd3;
 
+  localparam logic [2:0] REASON_NONE       = 3'd0;
+  localparam logic [2:0] REASON_RESERVED   = 3'd1;
+  localparam logic [2:0] REASON_FRACTIONAL = 3'd2;
+  localparam logic [2:0] REASON_OUTSIDE    = 3'd3;
+  localparam logic [2:0] REASON_MVD        = 3'd4;
+
   // PACKET FRAMING
   // A header is taken only when a queue entry is free for its job, so the
   // entry is claimed on the edge that takes the header.
@@ -193,6 +200,20 @@
                    | (difference_y > 17'sd32767) | (difference_y < -17'sd32768);
   assign pu_bad    = low_bits | outside | mvd_range;
 
+  logic [2:0] pu_reason;
+
+  always_comb begin
+    if (low_bits) begin
+      pu_reason = REASON_FRACTIONAL;
+    end else if (outside) begin
+      pu_reason = REASON_OUTSIDE;
+    end else if (mvd_range) begin
+      pu_reason = REASON_MVD;
+    end else begin
+      pu_reason = REASON_NONE;
+    end
+  end
+
   // LANES OF THIS PU
   logic [3:0]      lane_hit;
   logic [3:0][6:0] lane_c0;
@@ -328,12 +349,31 @@
     assign entry_r0[e]     = r0;
   end
 
+  // REASON CODES
+  // An entry keeps the first cause that its job shows: the reserved mode at the
+  // header, else the first PU word with a cause.
+  logic [1:0][2:0] reason;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      reason <= '0;
+    end else begin
+      if (header_write) begin
+        reason[word_entry] <= (word[49:48] == MODE_RESERVED) ? REASON_RESERVED : REASON_NONE;
+      end
+      if (pu_valid && reason[word_entry] == REASON_NONE) begin
+        reason[word_entry] <= pu_reason;
+      end
+    end
+  end
+
   // HEAD OF QUEUE
   assign head_valid  = complete[head_index];
   assign head_mode   = entry_mode[head_index];
   assign head_lambda = entry_lambda[head_index];
   assign head_tag    = entry_tag[head_index];
   assign head_error  = error[head_index];
+  assign head_reason = reason[head_index];
   assign head_lost   = lost[head_index];
   assign head_word   = entry_word[head_index];
   assign head_c0     = entry_c0[head_index];
--- a/rtl/fme_dispatcher.sv
+++ b/rtl/fme_dispatcher.sv
@@ -10,6 +10,7 @@
   input  logic [1:0]          head_mode,
   input  logic [11:0]         head_lambda,
   input  logic                head_error,
+  input  logic [2:0]          head_reason,
   input  logic                head_lost,
   input  logic [3:0][63:0]    head_word,
   input  logic [3:0][6:0]     head_c0,
@@ -39,6 +40,7 @@
 
   output logic                result_push,
   output logic                result_error,
+  output logic [2:0]          result_reason,
   input  logic                result_space
 );
 
@@ -46,6 +48,9 @@
   localparam logic [1:0] MODE_HALVES = 2'd1;
   localparam logic [1:0] MODE_WHOLE  = 2'd2;
 
+  localparam logic [2:0] REASON_WINDOW = 3'd5;
+  localparam logic [2:0] REASON_RESET  = 3'd6;
+
   // DECISION
   // A job that lost its window to a fabric reset takes none, and no window
   // is claimed while that reset is being seen.
@@ -140,6 +145,17 @@
   assign result_push  = reject_go | dispatch_go;
   assign result_error = reject_go;
 
+  // A job that lost its window took none, whatever else is wrong with it.
+  always_comb begin
+    if (head_lost) begin
+      result_reason = REASON_RESET;
+    end else if (head_error) begin
+      result_reason = head_reason;
+    end else begin
+      result_reason = REASON_WINDOW;
+    end
+  end
+
   // BLOCK START
   // A merged PU starts only when every lane of it has loaded, so its lanes
   // emit their candidates in the same cycles.
--- a/rtl/fme_result_fmt.sv
+++ b/rtl/fme_result_fmt.sv
@@ -8,6 +8,7 @@
 
   input  logic                job_push,
   input  logic                job_error,
+  input  logic [2:0]          job_reason,
   input  logic [1:0]          job_mode,
   input  logic [3:0]          job_tag,
   output logic                job_space,
@@ -42,6 +43,7 @@
 
   // JOB QUEUE
   logic [3:0][6:0] queue;
+  logic [3:0][2:0] queue_reason;
   logic [6:0]      queue_head;
   logic [2:0]      queue_count;
   logic [2:0]      queue_count_up;
@@ -87,15 +89,17 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      queue       <= '0;
-      queue_count <= 3'd0;
+      queue        <= '0;
+      queue_reason <= '0;
+      queue_count  <= 3'd0;
       queue_read  <= 2'd0;
       queue_write <= 2'd0;
     end else begin
       queue_count <= emit ? queue_count_emitted : queue_count_held;
       if (job_push) begin
-        queue[queue_write] <= {job_error, job_mode, job_tag};
-        queue_write        <= queue_write + 2'd1;
+        queue[queue_write]        <= {job_error, job_mode, job_tag};
+        queue_reason[queue_write] <= job_reason;
+        queue_write               <= queue_write + 2'd1;
       end
       if (queue_pop) begin
         queue_read <= queue_read_next;
@@ -105,6 +109,7 @@
 
   // CURRENT JOB
   logic       current_error;
+  logic [2:0] current_reason;
   logic [1:0] current_mode;
   logic [3:0] current_tag;
   logic [1:0] current_pu;
@@ -129,15 +134,17 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      current_valid <= 1'b0;
-      current_error <= 1'b0;
-      current_mode  <= 2'd0;
+      current_valid  <= 1'b0;
+      current_error  <= 1'b0;
+      current_reason <= 3'd0;
+      current_mode   <= 2'd0;
       current_tag   <= 4'd0;
       current_pu    <= 2'd0;
       current_last  <= 2'd0;
     end else if (queue_pop) begin
       current_valid <= 1'b1;
       {current_error, current_mode, current_tag} <= queue_head;
+      current_reason <= queue_reason[queue_read];
       current_pu    <= 2'd0;
       current_last  <= head_last;
     end else if (job_end) begin
@@ -281,6 +288,7 @@
     word_cost   = 24'd0;
     if (current_error) begin
       word_ready = 1'b1;
+      word_cost  = {21'd0, current_reason};
     end else if (current_quad) begin
       word_ready  = capture_count != 2'd0;
       word_vector = capture[capture_read][31:0];
--- a/rtl/fme_top.sv
+++ b/rtl/fme_top.sv
@@ -102,6 +102,7 @@
   logic [11:0]     head_lambda;
   logic [3:0]      head_tag;
   logic            head_error;
+  logic [2:0]      head_reason;
   logic            head_lost;
   logic [3:0][63:0] head_word;
   logic [3:0][6:0] head_c0;
@@ -121,6 +122,7 @@
     .head_lambda (head_lambda),
     .head_tag    (head_tag),
     .head_error  (head_error),
+    .head_reason (head_reason),
     .head_lost   (head_lost),
     .head_word   (head_word),
     .head_c0     (head_c0),
@@ -238,7 +240,8 @@
   logic merge_load;
   logic merge_ready;
   logic result_push;
-  logic result_error;
+  logic       result_error;
+  logic [2:0] result_reason;
   logic result_space;
   logic source_done;
 
@@ -252,6 +255,7 @@
     .head_mode    (head_mode),
     .head_lambda  (head_lambda),
     .head_error   (head_error),
+    .head_reason  (head_reason),
     .head_lost    (head_lost),
     .head_word    (head_word),
     .head_c0      (head_c0),
@@ -275,6 +279,7 @@
     .merge_ready  (merge_ready),
     .result_push  (result_push),
     .result_error (result_error),
+    .result_reason (result_reason),
     .result_space (result_space)
   );
 
@@ -330,6 +335,7 @@
     .source_done    (source_done),
     .job_push       (result_push),
     .job_error      (result_error),
+    .job_reason     (result_reason),
     .job_mode       (head_mode),
     .job_tag        (head_tag),
     .job_space      (result_space),
