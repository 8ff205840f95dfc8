// =============================================================================
// vcvt_sync.sv
// Two-flop synchronizer for single-bit crossings
// =============================================================================

module vcvt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] settled;

  // Every bit is an independent level, so no bus is ever sampled here
  always_ff @(posedge clk) begin
    capture <= data_in;
    settled <= capture;
  end

  assign data_out = settled;

endmodule
