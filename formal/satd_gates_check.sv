// The SATD unit with its block, row and coefficient clock gates against release 1.3's
// ungated unit: from the first reset on, both hold the same registers and drive the same
// outputs in every cycle, for any difference rows that the interface allows.
module satd_gates_check (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 row_valid,
  input  logic [1:0]           row_position,
  input  logic [2:0][7:0][8:0] row_difference,
  input  logic [1:0]           row_slots,
  input  logic [4:0]           row_base,
  input  logic                 row_first,
  input  logic                 row_last
);

  logic        gated_score_valid, release_score_valid;
  logic        gated_score_last, release_score_last;
  logic [4:0]  gated_score_index, release_score_index;
  logic        gated_term_last, release_term_last;
  logic [4:0]  gated_term_index, release_term_index;
  logic [20:0] gated_closing_satd, release_closing_satd;
  logic        gated_cand_valid, release_cand_valid;
  logic [4:0]  gated_cand_index, release_cand_index;
  logic [20:0] gated_cand_satd, release_cand_satd;

  fme_satd u_gated (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .row_valid      (row_valid),
    .row_position   (row_position),
    .row_difference (row_difference),
    .row_slots      (row_slots),
    .row_base       (row_base),
    .row_first      (row_first),
    .row_last       (row_last),
    .score_valid    (gated_score_valid),
    .score_last     (gated_score_last),
    .score_index    (gated_score_index),
    .term_last      (gated_term_last),
    .term_index     (gated_term_index),
    .closing_satd   (gated_closing_satd),
    .cand_valid     (gated_cand_valid),
    .cand_index     (gated_cand_index),
    .cand_satd      (gated_cand_satd)
  );

  fme_satd_release_1_3 u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .row_valid      (row_valid),
    .row_position   (row_position),
    .row_difference (row_difference),
    .row_slots      (row_slots),
    .row_base       (row_base),
    .row_first      (row_first),
    .row_last       (row_last),
    .score_valid    (release_score_valid),
    .score_last     (release_score_last),
    .score_index    (release_score_index),
    .term_last      (release_term_last),
    .term_index     (release_term_index),
    .closing_satd   (release_closing_satd),
    .cand_valid     (release_cand_valid),
    .cand_index     (release_cand_index),
    .cand_satd      (release_cand_satd)
  );

  // START FROM RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // GROUPS
  // A group holds one to three candidates (the unit's port list: row_slots).
  always_comb begin
    if (row_valid) begin
      assume (row_slots != 2'd0);
    end
  end

  // REGISTERS AND OUTPUTS
  // The first three lines are what the gates rest on, stated of the ungated unit: a
  // stage whose input and own register hold no block already holds its next value.
  always_comb begin
    if (reset_seen) begin
      assert (u_release.head_valid || u_release.block_valid || u_release.block == u_release.head_block);
      assert (u_release.block_valid || u_release.rows_valid || u_release.rows == u_release.rows_next);
      assert (u_release.rows_valid || u_release.coefficient_valid || u_release.coefficient == u_release.transform);
      assert (u_gated.block == u_release.block);
      assert (u_gated.block_first == u_release.block_first);
      assert (u_gated.block_index == u_release.block_index);
      assert (u_gated.block_last == u_release.block_last);
      assert (u_gated.block_slot == u_release.block_slot);
      assert (u_gated.block_valid == u_release.block_valid);
      assert (u_gated.coefficient_first == u_release.coefficient_first);
      assert (u_gated.coefficient_index == u_release.coefficient_index);
      assert (u_gated.coefficient_last == u_release.coefficient_last);
      assert (u_gated.coefficient_slot == u_release.coefficient_slot);
      assert (u_gated.coefficient_valid == u_release.coefficient_valid);
      assert (u_gated.drain == u_release.drain);
      assert (u_gated.group_base == u_release.group_base);
      assert (u_gated.group_first == u_release.group_first);
      assert (u_gated.group_last == u_release.group_last);
      assert (u_gated.partial == u_release.partial);
      assert (u_gated.partial_first == u_release.partial_first);
      assert (u_gated.partial_index == u_release.partial_index);
      assert (u_gated.partial_last == u_release.partial_last);
      assert (u_gated.partial_slot == u_release.partial_slot);
      assert (u_gated.partial_valid == u_release.partial_valid);
      assert (u_gated.position == u_release.position);
      assert (u_gated.remaining == u_release.remaining);
      assert (u_gated.rows_first == u_release.rows_first);
      assert (u_gated.rows_index == u_release.rows_index);
      assert (u_gated.rows_last == u_release.rows_last);
      assert (u_gated.rows_slot == u_release.rows_slot);
      assert (u_gated.rows_valid == u_release.rows_valid);
      assert (u_gated.term == u_release.term);
      assert (u_gated.term_first == u_release.term_first);
      assert (u_gated.term_index == u_release.term_index);
      assert (u_gated.term_last == u_release.term_last);
      assert (u_gated.term_slot == u_release.term_slot);
      assert (u_gated.term_valid == u_release.term_valid);
      assert (u_gated.g_fill[0].fill_row == u_release.g_fill[0].fill_row);
      assert (u_gated.g_fill[1].fill_row == u_release.g_fill[1].fill_row);
      assert (u_gated.g_fill[2].fill_row == u_release.g_fill[2].fill_row);
      assert (u_gated.g_accumulator[0].sum == u_release.g_accumulator[0].sum);
      assert (u_gated.g_accumulator[1].sum == u_release.g_accumulator[1].sum);
      assert (u_gated.g_accumulator[2].sum == u_release.g_accumulator[2].sum);
      assert (u_gated.rows == u_release.rows);
      assert (u_gated.coefficient == u_release.coefficient);
      assert (gated_score_valid == release_score_valid);
      assert (gated_score_last == release_score_last);
      assert (gated_score_index == release_score_index);
      assert (gated_term_last == release_term_last);
      assert (gated_term_index == release_term_index);
      assert (gated_closing_satd == release_closing_satd);
      assert (gated_cand_valid == release_cand_valid);
      assert (gated_cand_index == release_cand_index);
      assert (gated_cand_satd == release_cand_satd);
    end
  end

endmodule
