// Routes each job's source CTU to the lanes in raster order, or drops it.
module fme_source_router (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              src_valid,
  output logic              src_ready,
  input  logic [127:0]      src_data,

  input  logic              job_push,
  input  logic              job_route,
  output logic              job_space,
  output logic              job_done,

  output logic [3:0]        lane_valid,
  input  logic [3:0]        lane_ready,
  output logic [1:0][127:0] lane_data
);

  // PORT
  // The port takes no more beats than the queued jobs still owe, so the
  // source of a job waits outside until the job has been dispatched.
  logic         beat_valid;
  logic         beat_pop;
  logic [127:0] beat;
  logic [9:0]   owed;
  logic [9:0]   owed_next;

  assign owed_next = owed + (job_push ? 10'd256 : 10'd0) - {9'd0, src_valid & src_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 10'd0;
    end else begin
      owed <= owed_next;
    end
  end

  fme_port_fifo #(.WIDTH(128)) u_port (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_open   (owed_next != 10'd0),
    .in_valid  (src_valid),
    .in_ready  (src_ready),
    .in_data   (src_data),
    .out_valid (beat_valid),
    .out_ready (beat_pop),
    .out_data  (beat)
  );

  // JOB TOKENS
  // Each token covers one job's 256 beats, routed for a good job and dropped
  // for a rejected one.
  logic [1:0] token_count;
  logic [1:0] token_route;
  logic       token_read;
  logic       token_write;
  logic       token_valid;
  logic       token_done;
  logic [7:0] beat_index;

  assign token_valid = token_count != 2'd0;
  assign job_space   = token_count != 2'd2;
  assign token_done  = beat_pop & (beat_index == 8'd255);
  assign job_done    = token_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_count <= 2'd0;
      token_route <= 2'b00;
      token_read  <= 1'b0;
      token_write <= 1'b0;
      beat_index  <= 8'd0;
    end else begin
      token_count <= token_count + {1'b0, job_push} - {1'b0, token_done};
      if (job_push) begin
        token_route[token_write] <= job_route;
        token_write              <= ~token_write;
      end
      if (token_done) begin
        token_read <= ~token_read;
      end
      if (beat_pop) begin
        beat_index <= beat_index + 8'd1;
      end
    end
  end

  // LANE SELECTION
  // Beat b is row b / 4 and group b mod 4 of the CTU, so it belongs to lane
  // 2 * (row / 32) + (group / 2). Lanes 0 and 2 (west) never take beats at
  // the same time, nor do lanes 1 and 3 (east), so each side has one port
  // register, and a lane that holds its beat back does not stop the other side.
  logic       routing;
  logic       beat_east;
  logic       beat_south;
  logic [1:0] side_valid;
  logic [1:0] side_south;
  logic [1:0] side_free;
  logic [1:0] side_load;

  assign routing    = token_valid & token_route[token_read];
  assign beat_east  = beat_index[1];
  assign beat_south = beat_index[7];

  assign side_free[0] = ~side_valid[0] | lane_ready[{side_south[0], 1'b0}];
  assign side_free[1] = ~side_valid[1] | lane_ready[{side_south[1], 1'b1}];
  assign beat_pop     = beat_valid & token_valid & (~routing | side_free[beat_east]);
  assign side_load[0] = beat_pop & routing & ~beat_east;
  assign side_load[1] = beat_pop & routing & beat_east;

  // LANE PORT REGISTERS
  for (genvar e = 0; e < 2; e++) begin : g_side
    logic         data_clk;
    logic [127:0] data;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        side_valid[e] <= 1'b0;
        side_south[e] <= 1'b0;
      end else if (side_load[e]) begin
        side_valid[e] <= 1'b1;
        side_south[e] <= beat_south;
      end else if (side_free[e]) begin
        side_valid[e] <= 1'b0;
      end
    end

    fme_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (side_load[e] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge data_clk) begin
      if (!rst_n) begin
        data <= '0;
      end else begin
        data <= beat;
      end
    end

    assign lane_data[e] = data;
  end

  assign lane_valid[0] = side_valid[0] & ~side_south[0];
  assign lane_valid[2] = side_valid[0] & side_south[0];
  assign lane_valid[1] = side_valid[1] & ~side_south[1];
  assign lane_valid[3] = side_valid[1] & side_south[1];

endmodule
