// =============================================================================
// fakeregfile_128x64.sv
// Simulation model of the kit's 1R1W register file
// =============================================================================

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [128];

  // Masked write
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read, unknown when not enabled or when a write hits the same address
  // at the same edge (both clocks are one net in this design)
  always_ff @(posedge rclk) begin
    if (ren_in !== 1'b1) begin
      rdata_out <= 'x;
    end
    else if (wen_in !== 1'b0 && waddr_in == raddr_in) begin
      rdata_out <= 'x;
    end
    else begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
