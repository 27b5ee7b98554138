module scan_shift_top_tb;

  `include "scan_chains.svh"

  logic              clock;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  scan_shift_checker #(
    .DESIGN   ("fme_top"),
    .CHAINS   (CHAINS),
    .LENGTHS  (LENGTHS),
    .INVERTED (INVERTED)
  ) u_checker (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clocks run at the shift rate. No chain mixes them, so one waveform serves.
  fme_top u_dut (
    .core_clk     (clock),
    .fabric_clk   (clock),
    .core_rst_n   (1'b1),
    .fabric_rst_n (1'b1),
    .cmd_valid    (1'b0),
    .cmd_data     (64'd0),
    .src_valid    (1'b0),
    .src_data     (128'd0),
    .ref_tvalid   (1'b0),
    .ref_tdata    (128'd0),
    .ref_tlast    (1'b0),
    .res_ready    (1'b0),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

endmodule
