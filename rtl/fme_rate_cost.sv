// Vector rate and cost of each candidate, the running best and the quad-mode result word.
module fme_rate_cost (
  input  logic         clk,
  input  logic         rst_n,

  // JOB
  input  logic         block_start,
  input  logic [63:0]  job_vectors,       // integer vector and predictor
  input  logic [11:0]  job_lambda,
  input  logic         job_quad,

  // CANDIDATE ENTERING THE TRANSFORM
  input  logic         score_valid,
  input  logic         score_last,
  input  logic [4:0]   score_index,

  // CANDIDATE RESULT, IN STEP WITH THE RATE PIPELINE
  input  logic [20:0]  cand_satd,

  // HALF-PEL WINNER
  input  logic         winner_valid,      // the sequencer's winner for the quarter candidates
  input  logic [3:0]   winner_index,
  output logic         half_decided,      // quad mode: best after index 8 is in best_index
  output logic [3:0]   best_index,

  // RESULT
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data,
  output logic         res_pending
);

  // JOB REGISTERS
  logic signed [15:0] vector_x;
  logic signed [15:0] vector_y;
  logic signed [15:0] predictor_x;
  logic signed [15:0] predictor_y;
  logic [11:0]        lambda;
  logic               quad;
  logic [2:0]         winner_x;
  logic [2:0]         winner_y;

  function automatic logic [5:0] half_offset(input logic [3:0] index);
    case (index)
      4'd1:    return {3'sd0, -3'sd2};
      4'd2:    return {3'sd0, 3'sd2};
      4'd3:    return {-3'sd2, 3'sd0};
      4'd4:    return {3'sd2, 3'sd0};
      4'd5:    return {-3'sd2, -3'sd2};
      4'd6:    return {-3'sd2, 3'sd2};
      4'd7:    return {3'sd2, -3'sd2};
      4'd8:    return {3'sd2, 3'sd2};
      default: return 6'd0;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vector_x <= '0;
      vector_y <= '0;
      predictor_x <= '0;
      predictor_y <= '0;
      lambda <= '0;
      quad <= 1'b0;
      winner_x <= '0;
      winner_y <= '0;
    end else begin
      if (block_start) begin
        vector_x <= job_vectors[15:0];
        vector_y <= job_vectors[31:16];
        predictor_x <= job_vectors[47:32];
        predictor_y <= job_vectors[63:48];
        lambda <= job_lambda;
        quad <= job_quad;
      end
      if (winner_valid) begin
        {winner_y, winner_x} <= half_offset(winner_index);
      end
    end
  end

  // CANDIDATE OFFSET
  // Offsets are {y, x} in quarter samples, three bits each.
  function automatic logic [5:0] candidate_offset(input logic [4:0] index, input logic [2:0] base_x, input logic [2:0] base_y);
    logic signed [2:0] x;
    logic signed [2:0] y;
    if (index <= 5'd8) begin
      return half_offset(index[3:0]);
    end
    case (index)
      5'd9:    {y, x} = {-3'sd1, -3'sd1};
      5'd10:   {y, x} = {-3'sd1, 3'sd1};
      5'd11:   {y, x} = {3'sd1, -3'sd1};
      5'd12:   {y, x} = {3'sd1, 3'sd1};
      5'd13:   {y, x} = {3'sd0, -3'sd1};
      5'd14:   {y, x} = {3'sd0, 3'sd1};
      5'd15:   {y, x} = {-3'sd1, 3'sd0};
      default: {y, x} = {3'sd1, 3'sd0};
    endcase
    return {y + base_y, x + base_x};
  endfunction

  // Exp-Golomb code length of a signed MVD component.
  function automatic logic [5:0] code_length(input logic signed [17:0] difference);
    logic [18:0] code;
    logic [5:0]  length;
    code = (difference > 0) ? 19'(difference) << 1 : 19'(1 - 2 * 19'(difference));
    length = 6'd1;
    for (int b = 1; b < 19; b++) begin
      if (code[b]) begin
        length = 6'(2 * b + 1);
      end
    end
    return length;
  endfunction

  // VECTOR AND MVD
  logic               stage1_valid;
  logic [4:0]         stage1_index;
  logic [5:0]         stage1_offset;
  logic signed [17:0] stage1_mvd_x;
  logic signed [17:0] stage1_mvd_y;
  logic               stage1_legal;
  logic [5:0]         offset_now;
  logic signed [17:0] candidate_x;
  logic signed [17:0] candidate_y;
  logic signed [17:0] mvd_x;
  logic signed [17:0] mvd_y;

  assign offset_now = candidate_offset(score_index, winner_x, winner_y);
  assign candidate_x = 18'(vector_x) + 18'(signed'(offset_now[2:0]));
  assign candidate_y = 18'(vector_y) + 18'(signed'(offset_now[5:3]));
  assign mvd_x = candidate_x - 18'(predictor_x);
  assign mvd_y = candidate_y - 18'(predictor_y);

  function automatic logic in_range(input logic signed [17:0] value);
    return (value >= -18'sd32768) && (value <= 18'sd32767);
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_index <= '0;
      stage1_offset <= '0;
      stage1_mvd_x <= '0;
      stage1_mvd_y <= '0;
      stage1_legal <= 1'b0;
    end else begin
      stage1_valid <= score_valid & score_last;
      stage1_index <= score_index;
      stage1_offset <= offset_now;
      stage1_mvd_x <= mvd_x;
      stage1_mvd_y <= mvd_y;
      stage1_legal <= in_range(candidate_x) & in_range(candidate_y) & in_range(mvd_x) & in_range(mvd_y);
    end
  end

  // CODE LENGTHS
  logic       stage2_valid;
  logic [4:0] stage2_index;
  logic [5:0] stage2_offset;
  logic [6:0] stage2_bits;
  logic       stage2_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage2_index <= '0;
      stage2_offset <= '0;
      stage2_bits <= '0;
      stage2_legal <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_index <= stage1_index;
      stage2_offset <= stage1_offset;
      stage2_bits <= 7'(code_length(stage1_mvd_x)) + 7'(code_length(stage1_mvd_y));
      stage2_legal <= stage1_legal;
    end
  end

  // LAMBDA TIMES RATE
  logic        rate_valid;
  logic [4:0]  rate_index;
  logic [5:0]  rate_offset;
  logic [14:0] rate;
  logic        rate_legal;
  logic [14:0] weighted;

  assign weighted = 15'((19'(lambda) * 19'(stage2_bits)) >> 4);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      rate_index <= '0;
      rate_offset <= '0;
      rate <= '0;
      rate_legal <= 1'b0;
    end else begin
      rate_valid <= stage2_valid;
      rate_index <= stage2_index;
      rate_offset <= stage2_offset;
      rate <= weighted;
      rate_legal <= stage2_legal;
    end
  end

  // COST
  logic        cost_valid;
  logic [4:0]  cost_index;
  logic [5:0]  cost_offset;
  logic [23:0] cost;
  logic        cost_legal;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cost_valid <= 1'b0;
      cost_index <= '0;
      cost_offset <= '0;
      cost <= '0;
      cost_legal <= 1'b0;
    end else begin
      cost_valid <= rate_valid;
      cost_index <= rate_index;
      cost_offset <= rate_offset;
      cost <= 24'(cand_satd) + 24'(rate);
      cost_legal <= rate_legal;
    end
  end

  // RUNNING BEST
  // Index 0 is always legal and starts the compare, and a tie keeps the
  // lower index.
  logic [23:0] best_cost;
  logic [5:0]  best_offset;
  logic        take;

  assign take = cost_valid & ((cost_index == 5'd0) | (cost_legal & (cost < best_cost)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_cost <= '0;
      best_offset <= '0;
      best_index <= '0;
      half_decided <= 1'b0;
    end else begin
      half_decided <= cost_valid & (cost_index == 5'd8) & quad;
      if (take) begin
        best_cost <= cost;
        best_offset <= cost_offset;
        best_index <= cost_index[3:0];
      end
    end
  end

  // RESULT
  logic finished;

  assign res_pending = res_valid | finished;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finished <= 1'b0;
      res_valid <= 1'b0;
      res_data <= '0;
    end else begin
      finished <= cost_valid & (cost_index == 5'd16) & quad;
      if (finished) begin
        res_valid <= 1'b1;
        res_data <= {8'd0, best_cost,
                     vector_y + 16'(signed'(best_offset[5:3])),
                     vector_x + 16'(signed'(best_offset[2:0]))};
      end else if (res_ready) begin
        res_valid <= 1'b0;
      end
    end
  end

endmodule
