// Half-pel plane store of four 256x64 macros with registered requests and read data.
module fme_plane_store (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REQUESTS, ONE PER MACRO
  input  logic [3:0]        request_enable,
  input  logic [3:0]        request_write,
  input  logic [3:0][7:0]   request_address,
  input  logic [3:0][63:0]  request_data,

  // READ DATA
  output logic              read_issued,        // an address register holds a read
  output logic              read_valid,         // read_data was registered this cycle
  output logic [3:0][63:0]  read_data
);

  // ADDRESS REGISTERS
  logic [3:0]       enable_q;
  logic [3:0]       write_q;
  logic [3:0][7:0]  address_q;
  logic [3:0][63:0] data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= '0;
      address_q <= '0;
      data_q <= '0;
    end else begin
      enable_q <= request_enable;
      write_q <= request_write & request_enable;
      address_q <= request_address;
      data_q <= request_data;
    end
  end

  // MACROS
  logic [3:0][63:0] macro_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    fme_sram_256x64 u_sram (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (enable_q[m]),
      .we    (write_q[m]),
      .addr  (address_q[m]),
      .wdata (data_q[m]),
      .rdata (macro_data[m])
    );
  end

  // READ DATA REGISTER
  logic [3:0] reading_q;
  logic       read_clk;

  assign read_issued = |(enable_q & ~write_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_q <= '0;
      read_valid <= 1'b0;
    end else begin
      reading_q <= enable_q & ~write_q;
      read_valid <= |reading_q;
    end
  end

  fme_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (|reading_q | ~rst_n),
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
