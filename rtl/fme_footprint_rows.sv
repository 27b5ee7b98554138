// Assembles each footprint row from three window beats, aligned to the footprint's first column.
module fme_footprint_rows (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 block_begin,     // the lane took a block job
  input  logic [2:0]           skip,            // footprint origin column mod 8
  input  logic                 beat_valid,
  input  logic [127:0]         beat_data,

  output logic                 row_strobe,      // first cycle that row holds a new row
  output logic [5:0]           row_number,
  output logic [39:0][7:0]     row
);

  logic [1:0] beat;
  logic [5:0] rows_seen;
  logic       receiving;
  logic       row_complete;

  assign row_complete = receiving & beat_valid & (beat == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat <= '0;
      rows_seen <= '0;
      receiving <= 1'b0;
      row_strobe <= 1'b0;
      row_number <= '0;
    end else begin
      row_strobe <= row_complete;
      if (block_begin) begin
        beat <= '0;
        rows_seen <= '0;
        receiving <= 1'b1;
      end else if (receiving & beat_valid) begin
        beat <= (beat == 2'd2) ? 2'd0 : beat + 2'd1;
        if (row_complete) begin
          row_number <= rows_seen;
          rows_seen <= rows_seen + 6'd1;
          if (rows_seen == 6'd39) begin
            receiving <= 1'b0;
          end
        end
      end
    end
  end

  // BEAT STAGING
  logic [1:0][127:0] staged;

  for (genvar b = 0; b < 2; b++) begin : g_stage
    logic stage_clk;

    fme_clock_gate u_stage_gate (
      .clk         (clk),
      .enable      ((receiving & beat_valid & (beat == 2'(b))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      if (!rst_n) begin
        staged[b] <= '0;
      end else begin
        staged[b] <= beat_data;
      end
    end
  end

  // ALIGNMENT
  logic [47:0][7:0] joined;
  logic [39:0][7:0] aligned;

  assign joined = {beat_data, staged[1], staged[0]};

  always_comb begin
    for (int c = 0; c < 40; c++) begin
      aligned[c] = joined[c + int'(skip)];
    end
  end

  logic row_clk;

  fme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_complete | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row <= '0;
    end else begin
      row <= aligned;
    end
  end

endmodule
