// Simulation model of the kit's integrated clock gate: latch open while the clock is low.
module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

// The larger gates that the layout puts in front of the SRAM clock pins: the same
// function at a higher drive.
module ICGx4_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK (GCLK), .ENA (ENA), .SE (SE), .CLK (CLK));

endmodule

module ICGx8DC_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  ICGx1_ASAP7_75t_R u_gate (.GCLK (GCLK), .ENA (ENA), .SE (SE), .CLK (CLK));

endmodule
