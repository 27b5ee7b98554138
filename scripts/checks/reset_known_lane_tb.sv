`timescale 1ns / 100fs

module reset_known_lane_tb;

  localparam real CORE_PERIOD  = 0.943;
  localparam int  RESET_CYCLES = 16;
  localparam int  CYCLES_AFTER = 400;

  logic         core_clk;
  logic         rst_n;
  logic         blk_ready;
  logic         blk_loaded;
  logic         src_ready;
  logic         cand_valid;
  logic [4:0]   cand_index;
  logic [20:0]  cand_satd;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [7:0]   scan_out;
  string        source;
  int           unknown;
  int           checked;

  fme_lane u_dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .blk_valid  (1'b0),
    .blk_ready  (blk_ready),
    .blk_data   (64'd0),
    .blk_loaded (blk_loaded),
    .blk_start  (1'b0),
    .win_valid  (1'b0),
    .win_data   (128'd0),
    .src_valid  (1'b0),
    .src_ready  (src_ready),
    .src_data   (128'd0),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_satd  (cand_satd),
    .pick_valid (1'b0),
    .pick_index (4'd0),
    .res_valid  (res_valid),
    .res_ready  (1'b1),
    .res_data   (res_data),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // CLOCK
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  // RESET AND CHECKS
  // The lane's reset comes synchronized from the top, so it changes after a rising edge.
  // Each output is sampled just before every rising edge once the reset is released.
  initial begin
    source = "rtl";
    void'($value$plusargs("source=%s", source));
    unknown = 0;
    checked = 0;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) begin
      @(posedge core_clk);
    end
    #(CORE_PERIOD / 4);
    rst_n = 1'b1;
    repeat (CYCLES_AFTER) begin
      @(posedge core_clk);
      #(CORE_PERIOD * 0.9);
      checked++;
      if ($isunknown({blk_ready, blk_loaded, src_ready, cand_valid, res_valid})) begin
        unknown++;
        if (unknown <= 5) begin
          $display("miss: at %0.3f ns blk_ready %b, blk_loaded %b, src_ready %b, cand_valid %b, res_valid %b",
                   $realtime, blk_ready, blk_loaded, src_ready, cand_valid, res_valid);
        end
      end
    end

    // VERDICT
    $display("reset known fme_lane %s: %0d cycles with %0d unknown", source, checked, unknown);
    if (unknown != 0) begin
      $display("FAIL reset known: fme_lane %s", source);
      $error("a control output is unknown after the reset");
    end else begin
      $display("PASS reset known: fme_lane %s", source);
    end
    $finish;
  end

endmodule
