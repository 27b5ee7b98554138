// 4x4 Hadamard SATD of the candidates of a group, one block a cycle, with an accumulator each.
module fme_satd (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DIFFERENCE ROWS
  input  logic                 row_valid,
  input  logic [1:0]           row_position,      // block row within the 4x4 grid
  input  logic [2:0][7:0][8:0] row_difference,    // per candidate slot, 8 columns
  input  logic                 row_triple,        // three candidates in the group, else two
  input  logic [4:0]           row_base,          // candidate index of slot 0
  input  logic                 row_first,         // the candidates' first block row
  input  logic                 row_last,          // the candidates' last block row

  // CANDIDATE ENTERING THE TRANSFORM
  output logic                 score_valid,
  output logic                 score_last,
  output logic [4:0]           score_index,

  // LAST TERM OF A CANDIDATE
  output logic                 term_last,
  output logic [4:0]           term_index,
  output logic [20:0]          closing_satd,      // copy of cand_satd for the lane

  // CANDIDATE RESULT
  output logic                 cand_valid,
  output logic [4:0]           cand_index,
  output logic [20:0]          cand_satd
);

  typedef logic [3:0][3:0][8:0] block_t;

  // FILL ROWS
  logic [2:0][2:0][7:0][8:0] fill;

  for (genvar r = 0; r < 3; r++) begin : g_fill
    logic                 fill_clk;
    logic [2:0][7:0][8:0] fill_row;

    fme_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      ((row_valid & (row_position == 2'(r))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
      if (!rst_n) begin
        fill_row <= '0;
      end else begin
        fill_row <= row_difference;
      end
    end

    assign fill[r] = fill_row;
  end

  // DRAIN BLOCKS
  // Blocks are ordered (0,left) (1,left) (0,right) (1,right) (2,left) (2,right)
  // by slot and half, so a pair uses the first four and every candidate's
  // last block still leaves in index order.
  localparam logic [5:0][1:0] BLOCK_SLOT = {2'd2, 2'd2, 2'd1, 2'd0, 2'd1, 2'd0};
  localparam logic [5:0]      BLOCK_HALF = 6'b101100;

  logic [3:0][2:0][7:0][8:0] group_rows;
  block_t [5:0]              drain_next;
  block_t [5:0]              drain;
  logic                      group_load;

  assign group_load = row_valid & (row_position == 2'd3);
  assign group_rows = {row_difference, fill[2], fill[1], fill[0]};

  always_comb begin
    for (int p = 0; p < 6; p++) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          drain_next[p][r][c] = group_rows[r][BLOCK_SLOT[p]][4 * BLOCK_HALF[p] + c];
        end
      end
    end
  end

  logic drain_clk;

  fme_clock_gate u_drain_gate (
    .clk         (clk),
    .enable      (group_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    if (!rst_n) begin
      drain <= '0;
    end else begin
      drain <= drain_next;
    end
  end

  // DRAIN CONTROL
  logic [2:0] position;
  logic [2:0] remaining;
  logic [4:0] group_base;
  logic       group_first;
  logic       group_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= '0;
      remaining <= '0;
      group_base <= '0;
      group_first <= 1'b0;
      group_last <= 1'b0;
    end else if (group_load) begin
      position <= '0;
      remaining <= row_triple ? 3'd6 : 3'd4;
      group_base <= row_base;
      group_first <= row_first;
      group_last <= row_last;
    end else if (remaining != 3'd0) begin
      position <= position + 3'd1;
      remaining <= remaining - 3'd1;
    end
  end

  logic       head_valid;
  logic [1:0] head_slot;
  logic       head_right;

  assign head_valid = remaining != 3'd0;
  assign head_slot = BLOCK_SLOT[position];
  assign head_right = BLOCK_HALF[position];

  // BLOCK REGISTER
  block_t     block;
  logic       block_valid;
  logic [1:0] block_slot;
  logic       block_first;
  logic       block_last;
  logic [4:0] block_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= '0;
      block_valid <= 1'b0;
      block_slot <= '0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      block_index <= '0;
    end else begin
      block <= drain[position];
      block_valid <= head_valid;
      block_slot <= head_slot;
      block_first <= head_valid & group_first & ~head_right;
      block_last <= head_valid & group_last & head_right;
      block_index <= group_base + 5'(head_slot);
    end
  end

  assign score_valid = block_valid;
  assign score_last = block_last;
  assign score_index = block_index;

  // HADAMARD TRANSFORM
  logic [3:0][3:0][10:0] rows_done;
  logic [3:0][3:0][12:0] transform;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic [10:0] a0;
      logic [10:0] a1;
      logic [10:0] a2;
      logic [10:0] a3;
      a0 = 11'(signed'(block[r][0])) + 11'(signed'(block[r][1]));
      a1 = 11'(signed'(block[r][2])) + 11'(signed'(block[r][3]));
      a2 = 11'(signed'(block[r][0])) - 11'(signed'(block[r][1]));
      a3 = 11'(signed'(block[r][2])) - 11'(signed'(block[r][3]));
      rows_done[r][0] = a0 + a1;
      rows_done[r][1] = a0 - a1;
      rows_done[r][2] = a2 - a3;
      rows_done[r][3] = a2 + a3;
    end
    for (int c = 0; c < 4; c++) begin
      logic [12:0] b0;
      logic [12:0] b1;
      logic [12:0] b2;
      logic [12:0] b3;
      b0 = 13'(signed'(rows_done[0][c])) + 13'(signed'(rows_done[1][c]));
      b1 = 13'(signed'(rows_done[2][c])) + 13'(signed'(rows_done[3][c]));
      b2 = 13'(signed'(rows_done[0][c])) - 13'(signed'(rows_done[1][c]));
      b3 = 13'(signed'(rows_done[2][c])) - 13'(signed'(rows_done[3][c]));
      transform[0][c] = b0 + b1;
      transform[1][c] = b0 - b1;
      transform[2][c] = b2 - b3;
      transform[3][c] = b2 + b3;
    end
  end

  // Coefficients are kept as ones' complements of their magnitudes with the
  // sign beside, and the signs are added back as a count in the next stage.
  logic [3:0][3:0][11:0] coefficient;
  logic [15:0]           coefficient_sign;
  logic                  coefficient_valid;
  logic [1:0]            coefficient_slot;
  logic                  coefficient_first;
  logic                  coefficient_last;
  logic [4:0]            coefficient_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient <= '0;
      coefficient_sign <= '0;
      coefficient_valid <= 1'b0;
      coefficient_slot <= '0;
      coefficient_first <= 1'b0;
      coefficient_last <= 1'b0;
      coefficient_index <= '0;
    end else begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          coefficient[r][c] <= transform[r][c][11:0] ^ {12{transform[r][c][12]}};
          coefficient_sign[4*r+c] <= transform[r][c][12];
        end
      end
      coefficient_valid <= block_valid;
      coefficient_slot <= block_slot;
      coefficient_first <= block_first;
      coefficient_last <= block_last;
      coefficient_index <= block_index;
    end
  end

  // ABSOLUTE SUM
  // Every coefficient of one block has the parity of the block's sum, so the
  // sum of magnitudes is even and (sum + 1) >> 1 is the plain half.
  logic [16:0] magnitude_sum;

  always_comb begin
    magnitude_sum = '0;
    for (int i = 0; i < 16; i++) begin
      magnitude_sum = magnitude_sum + 17'(coefficient[i / 4][i % 4]) + 17'(coefficient_sign[i]);
    end
  end

  logic [15:0] term;
  logic        term_valid;
  logic [1:0]  term_slot;
  logic        term_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term <= '0;
      term_valid <= 1'b0;
      term_slot <= '0;
      term_first <= 1'b0;
      term_last <= 1'b0;
      term_index <= '0;
    end else begin
      term <= magnitude_sum[16:1];
      term_valid <= coefficient_valid;
      term_slot <= coefficient_slot;
      term_first <= coefficient_first;
      term_last <= coefficient_last;
      term_index <= coefficient_index;
    end
  end

  // ACCUMULATORS
  logic [2:0][20:0] accumulator;
  logic [20:0]      total;

  assign total = (term_first ? 21'd0 : accumulator[term_slot]) + 21'(term);

  for (genvar a = 0; a < 3; a++) begin : g_accumulator
    logic        accumulator_clk;
    logic [20:0] sum;

    fme_clock_gate u_accumulator_gate (
      .clk         (clk),
      .enable      ((term_valid & (term_slot == 2'(a))) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (accumulator_clk)
    );

    always_ff @(posedge accumulator_clk) begin
      if (!rst_n) begin
        sum <= '0;
      end else begin
        sum <= total;
      end
    end

    assign accumulator[a] = sum;
  end

  // CANDIDATE RESULT
  // The closing sum is registered into cand_satd itself, which drives the
  // port with no logic after it, and into a copy that the lane reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
      cand_index <= '0;
      cand_satd <= '0;
      closing_satd <= '0;
    end else begin
      cand_valid <= term_valid & term_last;
      if (term_valid & term_last) begin
        cand_index <= term_index;
        cand_satd <= total;
        closing_satd <= total;
      end
    end
  end

endmodule
