// Asynchronous FIFO that carries the reference stream from fabric_clk to core_clk.
module fme_ref_fifo (
  input  logic         fabric_clk,
  input  logic         wr_rst_n,
  input  logic         core_clk,
  input  logic         rd_rst_n,
  input  logic         scan_en,

  input  logic         ref_tvalid,
  output logic         ref_tready,
  input  logic [127:0] ref_tdata,
  input  logic         ref_tlast,

  output logic         beat_valid,
  input  logic         beat_pop,
  output logic [127:0] beat_data,
  output logic         beat_last
);

  localparam int DEPTH = 8;

  // PORT REGISTER
  logic         port_valid;
  logic [128:0] port_beat;

  always_ff @(posedge fabric_clk) begin
    if (!wr_rst_n) begin
      port_valid <= 1'b0;
      port_beat  <= '0;
    end else begin
      port_valid <= ref_tvalid & ref_tready;
      port_beat  <= {ref_tlast, ref_tdata};
    end
  end

  // STORAGE
  logic [DEPTH-1:0][128:0] entry;
  logic [3:0]   write_binary;
  logic [3:0]   write_gray;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    fme_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      ((port_valid & (write_binary[2:0] == i[2:0])) | ~wr_rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [128:0] stored;

    always_ff @(posedge entry_clk) begin
      if (!wr_rst_n) begin
        stored <= '0;
      end else begin
        stored <= port_beat;
      end
    end

    assign entry[i] = stored;
  end

  // WRITE POINTER
  logic [3:0] write_binary_next;

  assign write_binary_next = write_binary + {3'd0, port_valid};

  always_ff @(posedge fabric_clk) begin
    if (!wr_rst_n) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // READ POINTER INTO FABRIC
  logic [3:0] read_gray;
  logic [3:0] read_gray_fabric;
  logic [3:0] read_binary_fabric;
  logic [3:0] level_next;

  fme_sync #(.WIDTH(4)) u_read_sync (
    .clk      (fabric_clk),
    .rst_n    (wr_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_fabric)
  );

  assign read_binary_fabric[3] = read_gray_fabric[3];
  assign read_binary_fabric[2] = read_binary_fabric[3] ^ read_gray_fabric[2];
  assign read_binary_fabric[1] = read_binary_fabric[2] ^ read_gray_fabric[1];
  assign read_binary_fabric[0] = read_binary_fabric[1] ^ read_gray_fabric[0];

  assign level_next = write_binary_next - read_binary_fabric;

  // A beat accepted now is written two edges later, so ready leaves room for
  // the beat in the port register and one more.
  always_ff @(posedge fabric_clk) begin
    if (!wr_rst_n) begin
      ref_tready <= 1'b0;
    end else begin
      ref_tready <= ({1'b0, level_next} + {4'd0, ref_tvalid & ref_tready}) < 5'(DEPTH);
    end
  end

  // WRITE POINTER INTO CORE
  logic [3:0] write_gray_core;
  logic [3:0] write_binary_core;

  fme_sync #(.WIDTH(4)) u_write_sync (
    .clk      (core_clk),
    .rst_n    (rd_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  assign write_binary_core[3] = write_gray_core[3];
  assign write_binary_core[2] = write_binary_core[3] ^ write_gray_core[2];
  assign write_binary_core[1] = write_binary_core[2] ^ write_gray_core[1];
  assign write_binary_core[0] = write_binary_core[1] ^ write_gray_core[0];

  // READ SIDE
  // The head entry is stable while it is read, because its write reached the
  // core side only through the synchronized write pointer.
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;

  assign beat_valid             = read_binary != write_binary_core;
  assign {beat_last, beat_data} = entry[read_binary[2:0]];
  assign read_binary_next       = read_binary + {3'd0, beat_valid & beat_pop};

  always_ff @(posedge core_clk) begin
    if (!rd_rst_n) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
