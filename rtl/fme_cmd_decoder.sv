// Command decoder: parses job packets, checks them and queues two decoded jobs.
module fme_cmd_decoder (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic                window_lost,

  input  logic                cmd_valid,
  output logic                cmd_ready,
  input  logic [63:0]         cmd_data,

  output logic                head_valid,
  input  logic                head_pop,
  output logic [1:0]          head_mode,
  output logic [11:0]         head_lambda,
  output logic [3:0]          head_tag,
  output logic                head_error,
  output logic                head_lost,
  output logic [3:0][63:0]    head_word,
  output logic [3:0][6:0]     head_c0,
  output logic [3:0][6:0]     head_r0
);

  localparam logic [1:0] MODE_QUAD     = 2'd0;
  localparam logic [1:0] MODE_HALVES   = 2'd1;
  localparam logic [1:0] MODE_WHOLE    = 2'd2;
  localparam logic [1:0] MODE_RESERVED = 2'd3;

  // PACKET FRAMING
  // A header is taken only when a queue entry is free for its job, so the
  // entry is claimed on the edge that takes the header.
  logic       accept;
  logic       header_taken;
  logic       in_packet;
  logic [1:0] pu_index;
  logic [1:0] pu_last;
  logic       alloc_index;
  logic [1:0] allocated;
  logic [1:0] allocated_next;
  logic       in_packet_next;
  logic       alloc_index_next;
  logic       head_index;

  assign accept       = cmd_valid & cmd_ready;
  assign header_taken = accept & ~in_packet;

  always_comb begin
    in_packet_next   = in_packet;
    alloc_index_next = alloc_index;
    allocated_next   = allocated;
    if (head_pop) begin
      allocated_next[head_index] = 1'b0;
    end
    if (header_taken) begin
      in_packet_next              = 1'b1;
      allocated_next[alloc_index] = 1'b1;
    end else if (accept & (pu_index == pu_last)) begin
      in_packet_next   = 1'b0;
      alloc_index_next = ~alloc_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_packet   <= 1'b0;
      pu_index    <= 2'd0;
      pu_last     <= 2'd0;
      alloc_index <= 1'b0;
      allocated   <= 2'b00;
      cmd_ready   <= 1'b0;
    end else begin
      in_packet   <= in_packet_next;
      alloc_index <= alloc_index_next;
      allocated   <= allocated_next;
      cmd_ready   <= in_packet_next | ~allocated_next[alloc_index_next];
      if (header_taken) begin
        pu_index <= 2'd0;
        case (cmd_data[49:48])
          MODE_QUAD:   pu_last <= 2'd3;
          MODE_HALVES: pu_last <= 2'd1;
          default:     pu_last <= 2'd0;
        endcase
      end else if (accept) begin
        pu_index <= pu_index + 2'd1;
      end
    end
  end

  // PORT REGISTER
  logic        word_valid;
  logic        word_header;
  logic [1:0]  word_pu;
  logic        word_entry;
  logic        word_final;
  logic [63:0] word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid  <= 1'b0;
      word_header <= 1'b0;
      word_pu     <= 2'd0;
      word_entry  <= 1'b0;
      word_final  <= 1'b0;
      word        <= 64'd0;
    end else begin
      word_valid  <= accept;
      word_header <= ~in_packet;
      word_pu     <= pu_index;
      word_entry  <= alloc_index;
      word_final  <= in_packet & (pu_index == pu_last);
      word        <= cmd_data;
    end
  end

  // CURRENT HEADER
  logic               header_write;
  logic               pu_valid;
  logic signed [15:0] window_x;
  logic signed [15:0] window_y;
  logic [1:0]         job_mode;

  assign header_write = word_valid & word_header;
  assign pu_valid     = word_valid & ~word_header;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_x <= '0;
      window_y <= '0;
      job_mode <= 2'd0;
    end else if (header_write) begin
      window_x <= word[15:0];
      window_y <= word[31:16];
      job_mode <= word[49:48];
    end
  end

  // PU CHECKS
  // The footprint origin of the PU is 4 + offset + displacement, and it must
  // leave room for the PU and 8 more samples inside the 80-sample window.
  logic signed [15:0] vector_x;
  logic signed [15:0] vector_y;
  logic signed [15:0] predictor_x;
  logic signed [15:0] predictor_y;
  logic [6:0]         offset_x;
  logic [6:0]         offset_y;
  logic [6:0]         limit_x;
  logic [6:0]         limit_y;
  logic signed [17:0] origin_x;
  logic signed [17:0] origin_y;
  logic signed [16:0] difference_x;
  logic signed [16:0] difference_y;
  logic               low_bits;
  logic               outside;
  logic               mvd_range;
  logic               pu_bad;

  assign vector_x    = word[15:0];
  assign vector_y    = word[31:16];
  assign predictor_x = word[47:32];
  assign predictor_y = word[63:48];

  always_comb begin
    offset_x = 7'd4;
    offset_y = 7'd4;
    limit_x  = 7'd8;
    limit_y  = 7'd8;
    case (job_mode)
      MODE_QUAD: begin
        offset_x = word_pu[0] ? 7'd36 : 7'd4;
        offset_y = word_pu[1] ? 7'd36 : 7'd4;
        limit_x  = 7'd40;
        limit_y  = 7'd40;
      end
      MODE_HALVES: begin
        offset_y = word_pu[0] ? 7'd36 : 7'd4;
        limit_y  = 7'd40;
      end
      default: begin
      end
    endcase
  end

  assign origin_x = 18'(vector_x >>> 2) - 18'(window_x) + 18'(signed'({1'b0, offset_x}));
  assign origin_y = 18'(vector_y >>> 2) - 18'(window_y) + 18'(signed'({1'b0, offset_y}));

  assign difference_x = 17'(vector_x) - 17'(predictor_x);
  assign difference_y = 17'(vector_y) - 17'(predictor_y);

  assign low_bits  = (vector_x[1:0] != 2'd0) | (vector_y[1:0] != 2'd0);
  assign outside   = origin_x[17] | (origin_x[16:0] > 17'(limit_x))
                   | origin_y[17] | (origin_y[16:0] > 17'(limit_y));
  assign mvd_range = (difference_x > 17'sd32767) | (difference_x < -17'sd32768)
                   | (difference_y > 17'sd32767) | (difference_y < -17'sd32768);
  assign pu_bad    = low_bits | outside | mvd_range;

  // LANES OF THIS PU
  logic [3:0]      lane_hit;
  logic [3:0][6:0] lane_c0;
  logic [3:0][6:0] lane_r0;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      lane_c0[q] = origin_x[6:0];
      lane_r0[q] = origin_y[6:0];
    end
    lane_hit = 4'b0000;
    case (job_mode)
      MODE_QUAD: begin
        lane_hit[word_pu] = 1'b1;
      end
      MODE_HALVES: begin
        lane_hit[{word_pu[0], 1'b0}] = 1'b1;
        lane_hit[{word_pu[0], 1'b1}] = 1'b1;
        lane_c0[1] = origin_x[6:0] + 7'd32;
        lane_c0[3] = origin_x[6:0] + 7'd32;
      end
      MODE_WHOLE: begin
        lane_hit   = 4'b1111;
        lane_c0[1] = origin_x[6:0] + 7'd32;
        lane_c0[3] = origin_x[6:0] + 7'd32;
        lane_r0[2] = origin_y[6:0] + 7'd32;
        lane_r0[3] = origin_y[6:0] + 7'd32;
      end
      default: begin
      end
    endcase
  end

  // JOB FLAGS
  // Only jobs whose header was taken before a fabric reset is seen lose their
  // window. A header taken while that reset is still seen gets a window after it.
  logic       window_lost_seen;
  logic       window_lost_start;
  logic [1:0] complete;
  logic [1:0] error;
  logic [1:0] lost;

  assign window_lost_start = window_lost & ~window_lost_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_lost_seen <= 1'b1;
      complete         <= 2'b00;
      error            <= 2'b00;
      lost             <= 2'b00;
      head_index       <= 1'b0;
    end else begin
      window_lost_seen <= window_lost;
      if (window_lost_start) begin
        lost <= lost | allocated;
      end
      if (header_taken) begin
        lost[alloc_index] <= window_lost_start;
      end
      if (header_write) begin
        error[word_entry] <= word[49:48] == MODE_RESERVED;
      end
      if (pu_valid) begin
        error[word_entry] <= error[word_entry] | pu_bad;
        if (word_final) begin
          complete[word_entry] <= 1'b1;
        end
      end
      if (head_pop) begin
        complete[head_index] <= 1'b0;
        head_index           <= ~head_index;
      end
    end
  end

  // JOB ENTRIES
  logic [1:0][1:0]       entry_mode;
  logic [1:0][11:0]      entry_lambda;
  logic [1:0][3:0]       entry_tag;
  logic [1:0][3:0][63:0] entry_word;
  logic [1:0][3:0][6:0]  entry_c0;
  logic [1:0][3:0][6:0]  entry_r0;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    logic             entry_clk;
    logic             header_here;
    logic             pu_here;
    logic [1:0]       mode;
    logic [11:0]      lambda;
    logic [3:0]       tag;
    logic [3:0][63:0] lane_word;
    logic [3:0][6:0]  c0;
    logic [3:0][6:0]  r0;

    assign header_here = header_write & (word_entry == 1'(e));
    assign pu_here     = pu_valid & (word_entry == 1'(e));

    fme_clock_gate u_gate (
      .clk         (clk),
      .enable      (header_here | pu_here | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        mode      <= 2'd0;
        lambda    <= 12'd0;
        tag       <= 4'd0;
        lane_word <= '0;
        c0        <= '0;
        r0        <= '0;
      end else if (header_here) begin
        mode   <= word[49:48];
        lambda <= word[43:32];
        tag    <= word[47:44];
      end else begin
        for (int q = 0; q < 4; q++) begin
          if (lane_hit[q]) begin
            lane_word[q] <= word;
            c0[q]        <= lane_c0[q];
            r0[q]        <= lane_r0[q];
          end
        end
      end
    end

    assign entry_mode[e]   = mode;
    assign entry_lambda[e] = lambda;
    assign entry_tag[e]    = tag;
    assign entry_word[e]   = lane_word;
    assign entry_c0[e]     = c0;
    assign entry_r0[e]     = r0;
  end

  // HEAD OF QUEUE
  assign head_valid  = complete[head_index];
  assign head_mode   = entry_mode[head_index];
  assign head_lambda = entry_lambda[head_index];
  assign head_tag    = entry_tag[head_index];
  assign head_error  = error[head_index];
  assign head_lost   = lost[head_index];
  assign head_word   = entry_word[head_index];
  assign head_c0     = entry_c0[head_index];
  assign head_r0     = entry_r0[head_index];

endmodule
