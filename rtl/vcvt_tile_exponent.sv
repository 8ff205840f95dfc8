// =============================================================================
// vcvt_tile_exponent.sv
// Rebias, alignment shift and range check
// =============================================================================

module vcvt_tile_exponent
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                                 clk,
  input  beat_control_t                        normalize_control,
  input  logic [SLOTS-1:0]                     normalize_sign,
  input  logic [SLOTS-1:0]                     normalize_is_zero,
  input  logic [SLOTS-1:0]                     normalize_is_infinite,
  input  logic [SLOTS-1:0]                     normalize_is_nan,
  input  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] normalize_exponent,
  input  logic [63:0]                          normalize_significand,
  output beat_control_t                        control,
  output logic [SLOTS-1:0]                     sign,
  output logic [SLOTS-1:0]                     is_zero,
  output logic [SLOTS-1:0]                     is_infinite,
  output logic [SLOTS-1:0]                     is_nan,
  output logic [SLOTS-1:0]                     overflow,
  output logic [SLOTS-1:0][10:0]               biased,
  output logic [SLOTS-1:0][6:0]                shift,
  output logic [SLOTS-1:0][6:0]                trailing,
  output logic [63:0]                          significand
);

  // ---------------------------------------------------------------------------
  // Destination constants
  // ---------------------------------------------------------------------------
  // The value is N * 2^(E - W + 1) for a W-bit partition. Keeping p bits at
  // exponent max(E, emin) takes a right shift of W - p + max(0, emin - E),
  // limited to W + 16, where every bit has passed below the guard bits.
  logic [6:0]                       width;
  logic [6:0]                       shift_floor;
  logic [6:0]                       shift_limit;
  logic signed [EXPONENT_WIDTH-1:0] emin;
  logic signed [EXPONENT_WIDTH-1:0] emax;
  logic signed [EXPONENT_WIDTH-1:0] shift_base;
  logic signed [EXPONENT_WIDTH-1:0] limit_exponent;
  logic [10:0]                      bias;

  assign width = 7'd16 << normalize_control.part;
  assign shift_floor = width - format_precision(normalize_control.dst_fmt);
  assign shift_limit = width + 7'd16;
  assign emin = format_emin(normalize_control.dst_fmt);
  assign emax = format_emax(normalize_control.dst_fmt);
  assign shift_base = signed'({5'd0, shift_floor}) + emin;
  assign limit_exponent = shift_base - signed'({5'd0, shift_limit});
  assign bias = format_bias(normalize_control.dst_fmt);

  // ---------------------------------------------------------------------------
  // Per slot
  // ---------------------------------------------------------------------------
  // The range tests compare E with constants, so they run beside the subtraction.
  logic [SLOTS-1:0][6:0]  shift_next;
  logic [SLOTS-1:0][10:0] biased_next;
  logic [SLOTS-1:0]       overflow_next;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic signed [EXPONENT_WIDTH-1:0] value;
    logic                             normal;
    logic                             beyond;
    logic [6:0]                       difference;

    assign value = signed'(normalize_exponent[s]);
    assign normal = value >= emin;
    assign beyond = value <= limit_exponent;
    assign difference = shift_base[6:0] - value[6:0];

    always_comb begin
      if (normal) begin
        shift_next[s] = shift_floor;
      end else if (beyond) begin
        shift_next[s] = shift_limit;
      end else begin
        shift_next[s] = difference;
      end
    end

    // Below the normal range the result exponent is emin, biased to 1.
    assign biased_next[s] = normal ? value[10:0] + bias : 11'd1;
    assign overflow_next[s] = value > emax;
  end

  // ---------------------------------------------------------------------------
  // Trailing zeros for the sticky bit
  // ---------------------------------------------------------------------------
  // A set bit more than 16 places below the result LSB makes the sticky bit,
  // so the align stage compares the shift with the trailing zero count.
  function automatic logic [4:0] trailing_segment(input logic [15:0] bits);
    logic [4:0] count;
    count = 5'd16;
    for (int b = 15; b >= 0; b--) begin
      if (bits[b]) begin
        count = 5'(b);
      end
    end
    return count;
  endfunction

  logic [3:0][4:0]        segment_trailing;
  logic [3:0]             segment_empty;
  logic [SLOTS-1:0][6:0]  trailing_next;

  for (genvar t = 0; t < 4; t++) begin : g_segment
    assign segment_trailing[t] = trailing_segment(normalize_significand[16*t +: 16]);
    assign segment_empty[t] = normalize_significand[16*t +: 16] == 16'd0;
  end

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      trailing_next[s] = {2'b00, segment_trailing[s]};
    end
    if (normalize_control.part == PART_32) begin
      for (int s = 0; s < 2; s++) begin
        if (segment_empty[2*s]) begin
          trailing_next[s] = 7'd16 + {2'b00, segment_trailing[2*s+1]};
        end else begin
          trailing_next[s] = {2'b00, segment_trailing[2*s]};
        end
      end
    end
    if (normalize_control.part == PART_64) begin
      if (!segment_empty[0]) begin
        trailing_next[0] = {2'b00, segment_trailing[0]};
      end else if (!segment_empty[1]) begin
        trailing_next[0] = 7'd16 + {2'b00, segment_trailing[1]};
      end else if (!segment_empty[2]) begin
        trailing_next[0] = 7'd32 + {2'b00, segment_trailing[2]};
      end else begin
        trailing_next[0] = 7'd48 + {2'b00, segment_trailing[3]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Exponent register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    control <= normalize_control;
    sign <= normalize_sign;
    is_zero <= normalize_is_zero;
    is_infinite <= normalize_is_infinite;
    is_nan <= normalize_is_nan;
    significand <= normalize_significand;
    shift <= shift_next;
    trailing <= trailing_next;
    biased <= biased_next;
    overflow <= overflow_next;
  end

endmodule
