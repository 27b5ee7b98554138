// Scan shift models of the kit's scan flops and reset flop, with non-blocking updates.
module SDFHx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx2_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx3_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module SDFHx4_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      SE,
  input      SI,
  input      CLK
);

  always @(posedge CLK) begin
    QN <= ~(SE ? SI : D);
  end

endmodule

module DFFASRHQNx1_ASAP7_75t_R (
  output reg QN,
  input      D,
  input      RESETN,
  input      SETN,
  input      CLK
);

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) begin
      QN <= 1'b1;
    end else if (!SETN) begin
      QN <= 1'b0;
    end else begin
      QN <= ~D;
    end
  end

endmodule
