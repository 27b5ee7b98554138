// Writes reference windows into the two halves of the window store in turn.
module fme_window_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         stream_rst_n,
  input  logic         window_flush,
  input  logic         scan_en,

  input  logic         beat_valid,
  output logic         beat_pop,
  input  logic [127:0] beat_data,
  input  logic         beat_last,

  output logic         write_valid,
  output logic         write_buffer,
  output logic         write_pair,
  output logic [7:0]   write_addr,
  output logic [127:0] write_data,

  output logic         next_full,
  output logic         next_bad,
  output logic         next_buffer,
  input  logic         claim,
  input  logic         claim_read,
  input  logic         release_read
);

  // BUFFER STATE
  logic [1:0] full;
  logic [1:0] full_late;      // full for one edge
  logic [1:0] full_offered;   // full for two edges
  logic [1:0] bad;
  logic [1:0] reading;
  logic       read_select;
  logic       write_select;
  logic       writable;

  assign next_full   = full[read_select] & full_offered[read_select];
  assign next_bad    = bad[read_select];
  assign next_buffer = read_select;
  assign writable    = ~full[write_select] & ~reading[write_select];

  // STREAM STATE
  logic       discard;
  logic [6:0] row;
  logic [2:0] column;
  logic [7:0] row_base;
  logic       final_beat;
  logic       window_done;
  logic       window_good;

  assign beat_pop    = beat_valid & (discard | writable);
  assign final_beat  = (row == 7'd79) & (column == 3'd4);
  assign window_done = beat_pop & ~discard & (beat_last | final_beat);
  assign window_good = beat_last & final_beat;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      discard  <= 1'b1;
      row      <= 7'd0;
      column   <= 3'd0;
      row_base <= 8'd0;
    end else if (beat_pop) begin
      if (discard) begin
        discard <= ~beat_last;
      end else if (window_done) begin
        discard  <= ~beat_last;
        row      <= 7'd0;
        column   <= 3'd0;
        row_base <= 8'd0;
      end else if (column == 3'd4) begin
        column <= 3'd0;
        row    <= row + 7'd1;
        if (row[0]) begin
          row_base <= row_base + 8'd5;
        end
      end else begin
        column <= column + 3'd1;
      end
    end
  end

  // BUFFER UPDATES
  // A fabric reset drops every complete window that no job has claimed, and
  // the writer restarts on the buffer that the next job will claim.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full         <= 2'b00;
      bad          <= 2'b00;
      reading      <= 2'b00;
      read_select  <= 1'b0;
      write_select <= 1'b0;
    end else if (window_flush) begin
      full         <= 2'b00;
      write_select <= read_select;
      if (release_read) begin
        reading <= 2'b00;
      end
    end else begin
      if (window_done) begin
        full[write_select] <= 1'b1;
        bad[write_select]  <= ~window_good;
        write_select       <= ~write_select;
      end
      if (claim) begin
        full[read_select]    <= 1'b0;
        reading[read_select] <= claim_read;
        read_select          <= ~read_select;
      end
      if (release_read) begin
        reading <= 2'b00;
      end
    end
  end

  // WINDOW OFFER
  // A complete window is offered to the dispatcher two edges late. A beat read in
  // the core edges before a fabric reset reaches this side can come from an entry
  // that the reset cleared, and the flush then takes its window before any offer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_late    <= 2'b00;
      full_offered <= 2'b00;
    end else begin
      full_late    <= full;
      full_offered <= full_late & full;
    end
  end

  // WRITE REQUEST
  logic data_clk;

  always_ff @(posedge clk) begin
    if (!stream_rst_n) begin
      write_valid  <= 1'b0;
      write_buffer <= 1'b0;
      write_pair   <= 1'b0;
      write_addr   <= 8'd0;
    end else begin
      write_valid  <= beat_pop & ~discard;
      write_buffer <= write_select;
      write_pair   <= row[0];
      write_addr   <= row_base + {5'd0, column};
    end
  end

  fme_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_pop | ~stream_rst_n),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!stream_rst_n) begin
      write_data <= '0;
    end else begin
      write_data <= beat_data;
    end
  end

endmodule
