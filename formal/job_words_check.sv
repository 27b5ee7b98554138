// Sequencer of the top's lane 0 against its copy that loads the job registers in every cycle.
module job_words_check (
  input  logic             clk,
  input  logic             rst_n,

  // BLOCK JOB WORDS, AS REGISTERED AT THE LANE'S PORT
  input  logic             job_valid,
  input  logic [63:0]      job_data,

  // LANE STATUS
  input  logic             source_full,
  input  logic             result_pending,
  input  logic             start_pin,
  input  logic             start,
  input  logic             half_decided,
  input  logic [3:0]       best_index,
  input  logic             pick_valid,
  input  logic [3:0]       pick_index,

  // FOOTPRINT BEATS AND FILTER RESULTS
  input  logic             beat_valid,
  input  logic [127:0]     beat_data,
  input  logic [7:0][15:0] horizontal_result,
  input  logic [7:0][22:0] vertical_result
);

  // BOTH SEQUENCERS
  // The mutated top sets JOB_WORDS_EVERY_CYCLE on lane 0 only, and its
  // sequencer is compared here with the unchanged one.
  logic       block_begin;
  logic [2:0] job_skip;
  logic       footprint_done;
  logic       pass_vertical_load;
  logic       filtered_load;

  fme_sequencer u_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_valid          (job_valid),
    .job_data           (job_data),
    .job_ready          (),
    .block_begin        (block_begin),
    .job_vectors        (),
    .job_skip           (job_skip),
    .job_mode           (),
    .job_lambda         (),
    .footprint_done     (footprint_done),
    .source_full        (source_full),
    .result_pending     (result_pending),
    .loaded             (),
    .start_pin          (start_pin),
    .start              (start),
    .block_start        (),
    .half_decided       (half_decided),
    .best_index         (best_index),
    .pick_valid         (pick_valid),
    .pick_index         (pick_index),
    .winner_valid       (),
    .winner_index       (),
    .read_enable        (),
    .read_address       (),
    .route_kind         (),
    .route_strip        (),
    .first_quarter_data (),
    .window_load        (),
    .window_offset      (),
    .window_mirror      (),
    .horizontal_phase   (),
    .horizontal_load    (),
    .row_load           (),
    .row_source         (),
    .vertical_load      (pass_vertical_load),
    .vertical_phase     (),
    .vertical_mirror    (),
    .bypass_load        (),
    .bypass_triple      (),
    .filtered_load      (filtered_load),
    .difference_valid   (),
    .difference_out     (),
    .difference_delay   (),
    .difference_slots   (),
    .difference_strip   (),
    .difference_row     (),
    .difference_base    (),
    .source_read        (),
    .source_address     (),
    .source_release     ()
  );

  mutant_fme_sequencer #(
    .JOB_WORDS_EVERY_CYCLE (1'b1)
  ) u_mutant_sequencer (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_valid          (job_valid),
    .job_data           (job_data),
    .job_ready          (),
    .block_begin        (),
    .job_vectors        (),
    .job_skip           (),
    .job_mode           (),
    .job_lambda         (),
    .footprint_done     (footprint_done),
    .source_full        (source_full),
    .result_pending     (result_pending),
    .loaded             (),
    .start_pin          (start_pin),
    .start              (start),
    .block_start        (),
    .half_decided       (half_decided),
    .best_index         (best_index),
    .pick_valid         (pick_valid),
    .pick_index         (pick_index),
    .winner_valid       (),
    .winner_index       (),
    .read_enable        (),
    .read_address       (),
    .route_kind         (),
    .route_strip        (),
    .first_quarter_data (),
    .window_load        (),
    .window_offset      (),
    .window_mirror      (),
    .horizontal_phase   (),
    .horizontal_load    (),
    .row_load           (),
    .row_source         (),
    .vertical_load      (),
    .vertical_phase     (),
    .vertical_mirror    (),
    .bypass_load        (),
    .bypass_triple      (),
    .filtered_load      (),
    .difference_valid   (),
    .difference_out     (),
    .difference_delay   (),
    .difference_slots   (),
    .difference_strip   (),
    .difference_row     (),
    .difference_base    (),
    .source_read        (),
    .source_address     (),
    .source_release     ()
  );

  // FOOTPRINT ROWS AND LOAD WRITES
  // Neither unit's control depends on the skip, so one instance serves both
  // lanes. The skip reaches only the row register, on a completed row.
  logic             row_strobe;
  logic [5:0]       row_number;
  logic [39:0][7:0] footprint_row;

  fme_footprint_rows u_footprint_rows (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .block_begin (block_begin),
    .skip        (job_skip),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .row_strobe  (row_strobe),
    .row_number  (row_number),
    .row         (footprint_row)
  );

  fme_plane_writer u_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .row_strobe        (row_strobe),
    .row_number        (row_number),
    .row               (footprint_row),
    .horizontal_result (horizontal_result),
    .vertical_result   (vertical_result),
    .window_load       (),
    .window_part       (),
    .horizontal_load   (),
    .row_load          (),
    .row_part          (),
    .history_shift     (),
    .vertical_load     (),
    .write_enable      (),
    .write_address     (),
    .write_data        (),
    .footprint_done    (footprint_done)
  );

  // START FROM RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // FOOTPRINT RATE
  // Footprint beats come at most one every two cycles (Bideford-FME
  // interface specification, Lane ports, Footprint). The lane's port
  // register keeps that spacing.
  logic previous_beat;

  always_ff @(posedge clk) begin
    previous_beat <= beat_valid;
  end

  always_comb begin
    assume (!(beat_valid & previous_beat));
  end

  // HOLD OF WORD 1
  // At the top the dispatcher holds word 1 on blk_data from its transfer
  // until the lane raises blk_ready again (dispatcher_hold). The lane
  // registers blk_data once, so the sequencer sees word 1 from the cycle in
  // which it takes it until the cycle after blk_ready is first high again.
  logic [63:0] word_one;
  logic        holding;
  logic        ready_before;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_one <= '0;
      holding <= 1'b0;
      ready_before <= 1'b0;
    end else begin
      ready_before <= u_sequencer.job_ready;
      if (block_begin) begin
        word_one <= job_data;
      end
      holding <= block_begin | (holding & ~ready_before);
    end
  end

  always_comb begin
    if (holding) begin
      assume (job_data == word_one);
    end
  end

  // LOAD SCHEDULE
  // The rules of the load schedule are proved on their own (history_refill)
  // and assumed here.
`define LOAD_RULE assume
`define LOAD_WRITER u_writer
`include "load_rows.svh"
`undef LOAD_RULE
`undef LOAD_WRITER

  // OUTPUTS
  // Every output but the job registers and the winner index is compared in
  // every cycle. The lane samples the skip in the footprint's row register
  // on a completed row, lambda and the mode in the rate and cost unit on
  // block_start, and the winner index there on winner_valid.
  always_comb begin
    if (reset_seen) begin
      assert (u_sequencer.job_ready == u_mutant_sequencer.job_ready);
      assert (u_sequencer.block_begin == u_mutant_sequencer.block_begin);
      assert (u_sequencer.job_vectors == u_mutant_sequencer.job_vectors);
      assert (u_sequencer.loaded == u_mutant_sequencer.loaded);
      assert (u_sequencer.block_start == u_mutant_sequencer.block_start);
      assert (u_sequencer.winner_valid == u_mutant_sequencer.winner_valid);
      assert (u_sequencer.read_enable == u_mutant_sequencer.read_enable);
      assert (u_sequencer.read_address == u_mutant_sequencer.read_address);
      assert (u_sequencer.route_kind == u_mutant_sequencer.route_kind);
      assert (u_sequencer.route_strip == u_mutant_sequencer.route_strip);
      assert (u_sequencer.first_quarter_data == u_mutant_sequencer.first_quarter_data);
      assert (u_sequencer.window_load == u_mutant_sequencer.window_load);
      assert (u_sequencer.window_offset == u_mutant_sequencer.window_offset);
      assert (u_sequencer.window_mirror == u_mutant_sequencer.window_mirror);
      assert (u_sequencer.horizontal_phase == u_mutant_sequencer.horizontal_phase);
      assert (u_sequencer.horizontal_load == u_mutant_sequencer.horizontal_load);
      assert (u_sequencer.row_load == u_mutant_sequencer.row_load);
      assert (u_sequencer.row_source == u_mutant_sequencer.row_source);
      assert (u_sequencer.vertical_load == u_mutant_sequencer.vertical_load);
      assert (u_sequencer.vertical_phase == u_mutant_sequencer.vertical_phase);
      assert (u_sequencer.vertical_mirror == u_mutant_sequencer.vertical_mirror);
      assert (u_sequencer.bypass_load == u_mutant_sequencer.bypass_load);
      assert (u_sequencer.bypass_triple == u_mutant_sequencer.bypass_triple);
      assert (u_sequencer.filtered_load == u_mutant_sequencer.filtered_load);
      assert (u_sequencer.difference_valid == u_mutant_sequencer.difference_valid);
      assert (u_sequencer.difference_out == u_mutant_sequencer.difference_out);
      assert (u_sequencer.difference_delay == u_mutant_sequencer.difference_delay);
      assert (u_sequencer.difference_slots == u_mutant_sequencer.difference_slots);
      assert (u_sequencer.difference_strip == u_mutant_sequencer.difference_strip);
      assert (u_sequencer.difference_row == u_mutant_sequencer.difference_row);
      assert (u_sequencer.difference_base == u_mutant_sequencer.difference_base);
      assert (u_sequencer.source_read == u_mutant_sequencer.source_read);
      assert (u_sequencer.source_address == u_mutant_sequencer.source_address);
      assert (u_sequencer.source_release == u_mutant_sequencer.source_release);
      if (u_footprint_rows.row_complete) begin
        assert (u_sequencer.job_skip == u_mutant_sequencer.job_skip);
      end
      if (u_sequencer.winner_valid) begin
        assert (u_sequencer.winner_index == u_mutant_sequencer.winner_index);
      end
      if (u_sequencer.block_start) begin
        assert (u_sequencer.job_lambda == u_mutant_sequencer.job_lambda);
        assert ((u_sequencer.job_mode == 2'd0) == (u_mutant_sequencer.job_mode == 2'd0));
      end
    end
  end

  // HELPER INVARIANTS
  // Codes of the sequencer's state, in the order of its enumeration.
  localparam logic [2:0] HALF = 3'd3;
  localparam logic [2:0] QUARTER_PASSES = 3'd5;

  // Both copies hold the same registers apart from the job registers. The
  // unchanged copy keeps word 1 as taken, and the mutated copy agrees while
  // word 1 is held, which covers every state but IDLE.
  always_comb begin
    if (reset_seen) begin
      assert (u_sequencer.state == u_mutant_sequencer.state);
      assert (u_sequencer.ready == u_mutant_sequencer.ready);
      assert (u_sequencer.ready_delayed == u_mutant_sequencer.ready_delayed);
      assert (u_sequencer.words == u_mutant_sequencer.words);
      assert (u_sequencer.footprint_seen == u_mutant_sequencer.footprint_seen);
      assert (u_sequencer.source_armed == u_mutant_sequencer.source_armed);
      assert (u_sequencer.pass_number == u_mutant_sequencer.pass_number);
      assert (u_sequencer.strip == u_mutant_sequencer.strip);
      assert (u_sequencer.row == u_mutant_sequencer.row);
      assert (u_sequencer.idle == u_mutant_sequencer.idle);
      assert (u_sequencer.winner == u_mutant_sequencer.winner);
      assert (u_sequencer.token == u_mutant_sequencer.token);
      assert (u_sequencer.job_ready == u_sequencer.ready);
      assert (u_sequencer.job_skip == word_one[2:0]);
      assert (u_sequencer.job_mode == word_one[4:3]);
      assert (u_sequencer.job_lambda == word_one[16:5]);
      if (holding) begin
        assert (u_mutant_sequencer.job_skip == u_sequencer.job_skip);
        assert (u_mutant_sequencer.job_mode == u_sequencer.job_mode);
        assert (u_mutant_sequencer.job_lambda == u_sequencer.job_lambda);
      end
      if (u_sequencer.state != IDLE) begin
        assert (holding);
        assert (!ready_before);
      end
      if ((u_sequencer.state != HALF) & (u_sequencer.state != QUARTER_PASSES)) begin
        assert (u_sequencer.pass_number == 3'd0);
        assert (u_sequencer.strip == 2'd0);
        assert (u_sequencer.row == 6'd0);
      end
    end
  end

endmodule
