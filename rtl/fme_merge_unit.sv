// Cost decision for one merged PU: rate table, lane sum and running best.
module fme_merge_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        load,
  input  logic        load_whole,
  input  logic        load_report,
  input  logic [11:0] load_lambda,
  input  logic [63:0] load_word,
  output logic        ready,

  input  logic        cand_valid,
  input  logic [4:0]  cand_index,
  input  logic        partner_valid,
  input  logic [4:0]  partner_index,
  input  logic [20:0] near_satd0,
  input  logic [20:0] near_satd1,
  input  logic [20:0] far_satd0,
  input  logic [20:0] far_satd1,

  output logic        pick_valid,
  output logic [3:0]  pick_index,

  output logic        result_valid,
  input  logic        result_take,
  output logic [31:0] result_vector,
  output logic [23:0] result_cost
);

  // Candidate offset in quarter samples, {x, y} as 3-bit two's complement.
  // Indices 9 to 16 are taken from the half-pel winner.
  function automatic logic [5:0] half_offset(input logic [3:0] index);
    case (index)
      4'd1:    half_offset = {3'b110, 3'b000};
      4'd2:    half_offset = {3'b010, 3'b000};
      4'd3:    half_offset = {3'b000, 3'b110};
      4'd4:    half_offset = {3'b000, 3'b010};
      4'd5:    half_offset = {3'b110, 3'b110};
      4'd6:    half_offset = {3'b010, 3'b110};
      4'd7:    half_offset = {3'b110, 3'b010};
      4'd8:    half_offset = {3'b010, 3'b010};
      default: half_offset = {3'b000, 3'b000};
    endcase
  endfunction

  function automatic logic [5:0] quarter_offset(input logic [2:0] index);
    case (index)
      3'd1:    quarter_offset = {3'b111, 3'b111};
      3'd2:    quarter_offset = {3'b001, 3'b111};
      3'd3:    quarter_offset = {3'b111, 3'b001};
      3'd4:    quarter_offset = {3'b001, 3'b001};
      3'd5:    quarter_offset = {3'b111, 3'b000};
      3'd6:    quarter_offset = {3'b001, 3'b000};
      3'd7:    quarter_offset = {3'b000, 3'b111};
      default: quarter_offset = {3'b000, 3'b001};
    endcase
  endfunction

  function automatic logic [5:0] candidate_offset(input logic quarter, input logic [3:0] slot,
                                                  input logic [3:0] winner);
    logic [5:0] base;
    logic [5:0] step;
    base = half_offset(quarter ? winner : slot);
    step = quarter ? quarter_offset(slot[2:0]) : 6'd0;
    candidate_offset = {base[5:3] + step[5:3], base[2:0] + step[2:0]};
  endfunction

  // Length of the signed Exp-Golomb code is 2 * bit_length(|d|) + 1.
  function automatic logic [4:0] bit_length(input logic [17:0] value);
    bit_length = 5'd0;
    for (int i = 0; i < 18; i++) begin
      if (value[i]) begin
        bit_length = 5'(i + 1);
      end
    end
  endfunction

  // Whether a 17-bit or 18-bit sum lies in the 16-bit vector range.
  function automatic logic fits17(input logic signed [16:0] value);
    fits17 = (value >= -17'sd32768) & (value <= 17'sd32767);
  endfunction

  function automatic logic fits18(input logic signed [17:0] value);
    fits18 = (value >= -18'sd32768) & (value <= 18'sd32767);
  endfunction

  // Indices 9 to 16 reuse slots 1 to 8 of the table.
  function automatic logic [3:0] table_slot(input logic [4:0] index);
    table_slot = {index[4] | (index[3] & (index[2:0] == 3'd0)), index[2:0]};
  endfunction

  // PENDING JOB
  // The dispatcher may hand over the next job while the lanes still send the
  // last candidates of the current one, so the job waits here until the
  // current decision is over.
  logic        pending;
  logic        pending_whole;
  logic        pending_report;
  logic [11:0] pending_lambda;
  logic [63:0] pending_word;
  logic        pending_clk;
  logic        activate;

  fme_clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!rst_n) begin
      pending_whole  <= 1'b0;
      pending_report <= 1'b0;
      pending_lambda <= 12'd0;
      pending_word   <= 64'd0;
    end else begin
      pending_whole  <= load_whole;
      pending_report <= load_report;
      pending_lambda <= load_lambda;
      pending_word   <= load_word;
    end
  end

  // JOB PARAMETERS
  // The MVD registers take the predictor on activation and the MVD of the
  // integer vector in the cycle after.
  logic        active;
  logic        whole;
  logic        report;
  logic [11:0] lambda;
  logic [15:0] vector_x;
  logic [15:0] vector_y;
  logic [16:0] base_mvd_x;
  logic [16:0] base_mvd_y;
  logic        job_clk;
  logic        job_fresh;

  fme_clock_gate u_job_gate (
    .clk         (clk),
    .enable      (activate | job_fresh | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (!rst_n) begin
      whole      <= 1'b0;
      report     <= 1'b0;
      lambda     <= 12'd0;
      vector_x   <= 16'd0;
      vector_y   <= 16'd0;
      base_mvd_x <= 17'd0;
      base_mvd_y <= 17'd0;
    end else if (activate) begin
      whole      <= pending_whole;
      report     <= pending_report;
      lambda     <= pending_lambda;
      vector_x   <= pending_word[15:0];
      vector_y   <= pending_word[31:16];
      base_mvd_x <= 17'(signed'(pending_word[47:32]));
      base_mvd_y <= 17'(signed'(pending_word[63:48]));
    end else begin
      base_mvd_x <= 17'(signed'(vector_x)) - base_mvd_x;
      base_mvd_y <= 17'(signed'(vector_y)) - base_mvd_y;
    end
  end

  // RATE ENGINE
  // Slots 0 to 8 are filled at the start of a job, and slots 1 to 8 again
  // for the quarter-pel candidates once the half-pel winner is known.
  logic       engine_run;
  logic       engine_quarter;
  logic [3:0] engine_slot;
  logic       quarter_start;
  logic [3:0] winner;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_fresh      <= 1'b0;
      engine_run     <= 1'b0;
      engine_quarter <= 1'b0;
      engine_slot    <= 4'd0;
    end else begin
      job_fresh <= activate;
      if (job_fresh) begin
        engine_run     <= 1'b1;
        engine_quarter <= 1'b0;
        engine_slot    <= 4'd0;
      end else if (quarter_start) begin
        engine_run     <= 1'b1;
        engine_quarter <= 1'b1;
        engine_slot    <= 4'd1;
      end else if (engine_run) begin
        engine_slot <= engine_slot + 4'd1;
        if (engine_slot == 4'd8) begin
          engine_run <= 1'b0;
        end
      end
    end
  end

  // Stage 0: candidate offset.
  logic       stage0_valid;
  logic [3:0] stage0_slot;
  logic [5:0] stage0_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0_valid  <= 1'b0;
      stage0_slot   <= 4'd0;
      stage0_offset <= 6'd0;
    end else begin
      stage0_valid  <= engine_run;
      stage0_slot   <= engine_slot;
      stage0_offset <= candidate_offset(engine_quarter, engine_slot, winner);
    end
  end

  // Stage 1: candidate vector, its MVD and legality.
  logic signed [16:0] engine_vector_x;
  logic signed [16:0] engine_vector_y;
  logic signed [17:0] engine_mvd_x;
  logic signed [17:0] engine_mvd_y;
  logic               engine_legal;

  assign engine_vector_x = 17'(signed'(vector_x)) + 17'(signed'(stage0_offset[5:3]));
  assign engine_vector_y = 17'(signed'(vector_y)) + 17'(signed'(stage0_offset[2:0]));
  assign engine_mvd_x    = 18'(signed'(base_mvd_x)) + 18'(signed'(stage0_offset[5:3]));
  assign engine_mvd_y    = 18'(signed'(base_mvd_y)) + 18'(signed'(stage0_offset[2:0]));
  assign engine_legal    = fits17(engine_vector_x) & fits17(engine_vector_y)
                         & fits18(engine_mvd_x) & fits18(engine_mvd_y);

  logic               stage1_valid;
  logic [3:0]         stage1_slot;
  logic               stage1_legal;
  logic signed [17:0] stage1_mvd_x;
  logic signed [17:0] stage1_mvd_y;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_slot  <= 4'd0;
      stage1_legal <= 1'b0;
      stage1_mvd_x <= '0;
      stage1_mvd_y <= '0;
    end else begin
      stage1_valid <= stage0_valid;
      stage1_slot  <= stage0_slot;
      stage1_legal <= engine_legal;
      stage1_mvd_x <= engine_mvd_x;
      stage1_mvd_y <= engine_mvd_y;
    end
  end

  // Stage 2: half the rate in bits, bit_length(x) + bit_length(y) + 1.
  logic [17:0] magnitude_x;
  logic [17:0] magnitude_y;

  assign magnitude_x = stage1_mvd_x[17] ? 18'(-stage1_mvd_x) : stage1_mvd_x;
  assign magnitude_y = stage1_mvd_y[17] ? 18'(-stage1_mvd_y) : stage1_mvd_y;

  logic       stage2_valid;
  logic [3:0] stage2_slot;
  logic       stage2_legal;
  logic [5:0] stage2_rate;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_slot  <= 4'd0;
      stage2_legal <= 1'b0;
      stage2_rate  <= 6'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_slot  <= stage1_slot;
      stage2_legal <= stage1_legal;
      stage2_rate  <= 6'(bit_length(magnitude_x)) + 6'(bit_length(magnitude_y)) + 6'd1;
    end
  end

  // Stage 3: lambda times the high and low three bits of the halved rate.
  logic        stage3_valid;
  logic [3:0]  stage3_slot;
  logic        stage3_legal;
  logic [11:0] stage3_low;
  logic [14:0] stage3_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
      stage3_slot  <= 4'd0;
      stage3_legal <= 1'b0;
      stage3_low   <= 12'd0;
      stage3_high  <= 15'd0;
    end else begin
      stage3_valid <= stage2_valid;
      stage3_slot  <= stage2_slot;
      stage3_legal <= stage2_legal;
      stage3_low   <= 12'((15'(lambda) * 15'(stage2_rate[2:0])) >> 3);
      stage3_high  <= 15'(lambda) * 15'(stage2_rate[5:3]);
    end
  end

  // The table takes (lambda * rate) >> 4, which is high + (low >> 3) with
  // the rate held halved.
  logic [14:0] rate_value;

  assign rate_value = stage3_high + {3'd0, stage3_low};

  logic [8:0]       rate_legal;
  logic [8:0][14:0] rate_cost;
  logic             table_clk;

  fme_clock_gate u_table_gate (
    .clk         (clk),
    .enable      (stage3_valid | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      rate_legal <= '0;
      rate_cost  <= '0;
    end else begin
      for (int i = 0; i < 9; i++) begin
        if (stage3_slot == 4'(i)) begin
          rate_legal[i] <= stage3_legal;
          rate_cost[i]  <= rate_value;
        end
      end
    end
  end

  // CANDIDATE CAPTURE
  // The 1.2 GHz grade registers the lanes' candidates at the hub, because the spine
  // wire and the sum do not fit in one of its cycles. Everything from the intake on
  // then runs one cycle later, which the merged decision's bound leaves room for.
  logic        in_valid;
  logic [4:0]  in_index;
  logic        in_partner_valid;
  logic [4:0]  in_partner_index;
  logic [20:0] in_near_satd0;
  logic [20:0] in_near_satd1;
  logic [20:0] in_far_satd0;
  logic [20:0] in_far_satd1;

  if (fme_grade_pkg::CAPTURE_CANDIDATES) begin : g_capture
    logic capture_clk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        in_valid         <= 1'b0;
        in_partner_valid <= 1'b0;
      end else begin
        in_valid         <= cand_valid;
        in_partner_valid <= partner_valid;
      end
    end

    // The lanes' accumulators toggle between candidates, so the SATDs are taken
    // only with a candidate of either near lane.
    fme_clock_gate u_capture_gate (
      .clk         (clk),
      .enable      (cand_valid | partner_valid | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      if (!rst_n) begin
        in_index         <= 5'd0;
        in_partner_index <= 5'd0;
        in_near_satd0    <= 21'd0;
        in_near_satd1    <= 21'd0;
        in_far_satd0     <= 21'd0;
        in_far_satd1     <= 21'd0;
      end else begin
        in_index         <= cand_index;
        in_partner_index <= partner_index;
        in_near_satd0    <= near_satd0;
        in_near_satd1    <= near_satd1;
        in_far_satd0     <= far_satd0;
        in_far_satd1     <= far_satd1;
      end
    end
  end else begin : g_direct
    assign in_valid         = cand_valid;
    assign in_index         = cand_index;
    assign in_partner_valid = partner_valid;
    assign in_partner_index = partner_index;
    assign in_near_satd0    = near_satd0;
    assign in_near_satd1    = near_satd1;
    assign in_far_satd0     = far_satd0;
    assign in_far_satd1     = far_satd1;
  end

  // CANDIDATE INTAKE
  // A job counts candidates from its index 0 on, which leaves out the last
  // candidates of a quad job that the lanes may still be sending.
  logic        deciding;
  logic        synced;
  logic        take;
  logic [4:0]  expected_index;
  logic [4:0]  expected_next;
  logic [3:0]  expected_slot;
  logic [14:0] next_rate;
  logic        next_legal;

  assign take          = in_valid & deciding & (synced | (in_index == 5'd0));
  assign expected_next = activate ? 5'd0 : expected_index + {4'd0, take};
  assign expected_slot = table_slot(expected_next);

  // The rate of the candidate expected next waits in a register, so that
  // only the lane SATDs cross into the adder in the cycle they arrive.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      expected_index <= 5'd0;
      next_rate      <= 15'd0;
      next_legal     <= 1'b0;
    end else begin
      expected_index <= expected_next;
      next_rate      <= 15'd0;
      next_legal     <= 1'b0;
      for (int i = 0; i < 9; i++) begin
        if (expected_slot == 4'(i)) begin
          next_rate  <= rate_cost[i];
          next_legal <= rate_legal[i];
        end
      end
    end
  end

  // The two near lanes run in lock step on one job.
  always_ff @(posedge clk) begin
    if (rst_n & take) begin
      assert (in_index == expected_index);
    end
    if (rst_n & deciding & synced) begin
      assert ((in_partner_valid == in_valid) & (~in_valid | (in_partner_index == in_index)));
    end
  end

  // SUM REGISTER
  function automatic logic [47:0] carry_save(input logic [23:0] a, input logic [23:0] b,
                                             input logic [23:0] c);
    carry_save = {((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  logic [23:0] far0;
  logic [23:0] far1;
  logic [47:0] level1;
  logic [47:0] level2;
  logic [47:0] level3;
  logic [23:0] cand_sum;

  assign far0     = whole ? 24'(in_far_satd0) : 24'd0;
  assign far1     = whole ? 24'(in_far_satd1) : 24'd0;
  assign level1   = carry_save(24'(in_near_satd0), 24'(in_near_satd1), far0);
  assign level2   = carry_save(level1[23:0], level1[47:24], far1);
  assign level3   = carry_save(level2[23:0], level2[47:24], 24'(next_rate));
  assign cand_sum = level3[23:0] + level3[47:24];

  // The lanes' accumulators toggle between candidates, so the sum register
  // is clocked only when a candidate is taken.
  logic        sum_valid;
  logic [4:0]  sum_index;
  logic        sum_legal;
  logic [23:0] sum_cost;
  logic        sum_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= take;
    end
  end

  fme_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (take | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_index <= 5'd0;
      sum_legal <= 1'b0;
      sum_cost  <= 24'd0;
    end else begin
      sum_index <= in_index;
      sum_legal <= next_legal;
      sum_cost  <= cand_sum;
    end
  end

  // RUNNING BEST
  // Index 0 is always legal and starts the compare, ties keep the lower index.
  logic        update;
  logic [3:0]  best_index;
  logic [23:0] best_cost;
  logic [5:0]  best_offset;

  assign update = sum_valid & ((sum_index == 5'd0) | (sum_legal & (sum_cost < best_cost)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_index  <= 4'd0;
      best_cost   <= 24'd0;
      best_offset <= 6'd0;
    end else if (update) begin
      best_index  <= sum_index[3:0];
      best_cost   <= sum_cost;
      best_offset <= candidate_offset(sum_index[4] | (sum_index[3] & (sum_index[2:0] != 3'd0)),
                                      table_slot(sum_index), winner);
    end
  end

  assign quarter_start = pick_valid;
  assign pick_index    = best_index;

  // JOB CONTROL
  // After index 16 the decision waits, if it must, for the result register,
  // then leaves the unit free for the pending job. The wait does not look at
  // result_take, which keeps res_ready off the result register's load.
  logic       decided;
  logic       finish;

  assign finish   = decided & (~report | ~result_valid);
  assign activate = pending & ~active;
  assign deciding = active & ~decided;
  assign ready    = ~pending & ~result_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending    <= 1'b0;
      active     <= 1'b0;
      synced     <= 1'b0;
      decided    <= 1'b0;
      pick_valid <= 1'b0;
      winner     <= 4'd0;
    end else begin
      pick_valid <= sum_valid & (sum_index == 5'd8);
      if (sum_valid & (sum_index == 5'd8)) begin
        winner <= update ? sum_index[3:0] : best_index;
      end
      if (load) begin
        pending <= 1'b1;
      end else if (activate) begin
        pending <= 1'b0;
      end
      if (activate) begin
        active <= 1'b1;
        synced <= 1'b0;
      end else if (finish) begin
        active  <= 1'b0;
        decided <= 1'b0;
      end else if (sum_valid & (sum_index == 5'd16)) begin
        decided <= 1'b1;
      end else if (take) begin
        synced <= 1'b1;
      end
    end
  end

  // RESULT
  // The winning vector is formed before the job's vector is replaced.
  logic result_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else if (finish & report) begin
      result_valid <= 1'b1;
    end else if (result_take) begin
      result_valid <= 1'b0;
    end
  end

  fme_clock_gate u_result_gate (
    .clk         (clk),
    .enable      ((finish & report) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!rst_n) begin
      result_vector <= 32'd0;
      result_cost   <= 24'd0;
    end else begin
      result_vector <= {vector_y + 16'(signed'(best_offset[2:0])), vector_x + 16'(signed'(best_offset[5:3]))};
      result_cost   <= best_cost;
    end
  end

endmodule
