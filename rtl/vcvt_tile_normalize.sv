// =============================================================================
// vcvt_tile_normalize.sv
// Partitioned left shift and exponent correction
// =============================================================================

module vcvt_tile_normalize
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                                 clk,
  input  beat_control_t                        count_control,
  input  logic [SLOTS-1:0]                     count_sign,
  input  logic [SLOTS-1:0]                     count_is_zero,
  input  logic [SLOTS-1:0]                     count_is_infinite,
  input  logic [SLOTS-1:0]                     count_is_nan,
  input  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] count_exponent,
  input  logic [SLOTS-1:0][5:0]                count_leading_zeros,
  input  logic [63:0]                          count_significand,
  output beat_control_t                        control,
  output logic [SLOTS-1:0]                     sign,
  output logic [SLOTS-1:0]                     is_zero,
  output logic [SLOTS-1:0]                     is_infinite,
  output logic [SLOTS-1:0]                     is_nan,
  output logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] exponent,
  output logic [63:0]                          significand
);

  // ---------------------------------------------------------------------------
  // Shift amount per 16-bit segment
  // ---------------------------------------------------------------------------
  logic [5:0] amount [4];

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      case (count_control.part)
        PART_16: amount[t] = count_leading_zeros[t % SLOTS];
        PART_32: amount[t] = count_leading_zeros[t / 2];
        default: amount[t] = count_leading_zeros[0];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Partitioned left shifter
  // ---------------------------------------------------------------------------
  // A bit moves up only within its own partition, and bits shifted across a
  // boundary are dropped.
  logic [63:0] stage [7];
  logic [63:0]      shifted;
  logic [63:0]      movable;

  always_comb begin
    stage[0] = count_significand;
    for (int k = 0; k < 6; k++) begin
      shifted = stage[k] << (1 << k);
      for (int j = 0; j < 64; j++) begin
        case (count_control.part)
          PART_16: movable[j] = (j % 16) >= (1 << k);
          PART_32: movable[j] = (j % 32) >= (1 << k);
          default: movable[j] = j >= (1 << k);
        endcase
      end
      for (int j = 0; j < 64; j++) begin
        if (amount[j / 16][k]) begin
          stage[k+1][j] = shifted[j] & movable[j];
        end else begin
          stage[k+1][j] = stage[k][j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Normalize register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    control <= count_control;
    sign <= count_sign;
    is_zero <= count_is_zero;
    is_infinite <= count_is_infinite;
    is_nan <= count_is_nan;
    significand <= stage[6];
    for (int s = 0; s < SLOTS; s++) begin
      exponent[s] <= count_exponent[s] - {{(EXPONENT_WIDTH-6){1'b0}}, count_leading_zeros[s]};
    end
  end

endmodule
