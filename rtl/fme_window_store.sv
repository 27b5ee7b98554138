// Window store: two windows of two macro pairs each, with registered read data.
module fme_window_store (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             write_valid,
  input  logic             write_buffer,
  input  logic             write_pair,
  input  logic [7:0]       write_addr,
  input  logic [127:0]     write_data,

  input  logic [1:0][1:0]  read_enable,
  input  logic             read_buffer,
  input  logic [1:0][7:0]  read_addr0,
  input  logic [1:0][7:0]  read_addr1,

  output logic [7:0][63:0] read_word
);

  // READ DATA GATES
  // Gate n clocks the read data of pair n mod 2 in window n / 2.
  logic [3:0] pair_clk;

  for (genvar n = 0; n < 4; n++) begin : g_gate
    logic read_done;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_done <= 1'b0;
      end else begin
        read_done <= (|read_enable[n % 2]) & (read_buffer == 1'(n / 2));
      end
    end

    fme_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_done | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (pair_clk[n])
    );
  end

  // MACROS
  // Macro m holds window m / 4, pair (m / 2) mod 2 and column group parity
  // m mod 2.
  for (genvar m = 0; m < 8; m++) begin : g_macro
    localparam logic BUFFER = 1'(m / 4);
    localparam logic PAIR   = 1'((m / 2) % 2);
    localparam logic COLUMN = 1'(m % 2);

    logic        write_hit;
    logic        read_hit;
    logic [7:0]  addr;
    logic [63:0] wdata;
    logic [63:0] rdata;
    logic [63:0] rdata_q;

    assign write_hit = write_valid & (write_buffer == BUFFER) & (write_pair == PAIR);
    assign read_hit  = read_enable[PAIR][COLUMN] & (read_buffer == BUFFER);
    assign addr      = write_hit ? write_addr : (COLUMN ? read_addr1[PAIR] : read_addr0[PAIR]);
    assign wdata     = COLUMN ? write_data[127:64] : write_data[63:0];

    fme_sram_256x64 u_sram (
      .clk   (clk),
      .test_enable (scan_en),
      .ce    (write_hit | read_hit),
      .we    (write_hit),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    always_ff @(posedge pair_clk[m / 2]) begin
      if (!rst_n) begin
        rdata_q <= '0;
      end else begin
        rdata_q <= rdata;
      end
    end

    assign read_word[m] = rdata_q;
  end

endmodule
