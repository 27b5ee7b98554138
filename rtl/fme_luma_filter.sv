// One 8-tap HEVC luma filter with a selectable phase, reduced to carry-save form.
module fme_luma_filter #(
  parameter int INPUT_WIDTH  = 8,
  parameter bit INPUT_SIGNED = 1'b0,
  parameter int SUM_WIDTH    = 16
) (
  input  logic [7:0][INPUT_WIDTH-1:0] taps,
  input  logic [1:0]                  phase,    // 0 to 2, phase 3 runs as phase 1 on mirrored taps
  input  logic [SUM_WIDTH-1:0]        offset,
  output logic [SUM_WIDTH-1:0]        sum_bits,
  output logic [SUM_WIDTH-1:0]        carry_bits
);

  typedef logic [SUM_WIDTH-1:0] word_t;

  function automatic word_t extend(input logic [INPUT_WIDTH-1:0] value);
    logic sign;
    sign = INPUT_SIGNED & value[INPUT_WIDTH-1];
    return {{(SUM_WIDTH-INPUT_WIDTH){sign}}, value};
  endfunction

  function automatic logic [1:0][SUM_WIDTH-1:0] compress(input word_t a, input word_t b, input word_t c);
    logic [1:0][SUM_WIDTH-1:0] result;
    result[0] = a ^ b ^ c;
    result[1] = ((a & b) | (a & c) | (b & c)) << 1;
    return result;
  endfunction

  logic phase0;
  logic phase1;
  logic phase2;

  assign phase0 = phase == 2'd0;
  assign phase1 = phase == 2'd1;
  assign phase2 = phase[1];

  word_t [7:0] x;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      x[k] = extend(taps[k]);
    end
  end

  // COEFFICIENT TERMS
  // Negative terms are inverted here, and their +1 corrections (6 for phase 1,
  // 8 for phase 2) are added with the offset to save an adder per term.
  word_t [14:0] terms;

  always_comb begin
    terms[0]  = phase0 ? '0 : ~x[0];
    terms[1]  = phase0 ? '0 : x[1] << 2;
    terms[2]  = phase0 ? '0 : ~(x[2] << 3);
    terms[3]  = phase0 ? '0 : ~(x[2] << 1);
    terms[4]  = phase0 ? '0 : ~x[5];
    terms[5]  = phase2 ? x[3] << 5 : x[3] << 6;
    terms[6]  = phase2 ? x[3] << 3 : (phase1 ? ~(x[3] << 3) : '0);
    terms[7]  = phase2 ? ~(x[5] << 1) : (phase1 ? x[3] << 1 : '0);
    terms[8]  = phase2 ? x[4] << 5 : (phase1 ? x[4] << 4 : '0);
    terms[9]  = phase2 ? x[4] << 3 : (phase1 ? x[4] : '0);
    terms[10] = phase2 ? ~(x[5] << 3) : (phase1 ? ~(x[5] << 2) : '0);
    terms[11] = phase2 ? x[6] << 2 : (phase1 ? x[6] : '0);
    terms[12] = phase2 ? ~x[2] : '0;
    terms[13] = phase2 ? ~x[7] : '0;
    terms[14] = offset + (phase2 ? word_t'(8) : (phase1 ? word_t'(6) : '0));
  end

  // CARRY-SAVE TREE
  logic [9:0][SUM_WIDTH-1:0] level1;
  logic [6:0][SUM_WIDTH-1:0] level2;
  logic [4:0][SUM_WIDTH-1:0] level3;
  logic [3:0][SUM_WIDTH-1:0] level4;
  logic [2:0][SUM_WIDTH-1:0] level5;
  logic [1:0][SUM_WIDTH-1:0] level6;

  always_comb begin
    for (int g = 0; g < 5; g++) begin
      level1[2*g+1 -: 2] = compress(terms[3*g], terms[3*g+1], terms[3*g+2]);
    end
    for (int g = 0; g < 3; g++) begin
      level2[2*g+1 -: 2] = compress(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[6] = level1[9];
    for (int g = 0; g < 2; g++) begin
      level3[2*g+1 -: 2] = compress(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end
    level3[4] = level2[6];
    level4[1:0] = compress(level3[0], level3[1], level3[2]);
    level4[3:2] = level3[4:3];
    level5[1:0] = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    level6 = compress(level5[0], level5[1], level5[2]);
  end

  assign sum_bits = level6[0];
  assign carry_bits = level6[1];

endmodule
