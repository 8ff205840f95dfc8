// =============================================================================
// top_shift_dut.sv
// Top-level netlist held in shift mode
// =============================================================================

module scan_dut #(
  parameter int CHAINS = 39
) (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [CHAINS-1:0] scan_in,
  output logic [CHAINS-1:0] scan_out
);

  // Both clocks shift at the same rate, and no chain mixes them
  vcvt dut (
    .clk         (clk),
    .rst_n       (1'b1),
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
    .apb_rst_n   (1'b1),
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

endmodule
