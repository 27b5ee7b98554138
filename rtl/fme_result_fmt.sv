// Result formatter: one word per PU, jobs in command order.
module fme_result_fmt (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                source_done,

  input  logic                job_push,
  input  logic                job_error,
  input  logic [1:0]          job_mode,
  input  logic [3:0]          job_tag,
  output logic                job_space,

  input  logic [3:0]          lane_res_valid,
  output logic [3:0]          lane_res_ready,
  input  logic [3:0][63:0]    lane_res_data,

  input  logic [1:0]          merge_valid,
  output logic [1:0]          merge_take,
  input  logic [1:0][31:0]    merge_vector,
  input  logic [1:0][23:0]    merge_cost,

  output logic                res_valid,
  input  logic                res_ready,
  output logic [63:0]         res_data
);

  localparam logic [1:0] MODE_QUAD   = 2'd0;
  localparam logic [1:0] MODE_HALVES = 2'd1;

  // WORD HAND-OFF
  // res_ready arrives late in the cycle, so every count that a leaving word
  // changes is stepped from registered state beforehand, and the queue count
  // and lane ready are formed both with and without the word. emit only picks
  // between these values and sets the valid flag, and no sum or compare
  // follows it.
  logic word_armed;
  logic emit;

  assign emit = word_armed & (~res_valid | res_ready);

  // JOB QUEUE
  logic [3:0][6:0] queue;
  logic [6:0]      queue_head;
  logic [2:0]      queue_count;
  logic [2:0]      queue_count_up;
  logic [2:0]      queue_count_down;
  logic [2:0]      queue_count_held;
  logic [2:0]      queue_count_emitted;
  logic [1:0]      queue_read;
  logic [1:0]      queue_read_next;
  logic [1:0]      queue_write;
  logic            queue_filled;
  logic            pop_held;
  logic            pop_emitted;
  logic            queue_pop;
  logic            current_valid;
  logic            current_final;

  assign job_space  = queue_count != 3'd4;
  assign queue_head = queue[queue_read];

  assign queue_filled = queue_count != 3'd0;
  assign pop_held     = queue_filled & ~current_valid;
  assign pop_emitted  = queue_filled & (~current_valid | current_final);
  assign queue_pop    = emit ? pop_emitted : pop_held;

  assign queue_count_up   = queue_count + 3'd1;
  assign queue_count_down = queue_count - 3'd1;
  assign queue_read_next  = queue_read + 2'd1;

  always_comb begin
    queue_count_held = queue_count;
    if (job_push & ~pop_held) begin
      queue_count_held = queue_count_up;
    end else if (~job_push & pop_held) begin
      queue_count_held = queue_count_down;
    end
    queue_count_emitted = queue_count;
    if (job_push & ~pop_emitted) begin
      queue_count_emitted = queue_count_up;
    end else if (~job_push & pop_emitted) begin
      queue_count_emitted = queue_count_down;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_count <= 3'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queue_count <= emit ? queue_count_emitted : queue_count_held;
      if (job_push) begin
        queue[queue_write] <= {job_error, job_mode, job_tag};
        queue_write        <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read_next;
      end
    end
  end

  // CURRENT JOB
  logic       current_error;
  logic [1:0] current_mode;
  logic [3:0] current_tag;
  logic [1:0] current_pu;
  logic [1:0] current_pu_next;
  logic [1:0] current_last;
  logic       current_quad;
  logic [1:0] head_last;
  logic       job_end;

  assign current_quad    = current_mode == MODE_QUAD;
  assign current_final   = current_pu == current_last;
  assign current_pu_next = current_pu + 2'd1;
  assign job_end         = emit & current_final;

  always_comb begin
    case (queue_head[5:4])
      MODE_QUAD:   head_last = 2'd3;
      MODE_HALVES: head_last = 2'd1;
      default:     head_last = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      current_error <= 1'b0;
      current_mode  <= 2'd0;
      current_tag   <= 4'd0;
      current_pu    <= 2'd0;
      current_last  <= 2'd0;
    end else if (queue_pop) begin
      current_valid <= 1'b1;
      {current_error, current_mode, current_tag} <= queue_head;
      current_pu    <= 2'd0;
      current_last  <= head_last;
    end else if (job_end) begin
      current_valid <= 1'b0;
    end else if (emit) begin
      current_pu <= current_pu_next;
    end
  end

  // SOURCE CREDITS
  // A job's words leave only after its 256 source beats have been taken, so
  // a host that has every result may restart the source at the next job.
  logic [2:0] source_credit;
  logic [2:0] credit_up;
  logic [2:0] credit_down;

  assign credit_up   = source_credit + 3'd1;
  assign credit_down = source_credit - 3'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_credit <= 3'd0;
    end else if (source_done & ~job_end) begin
      source_credit <= credit_up;
    end else if (~source_done & job_end) begin
      source_credit <= credit_down;
    end
  end

  // LANE RESULTS
  // Lanes are asked in PU order, and a lane's ready is raised only while the
  // capture buffer can still take the word that a transfer would bring.
  logic             fetching;
  logic             fetching_held;
  logic             fetching_emitted;
  logic [1:0]       fetch_lane;
  logic [1:0]       fetch_lane_step;
  logic [1:0]       fetch_lane_held;
  logic [1:0]       fetch_lane_emitted;
  logic             head_fetch;
  logic             transfer;
  logic [1:0][55:0] capture;
  logic [1:0]       capture_count;
  logic [1:0]       capture_count_up;
  logic [1:0]       capture_count_down;
  logic [1:0]       capture_count_held;
  logic [1:0]       capture_count_emitted;
  logic             capture_read;
  logic             capture_write;
  logic             capture_take;
  logic             capture_clk;
  logic [3:0]       ready_held;
  logic [3:0]       ready_emitted;

  assign transfer     = |(lane_res_valid & lane_res_ready);
  assign head_fetch   = (queue_head[5:4] == MODE_QUAD) & ~queue_head[6];
  assign capture_take = ~current_error & current_quad;

  assign fetch_lane_step    = fetch_lane + 2'd1;
  assign capture_count_up   = capture_count + 2'd1;
  assign capture_count_down = capture_count - 2'd1;

  always_comb begin
    fetching_held      = fetching;
    fetch_lane_held    = fetch_lane;
    fetching_emitted   = fetching;
    fetch_lane_emitted = fetch_lane;
    if (transfer) begin
      fetching_held      = fetch_lane != 2'd3;
      fetch_lane_held    = fetch_lane_step;
      fetching_emitted   = fetch_lane != 2'd3;
      fetch_lane_emitted = fetch_lane_step;
    end
    if (pop_held & head_fetch) begin
      fetching_held   = 1'b1;
      fetch_lane_held = 2'd0;
    end
    if (pop_emitted & head_fetch) begin
      fetching_emitted   = 1'b1;
      fetch_lane_emitted = 2'd0;
    end

    capture_count_held = transfer ? capture_count_up : capture_count;
    capture_count_emitted = capture_count;
    if (transfer & ~capture_take) begin
      capture_count_emitted = capture_count_up;
    end else if (~transfer & capture_take) begin
      capture_count_emitted = capture_count_down;
    end

    for (int q = 0; q < 4; q++) begin
      ready_held[q]    = fetching_held & (fetch_lane_held == 2'(q)) & (capture_count_held != 2'd2);
      ready_emitted[q] = fetching_emitted & (fetch_lane_emitted == 2'(q)) & (capture_count_emitted != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching       <= 1'b0;
      fetch_lane     <= 2'd0;
      lane_res_ready <= 4'd0;
      capture_count  <= 2'd0;
      capture_read   <= 1'b0;
      capture_write  <= 1'b0;
    end else begin
      fetching       <= emit ? fetching_emitted : fetching_held;
      fetch_lane     <= emit ? fetch_lane_emitted : fetch_lane_held;
      capture_count  <= emit ? capture_count_emitted : capture_count_held;
      lane_res_ready <= emit ? ready_emitted : ready_held;
      if (transfer) begin
        capture_write <= ~capture_write;
      end
      if (emit & capture_take) begin
        capture_read <= ~capture_read;
      end
    end
  end

  fme_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (transfer | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!rst_n) begin
      capture <= '0;
    end else begin
      capture[capture_write] <= lane_res_data[fetch_lane][55:0];
    end
  end

  // WORD SELECTION
  logic        word_ready;
  logic [31:0] word_vector;
  logic [23:0] word_cost;

  always_comb begin
    word_vector = 32'd0;
    word_cost   = 24'd0;
    if (current_error) begin
      word_ready = 1'b1;
    end else if (current_quad) begin
      word_ready  = capture_count != 2'd0;
      word_vector = capture[capture_read][31:0];
      word_cost   = capture[capture_read][55:32];
    end else begin
      word_ready  = merge_valid[current_pu[0]];
      word_vector = merge_vector[current_pu[0]];
      word_cost   = merge_cost[current_pu[0]];
    end
  end

  assign word_armed = current_valid & word_ready & (source_credit != 3'd0);
  assign merge_take = {2{emit & ~current_error & ~current_quad}}
                    & {current_pu[0], ~current_pu[0]};

  // OUTPUT REGISTER
  // The word register sits behind a clock gate so that res_ready reaches only
  // the gate's enable and the valid flag, not a 64-bit load select.
  logic word_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else if (emit) begin
      res_valid <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  fme_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (emit | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      res_data <= 64'd0;
    end else begin
      res_data <= {current_error, 1'b0, current_tag, current_pu, word_cost, word_vector};
    end
  end

endmodule
