module scan_shift_lane_tb;

  `include "scan_chains.svh"

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_checker #(
    .DESIGN   ("fme_lane"),
    .CHAINS   (CHAINS),
    .LENGTHS  (LENGTHS),
    .INVERTED (INVERTED)
  ) u_checker (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Functional inputs rest, because scan_en selects the scan input of every flop.
  fme_lane u_dut (
    .core_clk   (clock),
    .rst_n      (1'b1),
    .blk_valid  (1'b0),
    .blk_data   (64'd0),
    .blk_start  (1'b0),
    .win_valid  (1'b0),
    .win_data   (128'd0),
    .src_valid  (1'b0),
    .src_data   (128'd0),
    .pick_valid (1'b0),
    .pick_index (4'd0),
    .res_ready  (1'b0),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

endmodule
