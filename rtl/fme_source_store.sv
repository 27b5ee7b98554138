// Source block store that takes 64 beats into one 128x64 macro and serves 8 samples a cycle.
module fme_source_store (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // SOURCE BEATS, REGISTERED AT THE PORT
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  output logic         beat_ready,

  // BLOCK STATE
  input  logic         release_block,       // the block's last read is issued
  output logic         block_full,

  // READS
  input  logic         read_request,
  input  logic [6:0]   read_address,
  output logic [63:0]  read_data
);

  // ARRIVALS
  // The ready register is counted as a beat in flight, because a beat that
  // the port takes shows up here one cycle later. The port has its own copy
  // of the ready register, with no load inside the lane.
  logic       ready;
  logic       ready_next;
  logic       filling;
  logic       ready_delayed;
  logic       arrive;
  logic [6:0] taken;
  logic [6:0] taken_next;

  assign arrive = beat_valid & ready_delayed;
  assign taken_next = taken + 7'(arrive);

  // BEAT BUFFER
  // Three beats deep, so that two beats in every four cycles, the rate of
  // the top's source routing, pass without a stall although every ready
  // cycle is counted as a beat in flight.
  logic [2:0][127:0] buffer;
  logic [1:0]        count;
  logic [1:0]        count_next;
  logic              word_high;
  logic              pop;
  logic [5:0]        write_beat;
  logic              write_now;

  assign write_now = filling & (count != 2'd0) & ~read_request;
  assign pop = write_now & word_high;
  assign count_next = count + 2'(arrive) - 2'(pop);
  assign ready_next = filling & (taken_next + 7'(ready) < 7'd64) & (3'(count_next) + 3'(ready) < 3'd3);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_ready <= 1'b0;
      ready <= 1'b0;
      ready_delayed <= 1'b0;
      taken <= '0;
      count <= '0;
      word_high <= 1'b0;
      write_beat <= '0;
      filling <= 1'b1;
    end else begin
      beat_ready <= ready_next;
      ready <= ready_next;
      ready_delayed <= ready;
      count <= count_next;
      if (release_block) begin
        filling <= 1'b1;
        taken <= '0;
        write_beat <= '0;
        word_high <= 1'b0;
      end else begin
        taken <= taken_next;
        if (write_now) begin
          word_high <= ~word_high;
        end
        if (pop) begin
          write_beat <= write_beat + 6'd1;
          if (write_beat == 6'd63) begin
            filling <= 1'b0;
          end
        end
      end
    end
  end

  logic buffer_clk;

  fme_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (arrive | pop | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (!rst_n) begin
      buffer <= '0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (arrive & (2'(e) == count - 2'(pop))) begin
          buffer[e] <= beat_data;
        end else if (pop & (e < 2)) begin
          buffer[e] <= buffer[e+1];
        end
      end
    end
  end

  assign block_full = ~filling;

  // MACRO PORT
  logic        enable_q;
  logic        write_q;
  logic [6:0]  address_q;
  logic [63:0] data_q;
  logic        reading_q;
  logic        returning_q;
  logic [63:0] macro_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      address_q <= '0;
      data_q <= '0;
      reading_q <= 1'b0;
      returning_q <= 1'b0;
    end else begin
      enable_q <= read_request | write_now;
      write_q <= write_now;
      address_q <= read_request ? read_address : {write_beat, word_high};
      data_q <= word_high ? buffer[0][127:64] : buffer[0][63:0];
      reading_q <= read_request;
      returning_q <= reading_q;
    end
  end

  fme_sram_128x64 u_sram (
    .clk   (clk),
    .test_enable (scan_en),
    .ce    (enable_q),
    .we    (write_q),
    .addr  (address_q),
    .wdata (data_q),
    .rdata (macro_data)
  );

  logic read_clk;

  fme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (returning_q | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_data;
    end
  end

endmodule
