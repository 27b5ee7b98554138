// Routes the four plane words of a read to the strip's values, samples and filter window.
module fme_read_select (
  input  logic [3:0][63:0]  read_data,
  input  logic [1:0]        kind,              // triple, v pair, hv, quarter
  input  logic [1:0]        strip,
  output logic [8:0][15:0]  plane_values,      // h columns 8s-1 onwards, or v columns 8s onwards
  output logic [7:0][7:0]   footprint_samples, // block columns 8s to 8s+7
  output logic [15:0][7:0]  quarter_window     // block columns 8s-4 to 8s+11
);

  // MACRO OF EACH WORD
  // Three value words h(2s) h(2s+1) h(2s+2), or v(2s) v(2s+1), or the
  // quarter window's left, middle and right words, then the triple's W(s).
  logic [1:0] first_macro;
  logic [1:0] second_macro;
  logic [1:0] third_macro;
  logic [1:0] sample_macro;

  always_comb begin
    case (kind)
      2'd1: begin
        first_macro = (strip == 2'd2) ? 2'd0 : ((strip == 2'd3) ? 2'd2 : 2'd1);
        second_macro = (strip == 2'd2) ? 2'd1 : ((strip == 2'd3) ? 2'd3 : 2'd2);
        third_macro = 2'd0;
      end
      2'd3: begin
        first_macro = strip - 2'd1;
        second_macro = (strip == 2'd3) ? 2'd0 : strip;
        third_macro = (strip == 2'd0) ? 2'd1 : ((strip == 2'd1) ? 2'd2 : ((strip == 2'd2) ? 2'd0 : 2'd3));
      end
      default: begin
        first_macro = (strip == 2'd0) ? 2'd1 : ((strip == 2'd1) ? 2'd2 : ((strip == 2'd2) ? 2'd3 : 2'd1));
        second_macro = (strip == 2'd0) ? 2'd3 : ((strip == 2'd3) ? 2'd2 : 2'd0);
        third_macro = (strip == 2'd0) ? 2'd2 : ((strip == 2'd1) ? 2'd3 : ((strip == 2'd2) ? 2'd1 : 2'd3));
      end
    endcase
    sample_macro = (strip == 2'd3) ? 2'd0 : strip;
  end

  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [63:0] third_word;
  logic [63:0] sample_word;

  assign first_word = read_data[first_macro];
  assign second_word = read_data[second_macro];
  assign third_word = read_data[third_macro];
  assign sample_word = read_data[sample_macro];

  // VALUES AND SAMPLES
  assign plane_values = {third_word[15:0], second_word, first_word};
  assign footprint_samples = sample_word;

  // QUARTER WINDOW
  // The edge word E holds footprint columns 0 to 3 in its low half and 36
  // to 39 in its high half, so strip 0 takes its left part low and strip 3
  // its right part high.
  logic [31:0] left_part;
  logic [31:0] right_part;

  assign left_part = (strip == 2'd0) ? first_word[31:0] : first_word[63:32];
  assign right_part = (strip == 2'd3) ? third_word[63:32] : third_word[31:0];
  assign quarter_window = {right_part, second_word, left_part};

endmodule
