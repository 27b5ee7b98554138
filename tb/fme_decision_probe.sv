// Decision latency of every lane job, watched in place by a bind into each lane.
package fme_decision_probe_pkg;

  int probes = 0;                // bound instances
  int finals = 0;                // instances whose report is written
  int merged_largest = -1;
  int merged_decisions = 0;
  int quad_largest = -1;
  int quad_decisions = 0;
  int late_decisions = 0;        // over the bound, finished or not
  int pick_faults = 0;           // merged decisions without exactly one pick cycle

endpackage

module fme_decision_probe #(
  parameter int BOUND = 9        // cycles, from the last half-pel term to the first quarter-pel data
) (
  input logic       core_clk,
  input logic       rst_n,
  input logic       reset_n,
  input logic [1:0] job_mode,
  input logic       half_last_term,
  input logic       quarter_first_data,
  input logic       pick_valid
);

  import fme_decision_probe_pkg::*;

  // BOUND
  // +decision_bound=N replaces the bound for a run, so that a figure within the
  // specification's bound can be made to fail on purpose.
  int    bound;
  string lane;

  initial begin
    lane = $sformatf("%m");
    bound = BOUND;
    void'($value$plusargs("decision_bound=%d", bound));
    probes++;
  end

  // MEASUREMENT
  // Counted as the lane's own assertion counts: 1 in the cycle after the last term,
  // and the count in the cycle that registers the first quarter-pel data is the
  // latency. The lane's registered reset clears a decision in flight, and nothing
  // is judged while the port reset is low, as in the lane.
  logic       waiting = 1'b0;
  logic [1:0] waiting_mode = 2'd0;
  int         cycles = 0;
  logic       overdue = 1'b0;
  int         picks = 0;         // pick_valid cycles since the last half-pel term

  int decisions [4] = '{0, 0, 0, 0};
  int smallest  [4] = '{0, 0, 0, 0};
  int largest   [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    if (reset_n !== 1'b1) begin
      waiting <= 1'b0;
      cycles <= 0;
      overdue <= 1'b0;
    end else if (half_last_term === 1'b1) begin
      waiting <= 1'b1;
      waiting_mode <= job_mode;
      cycles <= 1;
      overdue <= 1'b0;
      picks <= 0;
    end else if (waiting && quarter_first_data === 1'b1) begin
      waiting <= 1'b0;
      if (rst_n === 1'b1) begin
        record(waiting_mode, cycles);
        check_picks(waiting_mode, picks + (pick_valid === 1'b1 ? 1 : 0));
      end
    end else if (waiting) begin
      cycles <= cycles + 1;
      if (pick_valid === 1'b1) picks <= picks + 1;
      if (rst_n === 1'b1 && cycles >= bound && !overdue) begin
        overdue <= 1'b1;
        late_decisions++;
        $display("decision probe %s: no quarter-pel data within %0d cycles of the last half-pel term (%s)", lane, bound,
                 mode_name(waiting_mode));
      end
    end
  end

  function automatic void record(logic [1:0] mode, int latency);
    if (decisions[mode] == 0 || latency < smallest[mode]) smallest[mode] = latency;
    if (decisions[mode] == 0 || latency > largest[mode]) largest[mode] = latency;
    decisions[mode]++;
    if (mode == 2'd0) begin
      quad_decisions++;
      if (latency > quad_largest) quad_largest = latency;
    end else begin
      merged_decisions++;
      if (latency > merged_largest) merged_largest = latency;
    end
    if (latency > bound && !overdue) late_decisions++;
  endfunction

  // The hub's pick is one cycle wide, so a merged decision sees exactly one.
  function automatic void check_picks(logic [1:0] mode, int count);
    if (mode != 2'd0 && count != 1) begin
      pick_faults++;
      $display("decision probe %s: %0d pick_valid cycles in one %s decision", lane, count, mode_name(mode));
    end
  endfunction

  function automatic string mode_name(int mode);
    case (mode)
      0:       return "quad";
      1:       return "halves";
      2:       return "whole";
      default: return "reserved";
    endcase
  endfunction

  // REPORT
  // The last instance to finish writes the bench's figures, since the order of
  // final blocks is free. Verilator keeps exit status 0 after an $error in a final
  // block, so a failure also prints a BENCH FAIL line, which the run script judges.
  final begin
    for (int mode = 0; mode < 3; mode++) begin
      if (decisions[mode] == 0) begin
        $display("decision %s %s: no decisions", lane, mode_name(mode));
      end else begin
        $display("decision %s %s: %0d decisions, %0d to %0d cycles", lane, mode_name(mode), decisions[mode],
                 smallest[mode], largest[mode]);
      end
    end
    finals++;

    if (finals == probes) begin
      if (merged_decisions > 0) $display("FIGURE decision_merged %0d", merged_largest);
      if (quad_decisions > 0) $display("FIGURE decision_quad %0d", quad_largest);
      $display("decision probe: %0d lanes, %0d merged and %0d quad decisions, bound %0d cycles", probes,
               merged_decisions, quad_decisions, bound);
      if (late_decisions > 0) begin
        $display("BENCH FAIL: decision probe, %0d decisions over the bound of %0d cycles", late_decisions, bound);
        $error("decision probe: %0d decisions over the bound of %0d cycles", late_decisions, bound);
      end
      if (pick_faults > 0) begin
        $display("BENCH FAIL: decision probe, %0d merged decisions without exactly one pick cycle", pick_faults);
        $error("decision probe: %0d merged decisions without exactly one pick cycle", pick_faults);
      end
      if (merged_decisions == 0) begin
        $display("BENCH FAIL: decision probe, no merged decision");
        $error("decision probe: no merged decision was seen");
      end
    end
  end

endmodule

bind fme_lane fme_decision_probe u_decision_probe (
  .core_clk           (core_clk),
  .rst_n              (rst_n),
  .reset_n            (reset_n),
  .job_mode           (job_mode),
  .half_last_term     (half_last_term),
  .quarter_first_data (quarter_first_data),
  .pick_valid         (pick_valid)
);
