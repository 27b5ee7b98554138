// Streams each lane's footprint out of the window store, two lanes a cycle.
module fme_window_xbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                start,
  input  logic                start_buffer,
  input  logic [3:0][6:0]     start_c0,
  input  logic [3:0][6:0]     start_r0,
  output logic                busy,
  output logic                release_read,

  output logic [1:0][1:0]     read_enable,
  output logic                read_buffer,
  output logic [1:0][7:0]     read_addr0,
  output logic [1:0][7:0]     read_addr1,
  input  logic [7:0][63:0]    read_word,

  output logic [3:0]          win_valid,
  output logic [127:0]        win_data_west,
  output logic [127:0]        win_data_east
);

  // LANE COUNTERS
  // Even cycles serve lanes 0 and 1, odd cycles lanes 2 and 3. Lanes 1 and 3
  // start one footprint row late when their first row has the same parity as
  // their partner's, so the two lanes of a cycle always read different pairs.
  logic            slot;
  logic [3:0]      lane_turn;
  logic [3:0]      lane_request;
  logic [3:0]      lane_done;
  logic [3:0]      lane_pair;
  logic [3:0]      lane_parity;
  logic [3:0]      lane_edge;
  logic [3:0][7:0] lane_addr;

  assign lane_turn = slot ? 4'b1100 : 4'b0011;

  for (genvar q = 0; q < 4; q++) begin : g_lane
    logic       parity;
    logic       done;
    logic [1:0] skip;
    logic [1:0] column;
    logic [5:0] row;
    logic [7:0] row_base;
    logic [2:0] group_base;
    logic       group_parity;
    logic       request;
    logic       last_beat;
    logic       late;

    if (q % 2 == 1) begin : g_late
      assign late = start_r0[q][0] == start_r0[q - 1][0];
    end else begin : g_early
      assign late = 1'b0;
    end

    assign request   = busy & lane_turn[q] & ~done & (skip == 2'd0);
    assign last_beat = (row == 6'd39) & (column == 2'd2);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        parity       <= 1'b0;
        done         <= 1'b1;
        skip         <= 2'd0;
        column       <= 2'd0;
        row          <= 6'd0;
        row_base     <= 8'd0;
        group_base   <= 3'd0;
        group_parity <= 1'b0;
      end else if (start) begin
        parity       <= start_r0[q][0];
        done         <= 1'b0;
        skip         <= late ? 2'd3 : 2'd0;
        column       <= 2'd0;
        row          <= 6'd0;
        row_base     <= {start_r0[q][6:1], 2'b00} + {2'b00, start_r0[q][6:1]};
        group_base   <= start_c0[q][6:4];
        group_parity <= start_c0[q][3];
      end else if (busy & lane_turn[q] & ~done) begin
        if (skip != 2'd0) begin
          skip <= skip - 2'd1;
        end else if (last_beat) begin
          done <= 1'b1;
        end else if (column == 2'd2) begin
          column <= 2'd0;
          row    <= row + 6'd1;
          parity <= ~parity;
          if (parity) begin
            row_base <= row_base + 8'd5;
          end
        end else begin
          column <= column + 2'd1;
        end
      end
    end

    assign lane_request[q] = request;
    assign lane_done[q]    = done;
    assign lane_pair[q]    = parity;
    assign lane_parity[q]  = group_parity;
    assign lane_addr[q]    = row_base + {5'd0, group_base} + {6'd0, column};
    // For c0 = 40 the last beat of a row reaches group 10, past the window.
    assign lane_edge[q]    = (group_base == 3'd2) & group_parity & (column == 2'd2);
  end

  // FRAME CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy         <= 1'b0;
      slot         <= 1'b0;
      read_buffer  <= 1'b0;
      release_read <= 1'b0;
    end else begin
      release_read <= busy & (&lane_done);
      if (start) begin
        busy        <= 1'b1;
        slot        <= 1'b0;
        read_buffer <= start_buffer;
      end else if (busy) begin
        slot <= ~slot;
        if (&lane_done) begin
          busy <= 1'b0;
        end
      end
    end
  end

  // READ REQUESTS
  // The west lane of a cycle is lane 0 or 2, the east lane 1 or 3.
  logic       west_request;
  logic       east_request;
  logic       west_pair;
  logic       east_pair;
  logic       west_parity;
  logic       east_parity;
  logic       west_edge;
  logic       east_edge;
  logic [7:0] west_addr;
  logic [7:0] east_addr;

  assign west_request = slot ? lane_request[2] : lane_request[0];
  assign east_request = slot ? lane_request[3] : lane_request[1];
  assign west_pair    = slot ? lane_pair[2]    : lane_pair[0];
  assign east_pair    = slot ? lane_pair[3]    : lane_pair[1];
  assign west_parity  = slot ? lane_parity[2]  : lane_parity[0];
  assign east_parity  = slot ? lane_parity[3]  : lane_parity[1];
  assign west_edge    = slot ? lane_edge[2]    : lane_edge[0];
  assign east_edge    = slot ? lane_edge[3]    : lane_edge[1];
  assign west_addr    = slot ? lane_addr[2]    : lane_addr[0];
  assign east_addr    = slot ? lane_addr[3]    : lane_addr[1];

  // A beat that starts on an odd group takes its upper half from column 0 of
  // the next address. That macro stays off for the group past the window
  // edge, whose address is never written.
  for (genvar p = 0; p < 2; p++) begin : g_request
    logic       west_hit;
    logic       east_hit;
    logic [7:0] addr;
    logic       odd;
    logic       edge_beat;

    assign west_hit  = west_request & (west_pair == 1'(p));
    assign east_hit  = east_request & (east_pair == 1'(p));
    assign addr      = west_hit ? west_addr : east_addr;
    assign odd       = west_hit ? west_parity : east_parity;
    assign edge_beat = west_hit ? west_edge : east_edge;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_enable[p] <= 2'b00;
        read_addr0[p]  <= 8'd0;
        read_addr1[p]  <= 8'd0;
      end else begin
        read_enable[p] <= {west_hit | east_hit, (west_hit | east_hit) & ~edge_beat};
        read_addr0[p]  <= addr + {7'd0, odd};
        read_addr1[p]  <= addr;
      end
    end
  end

  // BEAT TRACKING
  // Stage 0 is the request register, stage 2 the store's read data register.
  logic [2:0] west_valid_pipe;
  logic [2:0] east_valid_pipe;
  logic [2:0] west_pair_pipe;
  logic [2:0] east_pair_pipe;
  logic [2:0] west_parity_pipe;
  logic [2:0] east_parity_pipe;
  logic [2:0] slot_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_valid_pipe  <= 3'd0;
      east_valid_pipe  <= 3'd0;
      west_pair_pipe   <= 3'd0;
      east_pair_pipe   <= 3'd0;
      west_parity_pipe <= 3'd0;
      east_parity_pipe <= 3'd0;
      slot_pipe        <= 3'd0;
    end else begin
      west_valid_pipe  <= {west_valid_pipe[1:0], west_request};
      east_valid_pipe  <= {east_valid_pipe[1:0], east_request};
      west_pair_pipe   <= {west_pair_pipe[1:0], west_pair};
      east_pair_pipe   <= {east_pair_pipe[1:0], east_pair};
      west_parity_pipe <= {west_parity_pipe[1:0], west_parity};
      east_parity_pipe <= {east_parity_pipe[1:0], east_parity};
      slot_pipe        <= {slot_pipe[1:0], slot};
    end
  end

  // BEAT ASSEMBLY
  logic [63:0]  west_col0;
  logic [63:0]  west_col1;
  logic [63:0]  east_col0;
  logic [63:0]  east_col1;
  logic [127:0] west_beat;
  logic [127:0] east_beat;

  assign west_col0 = read_word[{read_buffer, west_pair_pipe[2], 1'b0}];
  assign west_col1 = read_word[{read_buffer, west_pair_pipe[2], 1'b1}];
  assign east_col0 = read_word[{read_buffer, east_pair_pipe[2], 1'b0}];
  assign east_col1 = read_word[{read_buffer, east_pair_pipe[2], 1'b1}];

  assign west_beat = west_parity_pipe[2] ? {west_col0, west_col1} : {west_col1, west_col0};
  assign east_beat = east_parity_pipe[2] ? {east_col0, east_col1} : {east_col1, east_col0};

  // LANE PORT REGISTERS
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 4'd0;
    end else begin
      win_valid[0] <= west_valid_pipe[2] & ~slot_pipe[2];
      win_valid[1] <= east_valid_pipe[2] & ~slot_pipe[2];
      win_valid[2] <= west_valid_pipe[2] & slot_pipe[2];
      win_valid[3] <= east_valid_pipe[2] & slot_pipe[2];
    end
  end

  fme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (west_valid_pipe[2] | east_valid_pipe[2] | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      win_data_west <= '0;
      win_data_east <= '0;
    end else begin
      win_data_west <= west_beat;
      win_data_east <= east_beat;
    end
  end

endmodule
