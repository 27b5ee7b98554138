// Block job words that the top's dispatcher holds for each lane.
module dispatcher_hold_check (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       window_lost,
  input  logic       cmd_valid,
  input  logic [63:0] cmd_data,
  input  logic       next_full,
  input  logic       next_bad,
  input  logic       next_buffer,
  input  logic [3:0] blk_ready,
  input  logic [3:0] blk_loaded,
  input  logic       xbar_busy,
  input  logic       source_space,
  input  logic       merge_ready,
  input  logic       result_space
);

  // DECODER AND DISPATCHER
  logic                head_valid;
  logic                head_pop;
  logic [1:0]          head_mode;
  logic [11:0]         head_lambda;
  logic                head_error;
  logic                head_lost;
  logic [3:0][63:0]    head_word;
  logic [3:0][6:0]     head_c0;
  logic [3:0]          blk_valid;
  logic [3:0][63:0]    blk_data;

  fme_cmd_decoder u_cmd_decoder (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .window_lost (window_lost),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (),
    .cmd_data    (cmd_data),
    .head_valid  (head_valid),
    .head_pop    (head_pop),
    .head_mode   (head_mode),
    .head_lambda (head_lambda),
    .head_tag    (),
    .head_error  (head_error),
    .head_lost   (head_lost),
    .head_word   (head_word),
    .head_c0     (head_c0),
    .head_r0     ()
  );

  fme_dispatcher u_dispatcher (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .window_lost  (window_lost),
    .head_valid   (head_valid),
    .head_pop     (head_pop),
    .head_mode    (head_mode),
    .head_lambda  (head_lambda),
    .head_error   (head_error),
    .head_lost    (head_lost),
    .head_word    (head_word),
    .head_c0      (head_c0),
    .next_full    (next_full),
    .next_bad     (next_bad),
    .next_buffer  (next_buffer),
    .claim        (),
    .claim_read   (),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_data     (blk_data),
    .blk_loaded   (blk_loaded),
    .blk_start    (),
    .xbar_start   (),
    .xbar_buffer  (),
    .xbar_busy    (xbar_busy),
    .source_push  (),
    .source_route (),
    .source_space (source_space),
    .merge_load   (),
    .merge_ready  (merge_ready),
    .result_push  (),
    .result_error (),
    .result_space (result_space)
  );

  // START FROM RESET
  logic reset_seen = 1'b0;
  logic previous_rst_n;

  always_ff @(posedge clk) begin
    previous_rst_n <= rst_n;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // HOLD OF EACH LANE'S WORDS
  // Word 1 stays on blk_data from the transfer of the second word until the
  // lane raises blk_ready again, and no word is offered in the cycle after
  // a reset edge.
  for (genvar q = 0; q < 4; q++) begin : g_lane
    logic        second_word;
    logic        held;
    logic [63:0] previous_data;

    always_ff @(posedge clk) begin
      previous_data <= blk_data[q];
      if (!rst_n) begin
        second_word <= 1'b0;
        held <= 1'b0;
      end else begin
        if (blk_valid[q] & blk_ready[q]) begin
          second_word <= ~second_word;
        end
        held <= (blk_valid[q] & blk_ready[q] & second_word) | (held & ~blk_ready[q]);
      end
    end

    always_comb begin
      if (reset_seen) begin
        if (held) begin
          assert (blk_data[q] == previous_data);
        end
        if (!previous_rst_n) begin
          assert (!blk_valid[q]);
        end

        // helper invariants of the dispatcher
        assert (!blk_valid[q] || u_dispatcher.sending);
        assert (!blk_valid[q] || !u_dispatcher.lane_loaded[q]);
        assert (u_dispatcher.lane_loaded[q] == (u_dispatcher.second_word[q] & !blk_valid[q]));
        assert (second_word == (u_dispatcher.second_word[q] & blk_valid[q]));
        assert (!held || !blk_valid[q]);
        if (u_dispatcher.sending & u_dispatcher.second_word[q]) begin
          assert (blk_data[q] == {47'd0, head_lambda, head_mode, head_c0[q][2:0]});
        end
      end
    end
  end

  // HELPER INVARIANTS
  // A job is dispatched only from a complete head entry, and no command
  // word is written into a complete entry, so the head holds while the
  // dispatcher sends its words.
  always_comb begin
    if (reset_seen) begin
      assert (!u_dispatcher.sending || head_valid);
      for (int e = 0; e < 2; e++) begin
        assert (!u_cmd_decoder.complete[e] || u_cmd_decoder.allocated[e]);
      end
      assert (!u_cmd_decoder.word_valid || !u_cmd_decoder.complete[u_cmd_decoder.word_entry]);
      assert (!u_cmd_decoder.in_packet || u_cmd_decoder.allocated[u_cmd_decoder.alloc_index]);
      assert (!u_cmd_decoder.in_packet || !u_cmd_decoder.complete[u_cmd_decoder.alloc_index]);
      assert (!u_cmd_decoder.cmd_ready || u_cmd_decoder.in_packet || !u_cmd_decoder.allocated[u_cmd_decoder.alloc_index]);
      if (u_cmd_decoder.word_valid) begin
        assert (u_cmd_decoder.allocated[u_cmd_decoder.word_entry]);
        if (u_cmd_decoder.word_final) begin
          assert (u_cmd_decoder.word_entry != u_cmd_decoder.alloc_index);
        end else begin
          assert (u_cmd_decoder.in_packet);
          assert (u_cmd_decoder.word_entry == u_cmd_decoder.alloc_index);
        end
      end
    end
  end

endmodule
