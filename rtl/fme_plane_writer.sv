// Load schedule that builds the h and v planes from each footprint row and writes all three planes.
module fme_plane_writer #(
  parameter int FILTER_WIDTH = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // FOOTPRINT ROWS
  input  logic                          row_strobe,
  input  logic [5:0]                    row_number,
  input  logic [39:0][7:0]              row,

  // FILTER RESULTS
  input  logic [FILTER_WIDTH-1:0][15:0] horizontal_result,
  input  logic [FILTER_WIDTH-1:0][22:0] vertical_result,

  // ARRAY CONTROL
  output logic                          window_load,
  output logic [2:0]                    window_part,
  output logic                          horizontal_load,
  output logic                          row_load,
  output logic [1:0]                    row_part,
  output logic                          history_shift,
  output logic                          vertical_load,

  // PLANE WRITES
  output logic [3:0]                    write_enable,
  output logic [3:0][7:0]               write_address,
  output logic [3:0][63:0]              write_data,
  output logic                          footprint_done
);

  // ROW PHASES
  // Bit k is set k cycles after a row arrives. Rows arrive at least six
  // cycles apart, and each macro's writes of one row fall in different
  // cycles modulo six, so the writes of consecutive rows never meet.
  logic [8:1] phase;
  logic [5:0] saved_row;
  logic [5:0] v_row;
  logic       v_enable;
  logic       last_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      saved_row <= '0;
      v_row <= '0;
      v_enable <= 1'b0;
      last_row <= 1'b0;
    end else begin
      phase <= {phase[7:1], row_strobe};
      if (phase[4]) begin
        saved_row <= row_number;
        v_row <= row_number - 6'd7;
        v_enable <= row_number >= 6'd7;
        last_row <= row_number == 6'd39;
      end
    end
  end

  // WORDS
  function automatic logic [63:0] samples(input logic [39:0][7:0] source, input int first);
    logic [63:0] word;
    for (int i = 0; i < 8; i++) begin
      word[8*i +: 8] = source[first + i];
    end
    return word;
  endfunction

  function automatic logic [63:0] values(input logic [FILTER_WIDTH-1:0][15:0] source, input int first);
    return {source[first+3], source[first+2], source[first+1], source[first]};
  endfunction

  function automatic logic [63:0] sums(input logic [FILTER_WIDTH-1:0][22:0] source, input int first);
    return {source[first+3][15:0], source[first+2][15:0], source[first+1][15:0], source[first][15:0]};
  endfunction

  logic [63:0] edge_word;

  assign edge_word = {row[39], row[38], row[37], row[36], row[3], row[2], row[1], row[0]};

  // WRITE REQUESTS
  // Each request is registered in the plane store and written one cycle later.
  // Requests up to phase 4 take the row number from the row register, later
  // ones from the copy made at phase 4, because the next row can arrive at
  // phase 6.
  logic [7:0] address_3r;
  logic [7:0] address_4r;
  logic [7:0] address_3j;
  logic       v_now;
  logic [7:0] saved_3r;
  logic [7:0] saved_4r;
  logic [7:0] saved_3j;
  logic [7:0] saved_j;

  assign address_3r = 8'(row_number) * 8'd3;
  assign address_4r = {row_number, 2'b00};
  assign address_3j = 8'd120 + 8'(row_number - 6'd7) * 8'd3;
  assign v_now = row_number >= 6'd7;
  assign saved_3r = 8'(saved_row) * 8'd3;
  assign saved_4r = {saved_row, 2'b00};
  assign saved_3j = 8'd120 + 8'(v_row) * 8'd3;
  assign saved_j = 8'd160 + 8'(v_row);

  if (FILTER_WIDTH == 8) begin : g_width_8
    // The last request is made at phase 7 and is in the address registers at
    // phase 8, so reads may start from the next cycle on.
    assign footprint_done = phase[8] & last_row;

    // H parts 0 to 4 at phases 0, 1, 2, 3 and 5, v quarters 0 to 3 at phases
    // 0, 2, 3 and 4, and the line buffer after the last v quarter.
    assign window_load = row_strobe | phase[1] | phase[2] | phase[3] | phase[5];
    assign window_part = phase[5] ? 3'd4 : (phase[3] ? 3'd3 : (phase[2] ? 3'd2 : {2'b00, phase[1]}));
    assign horizontal_load = phase[1] | phase[2] | phase[3] | phase[4] | phase[6];
    assign row_load = row_strobe | phase[2] | phase[3] | phase[4];
    assign row_part = phase[4] ? 2'd3 : (phase[3] ? 2'd2 : {1'b0, phase[2]});
    assign vertical_load = phase[1] | phase[3] | phase[4] | phase[5];
    assign history_shift = phase[5];

    // A row's phases 6 and 7 meet the next row's phases 0 and 1, so each macro
    // is requested on its own.
    always_comb begin
      write_enable = '0;
      write_address = '0;
      write_data = '0;

      // M0: W0, W3, H3, H5, V4
      if (row_strobe) begin
        write_enable[0] = 1'b1;
        write_address[0] = address_4r + 8'd2;
        write_data[0] = samples(row, 4);
      end else if (phase[1]) begin
        write_enable[0] = 1'b1;
        write_address[0] = address_4r + 8'd3;
        write_data[0] = samples(row, 28);
      end else if (phase[3]) begin
        write_enable[0] = 1'b1;
        write_address[0] = address_4r;
        write_data[0] = values(horizontal_result, 4);
      end else if (phase[4]) begin
        write_enable[0] = 1'b1;
        write_address[0] = address_4r + 8'd1;
        write_data[0] = values(horizontal_result, 4);
      end else if (phase[5]) begin
        write_enable[0] = v_enable;
        write_address[0] = saved_j;
        write_data[0] = sums(vertical_result, 0);
      end

      // M1: W1, H0, V0, V2, V5, H6
      if (phase[1]) begin
        write_enable[1] = 1'b1;
        write_address[1] = address_3r + 8'd2;
        write_data[1] = samples(row, 12);
      end else if (phase[2]) begin
        write_enable[1] = 1'b1;
        write_address[1] = address_3r;
        write_data[1] = values(horizontal_result, 0);
      end else if (phase[3]) begin
        write_enable[1] = v_now;
        write_address[1] = address_3j;
        write_data[1] = sums(vertical_result, 0);
      end else if (phase[4]) begin
        write_enable[1] = v_now;
        write_address[1] = address_3j + 8'd1;
        write_data[1] = sums(vertical_result, 0);
      end else if (phase[5]) begin
        write_enable[1] = v_enable;
        write_address[1] = saved_3j + 8'd2;
        write_data[1] = sums(vertical_result, 4);
      end else if (phase[6]) begin
        write_enable[1] = 1'b1;
        write_address[1] = saved_3r + 8'd1;
        write_data[1] = values(horizontal_result, 0);
      end

      // M2: W2, V1, H2, V3, H7, V6
      if (phase[1]) begin
        write_enable[2] = 1'b1;
        write_address[2] = address_3r + 8'd2;
        write_data[2] = samples(row, 20);
      end else if (phase[2]) begin
        write_enable[2] = v_now;
        write_address[2] = address_3j;
        write_data[2] = sums(vertical_result, 4);
      end else if (phase[3]) begin
        write_enable[2] = 1'b1;
        write_address[2] = address_3r;
        write_data[2] = values(horizontal_result, 0);
      end else if (phase[4]) begin
        write_enable[2] = v_now;
        write_address[2] = address_3j + 8'd1;
        write_data[2] = sums(vertical_result, 4);
      end else if (phase[5]) begin
        write_enable[2] = 1'b1;
        write_address[2] = saved_3r + 8'd1;
        write_data[2] = values(horizontal_result, 4);
      end else if (phase[6]) begin
        write_enable[2] = v_enable;
        write_address[2] = saved_3j + 8'd2;
        write_data[2] = sums(vertical_result, 0);
      end

      // M3: H1, E, H4, V7, H8
      if (phase[2]) begin
        write_enable[3] = 1'b1;
        write_address[3] = address_4r;
        write_data[3] = values(horizontal_result, 4);
      end else if (phase[3]) begin
        write_enable[3] = 1'b1;
        write_address[3] = address_4r + 8'd3;
        write_data[3] = edge_word;
      end else if (phase[4]) begin
        write_enable[3] = 1'b1;
        write_address[3] = address_4r + 8'd1;
        write_data[3] = values(horizontal_result, 0);
      end else if (phase[6]) begin
        write_enable[3] = v_enable;
        write_address[3] = saved_j;
        write_data[3] = sums(vertical_result, 4);
      end else if (phase[7]) begin
        write_enable[3] = 1'b1;
        write_address[3] = saved_4r + 8'd2;
        write_data[3] = values(horizontal_result, 0);
      end
    end
  end else begin : g_width_16
    // The last request is made at phase 6.
    assign footprint_done = phase[7] & last_row;

    assign window_load = row_strobe | phase[1] | phase[2];
    assign window_part = {1'b0, phase[2], phase[1]};
    assign horizontal_load = phase[1] | phase[2] | phase[3];
    assign row_load = phase[2] | phase[4];
    assign row_part = {1'b0, phase[4]};
    assign vertical_load = phase[3] | phase[5];
    assign history_shift = phase[5];

    always_comb begin
      write_enable = '0;
      write_address = '0;
      write_data = '0;

      // FOOTPRINT WORDS AND THE EDGE WORD
      if (phase[1]) begin
        write_enable = 4'b1111;
        write_address = {address_4r + 8'd3, address_3r + 8'd2, address_3r + 8'd2, address_4r + 8'd2};
        write_data = {edge_word, samples(row, 20), samples(row, 12), samples(row, 4)};
      end

      // H WORDS, OUTPUT COLUMNS -1 TO 14
      if (phase[2]) begin
        write_enable = 4'b1111;
        write_address = {address_4r, address_3r, address_3r, address_4r};
        write_data = {values(horizontal_result, 4), values(horizontal_result, 8),
                      values(horizontal_result, 0), values(horizontal_result, 12)};
      end

      // H WORDS, OUTPUT COLUMNS 15 TO 30
      if (phase[3]) begin
        write_enable = 4'b1111;
        write_address = {address_4r + 8'd1, address_3r + 8'd1, address_3r + 8'd1, address_4r + 8'd1};
        write_data = {values(horizontal_result, 0), values(horizontal_result, 12),
                      values(horizontal_result, 8), values(horizontal_result, 4)};
      end

      // LAST H WORD, W3, V0 AND V1
      if (phase[4]) begin
        write_enable = {1'b1, {2{v_now}}, 1'b1};
        write_address = {address_4r + 8'd2, address_3j, address_3j, address_4r + 8'd3};
        write_data = {values(horizontal_result, 0), sums(vertical_result, 4),
                      sums(vertical_result, 0), samples(row, 28)};
      end

      // V2 AND V3
      if (phase[5]) begin
        write_enable = {1'b0, {2{v_enable}}, 1'b0};
        write_address = {8'd0, saved_3j + 8'd1, saved_3j + 8'd1, 8'd0};
        write_data = {64'd0, sums(vertical_result, 12), sums(vertical_result, 8), 64'd0};
      end

      // V4 TO V7
      if (phase[6]) begin
        write_enable = {4{v_enable}};
        write_address = {saved_j, saved_3j + 8'd2, saved_3j + 8'd2, saved_j};
        write_data = {sums(vertical_result, 12), sums(vertical_result, 8),
                      sums(vertical_result, 4), sums(vertical_result, 0)};
      end
    end
  end

endmodule
