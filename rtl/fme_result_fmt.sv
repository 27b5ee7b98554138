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

  // JOB QUEUE
  logic [3:0][6:0] queue;
  logic [2:0]      queue_count;
  logic [1:0]      queue_read;
  logic [1:0]      queue_write;
  logic            queue_pop;

  assign job_space = queue_count != 3'd4;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue       <= '0;
      queue_count <= 3'd0;
      queue_read  <= 2'd0;
      queue_write <= 2'd0;
    end else begin
      queue_count <= queue_count + {2'd0, job_push} - {2'd0, queue_pop};
      if (job_push) begin
        queue[queue_write] <= {job_error, job_mode, job_tag};
        queue_write        <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
    end
  end

  // CURRENT JOB
  logic       current_valid;
  logic       current_error;
  logic [1:0] current_mode;
  logic [3:0] current_tag;
  logic [1:0] current_pu;
  logic [1:0] current_last;
  logic       current_quad;
  logic       emit;
  logic       job_end;

  assign current_quad = current_mode == MODE_QUAD;
  assign job_end      = emit & (current_pu == current_last);
  assign queue_pop    = (queue_count != 3'd0) & (~current_valid | job_end);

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
      {current_error, current_mode, current_tag} <= queue[queue_read];
      current_pu    <= 2'd0;
      case (queue[queue_read][5:4])
        MODE_QUAD:   current_last <= 2'd3;
        MODE_HALVES: current_last <= 2'd1;
        default:     current_last <= 2'd0;
      endcase
    end else if (job_end) begin
      current_valid <= 1'b0;
    end else if (emit) begin
      current_pu <= current_pu + 2'd1;
    end
  end

  // SOURCE CREDITS
  // A job's words leave only after its 256 source beats have been taken, so
  // a host that has every result may restart the source at the next job.
  logic [2:0] source_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      source_credit <= 3'd0;
    end else begin
      source_credit <= source_credit + {2'd0, source_done} - {2'd0, job_end};
    end
  end

  // LANE RESULTS
  // Lanes are asked in PU order, and a lane's ready is raised only while the
  // capture buffer can still take the word that a transfer would bring.
  logic             fetching;
  logic             fetching_next;
  logic             fetch_start;
  logic [1:0]       fetch_lane;
  logic [1:0]       fetch_lane_next;
  logic             transfer;
  logic [1:0][55:0] capture;
  logic [1:0]       capture_count;
  logic [1:0]       capture_count_next;
  logic             capture_read;
  logic             capture_write;
  logic             capture_pop;
  logic             capture_clk;

  assign transfer    = |(lane_res_valid & lane_res_ready);
  assign fetch_start = queue_pop & (queue[queue_read][5:4] == MODE_QUAD) & ~queue[queue_read][6];

  always_comb begin
    fetching_next   = fetching;
    fetch_lane_next = fetch_lane;
    if (fetch_start) begin
      fetching_next   = 1'b1;
      fetch_lane_next = 2'd0;
    end else if (transfer) begin
      fetch_lane_next = fetch_lane + 2'd1;
      fetching_next   = fetch_lane != 2'd3;
    end
  end

  assign capture_count_next = capture_count + {1'b0, transfer} - {1'b0, capture_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetching       <= 1'b0;
      fetch_lane     <= 2'd0;
      lane_res_ready <= 4'd0;
      capture_count  <= 2'd0;
      capture_read   <= 1'b0;
      capture_write  <= 1'b0;
    end else begin
      fetching      <= fetching_next;
      fetch_lane    <= fetch_lane_next;
      capture_count <= capture_count_next;
      for (int q = 0; q < 4; q++) begin
        lane_res_ready[q] <= fetching_next & (fetch_lane_next == 2'(q)) & (capture_count_next != 2'd2);
      end
      if (transfer) begin
        capture_write <= ~capture_write;
      end
      if (capture_pop) begin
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

  assign emit        = current_valid & word_ready & (source_credit != 3'd0) & (~res_valid | res_ready);
  assign capture_pop = emit & ~current_error & current_quad;
  assign merge_take  = {2{emit & ~current_error & ~current_quad}}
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
