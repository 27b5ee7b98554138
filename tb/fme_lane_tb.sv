module fme_lane_tb;

`include "fme_lane_host.svh"

  fme_lane dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .blk_valid  (blk_valid),
    .blk_ready  (blk_ready),
    .blk_data   (blk_data),
    .blk_loaded (blk_loaded),
    .blk_start  (blk_start),
    .win_valid  (win_valid),
    .win_data   (win_data),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .cand_valid (cand_valid),
    .cand_index (cand_index),
    .cand_satd  (cand_satd),
    .pick_valid (pick_valid),
    .pick_index (pick_index),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  task automatic wait_for_load(int position, int beats);
    while (!(win_pos == position && win_beat >= beats) && win_pos <= position) @(negedge core_clk);
    if (win_pos != position) report_error($sformatf("position %0d passed its load before the reset", position));
  endtask

  task automatic wait_for_cand(int position, int seen);
    while (!(cand_pos == position && cand_k >= seen) && cand_pos <= position) @(negedge core_clk);
    if (cand_pos != position) report_error($sformatf("position %0d passed cand %0d before the reset", position, seen));
  endtask

  // RUN CONTROL
  initial begin
    string case_name;
    int positions;
    int block_cycles;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rand_state = 32'h2545_f491 ^ (seed * 32'h9e37_79b9);
    if (rand_state == 0) rand_state = 1;

    case (test_name)
      "workload", "winners", "merged", "extremes", "bursty": case_name = test_name;
      "align": begin
        case_name = test_name;
        mask_unused = 1'b1;
      end
      "reset": case_name = "random";
      "random": begin
        case_name = "random";
        random_timing = 1'b1;
        backpressure_from = 1;
        backpressure_to = 3;
      end
      default: begin
        report_error({"unknown test ", test_name});
        finish_run();
      end
    endcase

    load_case(case_name);
    positions = (test_name == "reset") ? 7 : job_count;
    plan_sequence(positions);
    watchdog_cycles = BLOCK_BOUND * positions + 5000;
    $display("lane bench: test %s, case %s, %0d jobs, period %0.3f ns", test_name, case_name, positions, period_ns);

    // the first falling edge is counted after a rising one, so time zero cannot count
    @(posedge core_clk);
    @(negedge core_clk);
    request_reset();

    // resets in the load, half-pel and quarter-pel phases
    if (test_name == "reset") begin
      wait_for_load(0, 60);
      request_reset();
      wait_for_cand(2, 4);
      request_reset();
      wait_for_cand(4, 12);
      request_reset();
    end

    while (!sequence_done()) @(negedge core_clk);
    repeat (100) @(negedge core_clk);

    if (test_name == "reset" && reset_count != 4) begin
      report_error($sformatf("%0d resets were applied, 4 expected", reset_count), 1'b1);
    end

    if (loaded_checked == 0) begin
      report_error("no block load was quiet enough to time blk_loaded against its last footprint beat", 1'b1);
    end

    block_cycles = longest_block_interval();
    if (test_name == "workload") begin
      $display("FIGURE block_cycles %0d", block_cycles);
      $display("FIGURE filter_width %0d", FILTER_WIDTH);
    end else if (test_name == "bursty") begin
      $display("FIGURE bursty_block_cycles %0d", block_cycles);
    end else begin
      $display("longest block interval %0d cycles", block_cycles);
    end
    $display("blk_loaded timed against the last footprint beat in %0d of %0d jobs", loaded_checked, positions);
    finish_run();
  end

endmodule
