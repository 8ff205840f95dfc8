// =============================================================================
// top_shift_dut.sv
// Top-level netlist held in shift mode
// =============================================================================

module scan_dut #(
  parameter int CHAINS = 39,
  parameter int RESETS = 2
) (
  input  logic              clk,
  input  logic [RESETS-1:0] reset_n,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Both clocks shift at the same rate, and no chain mixes them
  vcvt dut (
    .clk         (clk),
    .rst_n       (reset_n[0]),
    .ld_valid    (1'b0),
    .ld_ready    (),
    .ld_data     (512'd0),
    .op_valid    (1'b0),
    .op_ready    (),
    .op_word     (32'd0),
    .wp_valid    (),
    .wp_ready    (1'b0),
    .wp_data     (),
    .wp_tag      (),
    .wp_index    (),
    .apb_clk     (clk),
    .apb_rst_n   (reset_n[1]),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_en     (scan_en),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    if (RESETS != 2) begin
      $fatal(1, "rst_n and apb_rst_n take two reset bits, not %0d", RESETS);
    end
  end

endmodule
