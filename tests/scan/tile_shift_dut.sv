// =============================================================================
// tile_shift_dut.sv
// Lane tile netlist held in shift mode
// =============================================================================

module scan_dut #(
  parameter int CHAINS = 4,
  parameter int RESETS = 1
) (
  input  logic              clk,
  input  logic [RESETS-1:0] reset_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  vcvt_tile dut (
    .clk           (clk),
    .rst_n         (reset_n[0]),
    .in_valid      (1'b0),
    .in_seed       (1'b0),
    .in_first      (1'b0),
    .in_last       (1'b0),
    .in_vec        (3'd0),
    .in_sub        (2'd0),
    .in_src_fmt    (4'd0),
    .in_dst_fmt    (4'd0),
    .in_zero       (1'b0),
    .in_stochastic (1'b0),
    .in_saturate   (1'b0),
    .in_scale      (8'd0),
    .in_data       (64'd0),
    .freeze        (1'b0),
    .out_valid     (),
    .out_last      (),
    .out_vec       (),
    .out_sub       (),
    .out_dst_fmt   (),
    .out_data      (),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    if (RESETS != 1) begin
      $fatal(1, "rst_n takes one reset bit, not %0d", RESETS);
    end
  end

endmodule
