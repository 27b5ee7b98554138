// Interpolation array of the lane against its mutated copy.
module interp_array_check (
  input  logic                clk,
  input  logic                rst_n,

  // HORIZONTAL STAGE
  input  logic                window_load,
  input  logic                window_from_row,
  input  logic [2:0]          window_part,
  input  logic [39:0][7:0]    footprint_row,
  input  logic [15:0][7:0]    quarter_window,
  input  logic [0:0]          window_offset,
  input  logic [0:0]          window_mirror,
  input  logic [0:0][1:0]     horizontal_phase,
  input  logic                horizontal_load,

  // VERTICAL STAGE
  input  logic                row_load,
  input  logic [1:0]          row_source,
  input  logic [8:0][15:0]    plane_values,
  input  logic [1:0]          row_part,
  input  logic [0:0][1:0]     vertical_phase,
  input  logic [0:0]          vertical_mirror,
  input  logic                history_shift,
  input  logic                history_from_row,
  input  logic                vertical_load
);

  localparam int MUTATED = 4;    // the filter whose mirror the mutant changes

  // BOTH ARRAYS
  logic [7:0][15:0] original_horizontal;
  logic [7:0][15:0] mutant_horizontal;
  logic [7:0][22:0] original_vertical;
  logic [7:0][22:0] mutant_vertical;

  fme_interp_array #(
    .FILTER_WIDTH (8)
  ) u_original (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .window_load       (window_load),
    .window_from_row   (window_from_row),
    .window_part       (window_part),
    .footprint_row     (footprint_row),
    .quarter_window    (quarter_window),
    .window_offset     (window_offset),
    .window_mirror     (window_mirror),
    .horizontal_phase  (horizontal_phase),
    .horizontal_load   (horizontal_load),
    .horizontal_result (original_horizontal),
    .row_load          (row_load),
    .row_source        (row_source),
    .plane_values      (plane_values),
    .row_part          (row_part),
    .vertical_phase    (vertical_phase),
    .vertical_mirror   (vertical_mirror),
    .history_shift     (history_shift),
    .history_from_row  (history_from_row),
    .vertical_load     (vertical_load),
    .vertical_result   (original_vertical)
  );

  mutant_fme_interp_array #(
    .FILTER_WIDTH (8)
  ) u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .window_load       (window_load),
    .window_from_row   (window_from_row),
    .window_part       (window_part),
    .footprint_row     (footprint_row),
    .quarter_window    (quarter_window),
    .window_offset     (window_offset),
    .window_mirror     (window_mirror),
    .horizontal_phase  (horizontal_phase),
    .horizontal_load   (horizontal_load),
    .horizontal_result (mutant_horizontal),
    .row_load          (row_load),
    .row_source        (row_source),
    .plane_values      (plane_values),
    .row_part          (row_part),
    .vertical_phase    (vertical_phase),
    .vertical_mirror   (vertical_mirror),
    .history_shift     (history_shift),
    .history_from_row  (history_from_row),
    .vertical_load     (vertical_load),
    .vertical_result   (mutant_vertical)
  );

  // START FROM RESET
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // LANE GUARANTEE
  // The lane drives row_source with codes 0 to 2 only (proof row_source_codes).
  always_comb begin
    assume (row_source != 2'd3);
  end

  // FILTERS AT THEIR OUTPUTS
  // The script cuts the outputs of every filter free, and the filters are
  // held only to the two facts below. The patch leaves the filter module as
  // it is, so filters of both copies with the same inputs give the same
  // outputs. Under phase 2 a vertical filter gives the same total on
  // reversed taps (proof filter_symmetry and the two tree proofs).
  for (genvar f = 0; f < 8; f++) begin : g_same_filter
    always_comb begin
      if ((u_original.g_horizontal[f].u_filter.taps == u_mutant.g_horizontal[f].u_filter.taps)
          & (u_original.g_horizontal[f].u_filter.phase == u_mutant.g_horizontal[f].u_filter.phase)) begin
        assume (u_original.g_horizontal[f].u_filter.sum_bits == u_mutant.g_horizontal[f].u_filter.sum_bits);
        assume (u_original.g_horizontal[f].u_filter.carry_bits == u_mutant.g_horizontal[f].u_filter.carry_bits);
      end
      if ((u_original.g_vertical[f].u_filter.taps == u_mutant.g_vertical[f].u_filter.taps)
          & (u_original.g_vertical[f].u_filter.phase == u_mutant.g_vertical[f].u_filter.phase)
          & (u_original.g_vertical[f].u_filter.offset == u_mutant.g_vertical[f].u_filter.offset)) begin
        assume (u_original.g_vertical[f].u_filter.sum_bits == u_mutant.g_vertical[f].u_filter.sum_bits);
        assume (u_original.g_vertical[f].u_filter.carry_bits == u_mutant.g_vertical[f].u_filter.carry_bits);
      end
    end
  end

  logic [7:0][15:0] original_taps;
  logic [7:0][15:0] mutant_taps;
  logic [22:0]      original_total;
  logic [22:0]      mutant_total;
  logic             reversed_taps;

  assign original_taps = u_original.g_vertical[MUTATED].u_filter.taps;
  assign mutant_taps = u_mutant.g_vertical[MUTATED].u_filter.taps;
  assign original_total = u_original.g_vertical[MUTATED].u_filter.sum_bits
                        + u_original.g_vertical[MUTATED].u_filter.carry_bits;
  assign mutant_total = u_mutant.g_vertical[MUTATED].u_filter.sum_bits
                      + u_mutant.g_vertical[MUTATED].u_filter.carry_bits;

  always_comb begin
    reversed_taps = 1'b1;
    for (int k = 0; k < 8; k++) begin
      reversed_taps &= mutant_taps[k] == original_taps[7-k];
    end
    if ((u_original.g_vertical[MUTATED].u_filter.phase == 2'd2)
        & (u_mutant.g_vertical[MUTATED].u_filter.phase == 2'd2)
        & (u_original.g_vertical[MUTATED].u_filter.offset == u_mutant.g_vertical[MUTATED].u_filter.offset)
        & reversed_taps) begin
      assume (original_total == mutant_total);
    end
  end

  // OUTPUTS
  always_comb begin
    if (reset_seen) begin
      assert (original_horizontal == mutant_horizontal);
      assert (original_vertical == mutant_vertical);
    end
  end

  // HELPER INVARIANTS
  // Both copies hold the same registers and clock gate latches, apart from
  // the mutated filter's mirror and its carry-save result. Its mirror
  // differs only under phase 2, and its result keeps the same total.
  always_comb begin
    if (reset_seen) begin
      assert (u_original.u_window_gate.u_icg.enable_latched == u_mutant.u_window_gate.u_icg.enable_latched);
      assert (u_original.u_h1_gate.u_icg.enable_latched == u_mutant.u_h1_gate.u_icg.enable_latched);
      assert (u_original.u_row_gate.u_icg.enable_latched == u_mutant.u_row_gate.u_icg.enable_latched);
      assert (u_original.u_history_gate.u_icg.enable_latched == u_mutant.u_history_gate.u_icg.enable_latched);
      assert (u_original.g_line_buffer.u_line_gate.u_icg.enable_latched
              == u_mutant.g_line_buffer.u_line_gate.u_icg.enable_latched);
      assert (u_original.u_v1_gate.u_icg.enable_latched == u_mutant.u_v1_gate.u_icg.enable_latched);
      assert (u_original.window == u_mutant.window);
      assert (u_original.window_phase == u_mutant.window_phase);
      assert (u_original.window_reversed == u_mutant.window_reversed);
      assert (u_original.h1_sum == u_mutant.h1_sum);
      assert (u_original.h1_carry == u_mutant.h1_carry);
      assert (u_original.h1_reversed == u_mutant.h1_reversed);
      assert (u_original.row_in == u_mutant.row_in);
      assert (u_original.history == u_mutant.history);
      assert (u_original.g_line_buffer.line_buffer == u_mutant.g_line_buffer.line_buffer);
      for (int f = 0; f < 8; f++) begin
        if (f != MUTATED) begin
          assert (u_original.v1_sum[f] == u_mutant.v1_sum[f]);
          assert (u_original.v1_carry[f] == u_mutant.v1_carry[f]);
        end
      end
      assert (u_original.v1_sum[MUTATED] + u_original.v1_carry[MUTATED]
              == u_mutant.v1_sum[MUTATED] + u_mutant.v1_carry[MUTATED]);
    end
  end

  for (genvar f = 0; f < 8; f++) begin : g_filter
    always_comb begin
      if (reset_seen) begin
        assert (u_original.g_vertical[f].phase == u_mutant.g_vertical[f].phase);
        assert (u_original.g_vertical[f].packed_mode == u_mutant.g_vertical[f].packed_mode);
        assert (u_original.g_vertical[f].packed_part == u_mutant.g_vertical[f].packed_part);
        assert (u_original.g_vertical[f].rounding == u_mutant.g_vertical[f].rounding);
        if (f != MUTATED) begin
          assert (u_original.g_vertical[f].mirror == u_mutant.g_vertical[f].mirror);
        end else if (u_original.g_vertical[f].mirror != u_mutant.g_vertical[f].mirror) begin
          assert (u_original.g_vertical[f].phase == 2'd2);
        end
      end
    end
  end

endmodule
