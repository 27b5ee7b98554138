// Job dispatcher: hands decoded jobs to the lanes, or rejects them, in order.
module fme_dispatcher (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                window_lost,

  input  logic                head_valid,
  output logic                head_pop,
  input  logic [1:0]          head_mode,
  input  logic [11:0]         head_lambda,
  input  logic                head_error,
  input  logic                head_lost,
  input  logic [3:0][63:0]    head_word,
  input  logic [3:0][6:0]     head_c0,

  input  logic                next_full,
  input  logic                next_bad,
  input  logic                next_buffer,
  output logic                claim,
  output logic                claim_read,

  output logic [3:0]          blk_valid,
  input  logic [3:0]          blk_ready,
  output logic [3:0][63:0]    blk_data,
  input  logic [3:0]          blk_loaded,
  output logic [3:0]          blk_start,

  output logic                xbar_start,
  output logic                xbar_buffer,
  input  logic                xbar_busy,

  output logic                source_push,
  output logic                source_route,
  input  logic                source_space,

  output logic                merge_load,
  input  logic                merge_ready,

  output logic                result_push,
  output logic                result_error,
  input  logic                result_space
);

  localparam logic [1:0] MODE_QUAD   = 2'd0;
  localparam logic [1:0] MODE_HALVES = 2'd1;
  localparam logic [1:0] MODE_WHOLE  = 2'd2;

  // DECISION
  // A job that lost its window to a fabric reset takes none, and no window
  // is claimed while that reset is being seen.
  logic       sending;
  logic [3:0] start_pending;
  logic       window_ready;
  logic       rejected;
  logic       lanes_free;
  logic       reject_go;
  logic       dispatch_go;
  logic       send_done;

  assign window_ready = next_full & ~window_lost;
  assign rejected     = head_error | head_lost;
  assign lanes_free   = (&blk_ready) & merge_ready & ~xbar_busy & (start_pending == 4'd0) & ~sending;

  assign reject_go   = head_valid & ~sending & source_space & result_space
                     & (head_lost | (window_ready & (rejected | next_bad)));
  assign dispatch_go = head_valid & ~rejected & window_ready & ~next_bad & lanes_free
                     & source_space & result_space;

  assign claim      = (reject_go & ~head_lost) | dispatch_go;
  assign claim_read = dispatch_go;

  // BLOCK JOB WORDS
  logic [3:0] accepted;
  logic [3:0] second_word;
  logic [3:0] lane_loaded;
  logic       data_clk;
  logic       buffer;

  assign accepted  = blk_valid & blk_ready;
  assign send_done = sending & (lane_loaded == 4'b1111);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sending     <= 1'b0;
      blk_valid   <= 4'b0000;
      second_word <= 4'b0000;
      lane_loaded <= 4'b0000;
      buffer      <= 1'b0;
    end else if (dispatch_go) begin
      sending     <= 1'b1;
      blk_valid   <= 4'b1111;
      second_word <= 4'b0000;
      lane_loaded <= 4'b0000;
      buffer      <= next_buffer;
    end else if (send_done) begin
      sending <= 1'b0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (accepted[q]) begin
          second_word[q] <= 1'b1;
          blk_valid[q]   <= ~second_word[q];
          lane_loaded[q] <= second_word[q];
        end
      end
    end
  end

  fme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (dispatch_go | (|accepted) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // Word 1 carries the footprint skip (c0 mod 8), the mode and lambda.
  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      blk_data <= '0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (dispatch_go) begin
          blk_data[q] <= head_word[q];
        end else if (accepted[q]) begin
          blk_data[q] <= {47'd0, head_lambda, head_mode, head_c0[q][2:0]};
        end
      end
    end
  end

  // JOB HAND-OFF
  // The source token goes out with the dispatch, so the job's first beats
  // wait at the lane ports while the block words are sent.
  assign head_pop     = reject_go | send_done;
  assign xbar_start   = send_done;
  assign xbar_buffer  = buffer;
  assign source_push  = reject_go | dispatch_go;
  assign source_route = dispatch_go;
  assign merge_load   = dispatch_go & (head_mode != MODE_QUAD);
  assign result_push  = reject_go | dispatch_go;
  assign result_error = reject_go;

  // BLOCK START
  // A merged PU starts only when every lane of it has loaded, so its lanes
  // emit their candidates in the same cycles.
  logic [1:0] run_mode;
  logic [3:0] ready_to_start;
  logic [3:0] start_now;

  assign ready_to_start = start_pending & blk_loaded;

  always_comb begin
    case (run_mode)
      MODE_HALVES: begin
        start_now[1:0] = {2{&ready_to_start[1:0]}};
        start_now[3:2] = {2{&ready_to_start[3:2]}};
      end
      MODE_WHOLE: begin
        start_now = {4{&ready_to_start}};
      end
      default: begin
        start_now = ready_to_start;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_mode      <= MODE_QUAD;
      start_pending <= 4'b0000;
      blk_start     <= 4'b0000;
    end else begin
      blk_start <= start_now;
      if (send_done) begin
        run_mode      <= head_mode;
        start_pending <= 4'b1111;
      end else begin
        start_pending <= start_pending & ~start_now;
      end
    end
  end

endmodule
