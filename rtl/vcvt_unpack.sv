// =============================================================================
// vcvt_unpack.sv
// Unpack crossbar from staging-out to lane inputs
// =============================================================================

module vcvt_unpack
  import vcvt_pkg::*;
(
  input  logic [VECTOR_WIDTH-1:0]        staged_data,
  input  logic [LANES-1:0]               lane_widening,
  input  logic [LANES-1:0][1:0]          lane_ratio,
  input  logic [LANES-1:0][2:0]          lane_vec,
  output logic [LANES-1:0][LANE_WIDTH-1:0] lane_data
);

  // Widening by r: lane j takes 64/r bits at v*512/r + 64j/r
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [31:0] half;
    logic [15:0] quarter;
    logic [7:0]  eighth;

    assign half    = staged_data[lane_vec[lane][0]   * 256 + lane * 32 +: 32];
    assign quarter = staged_data[lane_vec[lane][1:0] * 128 + lane * 16 +: 16];
    assign eighth  = staged_data[lane_vec[lane]      * 64  + lane * 8  +: 8];

    always_comb begin
      if (!lane_widening[lane]) begin
        lane_data[lane] = staged_data[lane*64 +: 64];
      end
      else begin
        case (lane_ratio[lane])
          2'd1:    lane_data[lane] = {32'd0, half};
          2'd2:    lane_data[lane] = {48'd0, quarter};
          default: lane_data[lane] = {56'd0, eighth};
        endcase
      end
    end
  end

endmodule
