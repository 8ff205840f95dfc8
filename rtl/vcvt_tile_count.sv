// =============================================================================
// vcvt_tile_count.sv
// Partitioned leading-zero count and scaling
// =============================================================================

module vcvt_tile_count
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                                 clk,
  input  beat_control_t                        classify_control,
  input  logic [SLOTS-1:0]                     classify_sign,
  input  logic [SLOTS-1:0]                     classify_is_zero,
  input  logic [SLOTS-1:0]                     classify_is_infinite,
  input  logic [SLOTS-1:0]                     classify_is_nan,
  input  logic [SLOTS-1:0][10:0]               classify_field,
  input  logic [EXPONENT_WIDTH-1:0]            classify_adjust,
  input  logic [SLOTS-1:0][63:0]               classify_significand,
  output beat_control_t                        control,
  output logic [SLOTS-1:0]                     sign,
  output logic [SLOTS-1:0]                     is_zero,
  output logic [SLOTS-1:0]                     is_infinite,
  output logic [SLOTS-1:0]                     is_nan,
  output logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] exponent,
  output logic [SLOTS-1:0][5:0]                leading_zeros,
  output logic [63:0]                          significand
);

  // ---------------------------------------------------------------------------
  // Counter tree
  // ---------------------------------------------------------------------------
  function automatic logic [2:0] count_nibble(input logic [3:0] bits);
    logic [2:0] count;
    casez (bits)
      4'b1???: count = 3'd0;
      4'b01??: count = 3'd1;
      4'b001?: count = 3'd2;
      4'b0001: count = 3'd3;
      default: count = 3'd4;
    endcase
    return count;
  endfunction

  function automatic logic [4:0] count_segment(input logic [15:0] bits);
    logic [3:0] empty;
    logic [4:0] count;
    for (int n = 0; n < 4; n++) begin
      empty[n] = bits[4*n +: 4] == 4'd0;
    end
    if (!empty[3]) begin
      count = {2'b00, count_nibble(bits[15:12])};
    end else if (!empty[2]) begin
      count = 5'd4 + {2'b00, count_nibble(bits[11:8])};
    end else if (!empty[1]) begin
      count = 5'd8 + {2'b00, count_nibble(bits[7:4])};
    end else begin
      count = 5'd12 + {2'b00, count_nibble(bits[3:0])};
    end
    return count;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot counts
  // ---------------------------------------------------------------------------
  // Each slot counts on its own left-aligned significand. A zero counts its
  // full width modulo 64, which leaves it unshifted.
  logic [SLOTS-1:0][5:0] count_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [3:0][4:0] segment_count;
    logic [3:0]      segment_empty;

    for (genvar t = 0; t < 4; t++) begin : g_segment
      assign segment_count[t] = count_segment(classify_significand[s][16*t +: 16]);
      assign segment_empty[t] = classify_significand[s][16*t +: 16] == 16'd0;
    end

    always_comb begin
      if (!segment_empty[3] || (s > 1)) begin
        count_next[s] = {1'b0, segment_count[3]};
      end else if (!segment_empty[2] || (s == 1)) begin
        count_next[s] = 6'd16 + {1'b0, segment_count[2]};
      end else if (!segment_empty[1]) begin
        count_next[s] = 6'd32 + {1'b0, segment_count[1]};
      end else begin
        count_next[s] = 6'd48 + {1'b0, segment_count[0]};
      end
      if (classify_control.seed) begin
        count_next[s] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Partitions
  // ---------------------------------------------------------------------------
  logic [63:0] significand_next;

  always_comb begin
    significand_next = classify_significand[0];
    if (!classify_control.seed && (classify_control.part == PART_32)) begin
      for (int s = 0; s < 2; s++) begin
        significand_next[32*s +: 32] = classify_significand[s] >> 32;
      end
    end
    if (!classify_control.seed && (classify_control.part == PART_16)) begin
      for (int s = 0; s < SLOTS; s++) begin
        significand_next[16*s +: 16] = classify_significand[s] >> 48;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Count register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    control <= classify_control;
    sign <= classify_sign;
    is_zero <= classify_is_zero;
    is_infinite <= classify_is_infinite;
    is_nan <= classify_is_nan;
    significand <= significand_next;
    leading_zeros <= count_next;
    for (int s = 0; s < SLOTS; s++) begin
      exponent[s] <= {1'b0, classify_field[s]} + classify_adjust;
    end
  end

endmodule
