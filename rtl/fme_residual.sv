// Prediction samples of a candidate group and their differences from the source row.
module fme_residual #(
  parameter int FILTER_WIDTH = 8
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // PREDICTION SOURCES
  input  logic                  bypass_load,       // plane values of a triple or a v pair
  input  logic                  bypass_triple,
  input  logic [8:0][15:0]      plane_values,
  input  logic [7:0][7:0]       footprint_samples,
  input  logic                  filtered_load,     // vertical stage results, offset already added
  input  logic [FILTER_WIDTH-1:0][22:0] vertical_result,

  // DIFFERENCE STAGE
  input  logic                  difference_valid,
  input  logic                  difference_delay,  // slot 0 takes the previous row's prediction
  input  logic [7:0][7:0]       source_samples,
  output logic [2:0][7:0][8:0]  difference
);

  function automatic logic [7:0] clip(input logic signed [10:0] value);
    if (value < 0) begin
      return 8'd0;
    end
    if (value > 11'sd255) begin
      return 8'd255;
    end
    return value[7:0];
  endfunction

  // ROUNDING
  // Plane values are rounded here as (x + 32) >> 6. Vertical results
  // already carry the offset, so their prediction is the sum shifted by 12.
  logic [8:0][7:0]              rounded;
  logic [FILTER_WIDTH-1:0][7:0] filtered;

  always_comb begin
    for (int i = 0; i < 9; i++) begin
      logic signed [16:0] sum;
      sum = signed'(17'(signed'(plane_values[i]))) + 17'sd32;
      rounded[i] = clip(11'(sum >>> 6));
    end
    for (int i = 0; i < FILTER_WIDTH; i++) begin
      filtered[i] = clip(vertical_result[i][22:12]);
    end
  end

  // PREDICTION REGISTER
  logic [2:0][7:0][7:0] prediction;
  logic [2:0][7:0][7:0] prediction_next;
  logic                 prediction_clk;

  always_comb begin
    if (bypass_load) begin
      prediction_next[0] = bypass_triple ? footprint_samples : rounded[7:0];
      prediction_next[1] = rounded[7:0];
      prediction_next[2] = rounded[8:1];
    end else begin
      prediction_next = '0;
      for (int g = 0; g < FILTER_WIDTH / 8; g++) begin
        prediction_next[g] = filtered[8*g +: 8];
      end
    end
  end

  fme_clock_gate u_prediction_gate (
    .clk         (clk),
    .enable      (bypass_load | filtered_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (prediction_clk)
  );

  always_ff @(posedge prediction_clk) begin
    if (!rst_n) begin
      prediction <= '0;
    end else begin
      prediction <= prediction_next;
    end
  end

  // ROW DELAY
  logic [7:0][7:0] previous;
  logic            previous_clk;

  fme_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      ((difference_valid & difference_delay) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    if (!rst_n) begin
      previous <= '0;
    end else begin
      previous <= prediction[0];
    end
  end

  // DIFFERENCES
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      for (int i = 0; i < 8; i++) begin
        logic [7:0] predicted;
        predicted = (s == 0 && difference_delay) ? previous[i] : prediction[s][i];
        difference[s][i] = {1'b0, source_samples[i]} - {1'b0, predicted};
      end
    end
  end

endmodule
