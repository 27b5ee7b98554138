`timescale 1ns / 100fs

module reset_known_top_tb;

  localparam real CORE_PERIOD   = 0.943;
  localparam real FABRIC_PERIOD = 1.250;
  localparam real RESET_LENGTH  = 20.0;  // 16 cycles of each clock
  localparam int  CYCLES_AFTER  = 400;

  logic         core_clk;
  logic         fabric_clk;
  logic         core_rst_n;
  logic         fabric_rst_n;
  logic         cmd_ready;
  logic         src_ready;
  logic         ref_tready;
  logic         res_valid;
  logic [63:0]  res_data;
  logic [39:0]  scan_out;
  string        source;
  logic         released;
  int           core_unknown;
  int           fabric_unknown;
  int           core_checked;
  int           fabric_checked;

  fme_top u_dut (
    .core_clk     (core_clk),
    .fabric_clk   (fabric_clk),
    .core_rst_n   (core_rst_n),
    .fabric_rst_n (fabric_rst_n),
    .cmd_valid    (1'b0),
    .cmd_ready    (cmd_ready),
    .cmd_data     (64'd0),
    .src_valid    (1'b0),
    .src_ready    (src_ready),
    .src_data     (128'd0),
    .ref_tvalid   (1'b0),
    .ref_tready   (ref_tready),
    .ref_tdata    (128'd0),
    .ref_tlast    (1'b0),
    .res_valid    (res_valid),
    .res_ready    (1'b1),
    .res_data     (res_data),
    .scan_en      (1'b0),
    .scan_in      (40'd0),
    .scan_out     (scan_out)
  );

  // CLOCKS
  // The fabric clock starts a third of its period late, so that no edge of the two
  // clocks meets another at the start.
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) core_clk = ~core_clk;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PERIOD / 3);
    forever begin
      #(FABRIC_PERIOD / 2) fabric_clk = ~fabric_clk;
    end
  end

  // RESETS
  initial begin
    source = "rtl";
    void'($value$plusargs("source=%s", source));
    released     = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    #(RESET_LENGTH);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    released     = 1'b1;
  end

  // CHECKS
  // Each output is sampled just before every rising edge of its own clock.
  initial begin
    core_unknown = 0;
    core_checked = 0;
    wait (released);
    repeat (CYCLES_AFTER) begin
      @(posedge core_clk);
      #(CORE_PERIOD * 0.9);
      core_checked++;
      if ($isunknown({cmd_ready, src_ready, res_valid})) begin
        core_unknown++;
        if (core_unknown <= 5) begin
          $display("miss: at %0.3f ns cmd_ready %b, src_ready %b, res_valid %b", $realtime, cmd_ready, src_ready,
                   res_valid);
        end
      end
    end
  end

  initial begin
    fabric_unknown = 0;
    fabric_checked = 0;
    wait (released);
    repeat (CYCLES_AFTER) begin
      @(posedge fabric_clk);
      #(FABRIC_PERIOD * 0.9);
      fabric_checked++;
      if ($isunknown(ref_tready)) begin
        fabric_unknown++;
        if (fabric_unknown <= 5) begin
          $display("miss: at %0.3f ns ref_tready %b", $realtime, ref_tready);
        end
      end
    end
  end

  // VERDICT
  initial begin
    wait (released);
    #(CYCLES_AFTER * FABRIC_PERIOD + 2 * FABRIC_PERIOD);
    $display("reset known fme_top %s: %0d core cycles with %0d unknown, %0d fabric cycles with %0d unknown",
             source, core_checked, core_unknown, fabric_checked, fabric_unknown);
    if (core_unknown != 0 || fabric_unknown != 0 || core_checked != CYCLES_AFTER || fabric_checked != CYCLES_AFTER) begin
      $display("FAIL reset known: fme_top %s", source);
      $error("a control output is unknown after the reset");
    end else begin
      $display("PASS reset known: fme_top %s", source);
    end
    $finish;
  end

endmodule
