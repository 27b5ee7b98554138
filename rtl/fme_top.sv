// Bideford-FME top: shared command, window, source and result logic around four lanes.
module fme_top (
  input  logic         core_clk,
  input  logic         fabric_clk,
  input  logic         core_rst_n,
  input  logic         fabric_rst_n,

  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [63:0]  cmd_data,

  input  logic         src_valid,
  output logic         src_ready,
  input  logic [127:0] src_data,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,

  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,

  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out
);

  // RESETS
  logic core_reset_n;
  logic fabric_reset_n;
  logic core_reset_fabric_n;
  logic fabric_running;
  logic fifo_write_reset_n;
  logic stream_reset_n;
  logic window_lost;

  fme_reset_sync u_core_reset (
    .clk    (core_clk),
    .arst_n (core_rst_n),
    .rst_n  (core_reset_n)
  );

  fme_reset_sync u_fabric_reset (
    .clk    (fabric_clk),
    .arst_n (fabric_rst_n),
    .rst_n  (fabric_reset_n)
  );

  fme_reset_sync u_core_reset_fabric (
    .clk    (fabric_clk),
    .arst_n (core_reset_n),
    .rst_n  (core_reset_fabric_n)
  );

  // The core side takes a fabric reset alone only through this plain two-flop
  // synchronizer, so the FIFO's read side, the window writer and the job logic
  // all act on it at the same core edge.
  fme_sync #(.WIDTH(1)) u_fabric_state (
    .clk      (core_clk),
    .rst_n    (core_reset_n),
    .async_in (fabric_reset_n),
    .sync_out (fabric_running)
  );

  assign fifo_write_reset_n = fabric_reset_n & core_reset_fabric_n;
  assign stream_reset_n     = core_reset_n & fabric_running;
  assign window_lost        = ~fabric_running;

  // LANE PORTS
  logic [3:0]        blk_valid;
  logic [3:0]        blk_ready;
  logic [3:0][63:0]  blk_data;
  logic [3:0]        blk_loaded;
  logic [3:0]        blk_start;
  logic [3:0]        win_valid;
  logic [127:0]      win_data_west;
  logic [127:0]      win_data_east;
  logic [3:0]        lane_src_valid;
  logic [3:0]        lane_src_ready;
  logic [1:0][127:0] lane_src_data;
  logic [3:0]        cand_valid;
  logic [3:0][4:0]   cand_index;
  logic [3:0][20:0]  cand_satd;
  logic [3:0]        pick_valid;
  logic [3:0][3:0]   pick_index;
  logic [3:0]        lane_res_valid;
  logic [3:0]        lane_res_ready;
  logic [3:0][63:0]  lane_res_data;

  // COMMAND DECODER
  logic            head_valid;
  logic            head_pop;
  logic [1:0]      head_mode;
  logic [11:0]     head_lambda;
  logic [3:0]      head_tag;
  logic            head_error;
  logic            head_lost;
  logic [3:0][63:0] head_word;
  logic [3:0][6:0] head_c0;
  logic [3:0][6:0] head_r0;

  fme_cmd_decoder u_cmd_decoder (
    .clk         (core_clk),
    .rst_n       (core_reset_n),
    .scan_en     (scan_en),
    .window_lost (window_lost),
    .cmd_valid   (cmd_valid),
    .cmd_ready   (cmd_ready),
    .cmd_data    (cmd_data),
    .head_valid  (head_valid),
    .head_pop    (head_pop),
    .head_mode   (head_mode),
    .head_lambda (head_lambda),
    .head_tag    (head_tag),
    .head_error  (head_error),
    .head_lost   (head_lost),
    .head_word   (head_word),
    .head_c0     (head_c0),
    .head_r0     (head_r0)
  );

  // REFERENCE FIFO
  logic         beat_valid;
  logic         beat_pop;
  logic [127:0] beat_data;
  logic         beat_last;

  fme_ref_fifo u_ref_fifo (
    .fabric_clk (fabric_clk),
    .wr_rst_n   (fifo_write_reset_n),
    .core_clk   (core_clk),
    .rd_rst_n   (stream_reset_n),
    .scan_en    (scan_en),
    .ref_tvalid (ref_tvalid),
    .ref_tready (ref_tready),
    .ref_tdata  (ref_tdata),
    .ref_tlast  (ref_tlast),
    .beat_valid (beat_valid),
    .beat_pop   (beat_pop),
    .beat_data  (beat_data),
    .beat_last  (beat_last)
  );

  // WINDOW WRITER AND STORE
  logic            write_valid;
  logic            write_buffer;
  logic            write_pair;
  logic [7:0]      write_addr;
  logic [127:0]    write_data;
  logic            next_full;
  logic            next_bad;
  logic            next_buffer;
  logic            claim;
  logic            claim_read;
  logic            release_read;
  logic [1:0][1:0] read_enable;
  logic            read_buffer;
  logic [1:0][7:0] read_addr0;
  logic [1:0][7:0] read_addr1;
  logic [7:0][63:0] read_word;

  fme_window_writer u_window_writer (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .stream_rst_n (stream_reset_n),
    .window_flush (window_lost),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_pop     (beat_pop),
    .beat_data    (beat_data),
    .beat_last    (beat_last),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_pair   (write_pair),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .next_full    (next_full),
    .next_bad     (next_bad),
    .next_buffer  (next_buffer),
    .claim        (claim),
    .claim_read   (claim_read),
    .release_read (release_read)
  );

  fme_window_store u_window_store (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_valid  (write_valid),
    .write_buffer (write_buffer),
    .write_pair   (write_pair),
    .write_addr   (write_addr),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_buffer  (read_buffer),
    .read_addr0   (read_addr0),
    .read_addr1   (read_addr1),
    .read_word    (read_word)
  );

  // WINDOW CROSSBAR
  logic xbar_start;
  logic xbar_buffer;
  logic xbar_busy;

  fme_window_xbar u_window_xbar (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .scan_en       (scan_en),
    .start         (xbar_start),
    .start_buffer  (xbar_buffer),
    .start_c0      (head_c0),
    .start_r0      (head_r0),
    .busy          (xbar_busy),
    .release_read  (release_read),
    .read_enable   (read_enable),
    .read_buffer   (read_buffer),
    .read_addr0    (read_addr0),
    .read_addr1    (read_addr1),
    .read_word     (read_word),
    .win_valid     (win_valid),
    .win_data_west (win_data_west),
    .win_data_east (win_data_east)
  );

  // DISPATCHER
  logic source_push;
  logic source_route;
  logic source_space;
  logic merge_load;
  logic merge_ready;
  logic result_push;
  logic result_error;
  logic result_space;
  logic source_done;

  fme_dispatcher u_dispatcher (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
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
    .claim        (claim),
    .claim_read   (claim_read),
    .blk_valid    (blk_valid),
    .blk_ready    (blk_ready),
    .blk_data     (blk_data),
    .blk_loaded   (blk_loaded),
    .blk_start    (blk_start),
    .xbar_start   (xbar_start),
    .xbar_buffer  (xbar_buffer),
    .xbar_busy    (xbar_busy),
    .source_push  (source_push),
    .source_route (source_route),
    .source_space (source_space),
    .merge_load   (merge_load),
    .merge_ready  (merge_ready),
    .result_push  (result_push),
    .result_error (result_error),
    .result_space (result_space)
  );

  // SOURCE ROUTER
  fme_source_router u_source_router (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .scan_en    (scan_en),
    .src_valid  (src_valid),
    .src_ready  (src_ready),
    .src_data   (src_data),
    .job_push   (source_push),
    .job_route  (source_route),
    .job_space  (source_space),
    .job_done   (source_done),
    .lane_valid (lane_src_valid),
    .lane_ready (lane_src_ready),
    .lane_data  (lane_src_data)
  );

  // COST MERGE
  logic [1:0]       merge_valid;
  logic [1:0]       merge_take;
  logic [1:0][31:0] merge_vector;
  logic [1:0][23:0] merge_cost;

  fme_cost_merge u_cost_merge (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .load              (merge_load),
    .load_whole        (head_mode == 2'd2),
    .load_lambda       (head_lambda),
    .load_word_top     (head_word[0]),
    .load_word_bottom  (head_word[2]),
    .ready             (merge_ready),
    .cand_valid        (cand_valid),
    .cand_index        (cand_index),
    .cand_satd         (cand_satd),
    .pick_valid        (pick_valid),
    .pick_index        (pick_index),
    .result_valid      (merge_valid),
    .result_take       (merge_take),
    .result_vector     (merge_vector),
    .result_cost       (merge_cost)
  );

  // RESULT FORMATTER
  fme_result_fmt u_result_fmt (
    .clk            (core_clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .source_done    (source_done),
    .job_push       (result_push),
    .job_error      (result_error),
    .job_mode       (head_mode),
    .job_tag        (head_tag),
    .job_space      (result_space),
    .lane_res_valid (lane_res_valid),
    .lane_res_ready (lane_res_ready),
    .lane_res_data  (lane_res_data),
    .merge_valid    (merge_valid),
    .merge_take     (merge_take),
    .merge_vector   (merge_vector),
    .merge_cost     (merge_cost),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data)
  );

  // LANES
  // Lanes 0 and 2 share the west footprint and source registers, lanes 1
  // and 3 the east ones.
  fme_lane u_lane0 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .blk_valid  (blk_valid[0]),
    .blk_ready  (blk_ready[0]),
    .blk_data   (blk_data[0]),
    .blk_loaded (blk_loaded[0]),
    .blk_start  (blk_start[0]),
    .win_valid  (win_valid[0]),
    .win_data   (win_data_west),
    .src_valid  (lane_src_valid[0]),
    .src_ready  (lane_src_ready[0]),
    .src_data   (lane_src_data[0]),
    .cand_valid (cand_valid[0]),
    .cand_index (cand_index[0]),
    .cand_satd  (cand_satd[0]),
    .pick_valid (pick_valid[0]),
    .pick_index (pick_index[0]),
    .res_valid  (lane_res_valid[0]),
    .res_ready  (lane_res_ready[0]),
    .res_data   (lane_res_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:0]),
    .scan_out   (scan_out[7:0])
  );

  fme_lane u_lane1 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .blk_valid  (blk_valid[1]),
    .blk_ready  (blk_ready[1]),
    .blk_data   (blk_data[1]),
    .blk_loaded (blk_loaded[1]),
    .blk_start  (blk_start[1]),
    .win_valid  (win_valid[1]),
    .win_data   (win_data_east),
    .src_valid  (lane_src_valid[1]),
    .src_ready  (lane_src_ready[1]),
    .src_data   (lane_src_data[1]),
    .cand_valid (cand_valid[1]),
    .cand_index (cand_index[1]),
    .cand_satd  (cand_satd[1]),
    .pick_valid (pick_valid[1]),
    .pick_index (pick_index[1]),
    .res_valid  (lane_res_valid[1]),
    .res_ready  (lane_res_ready[1]),
    .res_data   (lane_res_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  fme_lane u_lane2 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .blk_valid  (blk_valid[2]),
    .blk_ready  (blk_ready[2]),
    .blk_data   (blk_data[2]),
    .blk_loaded (blk_loaded[2]),
    .blk_start  (blk_start[2]),
    .win_valid  (win_valid[2]),
    .win_data   (win_data_west),
    .src_valid  (lane_src_valid[2]),
    .src_ready  (lane_src_ready[2]),
    .src_data   (lane_src_data[0]),
    .cand_valid (cand_valid[2]),
    .cand_index (cand_index[2]),
    .cand_satd  (cand_satd[2]),
    .pick_valid (pick_valid[2]),
    .pick_index (pick_index[2]),
    .res_valid  (lane_res_valid[2]),
    .res_ready  (lane_res_ready[2]),
    .res_data   (lane_res_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  fme_lane u_lane3 (
    .core_clk   (core_clk),
    .rst_n      (core_reset_n),
    .blk_valid  (blk_valid[3]),
    .blk_ready  (blk_ready[3]),
    .blk_data   (blk_data[3]),
    .blk_loaded (blk_loaded[3]),
    .blk_start  (blk_start[3]),
    .win_valid  (win_valid[3]),
    .win_data   (win_data_east),
    .src_valid  (lane_src_valid[3]),
    .src_ready  (lane_src_ready[3]),
    .src_data   (lane_src_data[1]),
    .cand_valid (cand_valid[3]),
    .cand_index (cand_index[3]),
    .cand_satd  (cand_satd[3]),
    .pick_valid (pick_valid[3]),
    .pick_index (pick_index[3]),
    .res_valid  (lane_res_valid[3]),
    .res_ready  (lane_res_ready[3]),
    .res_data   (lane_res_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  // TOP SCAN CHAINS
  // Chains 32 to 39 are stitched through the top's own registers after
  // synthesis, so their outputs are held low here.
  assign scan_out[39:32] = 8'd0;

endmodule
