// Cost merge for the halves and whole modes: one decision unit per 64-wide PU.
module fme_cost_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                load,
  input  logic                load_whole,
  input  logic [11:0]         load_lambda,
  input  logic [63:0]         load_word_top,
  input  logic [63:0]         load_word_bottom,
  output logic                ready,

  input  logic [3:0]          cand_valid,
  input  logic [3:0][4:0]     cand_index,
  input  logic [3:0][20:0]    cand_satd,

  output logic [3:0]          pick_valid,
  output logic [3:0][3:0]     pick_index,

  output logic [1:0]          result_valid,
  input  logic [1:0]          result_take,
  output logic [1:0][31:0]    result_vector,
  output logic [1:0][23:0]    result_cost
);

  // In the whole mode the bottom unit repeats the top unit's sum, so each
  // pair of lanes takes its pick straight from a register of its own unit.
  logic ready_top;
  logic ready_bottom;

  fme_merge_unit u_top (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .load_whole    (load_whole),
    .load_report   (1'b1),
    .load_lambda   (load_lambda),
    .load_word     (load_word_top),
    .ready         (ready_top),
    .cand_valid    (cand_valid[0]),
    .cand_index    (cand_index[0]),
    .partner_valid (cand_valid[1]),
    .partner_index (cand_index[1]),
    .near_satd0    (cand_satd[0]),
    .near_satd1    (cand_satd[1]),
    .far_satd0     (cand_satd[2]),
    .far_satd1     (cand_satd[3]),
    .pick_valid    (pick_valid[0]),
    .pick_index    (pick_index[0]),
    .result_valid  (result_valid[0]),
    .result_take   (result_take[0]),
    .result_vector (result_vector[0]),
    .result_cost   (result_cost[0])
  );

  fme_merge_unit u_bottom (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .load          (load),
    .load_whole    (load_whole),
    .load_report   (~load_whole),
    .load_lambda   (load_lambda),
    .load_word     (load_word_bottom),
    .ready         (ready_bottom),
    .cand_valid    (cand_valid[2]),
    .cand_index    (cand_index[2]),
    .partner_valid (cand_valid[3]),
    .partner_index (cand_index[3]),
    .near_satd0    (cand_satd[2]),
    .near_satd1    (cand_satd[3]),
    .far_satd0     (cand_satd[0]),
    .far_satd1     (cand_satd[1]),
    .pick_valid    (pick_valid[2]),
    .pick_index    (pick_index[2]),
    .result_valid  (result_valid[1]),
    .result_take   (result_take[1]),
    .result_vector (result_vector[1]),
    .result_cost   (result_cost[1])
  );

  assign pick_valid[1] = pick_valid[0];
  assign pick_index[1] = pick_index[0];
  assign pick_valid[3] = pick_valid[2];
  assign pick_index[3] = pick_index[2];

  assign ready = ready_top & ready_bottom;

endmodule
