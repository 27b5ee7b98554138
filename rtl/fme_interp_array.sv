// Separable 8-tap luma interpolation with a horizontal and a vertical stage of eight-filter groups.
module fme_interp_array #(
  parameter int FILTER_WIDTH = 8,
  localparam int GROUPS = FILTER_WIDTH / 8
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // HORIZONTAL WINDOW
  input  logic                                window_load,
  input  logic                                window_from_row,
  input  logic [2:0]                          window_part,        // load: output columns FILTER_WIDTH * part - 1 onwards
  input  logic [39:0][7:0]                    footprint_row,
  input  logic [15:0][7:0]                    quarter_window,     // block columns 8s-4 onwards
  input  logic [GROUPS-1:0]                   window_offset,      // per group, also the hv value offset
  input  logic [GROUPS-1:0]                   window_mirror,      // per group, phase 3
  input  logic [GROUPS-1:0][1:0]              horizontal_phase,   // per group, 0 to 2

  // HORIZONTAL FILTER
  input  logic                                horizontal_load,
  output logic [FILTER_WIDTH-1:0][15:0]       horizontal_result,

  // VERTICAL INPUT ROW AND ITS FILTER SETTINGS
  input  logic                                row_load,
  input  logic [1:0]                          row_source,         // 0 plane values, 1 horizontal result, 2 footprint row
  input  logic [8:0][15:0]                    plane_values,       // h plane, columns 8s-1 onwards
  input  logic [1:0]                          row_part,           // load: block columns FILTER_WIDTH * part onwards
  input  logic [GROUPS-1:0][1:0]              vertical_phase,     // per group, 0 to 2
  input  logic [GROUPS-1:0]                   vertical_mirror,    // per group, phase 3

  // HISTORY AND LINE BUFFER
  input  logic                                history_shift,
  input  logic                                history_from_row,

  // VERTICAL FILTER
  input  logic                                vertical_load,
  output logic [FILTER_WIDTH-1:0][22:0]       vertical_result
);

  localparam int GROUP = 8;
  localparam int SPAN = GROUP + 7;
  localparam int PARTS = 32 / FILTER_WIDTH + 1;
  localparam int PADDED = 32 + FILTER_WIDTH + 7;

  // HORIZONTAL WINDOW REGISTER
  logic [GROUPS-1:0][SPAN-1:0][7:0] window;
  logic [GROUPS-1:0][SPAN-1:0][7:0] window_next;
  logic [GROUPS-1:0][1:0]           window_phase;
  logic [GROUPS-1:0]                window_reversed;
  logic [PADDED-1:0][7:0]           padded_row;
  logic [FILTER_WIDTH+6:0][7:0]     part_samples;    // from the part's first output column on

  assign padded_row = {{(PADDED - 40){8'b0}}, footprint_row};

  // Each part is a fixed slice, so no read passes the padded row's end. Codes
  // beyond the last part never occur and read as the last part.
  always_comb begin
    part_samples = padded_row[FILTER_WIDTH * (PARTS - 1) +: FILTER_WIDTH + 7];
    for (int k = 0; k < PARTS - 1; k++) begin
      if (window_part == 3'(k)) begin
        part_samples = padded_row[FILTER_WIDTH * k +: FILTER_WIDTH + 7];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < SPAN; i++) begin
        if (window_from_row) begin
          window_next[g][i] = part_samples[GROUP * g + i];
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
      window_phase <= window_from_row ? {GROUPS{2'd2}} : horizontal_phase;
      window_reversed <= window_from_row ? '0 : window_mirror;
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
  logic [GROUPS-1:0]             h1_reversed;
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

  localparam int ROW_PARTS = 32 / FILTER_WIDTH;

  logic [FILTER_WIDTH-1:0][7:0] row_samples;    // block columns of the load's row part

  always_comb begin
    row_samples = footprint_row[4 + FILTER_WIDTH * (ROW_PARTS - 1) +: FILTER_WIDTH];
    for (int k = 0; k < ROW_PARTS - 1; k++) begin
      if (row_part == 2'(k)) begin
        row_samples = footprint_row[4 + FILTER_WIDTH * k +: FILTER_WIDTH];
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int i = 0; i < GROUP; i++) begin
        case (row_source)
          2'd0: row_next[GROUP*g+i] = plane_values[int'(window_offset[g]) + i];
          2'd1: row_next[GROUP*g+i] = horizontal_result[h1_reversed[g] ? GROUP*g+GROUP-1-i : GROUP*g+i];
          default: row_next[GROUP*g+i] = {8'b0, row_samples[GROUP * g + i]};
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
  // i in the low byte and i+16 in the high byte, so the seven rows hold the
  // v plane's line buffer. Slots beyond the filters serve only as line
  // buffer and shift only in load.
  logic [6:0][FILTER_WIDTH-1:0][15:0] history;
  logic [6:0][15:0][15:0]             stored;      // history and line buffer slots
  logic [15:0][15:0]                  history_next;
  logic                               history_clk;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (history_from_row) begin
        history_next[i] = {footprint_row[4 + 16 + i], footprint_row[4 + i]};
      end else begin
        history_next[i] = row_in[i % FILTER_WIDTH];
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
      history <= {history[5:0], history_next[FILTER_WIDTH-1:0]};
    end
  end

  if (FILTER_WIDTH < 16) begin : g_line_buffer
    logic [6:0][15-FILTER_WIDTH:0][15:0] line_buffer;
    logic                                line_clk;

    fme_clock_gate u_line_gate (
      .clk         (clk),
      .enable      ((history_shift & history_from_row) | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk) begin
      if (!rst_n) begin
        line_buffer <= '0;
      end else begin
        line_buffer <= {line_buffer[5:0], history_next[15:FILTER_WIDTH]};
      end
    end

    for (genvar k = 0; k < 7; k++) begin : g_stored
      assign stored[k] = {line_buffer[k], history[k]};
    end
  end else begin : g_history_only
    assign stored = history;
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
    logic [1:0] packed_part;
    logic       rounding;

    always_ff @(posedge row_clk) begin
      if (!rst_n) begin
        phase <= '0;
        mirror <= 1'b0;
        packed_mode <= 1'b0;
        packed_part <= '0;
        rounding <= 1'b0;
      end else begin
        phase <= (row_source == 2'd2) ? 2'd2 : vertical_phase[G];
        mirror <= (row_source != 2'd2) & vertical_mirror[G];
        packed_mode <= row_source == 2'd2;
        packed_part <= row_part;
        rounding <= row_source != 2'd2;
      end
    end

    logic [7:0][15:0] column;
    logic [7:0][15:0] taps;
    logic [4:0]       packed_column;    // block column of this filter in load

    assign packed_column = 5'(FILTER_WIDTH * int'(packed_part) + f);

    always_comb begin
      for (int k = 0; k < 7; k++) begin
        if (packed_mode) begin
          column[k] = {8'b0, packed_column[4] ? stored[6-k][packed_column[3:0]][15:8]
                                              : stored[6-k][packed_column[3:0]][7:0]};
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
