// Refinement lane that refines the vectors of one 32x32 quadrant per block job.
module fme_lane #(
  parameter int FILTER_WIDTH = 8
) (
  input  logic         core_clk,
  input  logic         rst_n,

  // BLOCK JOB
  input  logic         blk_valid,
  output logic         blk_ready,
  input  logic [63:0]  blk_data,
  output logic         blk_loaded,
  input  logic         blk_start,

  // WINDOW FOOTPRINT
  input  logic         win_valid,
  input  logic [127:0] win_data,

  // SOURCE PIXELS
  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  // PER-CANDIDATE SATD
  output logic         cand_valid,
  output logic [4:0]   cand_index,
  output logic [20:0]  cand_satd,

  // MERGED DECISION
  input  logic         pick_valid,
  input  logic [3:0]   pick_index,

  // LANE RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  // SCAN
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // RESET
  // The port's reset is registered once and then spread over the lane, so
  // the reset tree has a whole cycle.
  logic reset_n;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      reset_n <= 1'b0;
    end else begin
      reset_n <= 1'b1;
    end
  end

  // INPUT PORT REGISTERS
  logic         blk_valid_q;
  logic [63:0]  blk_data_q;
  logic         blk_start_q;
  logic         win_valid_q;
  logic [127:0] win_data_q;
  logic         src_valid_q;
  logic [127:0] src_data_q;
  logic         pick_valid_q;
  logic [3:0]   pick_index_q;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      blk_valid_q <= 1'b0;
      blk_data_q <= '0;
      blk_start_q <= 1'b0;
      win_valid_q <= 1'b0;
      win_data_q <= '0;
      src_valid_q <= 1'b0;
      src_data_q <= '0;
      pick_valid_q <= 1'b0;
      pick_index_q <= '0;
    end else begin
      blk_valid_q <= blk_valid;
      blk_data_q <= blk_data;
      blk_start_q <= blk_start;
      win_valid_q <= win_valid;
      win_data_q <= win_data;
      src_valid_q <= src_valid;
      src_data_q <= src_data;
      pick_valid_q <= pick_valid;
      pick_index_q <= pick_index;
    end
  end

  assign scan_out = 8'd0;

  // FILTER WIDTH
  // The schedule exists for one or two groups of eight filters.
  if ((FILTER_WIDTH != 8) && (FILTER_WIDTH != 16)) begin : g_width_check
    $error("FILTER_WIDTH must be 8 or 16");
  end

  localparam int GROUPS = FILTER_WIDTH / 8;

  // SEQUENCER
  logic                  block_begin;
  logic                  block_start;
  logic [63:0]           job_vectors;
  logic [2:0]            job_skip;
  logic [1:0]            job_mode;
  logic [11:0]           job_lambda;
  logic                  footprint_done;
  logic                  source_full;
  logic                  result_pending;
  logic                  half_decided;
  logic [3:0]            best_index;
  logic                  winner_valid;
  logic [3:0]            winner_index;
  logic [3:0]            read_enable;
  logic [3:0][7:0]       read_address;
  logic [1:0]            route_kind;
  logic [1:0]            route_strip;
  logic                  first_quarter_data;
  logic                   pass_window_load;
  logic [GROUPS-1:0]      pass_window_offset;
  logic [GROUPS-1:0]      pass_window_mirror;
  logic [GROUPS-1:0][1:0] pass_horizontal_phase;
  logic                  pass_horizontal_load;
  logic                  pass_row_load;
  logic [1:0]            pass_row_source;
  logic                  pass_vertical_load;
  logic [GROUPS-1:0][1:0] pass_vertical_phase;
  logic [GROUPS-1:0]      pass_vertical_mirror;
  logic                  bypass_load;
  logic                  bypass_triple;
  logic                  filtered_load;
  logic                  difference_valid;
  logic                  difference_out;
  logic                  difference_delay;
  logic [1:0]            difference_slots;
  logic [1:0]            difference_strip;
  logic [4:0]            difference_row;
  logic [4:0]            difference_base;
  logic                  source_read;
  logic [6:0]            source_address;
  logic                  source_release;

  fme_sequencer #(
    .FILTER_WIDTH (FILTER_WIDTH)
  ) u_sequencer (
    .clk                (core_clk),
    .rst_n              (reset_n),
    .job_valid          (blk_valid_q),
    .job_data           (blk_data_q),
    .job_ready          (blk_ready),
    .block_begin        (block_begin),
    .job_vectors        (job_vectors),
    .job_skip           (job_skip),
    .job_mode           (job_mode),
    .job_lambda         (job_lambda),
    .footprint_done     (footprint_done),
    .source_full        (source_full),
    .result_pending     (result_pending),
    .loaded             (blk_loaded),
    .start_pin          (blk_start),
    .start              (blk_start_q),
    .block_start        (block_start),
    .half_decided       (half_decided),
    .best_index         (best_index),
    .pick_valid         (pick_valid_q),
    .pick_index         (pick_index_q),
    .winner_valid       (winner_valid),
    .winner_index       (winner_index),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .route_kind         (route_kind),
    .route_strip        (route_strip),
    .first_quarter_data (first_quarter_data),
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
    .bypass_load        (bypass_load),
    .bypass_triple      (bypass_triple),
    .filtered_load      (filtered_load),
    .difference_valid   (difference_valid),
    .difference_out     (difference_out),
    .difference_delay   (difference_delay),
    .difference_slots   (difference_slots),
    .difference_strip   (difference_strip),
    .difference_row     (difference_row),
    .difference_base    (difference_base),
    .source_read        (source_read),
    .source_address     (source_address),
    .source_release     (source_release)
  );

  // FOOTPRINT ROWS
  logic             row_strobe;
  logic [5:0]       row_number;
  logic [39:0][7:0] footprint_row;

  fme_footprint_rows u_footprint_rows (
    .clk         (core_clk),
    .rst_n       (reset_n),
    .scan_en     (scan_en),
    .block_begin (block_begin),
    .skip        (job_skip),
    .beat_valid  (win_valid_q),
    .beat_data   (win_data_q),
    .row_strobe  (row_strobe),
    .row_number  (row_number),
    .row         (footprint_row)
  );

  // LOAD WRITES
  logic                          load_window_load;
  logic [2:0]                    load_window_part;
  logic                          load_horizontal_load;
  logic                          load_row_load;
  logic [1:0]                    load_row_part;
  logic                          load_history_shift;
  logic                          load_vertical_load;
  logic [3:0]                    write_enable;
  logic [3:0][7:0]               write_address;
  logic [3:0][63:0]              write_data;
  logic [FILTER_WIDTH-1:0][15:0] horizontal_result;
  logic [FILTER_WIDTH-1:0][22:0] vertical_result;

  fme_plane_writer #(
    .FILTER_WIDTH (FILTER_WIDTH)
  ) u_plane_writer (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .row_strobe        (row_strobe),
    .row_number        (row_number),
    .row               (footprint_row),
    .horizontal_result (horizontal_result),
    .vertical_result   (vertical_result),
    .window_load       (load_window_load),
    .window_part       (load_window_part),
    .horizontal_load   (load_horizontal_load),
    .row_load          (load_row_load),
    .row_part          (load_row_part),
    .history_shift     (load_history_shift),
    .vertical_load     (load_vertical_load),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .footprint_done    (footprint_done)
  );

  // PLANE STORE
  logic             plane_read_issue;   // an address register holds a read
  logic             plane_read_data;    // that read's data is registered
  logic [3:0][63:0] read_data;
  logic [3:0][7:0]  request_address;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      request_address[m] = write_enable[m] ? write_address[m] : read_address[m];
    end
  end

  fme_plane_store u_plane_store (
    .clk             (core_clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .request_enable  (write_enable | read_enable),
    .request_write   (write_enable),
    .request_address (request_address),
    .request_data    (write_data),
    .read_issued     (plane_read_issue),
    .read_valid      (plane_read_data),
    .read_data       (read_data)
  );

  // READ ROUTING
  logic [8:0][15:0] plane_values;
  logic [7:0][7:0]  footprint_samples;
  logic [15:0][7:0] quarter_window;

  fme_read_select u_read_select (
    .read_data         (read_data),
    .kind              (route_kind),
    .strip             (route_strip),
    .plane_values      (plane_values),
    .footprint_samples (footprint_samples),
    .quarter_window    (quarter_window)
  );

  // INTERPOLATION ARRAY
  // The load schedule and the passes share the array without arbitration.
  // A footprint row arrives at least nine cycles after the last quarter-pel
  // read, when that read has left every stage of the array.
  fme_interp_array #(
    .FILTER_WIDTH (FILTER_WIDTH)
  ) u_interp_array (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .window_load       (load_window_load | pass_window_load),
    .window_from_row   (load_window_load),
    .window_part       (load_window_part),
    .footprint_row     (footprint_row),
    .quarter_window    (quarter_window),
    .window_offset     (pass_window_offset),
    .window_mirror     (pass_window_mirror),
    .horizontal_phase  (pass_horizontal_phase),
    .horizontal_load   (load_horizontal_load | pass_horizontal_load),
    .horizontal_result (horizontal_result),
    .row_load          (load_row_load | pass_row_load),
    .row_source        (load_row_load ? 2'd2 : pass_row_source),
    .plane_values      (plane_values),
    .row_part          (load_row_part),
    .vertical_phase    (pass_vertical_phase),
    .vertical_mirror   (pass_vertical_mirror),
    .history_shift     (load_history_shift | pass_vertical_load),
    .history_from_row  (load_history_shift),
    .vertical_load     (load_vertical_load | pass_vertical_load),
    .vertical_result   (vertical_result)
  );

  // SOURCE STORE
  logic [63:0] source_data;

  fme_source_store u_source_store (
    .clk           (core_clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .beat_valid    (src_valid_q),
    .beat_data     (src_data_q),
    .beat_ready    (src_ready),
    .release_block (source_release),
    .block_full    (source_full),
    .read_request  (source_read),
    .read_address  (source_address),
    .read_data     (source_data)
  );

  // PREDICTION AND DIFFERENCE
  logic [2:0][7:0][8:0] difference;

  fme_residual #(
    .FILTER_WIDTH (FILTER_WIDTH)
  ) u_residual (
    .clk               (core_clk),
    .rst_n             (reset_n),
    .scan_en           (scan_en),
    .bypass_load       (bypass_load),
    .bypass_triple     (bypass_triple),
    .plane_values      (plane_values),
    .footprint_samples (footprint_samples),
    .filtered_load     (filtered_load),
    .vertical_result   (vertical_result),
    .difference_valid  (difference_valid),
    .difference_delay  (difference_delay),
    .source_samples    (source_data),
    .difference        (difference)
  );

  // SATD
  logic       score_valid;
  logic       score_last;
  logic [4:0] score_index;
  logic       term_last;
  logic [4:0] term_index;
  logic [20:0] closing_satd;

  fme_satd u_satd (
    .clk            (core_clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .row_valid      (difference_valid & difference_out),
    .row_position   (difference_row[1:0]),
    .row_difference (difference),
    .row_slots      (difference_slots),
    .row_base       (difference_base),
    .row_first      ((difference_strip == 2'd0) & (difference_row[4:2] == 3'd0)),
    .row_last       ((difference_strip == 2'd3) & (difference_row[4:2] == 3'd7)),
    .score_valid    (score_valid),
    .score_last     (score_last),
    .score_index    (score_index),
    .term_last      (term_last),
    .term_index     (term_index),
    .closing_satd   (closing_satd),
    .cand_valid     (cand_valid),
    .cand_index     (cand_index),
    .cand_satd      (cand_satd)
  );

  // RATE AND COST
  fme_rate_cost u_rate_cost (
    .clk          (core_clk),
    .rst_n        (reset_n),
    .block_start  (block_start),
    .job_vectors  (job_vectors),
    .job_lambda   (job_lambda),
    .job_quad     (job_mode == 2'd0),
    .score_valid  (score_valid),
    .score_last   (score_last),
    .score_index  (score_index),
    .cand_satd    (closing_satd),
    .winner_valid (winner_valid),
    .winner_index (winner_index),
    .half_decided (half_decided),
    .best_index   (best_index),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .res_pending  (result_pending)
  );

  // LATENCY MARKERS
  logic half_last_term;       // the last SATD term of index 8 enters its accumulator
  logic quarter_first_data;   // the first quarter-pel read data is registered

  assign half_last_term = term_last & (term_index == 5'd8);
  assign quarter_first_data = first_quarter_data;

  // LATENCY ASSERTIONS
  logic [1:0] read_issue_delay;
  logic       decision_waiting;
  logic [3:0] decision_cycles;

  always_ff @(posedge core_clk) begin
    if (!reset_n) begin
      read_issue_delay <= '0;
      decision_waiting <= 1'b0;
      decision_cycles <= '0;
    end else begin
      read_issue_delay <= {read_issue_delay[0], plane_read_issue};
      if (half_last_term) begin
        decision_waiting <= 1'b1;
        decision_cycles <= 4'd1;
      end else if (quarter_first_data) begin
        decision_waiting <= 1'b0;
      end else if (decision_waiting & (decision_cycles != 4'd15)) begin
        decision_cycles <= decision_cycles + 4'd1;
      end
    end
  end

  // The port reset joins the guard so that nothing is judged from a random
  // start before the registered reset has acted.
  always_ff @(posedge core_clk) begin
    if (reset_n && rst_n) begin
      assert (!read_issue_delay[1] || plane_read_data);
      assert (!plane_read_data || read_issue_delay[1]);
      assert (!decision_waiting || decision_cycles <= 4'd9);
    end
  end

endmodule
