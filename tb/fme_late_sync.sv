// Late resolution of the fabric reset's first synchronizer stage, bound into the top bench.
module fme_late_sync (
  input logic core_clk,
  input logic core_rst_n,
  input logic fabric_rst_n
);

  bit    enabled;
  bit    late;
  int    edges;
  int    expected;
  string how;

  initial enabled = $test$plusargs("late_sync");

  // FIRST STAGE HELD
  // With +late_sync the first stage of u_fabric_state keeps its old value across the
  // first core edge after every fall of fabric_rst_n, as a stage that resolves late
  // would. It is released in the low phase after that edge and holds the forced value
  // until the next edge samples the input, so the reset reaches stage2 exactly one
  // core edge late. The fall never lands on a core edge, since the bench keeps the
  // fabric edges half a picosecond off them.
  always @(negedge fabric_rst_n) begin
    if (core_rst_n === 1'b1 && fme_top_tb.dut.u_fabric_state.stage2 === 1'b1) begin
      late = enabled && fme_top_tb.dut.u_fabric_state.stage1 === 1'b1;
      if (late) force fme_top_tb.dut.u_fabric_state.stage1 = 1'b1;

      edges = 0;
      do begin
        @(posedge core_clk);
        edges++;
        @(negedge core_clk);
        if (late && edges == 1) begin
          release fme_top_tb.dut.u_fabric_state.stage1;
          fme_top_tb.late_sync_holds++;
        end
      end while (fme_top_tb.dut.u_fabric_state.stage2 === 1'b1 && edges < 6);

      // EDGE CHECK
      expected = late ? 3 : 2;
      if (late) how = "with the first stage late";
      else how = "with both stages on time";
      if (core_rst_n === 1'b1 && edges != expected) begin
        fme_top_tb.report_error($sformatf("fabric reset reached u_fabric_state.stage2 at core edge %0d after the assertion, %0d expected %s",
                                          edges, expected, how), 1'b1);
      end
    end
  end

endmodule

bind fme_top_tb fme_late_sync u_late_sync (
  .core_clk     (core_clk),
  .core_rst_n   (core_rst_n),
  .fabric_rst_n (fabric_rst_n)
);
