// Source store of the lane against its mutated copy, driven by the lane's sequencer.
module source_store_check (
  input  logic         clk,
  input  logic         rst_n,

  // BLOCK JOB AND LANE STATUS
  input  logic         job_valid,
  input  logic [63:0]  job_data,
  input  logic         footprint_done,
  input  logic         result_pending,
  input  logic         start_pin,
  input  logic         start,
  input  logic         half_decided,
  input  logic [3:0]   best_index,
  input  logic         pick_valid,
  input  logic [3:0]   pick_index,

  // SOURCE BEATS
  input  logic         beat_valid,
  input  logic [127:0] beat_data
);

  // SEQUENCER
  logic       source_full;
  logic       source_read;
  logic [6:0] source_address;
  logic       source_release;

  fme_sequencer u_sequencer (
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
    .source_read        (source_read),
    .source_address     (source_address),
    .source_release     (source_release)
  );

  // BOTH STORES
  logic        original_ready;
  logic        mutant_ready;
  logic        mutant_full;
  logic [63:0] original_data;
  logic [63:0] mutant_data;

  fme_source_store u_original (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (original_ready),
    .release_block (source_release),
    .block_full    (source_full),
    .read_request  (source_read),
    .read_address  (source_address),
    .read_data     (original_data)
  );

  mutant_fme_source_store u_mutant (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_ready    (mutant_ready),
    .release_block (source_release),
    .block_full    (mutant_full),
    .read_request  (source_read),
    .read_address  (source_address),
    .read_data     (mutant_data)
  );

  // START FROM RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // OUTPUTS AND MACRO PINS
  always_comb begin
    if (reset_seen) begin
      assert (original_ready == mutant_ready);
      assert (source_full == mutant_full);
      assert (original_data == mutant_data);
      assert (u_original.enable_q == u_mutant.enable_q);
      assert (u_original.write_q == u_mutant.write_q);
      assert (u_original.address_q == u_mutant.address_q);
      assert (u_original.data_q == u_mutant.data_q);
    end
  end

  // MACROS AT THEIR PINS
  // The macros are compared at their pins. Both start with the same words
  // and their port registers power up alike, so equal pins give equal read
  // data until the first cycle in which the pins differ.
  always_comb begin
    assume (u_original.macro_data == u_mutant.macro_data);
    if (!reset_seen) begin
      assume (u_original.enable_q == u_mutant.enable_q);
      assume (u_original.write_q == u_mutant.write_q);
      assume (u_original.address_q == u_mutant.address_q);
      assume (u_original.data_q == u_mutant.data_q);
    end
  end

  // HELPER INVARIANTS
  // Both copies hold the same registers.
  always_comb begin
    if (reset_seen) begin
      assert (u_original.ready == u_mutant.ready);
      assert (u_original.ready_delayed == u_mutant.ready_delayed);
      assert (u_original.taken == u_mutant.taken);
      assert (u_original.count == u_mutant.count);
      assert (u_original.word_high == u_mutant.word_high);
      assert (u_original.write_beat == u_mutant.write_beat);
      assert (u_original.filling == u_mutant.filling);
      assert (u_original.buffer == u_mutant.buffer);
      assert (u_original.reading_q == u_mutant.reading_q);
      assert (u_original.returning_q == u_mutant.returning_q);
    end
  end

  // The store counts every beat that arrives or is in flight, and is empty
  // whenever it is not filling.
  always_comb begin
    if (reset_seen) begin
      assert (u_original.beat_ready == u_original.ready);
      assert (u_original.filling || (u_original.count == 2'd0));
      assert (u_original.filling || (u_original.taken == 7'd64));
      assert (u_original.filling || (u_original.write_beat == 6'd0));
      assert (u_original.filling || !u_original.word_high);
      assert (!u_original.filling || (u_original.taken == 7'(u_original.write_beat) + 7'(u_original.count)));
      assert (3'(u_original.count) + 3'(u_original.ready) + 3'(u_original.ready_delayed) <= 3'd3);
      assert (8'(u_original.taken) + 8'(u_original.ready) + 8'(u_original.ready_delayed) <= 8'd64);
      assert (u_original.filling || !u_original.ready);
      assert (u_original.filling || !u_original.ready_delayed);
    end
  end

  // The sequencer reads the store and releases it only while it is full.
  // A block is loaded only when the previous one released the store, and
  // the final read's token has no younger token behind it.
  // Codes of the sequencer's state, in the order of its enumeration.
  localparam logic [2:0] LOADED = 3'd2;
  localparam logic [2:0] HALF = 3'd3;
  localparam logic [2:0] DECIDE = 3'd4;
  localparam logic [2:0] QUARTER_PASSES = 3'd5;

  logic running;

  assign running = (u_sequencer.state == LOADED) | (u_sequencer.state == HALF)
                 | (u_sequencer.state == DECIDE) | (u_sequencer.state == QUARTER_PASSES);

  always_comb begin
    if (reset_seen) begin
      assert (!source_read || source_full);
      assert (!source_release || source_full);
      assert (!running || source_full);
      assert (u_sequencer.source_armed || source_full);
      assert (!((u_sequencer.state == HALF) | (u_sequencer.state == DECIDE)
                | (u_sequencer.state == QUARTER_PASSES)) || !u_sequencer.source_armed);
      if ((u_sequencer.state != HALF) & (u_sequencer.state != QUARTER_PASSES)) begin
        assert (u_sequencer.pass_number == 3'd0);
        assert (u_sequencer.strip == 2'd0);
        assert (u_sequencer.row == 6'd0);
      end
      for (int k = 0; k < 5; k++) begin
        assert (!u_sequencer.token[k].valid || source_full);
        if (u_sequencer.token[k].valid & u_sequencer.token[k].final_read) begin
          assert (u_sequencer.token[k].kind == 2'd3);
          assert (!running);
          assert (!u_sequencer.source_armed);
          for (int j = 0; j < k; j++) begin
            assert (!u_sequencer.token[j].valid);
          end
        end
      end
    end
  end

endmodule
