// =============================================================================
// vcvt_tile_align.sv
// Partitioned right shift with sticky and random bits
// =============================================================================

module vcvt_tile_align
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                   clk,
  input  beat_control_t          exponent_control,
  input  logic [SLOTS-1:0]       exponent_sign,
  input  logic [SLOTS-1:0]       exponent_is_zero,
  input  logic [SLOTS-1:0]       exponent_is_infinite,
  input  logic [SLOTS-1:0]       exponent_is_nan,
  input  logic [SLOTS-1:0]       exponent_overflow,
  input  logic [SLOTS-1:0][10:0] exponent_biased,
  input  logic [SLOTS-1:0][6:0]  exponent_shift,
  input  logic [SLOTS-1:0][6:0]  exponent_trailing,
  input  logic [63:0]            exponent_significand,
  input  logic [63:0]            lfsr_state,
  input  logic [63:0]            lfsr_advanced,
  output beat_control_t          control,
  output logic [SLOTS-1:0]       sign,
  output logic [SLOTS-1:0]       is_zero,
  output logic [SLOTS-1:0]       is_infinite,
  output logic [SLOTS-1:0]       is_nan,
  output logic [SLOTS-1:0]       overflow,
  output logic [SLOTS-1:0][10:0] biased,
  output logic [63:0]            kept,
  output logic [SLOTS-1:0][15:0] guard,
  output logic [SLOTS-1:0]       sticky,
  output logic [SLOTS-1:0][15:0] random,
  output logic [3:0]             negate
);

  // ---------------------------------------------------------------------------
  // Extended partitions
  // ---------------------------------------------------------------------------
  // Each W-bit partition is widened to 2W bits with the significand in the
  // upper half, so the bits shifted below the result LSB land in the lower half.
  logic [1:0]        part;
  logic [127:0]      extended;
  logic [6:0] amount [4];

  assign part = exponent_control.part;

  always_comb begin
    extended = '0;
    case (part)
      PART_16: begin
        for (int s = 0; s < SLOTS; s++) begin
          extended[32*s+16 +: 16] = exponent_significand[16*s +: 16];
        end
      end
      PART_32: begin
        for (int s = 0; s < 2; s++) begin
          extended[64*s+32 +: 32] = exponent_significand[32*s +: 32];
        end
      end
      default: begin
        extended[127:64] = exponent_significand;
      end
    endcase
  end

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      case (part)
        PART_16: amount[t] = exponent_shift[t % SLOTS];
        PART_32: amount[t] = exponent_shift[t / 2];
        default: amount[t] = exponent_shift[0];
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Partitioned right shifter
  // ---------------------------------------------------------------------------
  logic [127:0] stage [8];
  logic [127:0]      shifted;
  logic [127:0]      movable;

  always_comb begin
    stage[0] = extended;
    for (int k = 0; k < 7; k++) begin
      shifted = stage[k] >> (1 << k);
      for (int j = 0; j < 128; j++) begin
        case (part)
          PART_16: movable[j] = (j % 32) + (1 << k) < 32;
          PART_32: movable[j] = (j % 64) + (1 << k) < 64;
          default: movable[j] = j + (1 << k) < 128;
        endcase
      end
      for (int j = 0; j < 128; j++) begin
        if (amount[j / 32][k]) begin
          stage[k+1][j] = shifted[j] & movable[j];
        end else begin
          stage[k+1][j] = stage[k][j];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Kept bits and guard bits
  // ---------------------------------------------------------------------------
  logic [127:0]           result;
  logic [63:0]            kept_next;
  logic [SLOTS-1:0][15:0] guard_next;

  assign result = stage[7];

  always_comb begin
    kept_next = result[127:64];
    guard_next = '0;
    guard_next[0] = result[63:48];
    case (part)
      PART_16: begin
        for (int s = 0; s < SLOTS; s++) begin
          kept_next[16*s +: 16] = result[32*s+16 +: 16];
          guard_next[s] = result[32*s +: 16];
        end
      end
      PART_32: begin
        for (int s = 0; s < 2; s++) begin
          kept_next[32*s +: 32] = result[64*s+32 +: 32];
          guard_next[s] = result[64*s+16 +: 16];
        end
      end
      default: begin
      end
    endcase
  end

  // ---------------------------------------------------------------------------
  // Sticky bit
  // ---------------------------------------------------------------------------
  // Bits below the guard bits are those under position shift - 16.
  logic [SLOTS-1:0] sticky_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_sticky
    assign sticky_next[s] = {1'b0, exponent_shift[s]} > ({1'b0, exponent_trailing[s]} + 8'd16);
  end

  // ---------------------------------------------------------------------------
  // Random bits per slot
  // ---------------------------------------------------------------------------
  // Element i of n per lane takes 16 state bits from bit 64i/n, wrapping at bit 63.
  logic [63:0]  source;
  logic [1:0]   slot_shift;

  assign source = exponent_control.first ? lfsr_advanced : lfsr_state;
  assign slot_shift = beat_slot_shift(exponent_control.wide_size, SLOTS);

  logic [SLOTS-1:0][15:0] random_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_random
    logic [2:0]   element_index;
    logic [2:0]   byte_offset;
    logic [127:0] doubled;

    assign element_index = 3'({exponent_control.sub, 2'b00} >> (2'd2 - slot_shift)) + 3'(s);
    assign byte_offset = element_index << exponent_control.wide_size;
    assign doubled = {source, source} >> {byte_offset, 3'b000};
    assign random_next[s] = doubled[15:0];
  end

  // ---------------------------------------------------------------------------
  // Negative integers per 16-bit segment
  // ---------------------------------------------------------------------------
  logic [3:0] negate_next;

  always_comb begin
    for (int t = 0; t < 4; t++) begin
      case (part)
        PART_16: negate_next[t] = exponent_sign[t % SLOTS];
        PART_32: negate_next[t] = exponent_sign[t / 2];
        default: negate_next[t] = exponent_sign[0];
      endcase
    end
    if (!format_integer(exponent_control.dst_fmt)) begin
      negate_next = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Align register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    control <= exponent_control;
    sign <= exponent_sign;
    is_zero <= exponent_is_zero;
    is_infinite <= exponent_is_infinite;
    is_nan <= exponent_is_nan;
    overflow <= exponent_overflow;
    biased <= exponent_biased;
    kept <= kept_next;
    guard <= guard_next;
    sticky <= sticky_next;
    random <= random_next;
    negate <= negate_next;
  end

endmodule
