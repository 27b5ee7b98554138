// Phase 2 total of a vertical filter against the same filter on reversed taps.
module filter_symmetry_check #(
  parameter int FIRST_LEVEL = 0,    // tree levels whose steps are checked
  parameter int LAST_LEVEL  = 5,
  parameter bit TOTALS      = 1'b1  // term order and equal totals
) (
  input  logic [7:0][15:0]      taps,
  input  logic [22:0]           offset,
  input  logic [5:0][7:0][15:0] level_taps,      // free filters, one per tree level
  input  logic [5:0][1:0]       level_phase,
  input  logic [5:0][22:0]      level_offset
);

  localparam int WIDTH = 23;
  localparam int TERMS = 15;
  localparam int LEVELS = 7;
  localparam int SWAPS = 79;

  typedef logic [WIDTH-1:0] word_t;
  typedef word_t [LEVELS-1:0][TERMS-1:0] tree_t;
  typedef int order_t [TERMS];

  // Level 0 holds the terms. Compressor g of a level takes its words 3g to
  // 3g+2 and gives words 2g and 2g+1 of the next level, and the words behind
  // the last compressor pass down in order.
  localparam int LEVEL_WORDS [LEVELS] = '{15, 10, 7, 5, 4, 3, 2};
  localparam int LEVEL_COMPRESSORS [LEVELS-1] = '{5, 3, 2, 1, 1, 1};

  // Term k of the reversed filter is term REVERSED_TERM[k] of the plain one.
  localparam order_t REVERSED_TERM = '{13, 11, 10, 7, 12, 8, 9, 3, 5, 6, 2, 1, 4, 0, 14};

  // Sum, from the left, of the words between LEVEL and the next level once
  // the first DONE compressors of LEVEL have been replaced by their outputs.
  function automatic word_t frontier_sum(input tree_t words, input int level, input int done);
    word_t total;
    total = (done > 0) ? words[level+1][0] : words[level][0];
    for (int k = 1; k < 2 * done; k++) begin
      total = total + words[level+1][k];
    end
    for (int k = 3 * done + ((done > 0) ? 0 : 1); k < LEVEL_WORDS[level]; k++) begin
      total = total + words[level][k];
    end
    return total;
  endfunction

  // Each compressor of LEVEL keeps the sum, and so does the pass to the
  // next level.
  function automatic logic level_steps_hold(input tree_t words, input int level);
    logic hold;
    hold = 1'b1;
    for (int g = 0; g < LEVEL_COMPRESSORS[level]; g++) begin
      hold &= frontier_sum(words, level, g) == frontier_sum(words, level, g + 1);
    end
    if (level < LEVELS - 2) begin
      hold &= frontier_sum(words, level, LEVEL_COMPRESSORS[level]) == frontier_sum(words, level + 1, 0);
    end
    return hold;
  endfunction

  function automatic logic tree_steps_hold(input tree_t words);
    logic hold;
    hold = 1'b1;
    for (int level = 0; level < LEVELS - 1; level++) begin
      hold &= level_steps_hold(words, level);
    end
    return hold;
  endfunction

  // Order of the terms after SWAP exchanges of neighbours in a bubble sort
  // from the reversed filter's order.
  function automatic order_t swapped_order(input int swap);
    order_t order;
    int     count;
    int     held;
    order = REVERSED_TERM;
    count = 0;
    for (int pass = 0; pass < TERMS; pass++) begin
      for (int k = 0; k < TERMS - 1; k++) begin
        if ((count < swap) && (order[k] > order[k+1])) begin
          held = order[k];
          order[k] = order[k+1];
          order[k+1] = held;
          count++;
        end
      end
    end
    return order;
  endfunction

  // TREE STEPS
  // The steps hold for any words that enter a level, so each level is
  // checked on a filter of its own whose words at that level the script
  // cuts free.
  for (genvar level = 0; level < LEVELS - 1; level++) begin : g_level
    word_t sum_bits;
    word_t carry_bits;
    tree_t words;

    fme_luma_filter #(
      .INPUT_WIDTH  (16),
      .INPUT_SIGNED (1'b1),
      .SUM_WIDTH    (WIDTH)
    ) u_filter (
      .taps       (level_taps[level]),
      .phase      (level_phase[level]),
      .offset     (level_offset[level]),
      .sum_bits   (sum_bits),
      .carry_bits (carry_bits)
    );

    always_comb begin
      words = '0;
      words[0] = u_filter.terms;
      words[1][9:0] = u_filter.level1;
      words[2][6:0] = u_filter.level2;
      words[3][4:0] = u_filter.level3;
      words[4][3:0] = u_filter.level4;
      words[5][2:0] = u_filter.level5;
      words[6][1:0] = u_filter.level6;
    end

    if ((level >= FIRST_LEVEL) && (level <= LAST_LEVEL)) begin : g_check
      always_comb begin
        assert (level_steps_hold(words, level));
      end
    end
  end

  // PLAIN AND REVERSED FILTERS
  logic [7:0][15:0] reversed;
  word_t            plain_sum;
  word_t            plain_carry;
  word_t            reversed_sum;
  word_t            reversed_carry;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      reversed[k] = taps[7-k];
    end
  end

  fme_luma_filter #(
    .INPUT_WIDTH  (16),
    .INPUT_SIGNED (1'b1),
    .SUM_WIDTH    (WIDTH)
  ) u_plain (
    .taps       (taps),
    .phase      (2'd2),
    .offset     (offset),
    .sum_bits   (plain_sum),
    .carry_bits (plain_carry)
  );

  fme_luma_filter #(
    .INPUT_WIDTH  (16),
    .INPUT_SIGNED (1'b1),
    .SUM_WIDTH    (WIDTH)
  ) u_reversed (
    .taps       (reversed),
    .phase      (2'd2),
    .offset     (offset),
    .sum_bits   (reversed_sum),
    .carry_bits (reversed_carry)
  );

  tree_t plain_words;
  tree_t reversed_words;

  always_comb begin
    plain_words = '0;
    plain_words[0] = u_plain.terms;
    plain_words[1][9:0] = u_plain.level1;
    plain_words[2][6:0] = u_plain.level2;
    plain_words[3][4:0] = u_plain.level3;
    plain_words[4][3:0] = u_plain.level4;
    plain_words[5][2:0] = u_plain.level5;
    plain_words[6][1:0] = u_plain.level6;
    reversed_words = '0;
    reversed_words[0] = u_reversed.terms;
    reversed_words[1][9:0] = u_reversed.level1;
    reversed_words[2][6:0] = u_reversed.level2;
    reversed_words[3][4:0] = u_reversed.level3;
    reversed_words[4][3:0] = u_reversed.level4;
    reversed_words[5][2:0] = u_reversed.level5;
    reversed_words[6][1:0] = u_reversed.level6;
  end

  // TERM ORDER
  // The reversed filter's terms are the plain filter's terms in another
  // order, and neighbour swaps bring the sum of one order to the other.
  logic [TERMS-1:0] term_holds;
  logic [SWAPS-1:0] swap_holds;

  for (genvar k = 0; k < TERMS; k++) begin : g_term
    assign term_holds[k] = reversed_words[0][k] == plain_words[0][REVERSED_TERM[k]];
  end

  for (genvar s = 0; s < SWAPS; s++) begin : g_swap
    localparam order_t BEFORE = swapped_order(s);
    localparam order_t AFTER = swapped_order(s + 1);
    word_t before_total;
    word_t after_total;

    always_comb begin
      before_total = plain_words[0][BEFORE[0]];
      after_total = plain_words[0][AFTER[0]];
      for (int k = 1; k < TERMS; k++) begin
        before_total = before_total + plain_words[0][BEFORE[k]];
        after_total = after_total + plain_words[0][AFTER[k]];
      end
    end

    assign swap_holds[s] = before_total == after_total;
  end

  // EQUAL TOTALS
  // The tree steps of both filters are those checked above on free words.
  // With them the chain runs from the plain total to the sum of its terms,
  // through the swaps to the reversed filter's terms, and up its tree to its
  // total. The totals are asserted under the steps so that the solver gets
  // each step as a fact.
  if (TOTALS) begin : g_totals
    logic steps_hold;

    assign steps_hold = tree_steps_hold(plain_words) & tree_steps_hold(reversed_words)
                      & (&term_holds) & (&swap_holds);

    always_comb begin
      assert (&term_holds);
      assert (&swap_holds);
      assert (!steps_hold || (plain_sum + plain_carry == reversed_sum + reversed_carry));
    end
  end

endmodule
