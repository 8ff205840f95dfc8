// =============================================================================
// vcvt_tile_lfsr.sv
// Stochastic rounding LFSR
// =============================================================================

module vcvt_tile_lfsr
  import vcvt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        load,
  input  logic [63:0] seed,
  input  logic        advance,
  output logic [63:0] state,
  output logic [63:0] advanced
);

  // ---------------------------------------------------------------------------
  // Advance by 64 steps
  // ---------------------------------------------------------------------------
  // Row k lists the state bits whose parity is bit k after 64 steps of
  // S <= {S[62:0], S[63] ^ S[62] ^ S[60] ^ S[59]}.
  function automatic logic [63:0][63:0] advance_matrix();
    logic [63:0][63:0] row;
    logic [63:0]       feedback;
    for (int k = 0; k < 64; k++) begin
      row[k] = 64'd1 << k;
    end
    for (int step = 0; step < LFSR_ADVANCE; step++) begin
      feedback = row[63] ^ row[62] ^ row[60] ^ row[59];
      for (int k = 63; k > 0; k--) begin
        row[k] = row[k-1];
      end
      row[0] = feedback;
    end
    return row;
  endfunction

  logic [63:0][63:0] advance_rows;
  assign advance_rows = advance_matrix();

  for (genvar k = 0; k < 64; k++) begin : g_bit
    assign advanced[k] = ^(state & advance_rows[k]);
  end

  // ---------------------------------------------------------------------------
  // State register
  // ---------------------------------------------------------------------------
  // A zero seed would lock the LFSR, so it loads the reset value instead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= LFSR_RESET;
    end else if (load) begin
      state <= (seed == 64'd0) ? LFSR_RESET : seed;
    end else if (advance) begin
      state <= advanced;
    end
  end

endmodule
