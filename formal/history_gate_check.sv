// Interpolation array of the lane against its mutated copy, in the load and the passes.
module history_gate_check (
  input  logic         clk,
  input  logic         rst_n,

  // BLOCK JOB AND LANE STATUS
  input  logic         job_valid,
  input  logic [63:0]  job_data,
  input  logic         source_full,
  input  logic         result_pending,
  input  logic         start_pin,
  input  logic         start,
  input  logic         half_decided,
  input  logic [3:0]   best_index,
  input  logic         pick_valid,
  input  logic [3:0]   pick_index,

  // FOOTPRINT BEATS
  input  logic         beat_valid,
  input  logic [127:0] beat_data
);

  // SEQUENCER
  logic            block_begin;
  logic [2:0]      job_skip;
  logic            footprint_done;
  logic [3:0]      read_enable;
  logic [3:0][7:0] read_address;
  logic [1:0]      route_kind;
  logic [1:0]      route_strip;
  logic            pass_window_load;
  logic            pass_window_offset;
  logic            pass_window_mirror;
  logic [1:0]      pass_horizontal_phase;
  logic            pass_horizontal_load;
  logic            pass_row_load;
  logic [1:0]      pass_row_source;
  logic            pass_vertical_load;
  logic [1:0]      pass_vertical_phase;
  logic            pass_vertical_mirror;
  logic            filtered_load;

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
    .read_enable        (read_enable),
    .read_address       (read_address),
    .route_kind         (route_kind),
    .route_strip        (route_strip),
    .first_quarter_data (),
    .window_load        (pass_window_load),
    .window_offset      (pass_window_offset),
    .window_mirror      (pass_window_mirror),
    .horizontal_phase   (pass_horizontal_phase),
    .horizontal_load    (pass_horizontal_load),
    .row_load           (pass_row_load),
    .row_source         (pass_row_source),
    .vertical_load      (pass_vertical_load),
    .vertical_phase     (pass_vertical_phase),
    .vertical_mirror    (pass_vertical_mirror),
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

  // FOOTPRINT ROWS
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

  // ORIGINAL COPY
  // Writer, array, plane store and read routing, wired as in the lane.
  logic                original_window_load;
  logic [2:0]          original_window_part;
  logic                original_horizontal_load;
  logic                original_row_load;
  logic [1:0]          original_row_part;
  logic                original_history_shift;
  logic                original_vertical_load;
  logic [3:0]          original_write_enable;
  logic [3:0][7:0]     original_write_address;
  logic [3:0][63:0]    original_write_data;
  logic [7:0][15:0]    original_horizontal;
  logic [7:0][22:0]    original_vertical;
  logic [3:0][7:0]     original_address;
  logic                original_issued;
  logic                original_valid;
  logic [3:0][63:0]    original_read_data;
  logic [8:0][15:0]    original_plane_values;
  logic [15:0][7:0]    original_quarter_window;

  fme_plane_writer u_original_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .row_strobe        (row_strobe),
    .row_number        (row_number),
    .row               (footprint_row),
    .horizontal_result (original_horizontal),
    .vertical_result   (original_vertical),
    .window_load       (original_window_load),
    .window_part       (original_window_part),
    .horizontal_load   (original_horizontal_load),
    .row_load          (original_row_load),
    .row_part          (original_row_part),
    .history_shift     (original_history_shift),
    .vertical_load     (original_vertical_load),
    .write_enable      (original_write_enable),
    .write_address     (original_write_address),
    .write_data        (original_write_data),
    .footprint_done    (footprint_done)
  );

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      original_address[m] = original_write_enable[m] ? original_write_address[m] : read_address[m];
    end
  end

  fme_plane_store u_original_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .request_enable  (original_write_enable | read_enable),
    .request_write   (original_write_enable),
    .request_address (original_address),
    .request_data    (original_write_data),
    .read_issued     (original_issued),
    .read_valid      (original_valid),
    .read_data       (original_read_data)
  );

  fme_read_select u_original_select (
    .read_data         (original_read_data),
    .kind              (route_kind),
    .strip             (route_strip),
    .plane_values      (original_plane_values),
    .footprint_samples (),
    .quarter_window    (original_quarter_window)
  );

  fme_interp_array u_original_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .window_load       (original_window_load | pass_window_load),
    .window_from_row   (original_window_load),
    .window_part       (original_window_part),
    .footprint_row     (footprint_row),
    .quarter_window    (original_quarter_window),
    .window_offset     (pass_window_offset),
    .window_mirror     (pass_window_mirror),
    .horizontal_phase  (pass_horizontal_phase),
    .horizontal_load   (original_horizontal_load | pass_horizontal_load),
    .horizontal_result (original_horizontal),
    .row_load          (original_row_load | pass_row_load),
    .row_source        (original_row_load ? 2'd2 : pass_row_source),
    .plane_values      (original_plane_values),
    .row_part          (original_row_part),
    .vertical_phase    (pass_vertical_phase),
    .vertical_mirror   (pass_vertical_mirror),
    .history_shift     (original_history_shift | pass_vertical_load),
    .history_from_row  (original_history_shift),
    .vertical_load     (original_vertical_load | pass_vertical_load),
    .vertical_result   (original_vertical)
  );

  // MUTANT COPY
  logic                mutant_window_load;
  logic [2:0]          mutant_window_part;
  logic                mutant_horizontal_load;
  logic                mutant_row_load;
  logic [1:0]          mutant_row_part;
  logic                mutant_history_shift;
  logic                mutant_vertical_load;
  logic [3:0]          mutant_write_enable;
  logic [3:0][7:0]     mutant_write_address;
  logic [3:0][63:0]    mutant_write_data;
  logic                mutant_footprint_done;
  logic [7:0][15:0]    mutant_horizontal;
  logic [7:0][22:0]    mutant_vertical;
  logic [3:0][7:0]     mutant_address;
  logic                mutant_issued;
  logic                mutant_valid;
  logic [3:0][63:0]    mutant_read_data;
  logic [8:0][15:0]    mutant_plane_values;
  logic [15:0][7:0]    mutant_quarter_window;

  mutant_fme_plane_writer u_mutant_writer (
    .clk               (clk),
    .rst_n             (rst_n),
    .row_strobe        (row_strobe),
    .row_number        (row_number),
    .row               (footprint_row),
    .horizontal_result (mutant_horizontal),
    .vertical_result   (mutant_vertical),
    .window_load       (mutant_window_load),
    .window_part       (mutant_window_part),
    .horizontal_load   (mutant_horizontal_load),
    .row_load          (mutant_row_load),
    .row_part          (mutant_row_part),
    .history_shift     (mutant_history_shift),
    .vertical_load     (mutant_vertical_load),
    .write_enable      (mutant_write_enable),
    .write_address     (mutant_write_address),
    .write_data        (mutant_write_data),
    .footprint_done    (mutant_footprint_done)
  );

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      mutant_address[m] = mutant_write_enable[m] ? mutant_write_address[m] : read_address[m];
    end
  end

  mutant_fme_plane_store u_mutant_store (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .request_enable  (mutant_write_enable | read_enable),
    .request_write   (mutant_write_enable),
    .request_address (mutant_address),
    .request_data    (mutant_write_data),
    .read_issued     (mutant_issued),
    .read_valid      (mutant_valid),
    .read_data       (mutant_read_data)
  );

  mutant_fme_read_select u_mutant_select (
    .read_data         (mutant_read_data),
    .kind              (route_kind),
    .strip             (route_strip),
    .plane_values      (mutant_plane_values),
    .footprint_samples (),
    .quarter_window    (mutant_quarter_window)
  );

  mutant_fme_interp_array u_mutant_array (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .window_load       (mutant_window_load | pass_window_load),
    .window_from_row   (mutant_window_load),
    .window_part       (mutant_window_part),
    .footprint_row     (footprint_row),
    .quarter_window    (mutant_quarter_window),
    .window_offset     (pass_window_offset),
    .window_mirror     (pass_window_mirror),
    .horizontal_phase  (pass_horizontal_phase),
    .horizontal_load   (mutant_horizontal_load | pass_horizontal_load),
    .horizontal_result (mutant_horizontal),
    .row_load          (mutant_row_load | pass_row_load),
    .row_source        (mutant_row_load ? 2'd2 : pass_row_source),
    .plane_values      (mutant_plane_values),
    .row_part          (mutant_row_part),
    .vertical_phase    (pass_vertical_phase),
    .vertical_mirror   (pass_vertical_mirror),
    .history_shift     (mutant_history_shift | pass_vertical_load),
    .history_from_row  (mutant_history_shift),
    .vertical_load     (mutant_vertical_load | pass_vertical_load),
    .vertical_result   (mutant_vertical)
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

  // MACROS AT THEIR PINS
  // Both copies see the same read data. Their port registers power up alike,
  // so equal pins, with write data compared only where the write is
  // enabled, give equal read data.
  always_comb begin
    assume (u_original_store.macro_data == u_mutant_store.macro_data);
    if (!reset_seen) begin
      assume (u_original_store.enable_q == u_mutant_store.enable_q);
      assume (u_original_store.write_q == u_mutant_store.write_q);
      assume (u_original_store.address_q == u_mutant_store.address_q);
      assume (u_original_store.data_q == u_mutant_store.data_q);
    end
  end

  // OUTPUTS AND MACRO PINS
  // The array's results leave the lane only through the plane writes and
  // the prediction register, which takes them on filtered_load.
  always_comb begin
    if (reset_seen) begin
      assert (u_original_store.enable_q == u_mutant_store.enable_q);
      assert (u_original_store.write_q == u_mutant_store.write_q);
      assert (u_original_store.address_q == u_mutant_store.address_q);
      for (int m = 0; m < 4; m++) begin
        if (u_original_store.write_q[m]) begin
          assert (u_original_store.data_q[m] == u_mutant_store.data_q[m]);
        end
      end
      assert (original_issued == mutant_issued);
      assert (original_valid == mutant_valid);
      assert (original_read_data == mutant_read_data);
      assert (footprint_done == mutant_footprint_done);
      if (filtered_load) begin
        assert (original_vertical == mutant_vertical);
      end
    end
  end

  // LOAD SCHEDULE
  // The rules of the load schedule are proved on their own (load_rows) and
  // assumed here.
`define LOAD_RULE assume
`define LOAD_WRITER u_original_writer
`include "load_rows.svh"
`undef LOAD_RULE
`undef LOAD_WRITER

  // FILTERS AT THEIR OUTPUTS
  // The script cuts the outputs of every filter free. The patch leaves the
  // filter module as it is, so filters of both copies with the same inputs
  // give the same outputs.
  for (genvar f = 0; f < 8; f++) begin : g_same_filter
    always_comb begin
      if ((u_original_array.g_horizontal[f].u_filter.taps == u_mutant_array.g_horizontal[f].u_filter.taps)
          & (u_original_array.g_horizontal[f].u_filter.phase == u_mutant_array.g_horizontal[f].u_filter.phase)) begin
        assume (u_original_array.g_horizontal[f].u_filter.sum_bits == u_mutant_array.g_horizontal[f].u_filter.sum_bits);
        assume (u_original_array.g_horizontal[f].u_filter.carry_bits == u_mutant_array.g_horizontal[f].u_filter.carry_bits);
      end
      if ((u_original_array.g_vertical[f].u_filter.taps == u_mutant_array.g_vertical[f].u_filter.taps)
          & (u_original_array.g_vertical[f].u_filter.phase == u_mutant_array.g_vertical[f].u_filter.phase)
          & (u_original_array.g_vertical[f].u_filter.offset == u_mutant_array.g_vertical[f].u_filter.offset)) begin
        assume (u_original_array.g_vertical[f].u_filter.sum_bits == u_mutant_array.g_vertical[f].u_filter.sum_bits);
        assume (u_original_array.g_vertical[f].u_filter.carry_bits == u_mutant_array.g_vertical[f].u_filter.carry_bits);
      end
    end
  end

  // HELPER INVARIANTS
  // Both copies hold the same registers, apart from the history rows not
  // yet refilled and the vertical results taken from them.
  always_comb begin
    if (reset_seen) begin
      assert (u_original_writer.phase == u_mutant_writer.phase);
      assert (u_original_writer.saved_row == u_mutant_writer.saved_row);
      assert (u_original_writer.v_row == u_mutant_writer.v_row);
      assert (u_original_writer.v_enable == u_mutant_writer.v_enable);
      assert (u_original_writer.last_row == u_mutant_writer.last_row);
      assert (u_original_store.reading_q == u_mutant_store.reading_q);
      assert (u_original_array.window == u_mutant_array.window);
      assert (u_original_array.window_phase == u_mutant_array.window_phase);
      assert (u_original_array.window_reversed == u_mutant_array.window_reversed);
      assert (u_original_array.h1_sum == u_mutant_array.h1_sum);
      assert (u_original_array.h1_carry == u_mutant_array.h1_carry);
      assert (u_original_array.h1_reversed == u_mutant_array.h1_reversed);
      assert (u_original_array.row_in == u_mutant_array.row_in);
      assert (u_original_array.g_line_buffer.line_buffer == u_mutant_array.g_line_buffer.line_buffer);
      for (int k = 0; k < 7; k++) begin
        if (3'(k) < shifts) begin
          assert (u_original_array.history[k] == u_mutant_array.history[k]);
        end
      end
      if (clean) begin
        assert (u_original_array.v1_sum == u_mutant_array.v1_sum);
        assert (u_original_array.v1_carry == u_mutant_array.v1_carry);
      end
    end
  end

  for (genvar f = 0; f < 8; f++) begin : g_filter_settings
    always_comb begin
      if (reset_seen) begin
        assert (u_original_array.g_vertical[f].phase == u_mutant_array.g_vertical[f].phase);
        assert (u_original_array.g_vertical[f].mirror == u_mutant_array.g_vertical[f].mirror);
        assert (u_original_array.g_vertical[f].packed_mode == u_mutant_array.g_vertical[f].packed_mode);
        assert (u_original_array.g_vertical[f].packed_part == u_mutant_array.g_vertical[f].packed_part);
        assert (u_original_array.g_vertical[f].rounding == u_mutant_array.g_vertical[f].rounding);
      end
    end
  end

endmodule
