// Load schedule and sequencer of the lane: the array's history is refilled before any vertical result is used.
module load_rows_check (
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

  // FOOTPRINT BEATS AND FILTER RESULTS
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic [7:0][15:0] horizontal_result,
  input  logic [7:0][22:0] vertical_result
);

  // SEQUENCER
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

  // LOAD WRITES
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

`define LOAD_RULE assert
`define LOAD_WRITER u_writer
`include "load_rows.svh"
`undef LOAD_RULE
`undef LOAD_WRITER

endmodule
