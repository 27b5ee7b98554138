// 4x4 Hadamard SATD of the candidates of a group, one block a cycle, with an accumulator each.
module fme_satd (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // DIFFERENCE ROWS
  input  logic                 row_valid,
  input  logic [1:0]           row_position,      // block row within the 4x4 grid
  input  logic [2:0][7:0][8:0] row_difference,    // per candidate slot, 8 columns
  input  logic [1:0]           row_slots,         // candidates in the group, 1 to 3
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
  // Blocks leave slot by slot, left half first, so a group of n candidates
  // uses the first 2n positions.
  localparam logic [5:0][1:0] BLOCK_SLOT = {2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0};
  localparam logic [5:0]      BLOCK_HALF = 6'b101010;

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
      remaining <= {row_slots, 1'b0};
      group_base <= row_base;
      group_first <= row_first;
      group_last <= row_last;
    end else if (remaining != 3'd0) begin
      position <= position + 3'd1;
      remaining <= remaining - 3'd1;
    end
  end

  // The position stops at 5, and the compares below give zero for 6 and 7.
  logic       head_valid;
  logic [1:0] head_slot;
  logic       head_right;
  block_t     head_block;

  assign head_valid = remaining != 3'd0;

  always_comb begin
    head_slot = '0;
    head_right = 1'b0;
    head_block = '0;
    for (int p = 0; p < 6; p++) begin
      if (position == 3'(p)) begin
        head_slot = BLOCK_SLOT[p];
        head_right = BLOCK_HALF[p];
        head_block = drain[p];
      end
    end
  end

  // BLOCK REGISTER
  block_t     block;
  logic       block_valid;
  logic [1:0] block_slot;
  logic       block_first;
  logic       block_last;
  logic [4:0] block_index;

  // The block, row and coefficient registers take a new value only while a block
  // passes or in the one cycle after it, so their clocks stop between groups. Between
  // groups the drain, its position and so the head block stand still, and each stage
  // is a function of the stage before it, so a register that holds there already
  // holds what it would have taken: every register keeps the value of the ungated
  // pipeline in every cycle.
  logic block_clk;

  fme_clock_gate u_block_gate (
    .clk         (clk),
    .enable      (head_valid | block_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  always_ff @(posedge block_clk) begin
    if (!rst_n) begin
      block <= '0;
    end else begin
      block <= head_block;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_valid <= 1'b0;
      block_slot <= '0;
      block_first <= 1'b0;
      block_last <= 1'b0;
      block_index <= '0;
    end else begin
      block_valid <= head_valid;
      block_slot <= head_slot;
      block_first <= head_valid & group_first & ~head_right;
      block_last <= head_valid & group_last & head_right;
      block_index <= group_base + 5'(head_slot);
    end
  end

  // ROW TRANSFORM
  logic [3:0][3:0][10:0] rows_next;
  logic [3:0][3:0][10:0] rows;
  logic                  rows_valid;
  logic [1:0]            rows_slot;
  logic                  rows_first;
  logic                  rows_last;
  logic [4:0]            rows_index;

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
      rows_next[r][0] = a0 + a1;
      rows_next[r][1] = a0 - a1;
      rows_next[r][2] = a2 - a3;
      rows_next[r][3] = a2 + a3;
    end
  end

  logic rows_clk;

  fme_clock_gate u_rows_gate (
    .clk         (clk),
    .enable      (block_valid | rows_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!rst_n) begin
      rows <= '0;
    end else begin
      rows <= rows_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rows_valid <= 1'b0;
      rows_slot <= '0;
      rows_first <= 1'b0;
      rows_last <= 1'b0;
      rows_index <= '0;
    end else begin
      rows_valid <= block_valid;
      rows_slot <= block_slot;
      rows_first <= block_first;
      rows_last <= block_last;
      rows_index <= block_index;
    end
  end

  // COLUMN TRANSFORM
  logic [3:0][3:0][12:0] transform;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      logic [12:0] b0;
      logic [12:0] b1;
      logic [12:0] b2;
      logic [12:0] b3;
      b0 = 13'(signed'(rows[0][c])) + 13'(signed'(rows[1][c]));
      b1 = 13'(signed'(rows[2][c])) + 13'(signed'(rows[3][c]));
      b2 = 13'(signed'(rows[0][c])) - 13'(signed'(rows[1][c]));
      b3 = 13'(signed'(rows[2][c])) - 13'(signed'(rows[3][c]));
      transform[0][c] = b0 + b1;
      transform[1][c] = b0 - b1;
      transform[2][c] = b2 - b3;
      transform[3][c] = b2 + b3;
    end
  end

  logic [3:0][3:0][12:0] coefficient;
  logic                  coefficient_valid;
  logic [1:0]            coefficient_slot;
  logic                  coefficient_first;
  logic                  coefficient_last;
  logic [4:0]            coefficient_index;

  logic coefficient_clk;

  fme_clock_gate u_coefficient_gate (
    .clk         (clk),
    .enable      (rows_valid | coefficient_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    if (!rst_n) begin
      coefficient <= '0;
    end else begin
      coefficient <= transform;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coefficient_valid <= 1'b0;
      coefficient_slot <= '0;
      coefficient_first <= 1'b0;
      coefficient_last <= 1'b0;
      coefficient_index <= '0;
    end else begin
      coefficient_valid <= rows_valid;
      coefficient_slot <= rows_slot;
      coefficient_first <= rows_first;
      coefficient_last <= rows_last;
      coefficient_index <= rows_index;
    end
  end

  // The rate pipeline takes the candidate here, so that its rate meets the
  // closing sum three cycles later.
  assign score_valid = coefficient_valid;
  assign score_last = coefficient_last;
  assign score_index = coefficient_index;

  // MAGNITUDE COMPRESSION
  // A negative coefficient's magnitude is its ones' complement plus one, so
  // each sign bit is added as a carry. Six levels of 3:2 compressors reduce the
  // sixteen magnitudes to a sum word and a carry word, and the sign bits fill
  // the free low bit of the carry words, the last one as a word of its own.
  // A block's magnitudes add up to at most 16,384 (16 times the largest root
  // sum of squares of its differences, 4 x 256), so 15 bits hold every word
  // exactly.
  function automatic logic [1:0][14:0] compress(input logic [14:0] a, input logic [14:0] b,
                                                input logic [14:0] c, input logic carry_in);
    logic [13:0] majority;
    majority = (a[13:0] & b[13:0]) | (a[13:0] & c[13:0]) | (b[13:0] & c[13:0]);
    compress[0] = a ^ b ^ c;
    compress[1] = {majority, carry_in};
  endfunction

  logic [15:0][14:0] magnitude;
  logic [15:0]       sign;
  logic [11:0][14:0] level1;
  logic [7:0][14:0]  level2;
  logic [5:0][14:0]  level3;
  logic [3:0][14:0]  level4;
  logic [2:0][14:0]  level5;
  logic [1:0][14:0]  level6;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      sign[i] = coefficient[i / 4][i % 4][12];
      magnitude[i] = 15'(coefficient[i / 4][i % 4][11:0] ^ {12{sign[i]}});
    end
    for (int k = 0; k < 5; k++) begin
      level1[2*k +: 2] = compress(magnitude[3*k], magnitude[3*k+1], magnitude[3*k+2], sign[k]);
    end
    level1[10] = magnitude[15];
    level1[11] = 15'(sign[15]);
    for (int k = 0; k < 4; k++) begin
      level2[2*k +: 2] = compress(level1[3*k], level1[3*k+1], level1[3*k+2], sign[5+k]);
    end
    for (int k = 0; k < 2; k++) begin
      level3[2*k +: 2] = compress(level2[3*k], level2[3*k+1], level2[3*k+2], sign[9+k]);
    end
    level3[5:4] = level2[7:6];
    for (int k = 0; k < 2; k++) begin
      level4[2*k +: 2] = compress(level3[3*k], level3[3*k+1], level3[3*k+2], sign[11+k]);
    end
    level5[1:0] = compress(level4[0], level4[1], level4[2], sign[13]);
    level5[2] = level4[3];
    level6 = compress(level5[0], level5[1], level5[2], sign[14]);
  end

  logic [1:0][14:0] partial;
  logic             partial_valid;
  logic [1:0]       partial_slot;
  logic             partial_first;
  logic             partial_last;
  logic [4:0]       partial_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial <= '0;
      partial_valid <= 1'b0;
      partial_slot <= '0;
      partial_first <= 1'b0;
      partial_last <= 1'b0;
      partial_index <= '0;
    end else begin
      partial <= level6;
      partial_valid <= coefficient_valid;
      partial_slot <= coefficient_slot;
      partial_first <= coefficient_first;
      partial_last <= coefficient_last;
      partial_index <= coefficient_index;
    end
  end

  // CARRY-SELECT ADDER
  // The upper two sections are added with and without a carry in, and the
  // carry of the section below chooses, which keeps the carry chain to one
  // section of seven bits.
  function automatic logic [20:0] select_add(input logic [20:0] a, input logic [20:0] b);
    logic [7:0] low;
    logic [7:0] middle;
    logic [7:0] middle_carried;
    logic [6:0] high;
    logic [6:0] high_carried;
    logic       middle_carry;
    low = {1'b0, a[6:0]} + {1'b0, b[6:0]};
    middle = {1'b0, a[13:7]} + {1'b0, b[13:7]};
    middle_carried = {1'b0, a[13:7]} + {1'b0, b[13:7]} + 8'd1;
    high = a[20:14] + b[20:14];
    high_carried = a[20:14] + b[20:14] + 7'd1;
    middle_carry = low[7] ? middle_carried[7] : middle[7];
    select_add = {middle_carry ? high_carried : high,
                  low[7] ? middle_carried[6:0] : middle[6:0],
                  low[6:0]};
  endfunction

  // ABSOLUTE SUM
  // Every coefficient of one block has the parity of the block's sum, so the
  // sum of magnitudes is even and (sum + 1) >> 1 is the plain half.
  logic [20:0] magnitude_sum;

  assign magnitude_sum = select_add(21'(partial[0]), 21'(partial[1]));

  logic [13:0] term;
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
      term <= 14'(magnitude_sum >> 1);
      term_valid <= partial_valid;
      term_slot <= partial_slot;
      term_first <= partial_first;
      term_last <= partial_last;
      term_index <= partial_index;
    end
  end

  // ACCUMULATORS
  // Each slot adds the term to its own sum, and the slot is chosen after the
  // adders, so that its select stays off the carry chain.
  logic [2:0][20:0] slot_total;
  logic [20:0]      total;

  for (genvar a = 0; a < 3; a++) begin : g_accumulator
    logic        accumulator_clk;
    logic [20:0] sum;

    assign slot_total[a] = term_first ? 21'(term) : select_add(sum, 21'(term));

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
        sum <= slot_total[a];
      end
    end
  end

  always_comb begin
    total = '0;
    for (int a = 0; a < 3; a++) begin
      if (term_slot == 2'(a)) begin
        total = slot_total[a];
      end
    end
  end

  // CANDIDATE RESULT
  // The closing sum is registered into cand_satd itself, which drives the
  // port with no logic after it, and into a copy that the lane reads. Both
  // sit behind a clock gate, so the sum meets no load select.
  logic closing;
  logic closing_clk;

  assign closing = term_valid & term_last;

  fme_clock_gate u_closing_gate (
    .clk         (clk),
    .enable      (closing | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (closing_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_valid <= 1'b0;
    end else begin
      cand_valid <= closing;
    end
  end

  always_ff @(posedge closing_clk) begin
    if (!rst_n) begin
      cand_index <= '0;
      cand_satd <= '0;
      closing_satd <= '0;
    end else begin
      cand_index <= term_index;
      cand_satd <= total;
      closing_satd <= total;
    end
  end

endmodule
