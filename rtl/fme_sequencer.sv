// Block sequencer that takes the job words, tracks the load and issues the passes' reads.
module fme_sequencer #(
  parameter int FILTER_WIDTH = 8,
  localparam int GROUPS = FILTER_WIDTH / 8
) (
  input  logic              clk,
  input  logic              rst_n,

  // BLOCK JOB, REGISTERED AT THE PORT
  input  logic              job_valid,
  input  logic [63:0]       job_data,
  output logic              job_ready,
  output logic              block_begin,
  output logic [63:0]       job_vectors,
  output logic [2:0]        job_skip,
  output logic [1:0]        job_mode,
  output logic [11:0]       job_lambda,

  // LOAD STATUS
  input  logic              footprint_done,
  input  logic              source_full,
  input  logic              result_pending,
  output logic              loaded,
  input  logic              start_pin,       // blk_start at the port
  input  logic              start,           // blk_start registered
  output logic              block_start,

  // HALF-PEL DECISION
  input  logic              half_decided,
  input  logic [3:0]        best_index,
  input  logic              pick_valid,
  input  logic [3:0]        pick_index,
  output logic              winner_valid,
  output logic [3:0]        winner_index,

  // PLANE READS
  output logic [3:0]        read_enable,
  output logic [3:0][7:0]   read_address,

  // READ DATA ROUTING
  output logic [1:0]        route_kind,
  output logic [1:0]        route_strip,
  output logic              first_quarter_data,

  // HORIZONTAL STAGE
  output logic                    window_load,
  output logic [GROUPS-1:0]       window_offset,
  output logic [GROUPS-1:0]       window_mirror,
  output logic [GROUPS-1:0][1:0]  horizontal_phase,
  output logic                    horizontal_load,

  // VERTICAL STAGE
  output logic              row_load,
  output logic [1:0]        row_source,
  output logic              vertical_load,
  output logic [GROUPS-1:0][1:0]  vertical_phase,
  output logic [GROUPS-1:0]       vertical_mirror,

  // PREDICTION AND DIFFERENCE
  output logic              bypass_load,
  output logic              bypass_triple,
  output logic              filtered_load,
  output logic              difference_valid,
  output logic              difference_out,
  output logic              difference_delay,
  output logic [1:0]        difference_slots,
  output logic [1:0]        difference_strip,
  output logic [4:0]        difference_row,
  output logic [4:0]        difference_base,

  // SOURCE READS
  output logic              source_read,
  output logic [6:0]        source_address,
  output logic              source_release
);

  localparam logic [1:0] TRIPLE = 2'd0;
  localparam logic [1:0] VPAIR = 2'd1;
  localparam logic [1:0] HV = 2'd2;
  localparam logic [1:0] QUARTER = 2'd3;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    LOADED,
    HALF,
    DECIDE,
    QUARTER_PASSES
  } state_t;

  typedef struct packed {
    logic                   valid;
    logic [1:0]             kind;
    logic [1:0]             strip;
    logic                   out;
    logic [4:0]             row;
    logic [4:0]             base;
    logic [GROUPS-1:0][1:0] hphase;
    logic [GROUPS-1:0]      hoffset;
    logic [GROUPS-1:0]      hmirror;
    logic [GROUPS-1:0][1:0] vphase;
    logic [GROUPS-1:0]      vmirror;
    logic            delay;
    logic            first_quarter;
    logic            final_read;
  } token_t;

  typedef struct packed {
    logic [1:0]      kind;
    logic [5:0]      first_row;
    logic [5:0]      count;
    logic [5:0]      fill;
    logic [4:0]             base;
    logic [GROUPS-1:0][1:0] hphase;
    logic [GROUPS-1:0]      hoffset;
    logic [GROUPS-1:0]      hmirror;
    logic [GROUPS-1:0][1:0] vphase;
    logic [GROUPS-1:0]      vmirror;
    logic                   delay;
  } pass_t;

  state_t state;

  // JOB WORDS
  // A word that the port takes shows up here one cycle later, so the ready
  // register counts as a word in flight. The port has its own copy of it.
  logic       ready;
  logic       ready_delayed;
  logic       take;
  logic [1:0] words;
  logic [1:0] words_next;

  assign take = job_valid & ready_delayed;
  assign words_next = words + 2'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_ready <= 1'b0;
      ready <= 1'b0;
      ready_delayed <= 1'b0;
      words <= '0;
      job_vectors <= '0;
      job_skip <= '0;
      job_mode <= '0;
      job_lambda <= '0;
    end else begin
      job_ready <= (state == IDLE) & (words_next + 2'(ready) < 2'd2);
      ready <= (state == IDLE) & (words_next + 2'(ready) < 2'd2);
      ready_delayed <= ready;
      words <= (words_next == 2'd2) ? 2'd0 : words_next;
      if (take & (words == 2'd0)) begin
        job_vectors <= job_data;
      end
      if (take & (words == 2'd1)) begin
        job_skip <= job_data[2:0];
        job_mode <= job_data[4:3];
        job_lambda <= job_data[16:5];
      end
    end
  end

  assign block_begin = take & (words == 2'd1);

  // HALF-PEL WINNER OFFSETS
  function automatic logic [5:0] winner_offset(input logic [3:0] index);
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

  // PASS DESCRIPTIONS
  // The half-pel phase runs the h triple, the v pair and the hv candidates 5
  // to 8, one to each filter group, and the quarter-pel phase candidates 9 to
  // 16 in the same way.
  localparam int HALF_PASS_COUNT = 2 + 4 / GROUPS;
  localparam int QUARTER_PASS_COUNT = 8 / GROUPS;

  // An hv candidate at ox = -2 takes the h values from column 8s-1 of the
  // read, and one at +2 from column 8s. Those at oy = +2 start a row later.
  function automatic pass_t half_pass(input logic [2:0] number);
    pass_t      pass;
    logic [2:0] first;    // first hv candidate of the pass, counted from 5
    pass = '0;
    pass.vphase = {GROUPS{2'd2}};
    first = 3'((int'(number) - 2) * GROUPS);
    case (number)
      3'd0: begin
        pass.kind = TRIPLE;
        pass.first_row = 6'd4;
        pass.count = 6'd32;
      end
      3'd1: begin
        pass.kind = VPAIR;
        pass.count = 6'd33;
        pass.fill = 6'd1;
        pass.base = 5'd3;
        pass.delay = 1'b1;
      end
      default: begin
        pass.kind = HV;
        pass.first_row = {5'd0, first[1]};
        pass.count = 6'd39;
        pass.fill = 6'd7;
        pass.base = 5'd5 + 5'(first);
        for (int g = 0; g < GROUPS; g++) begin
          pass.hoffset[g] = first[0] ^ 1'(g);
        end
      end
    endcase
    return pass;
  endfunction

  // A quarter candidate's offset splits into an integer part (-1 or 0) and
  // a phase. Phase 3 runs as phase 1 on mirrored taps. In a pair, the group
  // whose rows end one row earlier is delayed by a row in the prediction
  // stage.
  function automatic pass_t quarter_pass(input logic [2:0] number, input logic [5:0] winner);
    pass_t             pass;
    logic [5:0]        around;     // {y, x} of the candidate from the winner
    logic [2:0]        ox;
    logic [2:0]        oy;
    logic [2:0]        candidate;  // counted from 9
    logic [GROUPS-1:0] first;
    pass = '0;
    pass.kind = QUARTER;
    pass.base = 5'd9 + 5'(int'(number) * GROUPS);
    for (int g = 0; g < GROUPS; g++) begin
      candidate = 3'(int'(number) * GROUPS + g);
      case (candidate)
        3'd0:    around = {-3'sd1, -3'sd1};
        3'd1:    around = {-3'sd1, 3'sd1};
        3'd2:    around = {3'sd1, -3'sd1};
        3'd3:    around = {3'sd1, 3'sd1};
        3'd4:    around = {3'sd0, -3'sd1};
        3'd5:    around = {3'sd0, 3'sd1};
        3'd6:    around = {-3'sd1, 3'sd0};
        default: around = {3'sd1, 3'sd0};
      endcase
      ox = winner[2:0] + around[2:0];
      oy = winner[5:3] + around[5:3];
      pass.hoffset[g] = ~ox[2];
      pass.hphase[g] = (ox[1:0] == 2'd3) ? 2'd1 : ox[1:0];
      pass.hmirror[g] = ox[1:0] == 2'd3;
      pass.vphase[g] = (oy[1:0] == 2'd3) ? 2'd1 : oy[1:0];
      pass.vmirror[g] = oy[1:0] == 2'd3;
      first[g] = ~oy[2];
    end
    pass.delay = (GROUPS == 2) && (first != '0) && (first != '1);
    pass.first_row = {5'd0, &first};
    pass.count = pass.delay ? 6'd40 : 6'd39;
    pass.fill = pass.delay ? 6'd8 : 6'd7;
    return pass;
  endfunction

  // LOAD STATUS
  // Footprint completion is a pulse and is held until the block loads. The
  // source store counts as full for this block only after the previous
  // block released it.
  logic footprint_seen;
  logic source_armed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      footprint_seen <= 1'b0;
      source_armed <= 1'b1;
    end else begin
      if (block_begin) begin
        footprint_seen <= 1'b0;
      end else if (footprint_done) begin
        footprint_seen <= 1'b1;
      end
      if (source_release) begin
        source_armed <= 1'b1;
      end else if (state == LOADED) begin
        source_armed <= 1'b0;
      end
    end
  end

  // SCHEDULE COUNTERS
  logic [2:0] pass_number;
  logic [1:0] strip;
  logic [5:0] row;
  logic [1:0] idle;
  logic [5:0] winner;
  logic       decision_now;
  logic [3:0] decision_index;
  logic       issuing;
  pass_t      pass;

  assign decision_now = (state == DECIDE) & (job_mode == 2'd0 ? half_decided : pick_valid);
  assign decision_index = (job_mode == 2'd0) ? best_index : pick_index;

  always_comb begin
    if ((state == HALF) | (state == LOADED)) begin
      pass = half_pass(pass_number);
    end else if (decision_now) begin
      pass = quarter_pass(3'd0, winner_offset(decision_index));
    end else begin
      pass = quarter_pass(pass_number, winner);
    end
  end

  assign issuing = ((state == HALF) | (state == QUARTER_PASSES) | decision_now | ((state == LOADED) & start)) & (idle == 2'd0);

  logic strip_end;
  logic pass_end;
  logic phase_end;

  assign strip_end = row == pass.count - 6'd1;
  assign pass_end = strip_end & (strip == 2'd3);
  assign phase_end = pass_end & (pass_number == ((state == QUARTER_PASSES) ? 3'(QUARTER_PASS_COUNT - 1) : 3'(HALF_PASS_COUNT - 1)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      pass_number <= '0;
      strip <= '0;
      row <= '0;
      idle <= '0;
      winner <= '0;
      loaded <= 1'b0;
      block_start <= 1'b0;
    end else begin
      block_start <= 1'b0;
      if (idle != 2'd0) begin
        idle <= idle - 2'd1;
      end
      case (state)
        IDLE: begin
          if (block_begin) begin
            state <= LOAD;
          end
        end
        LOAD: begin
          if ((footprint_seen | footprint_done) & source_armed & source_full & ~result_pending) begin
            state <= LOADED;
            loaded <= 1'b1;
          end
        end
        LOADED: begin
          if (start_pin) begin
            loaded <= 1'b0;
          end
          if (start) begin
            state <= HALF;
            block_start <= 1'b1;
          end
        end
        DECIDE: begin
          if (decision_now) begin
            state <= QUARTER_PASSES;
            winner <= winner_offset(decision_index);
          end
        end
        default: ;
      endcase
      if (issuing) begin
        if ((pass.kind == TRIPLE) & (row[1:0] == 2'd3)) begin
          idle <= 2'd2;
        end
        if (strip_end) begin
          row <= '0;
          strip <= strip + 2'd1;
          if (phase_end) begin
            pass_number <= '0;
          end else if (pass_end) begin
            pass_number <= pass_number + 3'd1;
          end
        end else begin
          row <= row + 6'd1;
        end
        if (phase_end) begin
          state <= (state == HALF) ? DECIDE : IDLE;
        end
      end
    end
  end

  assign winner_valid = decision_now;
  assign winner_index = decision_index;

  // READ ADDRESSES
  // Words are placed so that every read of a pass finds its words in
  // different macros: m0 h3 h5 W0 W3 at 4r+n and v4, m1 h0 h6 W1 at 3r+n
  // and v0 v2 v5, m2 h2 h7 W2 at 3r+n and v1 v3 v6, m3 h1 h4 h8 E at 4r+n
  // and v7.
  logic [5:0] plane_row;
  logic [7:0] address_3r;
  logic [7:0] address_4r;
  logic [7:0] address_3j;
  logic [7:0] address_j;

  assign plane_row = pass.first_row + row;
  assign address_3r = 8'(plane_row) * 8'd3;
  assign address_4r = {plane_row, 2'b00};
  assign address_3j = 8'd120 + 8'(plane_row) * 8'd3;
  assign address_j = 8'd160 + 8'(plane_row);

  always_comb begin
    read_enable = '0;
    read_address = '0;
    if (issuing) begin
      case (pass.kind)
        TRIPLE, HV: begin
          read_enable = 4'b1111;
          case (strip)
            2'd0: begin
              read_address = {address_4r, address_3r, address_3r, address_4r + 8'd2};
              read_enable[0] = pass.kind == TRIPLE;
            end
            2'd1: begin
              read_address = {address_4r + 8'd1, address_3r, address_3r + 8'd2, address_4r};
              read_enable[1] = pass.kind == TRIPLE;
            end
            2'd2: begin
              read_address = {address_4r + 8'd1, address_3r + 8'd2, address_3r + 8'd1, address_4r + 8'd1};
              read_enable[2] = pass.kind == TRIPLE;
            end
            default: begin
              read_address = {address_4r + 8'd2, address_3r + 8'd1, address_3r + 8'd1, address_4r + 8'd3};
              read_enable[0] = pass.kind == TRIPLE;
            end
          endcase
        end
        VPAIR: begin
          case (strip)
            2'd0: begin
              read_enable = 4'b0110;
              read_address = {8'd0, address_3j, address_3j, 8'd0};
            end
            2'd1: begin
              read_enable = 4'b0110;
              read_address = {8'd0, address_3j + 8'd1, address_3j + 8'd1, 8'd0};
            end
            2'd2: begin
              read_enable = 4'b0011;
              read_address = {8'd0, 8'd0, address_3j + 8'd2, address_j};
            end
            default: begin
              read_enable = 4'b1100;
              read_address = {address_j, address_3j + 8'd2, 8'd0, 8'd0};
            end
          endcase
        end
        default: begin
          case (strip)
            2'd0: begin
              read_enable = 4'b1011;
              read_address = {address_4r + 8'd3, 8'd0, address_3r + 8'd2, address_4r + 8'd2};
            end
            2'd1: begin
              read_enable = 4'b0111;
              read_address = {8'd0, address_3r + 8'd2, address_3r + 8'd2, address_4r + 8'd2};
            end
            2'd2: begin
              read_enable = 4'b0111;
              read_address = {8'd0, address_3r + 8'd2, address_3r + 8'd2, address_4r + 8'd3};
            end
            default: begin
              read_enable = 4'b1101;
              read_address = {address_4r + 8'd3, address_3r + 8'd2, 8'd0, address_4r + 8'd3};
            end
          endcase
        end
      endcase
    end
  end

  // TOKENS
  token_t issue_token;
  token_t [7:0] token;

  always_comb begin
    issue_token = '0;
    issue_token.valid = issuing;
    issue_token.kind = pass.kind;
    issue_token.strip = strip;
    issue_token.out = row >= pass.fill;
    issue_token.row = 5'(row - pass.fill);
    issue_token.base = pass.base;
    issue_token.hphase = pass.hphase;
    issue_token.hoffset = pass.hoffset;
    issue_token.hmirror = pass.hmirror;
    issue_token.vphase = pass.vphase;
    issue_token.vmirror = pass.vmirror;
    issue_token.delay = pass.delay;
    issue_token.first_quarter = decision_now;
    issue_token.final_read = issuing & phase_end & (state != HALF);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token <= '0;
    end else begin
      token <= {token[6:0], issue_token};
    end
  end

  // STAGE CONTROLS
  // Each kind of pass reaches the prediction register at its own depth:
  // triple and v pair three cycles after the address, hv five, quarter
  // seven. Passes run in that order, so the merged stages never collide.
  logic [7:0] triple_at;
  logic [7:0] vpair_at;
  logic [7:0] hv_at;
  logic [7:0] quarter_at;
  logic [7:0] bypass_at;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      triple_at[k] = token[k].valid & (token[k].kind == TRIPLE);
      vpair_at[k] = token[k].valid & (token[k].kind == VPAIR);
      hv_at[k] = token[k].valid & (token[k].kind == HV);
      quarter_at[k] = token[k].valid & (token[k].kind == QUARTER);
    end
  end

  assign bypass_at = triple_at | vpair_at;

  assign route_kind = token[2].kind;
  assign route_strip = token[2].strip;
  assign first_quarter_data = token[2].valid & token[2].first_quarter;

  assign window_load = quarter_at[2];
  assign window_offset = token[2].hoffset;
  assign window_mirror = token[2].hmirror;
  assign horizontal_phase = token[2].hphase;
  assign horizontal_load = quarter_at[3];

  assign row_load = hv_at[2] | quarter_at[4];
  assign row_source = hv_at[2] ? 2'd0 : 2'd1;
  assign vertical_load = hv_at[3] | quarter_at[5];
  assign vertical_phase = hv_at[2] ? token[2].vphase : token[4].vphase;
  assign vertical_mirror = hv_at[2] ? token[2].vmirror : token[4].vmirror;

  assign bypass_load = bypass_at[2];
  assign bypass_triple = triple_at[2];
  assign filtered_load = hv_at[4] | quarter_at[6];

  // The prediction register and the source address follow the same depths.
  logic [7:0] difference_at;
  logic [7:0] source_at;

  assign difference_at = bypass_at[3] ? 8'b0000_1000 : (hv_at[5] ? 8'b0010_0000 : {quarter_at[7], 7'd0});
  assign source_at = bypass_at[0] ? 8'b0000_0001 : (hv_at[2] ? 8'b0000_0100 : {3'd0, quarter_at[4], 4'd0});

  always_comb begin
    difference_valid = 1'b0;
    difference_out = 1'b0;
    difference_delay = 1'b0;
    difference_slots = '0;
    difference_strip = '0;
    difference_row = '0;
    difference_base = '0;
    source_read = 1'b0;
    source_address = '0;
    source_release = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (difference_at[k]) begin
        difference_valid = 1'b1;
        difference_out = token[k].out;
        difference_delay = token[k].delay;
        difference_slots = (token[k].kind == TRIPLE) ? 2'd3 : ((token[k].kind == VPAIR) ? 2'd2 : 2'(GROUPS));
        difference_strip = token[k].strip;
        difference_row = token[k].row;
        difference_base = token[k].base;
      end
      if (source_at[k]) begin
        source_read = token[k].out;
        source_address = {token[k].row, token[k].strip};
        source_release = token[k].final_read;
      end
    end
  end

endmodule
