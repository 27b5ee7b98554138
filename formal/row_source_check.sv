// Row source codes that the lane drives into its interpolation array.
module row_source_check (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         blk_valid,
  input  logic [63:0]  blk_data,
  input  logic         blk_start,
  input  logic         win_valid,
  input  logic [127:0] win_data,
  input  logic         src_valid,
  input  logic [127:0] src_data,
  input  logic         pick_valid,
  input  logic [3:0]   pick_index,
  input  logic         res_ready
);

  fme_lane u_lane (
    .core_clk   (clk),
    .rst_n      (rst_n),
    .blk_valid  (blk_valid),
    .blk_ready  (),
    .blk_data   (blk_data),
    .blk_loaded (),
    .blk_start  (blk_start),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .src_valid  (src_valid),
    .src_ready  (),
    .src_data   (src_data),
    .cand_valid (),
    .cand_index (),
    .cand_satd  (),
    .pick_valid (pick_valid),
    .pick_index (pick_index),
    .res_valid  (),
    .res_ready  (res_ready),
    .res_data   (),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   ()
  );

  // Code 3 is never driven, in any state and not only after a reset.
  always_comb begin
    assert (u_lane.u_interp_array.row_source != 2'd3);
  end

endmodule
