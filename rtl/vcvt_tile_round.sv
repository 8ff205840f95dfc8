// =============================================================================
// vcvt_tile_round.sv
// Rounding increment and exponent carry
// =============================================================================

module vcvt_tile_round
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                                 clk,
  input  beat_control_t                        align_control,
  input  logic [SLOTS-1:0]                     align_sign,
  input  logic [SLOTS-1:0]                     align_is_zero,
  input  logic [SLOTS-1:0]                     align_is_infinite,
  input  logic [SLOTS-1:0]                     align_is_nan,
  input  logic [SLOTS-1:0]                     align_overflow,
  input  logic [SLOTS-1:0][10:0]               align_biased,
  input  logic [63:0]                          align_kept,
  input  logic [SLOTS-1:0][15:0]               align_guard,
  input  logic [SLOTS-1:0]                     align_sticky,
  input  logic [SLOTS-1:0][15:0]               align_random,
  input  logic [3:0]                           align_negate,
  output beat_control_t                        control,
  output logic [SLOTS-1:0]                     sign,
  output logic [SLOTS-1:0]                     is_zero,
  output logic [SLOTS-1:0]                     is_infinite,
  output logic [SLOTS-1:0]                     is_nan,
  output logic [SLOTS-1:0]                     overflow,
  output logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] exponent,
  output logic [63:0]                          result
);

  // ---------------------------------------------------------------------------
  // Beat shape
  // ---------------------------------------------------------------------------
  logic [1:0]  part;
  logic [3:0]  dst_fmt;
  logic        integer_dst;
  logic [10:0] biased_max;

  assign part = align_control.part;
  assign dst_fmt = align_control.dst_fmt;
  assign integer_dst = format_integer(dst_fmt);
  logic signed [EXPONENT_WIDTH-1:0] emax_full;
  assign emax_full = format_emax(dst_fmt);
  assign biased_max = emax_full[10:0] + format_bias(dst_fmt);

  // Lowest bit of each slot's partition
  function automatic int slot_base(input logic [1:0] part_code, input int s);
    int base;
    case (part_code)
      PART_16: base = 16 * s;
      PART_32: base = 32 * (s % 2);
      default: base = 0;
    endcase
    return base;
  endfunction

  // ---------------------------------------------------------------------------
  // Increment decision
  // ---------------------------------------------------------------------------
  // Stochastic rounding adds the 16 random bits to the 16 bits below the LSB
  // and rounds up on the carry, so an exact value never moves.
  logic [SLOTS-1:0] increment;
  logic [SLOTS-1:0] negate;
  logic [SLOTS-1:0] carry_in;

  for (genvar s = 0; s < SLOTS; s++) begin : g_decision
    logic [16:0] random_sum;
    logic        lsb;
    logic        nearest;

    assign lsb = align_kept[slot_base(part, s)];
    assign random_sum = {1'b0, align_guard[s]} + {1'b0, align_random[s]};
    assign nearest = align_guard[s][15] & ((|align_guard[s][14:0]) | align_sticky[s] | lsb);
    assign increment[s] = align_control.stochastic ? random_sum[16] : nearest;
    assign negate[s] = align_sign[s] & integer_dst;
    assign carry_in[s] = increment[s] ^ negate[s];
  end

  // ---------------------------------------------------------------------------
  // Partitioned incrementer
  // ---------------------------------------------------------------------------
  // Negative integers take the two's complement of the rounded magnitude,
  // -(k + i) = ~k + (1 - i), through the same incrementer. Bit j flips when
  // the carry reaches it, which needs every lower operand bit of its partition set.
  logic [63:0]      operand;
  logic [63:0]      bit_carry;
  logic [63:0] ones [5];
  logic [3:0]       segment_ones;
  logic [3:0]       segment_entry;
  logic [63:0]      below_ones;
  logic [63:0]      result_next;

  always_comb begin
    for (int j = 0; j < 64; j++) begin
      operand[j] = align_kept[j] ^ align_negate[j / 16];
      case (part)
        PART_16: bit_carry[j] = carry_in[(j / 16) % SLOTS];
        PART_32: bit_carry[j] = carry_in[j / 32];
        default: bit_carry[j] = carry_in[0];
      endcase
    end

    // Runs of ones inside each 16-bit segment, then across the segments of a partition
    ones[0] = operand;
    for (int k = 0; k < 4; k++) begin
      for (int j = 0; j < 64; j++) begin
        ones[k+1][j] = ones[k][j];
        if ((j % 16) >= (1 << k)) begin
          ones[k+1][j] = ones[k][j] & ones[k][j - (1 << k)];
        end
      end
    end

    for (int t = 0; t < 4; t++) begin
      segment_ones[t] = ones[4][16*t + 15];
    end
    segment_entry[0] = 1'b1;
    for (int t = 1; t < 4; t++) begin
      case (part)
        PART_16: segment_entry[t] = 1'b1;
        PART_32: segment_entry[t] = (t % 2 == 0) | segment_ones[t-1];
        default: segment_entry[t] = segment_entry[t-1] & segment_ones[t-1];
      endcase
    end

    for (int j = 0; j < 64; j++) begin
      if ((j % 16) == 0) begin
        below_ones[j] = segment_entry[j / 16];
      end else begin
        below_ones[j] = segment_entry[j / 16] & ones[4][j - 1];
      end
    end
  end

  assign result_next = operand ^ (bit_carry & below_ones);

  // ---------------------------------------------------------------------------
  // Exponent carry and range after rounding
  // ---------------------------------------------------------------------------
  // A float kept field is below 2^p, so the carry out of bit p - 1 is the
  // carry-in with all p kept bits set. Only the largest biased exponent can
  // pass the largest finite code, by the carry or, in E4M3, by reaching S.1111.111.
  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] exponent_next;
  logic [SLOTS-1:0]                     overflow_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [63:0] kept_field;
    logic        carry;
    logic        hidden;
    logic        at_max;
    logic        beyond;
    logic        upper;
    logic        top;
    logic        low_nonzero;
    logic        low_ones;
    logic        range;

    always_comb begin
      case (part)
        PART_16: begin
          kept_field = {48'd0, align_kept[16*s +: 16]};
        end
        PART_32: begin
          kept_field = {32'd0, align_kept[32*(s%2) +: 32]};
        end
        default: begin
          kept_field = align_kept;
        end
      endcase
    end

    // Float kept fields are positive, so the carry tests read the kept bits
    // directly, and the late carry-in enters last.
    logic kept_hidden;
    logic ones_hidden;
    logic ones_carry;
    logic fraction_high;

    always_comb begin
      case (dst_fmt)
        FMT_FP64: begin
          kept_hidden = kept_field[52];
          ones_hidden = &kept_field[51:0];
          ones_carry = &kept_field[52:0];
        end
        FMT_FP32: begin
          kept_hidden = kept_field[23];
          ones_hidden = &kept_field[22:0];
          ones_carry = &kept_field[23:0];
        end
        FMT_FP16: begin
          kept_hidden = kept_field[10];
          ones_hidden = &kept_field[9:0];
          ones_carry = &kept_field[10:0];
        end
        FMT_BF16: begin
          kept_hidden = kept_field[7];
          ones_hidden = &kept_field[6:0];
          ones_carry = &kept_field[7:0];
        end
        FMT_E4M3: begin
          kept_hidden = kept_field[3];
          ones_hidden = &kept_field[2:0];
          ones_carry = &kept_field[3:0];
        end
        default: begin
          kept_hidden = kept_field[2];
          ones_hidden = &kept_field[1:0];
          ones_carry = &kept_field[2:0];
        end
      endcase
    end

    assign carry = carry_in[s] & ones_carry;
    assign hidden = kept_hidden | (carry_in[s] & ones_hidden);
    assign at_max = align_biased[s] == biased_max;
    assign fraction_high = (dst_fmt == FMT_E4M3) & (kept_field[2:1] == 2'b11);
    assign beyond = at_max & (carry | (fraction_high & (kept_field[0] ^ carry_in[s])));

    always_comb begin
      if (carry) begin
        exponent_next[s] = {1'b0, align_biased[s]} + 12'd1;
      end else if (hidden) begin
        exponent_next[s] = {1'b0, align_biased[s]};
      end else begin
        exponent_next[s] = '0;
      end
    end

    // Integer magnitude beyond 2^(w-1) - 1, or 2^(w-1) when negative
    always_comb begin
      case (dst_fmt)
        FMT_INT8: begin
          upper = |kept_field[63:8];
          top = kept_field[7];
          low_nonzero = |kept_field[6:0];
          low_ones = &kept_field[6:0];
        end
        FMT_INT16: begin
          upper = |kept_field[63:16];
          top = kept_field[15];
          low_nonzero = |kept_field[14:0];
          low_ones = &kept_field[14:0];
        end
        default: begin
          upper = |kept_field[63:32];
          top = kept_field[31];
          low_nonzero = |kept_field[30:0];
          low_ones = &kept_field[30:0];
        end
      endcase
      if (align_sign[s]) begin
        range = upper | (top & (low_nonzero | increment[s]));
      end else begin
        range = upper | top | (low_ones & increment[s]);
      end
    end

    assign overflow_next[s] = align_overflow[s] | (integer_dst ? range : beyond);
  end

  // ---------------------------------------------------------------------------
  // Round register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    control <= align_control;
    sign <= align_sign;
    is_zero <= align_is_zero;
    is_infinite <= align_is_infinite;
    is_nan <= align_is_nan;
    overflow <= overflow_next;
    exponent <= exponent_next;
    result <= result_next;
  end

endmodule
