module fme_latency_tb;

`include "fme_lane_host.svh"

  localparam int PLANE_READ_BOUND = 3;
  localparam int DECISION_BOUND   = 9;

  // lane schedule
  localparam int PLANE_READ_CYCLES = 2;     // address register to read data register
  localparam int HALF_LAST_TERM    = 961;   // T, from the cycle in which blk_start is high
  localparam int DECISION_QUAD     = 6;
  localparam int DECISION_MERGED   = 7;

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

  // OBSERVED SIGNALS
  // The plane store's address registers and read data register, and the macro arrays that
  // tell which word each read must return.
  wire              read_issued = dut.u_plane_store.read_issued;
  wire              read_valid  = dut.u_plane_store.read_valid;
  wire [3:0]        read_enable = dut.u_plane_store.enable_q & ~dut.u_plane_store.write_q;
  wire [3:0][7:0]   read_address = dut.u_plane_store.address_q;
  wire [3:0][63:0]  read_data = dut.u_plane_store.read_data;
  wire              half_last_term = dut.half_last_term;
  wire              quarter_first_data = dut.quarter_first_data;

  function automatic logic [63:0] macro_word(int macro, logic [7:0] address);
    case (macro)
      0: return dut.u_plane_store.g_macro[0].u_sram.u_macro.mem[address];
      1: return dut.u_plane_store.g_macro[1].u_sram.u_macro.mem[address];
      2: return dut.u_plane_store.g_macro[2].u_sram.u_macro.mem[address];
      default: return dut.u_plane_store.g_macro[3].u_sram.u_macro.mem[address];
    endcase
  endfunction

  // PLANE READ LATENCY
  // Reads are matched to registered data in order. Each read's words are taken from the
  // arrays when its address register holds it, and compared when the data is registered.
  int          issue_cycle [$];
  logic [3:0]  issue_macros [$];
  logic [255:0] issue_words [$];
  int          longest_read;
  int          reads;
  int          edge_count;             // own count, independent of the host's order of evaluation

  // DECISION LATENCY
  // T is the cycle of the lane's last half-pel SATD term. It is checked against the port,
  // where cand index 8 must appear in cycle T+1, and the lane's first quarter-pel data
  // marker against the first plane read registered after T.
  int          last_half_term;
  bit          awaiting_quarter;
  bit          awaiting_cand;
  bit          awaiting_marker;
  int          store_decision;
  int          longest_decision;
  int          shortest_decision;
  int          decisions;
  int          half_terms;

  always @(posedge core_clk) begin
    logic [255:0] words;
    int latency;

    edge_count++;
    if (!rst_n) begin
      issue_cycle.delete();
      issue_macros.delete();
      issue_words.delete();
      awaiting_quarter = 1'b0;
      awaiting_cand = 1'b0;
      awaiting_marker = 1'b0;
    end else if (powered_up) begin
      if (read_valid) begin
        if (issue_cycle.size() == 0) begin
          report_error("plane read data registered with no read in an address register");
        end else begin
          latency = edge_count - issue_cycle.pop_front();
          words = issue_words.pop_front();
          reads++;
          if (latency != PLANE_READ_CYCLES) begin
            report_error($sformatf("plane read data registered %0d cycles after its address, the schedule gives %0d",
                                   latency, PLANE_READ_CYCLES));
          end
          if (latency > longest_read) longest_read = latency;
          for (int m = 0; m < 4; m++) begin
            if (issue_macros[0][m] && read_data[m] !== words[64 * m +: 64]) begin
              report_error($sformatf("plane macro %0d: registered word %h, the array holds %h", m,
                                     read_data[m], words[64 * m +: 64]));
            end
          end
          void'(issue_macros.pop_front());
        end
        if (awaiting_quarter) begin
          store_decision = edge_count - last_half_term;
          awaiting_quarter = 1'b0;
        end
      end

      if (quarter_first_data) begin
        if (!awaiting_marker) begin
          report_error("quarter_first_data with no half-pel decision pending");
        end else begin
          latency = edge_count - last_half_term;
          awaiting_marker = 1'b0;
          if (latency != (job_merged(decisions) ? DECISION_MERGED + pick_extra_delay : DECISION_QUAD)) begin
            report_error($sformatf("position %0d: decision latency %0d, the schedule gives %0d", decisions, latency,
                                   job_merged(decisions) ? DECISION_MERGED + pick_extra_delay : DECISION_QUAD));
          end
          decisions++;
          if (latency > longest_decision) longest_decision = latency;
          if (latency < shortest_decision) shortest_decision = latency;
          if (awaiting_quarter || latency != store_decision) begin
            report_error("quarter_first_data does not mark the first plane read registered after T");
          end
        end
      end

      if (read_issued) begin
        if (read_enable == 4'b0000) report_error("read_issued with no read in the address registers");
        for (int m = 0; m < 4; m++) words[64 * m +: 64] = macro_word(m, read_address[m]);
        issue_cycle.push_back(edge_count);
        issue_macros.push_back(read_enable);
        issue_words.push_back(words);
      end

      if (awaiting_cand) begin
        awaiting_cand = 1'b0;
        if (!(cand_valid && cand_index == 5'd8)) report_error("cand index 8 is not on the port in cycle T+1");
      end
      if (half_last_term) begin
        if (half_terms >= seq_len || edge_count != run_start[half_terms] + HALF_LAST_TERM) begin
          report_error($sformatf("last half-pel term of position %0d at cycle %0d after blk_start, the schedule gives %0d",
                                 half_terms, edge_count - run_start[half_terms], HALF_LAST_TERM));
        end
        half_terms++;
        last_half_term = edge_count;
        awaiting_quarter = 1'b1;
        awaiting_cand = 1'b1;
        awaiting_marker = 1'b1;
      end
    end
  end

  // RUN CONTROL
  initial begin
    string case_name;
    int positions;

    void'($value$plusargs("test=%s", test_name));
    rand_state = 32'h2545_f491;
    longest_read = 0;
    reads = 0;
    edge_count = 0;
    longest_decision = 0;
    shortest_decision = 1 << 30;
    decisions = 0;
    half_terms = 0;

    case (test_name)
      "quad": case_name = "workload";
      "merged": case_name = "merged";
      "late_pick": begin
        case_name = "merged";
        pick_extra_delay = 3;
      end
      default: begin
        report_error({"unknown test ", test_name});
        finish_run();
      end
    endcase

    load_case(case_name);
    positions = (job_count < 4) ? job_count : 4;
    plan_sequence(positions);
    watchdog_cycles = BLOCK_BOUND * positions + 5000;
    $display("latency bench: test %s, case %s, %0d jobs", test_name, case_name, positions);

    @(posedge core_clk);
    @(negedge core_clk);
    request_reset();
    while (!sequence_done()) @(negedge core_clk);
    repeat (50) @(negedge core_clk);

    if (reads == 0 || decisions != positions) begin
      report_error($sformatf("%0d plane reads and %0d decisions seen, %0d decisions expected", reads, decisions, positions), 1'b1);
    end
    $display("largest plane read latency %0d cycles over %0d reads (bound %0d)", longest_read, reads, PLANE_READ_BOUND);
    $display("decision latency %0d to %0d cycles over %0d jobs (bound %0d)", shortest_decision, longest_decision,
             decisions, DECISION_BOUND);
    if (longest_read > PLANE_READ_BOUND) begin
      report_error($sformatf("plane read latency %0d exceeds %0d cycles", longest_read, PLANE_READ_BOUND), 1'b1);
    end
    if (longest_decision > DECISION_BOUND) begin
      report_error($sformatf("decision latency %0d exceeds %0d cycles", longest_decision, DECISION_BOUND), 1'b1);
    end
    finish_run();
  end

endmodule
