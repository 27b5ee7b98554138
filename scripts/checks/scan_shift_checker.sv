module scan_shift_checker #(
  parameter string DESIGN = "",
  parameter int CHAINS = 1,
  parameter int LENGTHS [CHAINS] = '{default: 1},
  parameter bit [CHAINS-1:0] INVERTED = '0,
  parameter int PATTERN = 256
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      result = (LENGTHS[chain] > result) ? LENGTHS[chain] : result;
    end
    return result;
  endfunction

  localparam int CYCLES = longest() + PATTERN;

  logic [CHAINS-1:0] sent [CYCLES];
  int                compared [CHAINS];
  int                wrong [CHAINS];
  int                first_wrong [CHAINS];

  // SHIFT CLOCK
  // 100 MHz, as in the shift mode.
  initial begin
    clock = 1'b0;
    forever begin
      #5 clock = ~clock;
    end
  end

  // LOAD AND COMPARE
  // The bit shifted in before rising edge k reaches the last flop of a chain of length L
  // at edge k + L - 1, and scan_out shows it until the next edge.
  initial begin
    int failed;
    int origin;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[cycle][chain] = 1'($urandom);
      end
    end
    scan_in = sent[0];

    for (int edge_number = 0; edge_number < CYCLES; edge_number++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        origin = edge_number - LENGTHS[chain] + 1;
        if (origin >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (sent[origin][chain] ^ INVERTED[chain])) begin
            wrong[chain]++;
            if (first_wrong[chain] < 0) begin
              first_wrong[chain] = edge_number;
            end
          end
        end
      end
      if (edge_number + 1 < CYCLES) begin
        scan_in = sent[edge_number + 1];
      end
    end

    // VERDICT
    // Every chain must have compared the whole pattern, so that a bench that compares
    // nothing cannot pass.
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (wrong[chain] != 0) begin
        failed++;
        $display("miss: chain %0d (%0d flops), %0d of %0d bits wrong, first after edge %0d", chain, LENGTHS[chain],
                 wrong[chain], compared[chain], first_wrong[chain]);
      end else if (compared[chain] != CYCLES - LENGTHS[chain] + 1) begin
        failed++;
        $display("miss: chain %0d (%0d flops), %0d bits compared of %0d", chain, LENGTHS[chain], compared[chain],
                 CYCLES - LENGTHS[chain] + 1);
      end
    end
    $display("scan shift %s: %0d chains, %0d shift cycles, at least %0d bits through each, %0d chains intact", DESIGN,
             CHAINS, CYCLES, PATTERN + 1, CHAINS - failed);
    if (failed != 0) begin
      $display("FAIL scan shift: %s, %0d chains", DESIGN, failed);
    end else begin
      $display("PASS scan shift: %s", DESIGN);
    end
    $finish;
  end

endmodule
