// =============================================================================
// scan_shift_tb.sv
// Shift flush through every scan chain
// =============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;
  parameter int RESETS = 1;
  localparam int MAX_LENGTH = 1024;

  logic              clk = 1'b0;
  logic [RESETS-1:0] reset_n = '1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_dut #(
    .CHAINS (CHAINS),
    .RESETS (RESETS)
  ) dut (
    .clk      (clk),
    .reset_n  (reset_n),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  int          length [CHAINS];
  bit          pattern [CHAINS][3 * MAX_LENGTH];
  int          checked [CHAINS];
  int          errors [CHAINS];
  int          low [RESETS];
  int          longest;
  int          cycles;
  int          failures;
  string       lengths_file;
  int          handle;
  int          chain;
  int          value;
  int          seed;
  logic        expected;

  initial begin
    // Chain lengths in flip-flops, one "chain length" pair a line
    if (!$value$plusargs("lengths=%s", lengths_file)) begin
      $display("SCAN FAIL: no +lengths file");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    handle = $fopen(lengths_file, "r");
    while ($fscanf(handle, "%d %d", chain, value) == 2) begin
      length[chain] = value;
    end
    $fclose(handle);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || length[c] > MAX_LENGTH) begin
        $display("SCAN FAIL: chain %0d has no valid length (%0d)", c, length[c]);
        $finish;
      end
      longest = length[c] > longest ? length[c] : longest;
    end

    // Every chain first fills with the head of its pattern, then shifts out
    // twice its length. SDFH stores and drives the inverse of its scan input,
    // so a chain of odd length returns the pattern inverted.
    // The resets take a random value every cycle. With scan_en high they must
    // reach no register, so every chain still returns its pattern intact.
    cycles = 3 * longest;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int c = 0; c < CHAINS; c++) begin
        pattern[c][cycle] = 1'($urandom);
        scan_in[c] = pattern[c][cycle];
      end
      for (int r = 0; r < RESETS; r++) begin
        reset_n[r] = 1'($urandom);
        low[r] += reset_n[r] ? 0 : 1;
      end
      #5 clk = 1'b1;
      #1;
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle + 1 >= length[c]) begin
          expected = pattern[c][cycle + 1 - length[c]] ^ 1'(length[c] % 2);
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] < 3) begin
              $display("chain %0d: edge %0d scan_out %b, expected %b", c, cycle + 1, scan_out[c], expected);
            end
            errors[c]++;
          end
        end
      end
      #4 clk = 1'b0;
    end

    // Results
    failures = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flip-flops, %0d bits checked, %0d wrong", c, length[c], checked[c], errors[c]);
      if (errors[c] > 0 || checked[c] < 2 * length[c]) begin
        failures++;
      end
    end
    for (int r = 0; r < RESETS; r++) begin
      $display("reset %0d: low at %0d of %0d shift edges", r, low[r], cycles);
      if (low[r] == 0 || low[r] == cycles) begin
        $display("SCAN FAIL: reset %0d did not toggle", r);
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    end else begin
      $display("SCAN FAIL: %0d of %0d chains and resets", failures, CHAINS + RESETS);
    end
    $finish;
  end

endmodule
