// =============================================================================
// vcvt_reset_sync.sv
// Three-flop reset synchronizer with scan bypass
// =============================================================================

module vcvt_reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_mode,
  output logic              port_rst_n,
  output logic [COPIES-1:0] logic_rst_n
);

  logic              stage1;
  logic              stage2;
  (* keep *) logic [COPIES-1:0] stage3;

  // Synchronizer chain
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
    stage3 <= {COPIES{stage2}};
  end

  // Port handshakes clear from the second flop, one edge before the logic
  assign port_rst_n  = scan_mode ? rst_n : stage2;
  assign logic_rst_n = scan_mode ? {COPIES{rst_n}} : stage3;

endmodule
