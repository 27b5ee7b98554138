// SRAM macros seen only at their pins: the read data is free in every cycle.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  (* anyseq *) logic [63:0] read_data;

  assign rd_out = read_data;

endmodule

module fakeram7_128x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [6:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  (* anyseq *) logic [63:0] read_data;

  assign rd_out = read_data;

endmodule
