// Separable 8-tap luma interpolation with a horizontal and a vertical stage of two filter groups each.
module fme_interp_array #(
  parameter int FILTER_WIDTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // HORIZONTAL WINDOW
  input  logic                                window_load,
  input  logic                                window_from_row,
  input  logic [1:0]                          window_part,        // load: output columns -1, 15 or 31 onwards
  input  logic [39:0][7:0]                    footprint_row,
  input  logic [FILTER_WIDTH/2+7:0][7:0]      quarter_window,     // block columns 8s-4 onwards
  input  logic [1:0]                          window_offset,      // per group
  input  logic [1:0]                          window_mirror,      // per group, phase 3
  input  logic [1:0][1:0]                     horizontal_phase,   // per group, 0 to 2

  // HORIZONTAL FILTER
  input  logic                                horizontal_load,
  output logic [FILTER_WIDTH-1:0][15:0]       horizontal_result,

  // VERTICAL INPUT ROW AND ITS FILTER SETTINGS
  input  logic                                row_load,
  input  logic [1:0]                          row_source,         // 0 plane values, 1 horizontal result, 2 footprint row
  input  logic [FILTER_WIDTH/2:0][15:0]       plane_values,       // h plane, columns 8s-1 onwards
  input  logic                                row_half,           // load: block columns 0 to 15 or 16 to 31
  input  logic [1:0][1:0]                     vertical_phase,     // per group, 0 to 2
  input  logic [1:0]                          vertical_mirror,    // per group, phase 3

  // HISTORY AND LINE BUFFER
  input  logic                                history_shift,
  input  logic                                history_from_row,

  // VERTICAL FILTER
  input  logic                                vertical_load,
  output logic [FILTER_WIDTH-1:0][22:0]       vertical_result
);

  localparam int GROUP = FILTER_WIDTH / 2;
  localparam int SPAN = GROUP + 7;
  localparam int PADDED = 32 + GROUP + SPAN;

  // HORIZONTAL WINDOW REGISTER
  logic [1:0][SPAN-1:0][7:0] window;
  logic [1:0][SPAN-1:0][7:0] window_next;
  logic [1:0][1:0]           window_phase;
  logic [1:0]                window_reversed;
  logic [PADDED-1:0][7:0]    padded_row;
  logic [GROUP+SPAN-1:0][7:0] row_part;    // from the part's first output column on

  assign padded_row = {{(PADDED - 40){8'b0}}, footprint_row};

  // Each part is a fixed slice, so no read passes the padded row's end. Part 3
  // never occurs and reads as part 2.
  always_comb begin
    case (window_part)
      2'd0:    row_part = padded_row[GROUP+SPAN-1:0];
      2'd1:    row_part = padded_row[16 +: GROUP+SPAN];
      default: row_part = padded_row[32 +: GROUP+SPAN];
    endcase
  end

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < SPAN; i++) begin
        if (window_from_row) begin
          window_next[g][i] = row_part[GROUP * g + i];
        end else if (window_mirror[g]) begin
          window_next[g][i] = quarter_window[window_offset[g] + SPAN - 1 - i];
        end else begin
          window_next[g][i] = quarter_window[window_offset[g] + i];
        end
      end
    end
  end

  logic window_clk;

  fme_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (window_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  always_ff @(posedge window_clk) begin
    if (!rst_n) begin
      window <= '0;
      window_phase <= '0;
      window_reversed <= '0;
    end else begin
      window <= window_next;
      window_phase <= window_from_row ? {2'd2, 2'd2} : horizontal_phase;
      window_reversed <= window_from_row ? 2'b00 : window_mirror;
    end
  end

  // HORIZONTAL FILTERS
  logic [FILTER_WIDTH-1:0][15:0] horizontal_sum;
  logic [FILTER_WIDTH-1:0][15:0] horizontal_carry;

  for (genvar f = 0; f < FILTER_WIDTH; f++) begin : g_horizontal
    localparam int G = f / GROUP;
    localparam int I = f % GROUP;

    fme_luma_filter #(
      .INPUT_WIDTH  (8),
      .INPUT_SIGNED (1'b0),
      .SUM_WIDTH    (16)
    ) u_filter (
      .taps       (window[G][I+7:I]),
      .phase      (window_phase[G]),
      .offset     (16'd0),
      .sum_bits   (horizontal_sum[f]),
      .carry_bits (horizontal_carry[f])
    );
  end

  logic [FILTER_WIDTH-1:0][15:0] h1_sum;
  logic [FILTER_WIDTH-1:0][15:0] h1_carry;
  logic [1:0]                    h1_reversed;
  logic                          h1_clk;

  fme_clock_gate u_h1_gate (
    .clk         (clk),
    .enable      (horizontal_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (h1_clk)
  );

  always_ff @(posedge h1_clk) begin
    if (!rst_n) begin
      h1_sum <= '0;
      h1_carry <= '0;
      h1_reversed <= '0;
    end else begin
      h1_sum <= horizontal_sum;
      h1_carry <= horizontal_carry;
      h1_reversed <= window_reversed;
    end
  end

  always_comb begin
    for (int f = 0; f < FILTER_WIDTH; f++) begin
      horizontal_result[f] = h1_sum[f] + h1_carry[f];
    end
  end

  // VERTICAL INPUT ROW
  logic [FILTER_WIDTH-1:0][15:0] row_in;
  logic [FILTER_WIDTH-1:0][15:0] row_next;

  always_comb begin
    for (int g = 0; g < 2; g++) begin
      for (int i = 0; i < GROUP; i++) begin
        case (row_source)
          2'd0: row_next[GROUP*g+i] = plane_values[g+i];
          2'd1: row_next[GROUP*g+i] = horizontal_result[h1_reversed[g] ? GROUP*g+GROUP-1-i : GROUP*g+i];
          default: row_next[GROUP*g+i] = {8'b0, footprint_row[4 + FILTER_WIDTH * row_half + GROUP * g + i]};
        endcase
      end
    end
  end

  logic row_clk;

  fme_clock_gate u_row_gate (
    .clk         (clk),
    .enable      (row_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_n) begin
      row_in <= '0;
    end else begin
      row_in <= row_next;
    end
  end

  // HISTORY AND LINE BUFFER
  // During load each 16-bit slot packs two footprint samples, block column
  // i in the low byte and i+16 in the high byte, so the seven history rows
  // hold the v plane's line buffer.
  logic [6:0][FILTER_WIDTH-1:0][15:0] history;
  logic [FILTER_WIDTH-1:0][15:0]      history_next;
  logic                               history_clk;

  always_comb begin
    for (int i = 0; i < FILTER_WIDTH; i++) begin
      if (history_from_row) begin
        history_next[i] = {footprint_row[4 + FILTER_WIDTH + i], footprint_row[4 + i]};
      end else begin
        history_next[i] = row_in[i];
      end
    end
  end

  fme_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (history_shift | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge history_clk) begin
    if (!rst_n) begin
      history <= '0;
    end else begin
      history <= {history[5:0], history_next};
    end
  end

  // VERTICAL FILTERS
  logic [FILTER_WIDTH-1:0][22:0] vertical_sum;
  logic [FILTER_WIDTH-1:0][22:0] vertical_carry;

  for (genvar f = 0; f < FILTER_WIDTH; f++) begin : g_vertical
    localparam int G = f / GROUP;

    // Every filter keeps its own copy of the settings, registered with the
    // row, so the wide selects in front of it start at a register with a
    // small load.
    logic [1:0] phase;
    logic       mirror;
    logic       packed_mode;
    logic       packed_high;
    logic       rounding;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        phase <= '0;
        mirror <= 1'b0;
        packed_mode <= 1'b0;
        packed_high <= 1'b0;
        rounding <= 1'b0;
      end else begin
        phase <= (row_source == 2'd2) ? 2'd2 : vertical_phase[G];
        mirror <= (row_source != 2'd2) & vertical_mirror[G];
        packed_mode <= row_source == 2'd2;
        packed_high <= row_half;
        rounding <= row_source != 2'd2;
      end
    end

    logic [7:0][15:0] column;
    logic [7:0][15:0] taps;

    always_comb begin
      for (int k = 0; k < 7; k++) begin
        if (packed_mode) begin
          column[k] = {8'b0, packed_high ? history[6-k][f][15:8] : history[6-k][f][7:0]};
        end else begin
          column[k] = history[6-k][f];
        end
      end
      column[7] = row_in[f];
      for (int k = 0; k < 8; k++) begin
        taps[k] = mirror ? column[7-k] : column[k];
      end
    end

    fme_luma_filter #(
      .INPUT_WIDTH  (16),
      .INPUT_SIGNED (1'b1),
      .SUM_WIDTH    (23)
    ) u_filter (
      .taps       (taps),
      .phase      (phase),
      .offset     (rounding ? 23'd2048 : 23'd0),
      .sum_bits   (vertical_sum[f]),
      .carry_bits (vertical_carry[f])
    );
  end

  logic [FILTER_WIDTH-1:0][22:0] v1_sum;
  logic [FILTER_WIDTH-1:0][22:0] v1_carry;
  logic                          v1_clk;

  fme_clock_gate u_v1_gate (
    .clk         (clk),
    .enable      (vertical_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (v1_clk)
  );

  always_ff @(posedge v1_clk) begin
    if (!rst_n) begin
      v1_sum <= '0;
      v1_carry <= '0;
    end else begin
      v1_sum <= vertical_sum;
      v1_carry <= vertical_carry;
    end
  end

  always_comb begin
    for (int f = 0; f < FILTER_WIDTH; f++) begin
      vertical_result[f] = v1_sum[f] + v1_carry[f];
    end
  end

endmodule
