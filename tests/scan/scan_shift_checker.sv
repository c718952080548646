// ------------------------------------------------------------------
// scan_shift_checker.sv   Parallel shift through every scan chain
// ------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic              scan_en,
  output logic              test_mode,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  // Shift clock of 100 MHz
  localparam real QUARTER_PERIOD_NS = 2.5;
  localparam int  MARGIN            = 64;
  localparam int  CYCLE_LIMIT       = 16384;

  int          expected_length [CHAINS];
  logic        expected_parity [CHAINS];
  logic [31:0] pattern_state   [CHAINS];

  logic [CHAINS-1:0] sent [CYCLE_LIMIT];
  logic [CHAINS-1:0] seen [CYCLE_LIMIT];

  string table_file;
  int    longest;
  int    fill_cycles;
  int    cycles;
  int    failures;

  initial begin
    clk       = 1'b0;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;
    failures  = 0;

    // ------------------------------------------------------------------
    // Chain table
    // ------------------------------------------------------------------

    begin : read_table
      int file;
      int fields;
      int chain;
      int length;
      int parity;
      int extra;

      if (!$value$plusargs("chains=%s", table_file)) begin
        $display("SCAN ERROR no +chains=FILE");
        $finish;
      end
      file = $fopen(table_file, "r");
      if (file == 0) begin
        $display("SCAN ERROR cannot open %s", table_file);
        $finish;
      end
      longest = 0;
      for (int c = 0; c < CHAINS; c++) begin
        fields = $fscanf(file, "%d %d %d\n", chain, length, parity);
        if (fields != 3 || chain != c || length < 1 || parity > 1 || parity < 0) begin
          $display("SCAN ERROR %s has no valid line for chain %0d", table_file, c);
          $finish;
        end
        expected_length[c] = length;
        expected_parity[c] = parity[0];
        if (length > longest) begin
          longest = length;
        end
      end
      fields = $fscanf(file, "%d", extra);
      if (fields == 1) begin
        $display("SCAN ERROR %s has more than %0d chains", table_file, CHAINS);
        $finish;
      end
      $fclose(file);
    end

    // ------------------------------------------------------------------
    // Pattern
    // ------------------------------------------------------------------

    // Zeros fill every chain, so that its output shows its parity. A
    // one then marks the chain's length, and a pseudo-random pattern of
    // its own follows on each chain, long enough to pass every stage.
    fill_cycles = longest + MARGIN;
    cycles      = 2 * fill_cycles;
    if (cycles > CYCLE_LIMIT) begin
      $display("SCAN ERROR %0d cycles exceed the limit of %0d", cycles, CYCLE_LIMIT);
      $finish;
    end
    for (int c = 0; c < CHAINS; c++) begin
      pattern_state[c] = 32'h9E37_79B9 ^ (32'h0100_0193 * (c + 1));
    end
    for (int k = 0; k < cycles; k++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (k < fill_cycles) begin
          sent[k][c] = 1'b0;
        end else if (k == fill_cycles) begin
          sent[k][c] = 1'b1;
        end else begin
          pattern_state[c] = pattern_state[c] ^ (pattern_state[c] << 13);
          pattern_state[c] = pattern_state[c] ^ (pattern_state[c] >> 17);
          pattern_state[c] = pattern_state[c] ^ (pattern_state[c] << 5);
          sent[k][c] = pattern_state[c][0];
        end
      end
    end

    // ------------------------------------------------------------------
    // Shift
    // ------------------------------------------------------------------

    // Inputs change in the middle of the low phase and outputs are read
    // in the middle of the high phase. After edge k a chain of length L
    // holds bit k - L + 1 at its output.
    for (int k = 0; k < cycles; k++) begin
      #(QUARTER_PERIOD_NS);
      scan_in = sent[k];
      #(QUARTER_PERIOD_NS);
      clk = 1'b1;
      #(QUARTER_PERIOD_NS);
      seen[k] = scan_out;
      #(QUARTER_PERIOD_NS);
      clk = 1'b0;
    end

    // ------------------------------------------------------------------
    // Verdict per chain
    // ------------------------------------------------------------------

    for (int c = 0; c < CHAINS; c++) begin : judge
      int    length;
      int    compared;
      int    wrong;
      int    first_wrong;
      int    measured;
      string measured_text;
      logic  expected;
      logic  filled;

      length      = expected_length[c];
      compared    = 0;
      wrong       = 0;
      first_wrong = -1;
      for (int k = length - 1; k < cycles; k++) begin
        expected = sent[k - length + 1][c] ^ expected_parity[c];
        compared++;
        if (seen[k][c] !== expected) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = k;
          end
        end
      end

      // Length and parity as seen, for the report
      filled   = seen[fill_cycles - 1][c];
      measured = -1;
      for (int k = fill_cycles; k < cycles && measured < 0; k++) begin
        if (seen[k][c] !== filled) begin
          measured = k - fill_cycles + 1;
        end
      end

      measured_text = "none";
      if (measured >= 0) begin
        measured_text = $sformatf("%0d", measured);
      end

      if (wrong == 0) begin
        $display("SCAN PASS chain %2d  %4d flops, parity %0d, %0d bits compared", c, length,
                 expected_parity[c], compared);
      end else begin
        failures++;
        $display("SCAN FAIL chain %2d  %4d flops, parity %0d, %0d of %0d bits wrong from cycle %0d, seen parity %b and length %s",
                 c, length, expected_parity[c], wrong, compared, first_wrong, filled,
                 measured_text);
      end
    end

    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
