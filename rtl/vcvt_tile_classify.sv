// =============================================================================
// vcvt_tile_classify.sv
// Element extraction, unpacking and classification
// =============================================================================

module vcvt_tile_classify
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                                 clk,
  input  logic                                 lane_seed,
  input  logic                                 lane_first,
  input  logic                                 lane_last,
  input  logic [2:0]                           lane_vec,
  input  logic [1:0]                           lane_sub,
  input  logic [3:0]                           lane_src_fmt,
  input  logic [3:0]                           lane_dst_fmt,
  input  logic                                 lane_zero,
  input  logic                                 lane_stochastic,
  input  logic                                 lane_saturate,
  input  logic [7:0]                           lane_scale,
  input  logic [63:0]                          lane_data,
  output beat_control_t                        control,
  output logic [SLOTS-1:0]                     sign,
  output logic [SLOTS-1:0]                     is_zero,
  output logic [SLOTS-1:0]                     is_infinite,
  output logic [SLOTS-1:0]                     is_nan,
  output logic [SLOTS-1:0][10:0]               field,
  output logic [EXPONENT_WIDTH-1:0]            adjust,
  output logic [SLOTS-1:0][63:0]               significand
);

  // ---------------------------------------------------------------------------
  // Unpack one element
  // ---------------------------------------------------------------------------
  // Integers arrive here as magnitudes with their sign bit beside them.
  function automatic element_t unpack(input logic [63:0] raw, input logic sign, input logic [3:0] fmt);
    element_t    element;
    logic [10:0] exponent;
    logic [51:0] fraction;
    logic [10:0] exponent_max;
    logic        nan_only;
    element = '0;
    element.sign = sign;
    exponent = '0;
    fraction = '0;
    exponent_max = '0;
    nan_only = 1'b0;
    case (fmt)
      FMT_FP64: begin
        exponent = raw[62:52];
        fraction = raw[51:0];
        exponent_max = 11'h7FF;
      end
      FMT_FP32: begin
        exponent = {3'b000, raw[30:23]};
        fraction = {raw[22:0], 29'b0};
        exponent_max = 11'h0FF;
      end
      FMT_FP16: begin
        exponent = {6'b000000, raw[14:10]};
        fraction = {raw[9:0], 42'b0};
        exponent_max = 11'h01F;
      end
      FMT_BF16: begin
        exponent = {3'b000, raw[14:7]};
        fraction = {raw[6:0], 45'b0};
        exponent_max = 11'h0FF;
      end
      FMT_E4M3: begin
        exponent = {7'b0000000, raw[6:3]};
        fraction = {raw[2:0], 49'b0};
        exponent_max = 11'h00F;
        nan_only = 1'b1;
      end
      FMT_E5M2: begin
        exponent = {6'b000000, raw[6:2]};
        fraction = {raw[1:0], 50'b0};
        exponent_max = 11'h01F;
      end
      default: begin
      end
    endcase

    case (fmt)
      FMT_INT8: begin
        element.is_zero = raw[7:0] == 8'd0;
        element.field = 11'd7;
        element.significand = {raw[7:0], 56'b0};
      end
      FMT_INT16: begin
        element.is_zero = raw[15:0] == 16'd0;
        element.field = 11'd15;
        element.significand = {raw[15:0], 48'b0};
      end
      FMT_INT32: begin
        element.is_zero = raw[31:0] == 32'd0;
        element.field = 11'd31;
        element.significand = {raw[31:0], 32'b0};
      end
      default: begin
        element.is_zero = (exponent == 11'd0) && (fraction == 52'd0);
        // E4M3 has no infinity and keeps S.1111.xxx finite except its NaN code
        if (exponent == exponent_max) begin
          if (nan_only) begin
            element.is_nan = fraction[51:49] == 3'b111;
          end else begin
            element.is_nan = fraction != 52'd0;
            element.is_infinite = fraction == 52'd0;
          end
        end
        element.field = (exponent == 11'd0) ? 11'd1 : exponent;
        element.significand = {exponent != 11'd0, fraction, 11'b0};
      end
    endcase
    return element;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat shape
  // ---------------------------------------------------------------------------
  logic [1:0] src_size;
  logic [1:0] dst_size;
  logic [1:0] wide_size;
  logic [1:0] slot_shift;
  logic [1:0] part;
  logic       src_integer;

  assign src_size = format_size(lane_src_fmt);
  assign dst_size = format_size(lane_dst_fmt);
  assign wide_size = (src_size > dst_size) ? src_size : dst_size;
  assign slot_shift = beat_slot_shift(wide_size, SLOTS);
  assign part = 2'd2 - slot_shift;
  assign src_integer = format_integer(lane_src_fmt);

  // Exponent correction shared by every slot of the beat
  logic [EXPONENT_WIDTH-1:0] adjust_next;

  assign adjust_next = {{(EXPONENT_WIDTH-8){lane_scale[7]}}, lane_scale} - {1'b0, format_bias(lane_src_fmt)};

  // ---------------------------------------------------------------------------
  // Integer magnitudes in place
  // ---------------------------------------------------------------------------
  // Negating flips every bit above the lowest one, so each integer element
  // takes a prefix OR of the bits below, cut at the element boundaries.
  logic [63:0] prefix [4];
  logic [7:0]       byte_any;
  logic [7:0]       byte_entry;
  logic [63:0]      below;
  logic [63:0]      negative;
  logic [63:0]      magnitude_data;

  always_comb begin
    // Bytes first, then whole bytes below within the element
    prefix[0] = lane_data;
    for (int k = 0; k < 3; k++) begin
      for (int j = 0; j < 64; j++) begin
        prefix[k+1][j] = prefix[k][j];
        if ((j % 8) >= (1 << k)) begin
          prefix[k+1][j] = prefix[k][j] | prefix[k][j - (1 << k)];
        end
      end
    end

    for (int b = 0; b < 8; b++) begin
      byte_any[b] = prefix[3][8*b + 7];
    end
    for (int b = 0; b < 8; b++) begin
      byte_entry[b] = 1'b0;
      for (int c = 0; c < 8; c++) begin
        if (c < b) begin
          case (src_size)
            2'd0:    byte_entry[b] = byte_entry[b];
            2'd1:    byte_entry[b] = byte_entry[b] | (((c / 2) == (b / 2)) & byte_any[c]);
            default: byte_entry[b] = byte_entry[b] | (((c / 4) == (b / 4)) & byte_any[c]);
          endcase
        end
      end
    end

    for (int j = 0; j < 64; j++) begin
      if ((j % 8) == 0) begin
        below[j] = byte_entry[j / 8];
      end else begin
        below[j] = byte_entry[j / 8] | prefix[3][j - 1];
      end
      case (src_size)
        2'd0:    negative[j] = lane_data[(j / 8) * 8 + 7];
        2'd1:    negative[j] = lane_data[(j / 16) * 16 + 15];
        default: negative[j] = lane_data[(j / 32) * 32 + 31];
      endcase
    end
  end

  assign magnitude_data = lane_data ^ ({64{src_integer}} & negative & below);

  // ---------------------------------------------------------------------------
  // Element extraction
  // ---------------------------------------------------------------------------
  // Slot s takes lane element sub * m + s at a whole-byte offset.
  element_t [SLOTS-1:0] element;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [2:0]  element_index;
    logic [2:0]  byte_offset;
    logic [63:0] raw;
    logic [63:0] original;
    logic        sign_bit;

    assign element_index = 3'({lane_sub, 2'b00} >> (2'd2 - slot_shift)) + 3'(s);
    assign byte_offset = element_index << src_size;
    assign raw = magnitude_data >> {byte_offset, 3'b000};
    assign original = lane_data >> {byte_offset, 3'b000};

    always_comb begin
      case (src_size)
        2'd0:    sign_bit = original[7];
        2'd1:    sign_bit = original[15];
        2'd2:    sign_bit = original[31];
        default: sign_bit = original[63];
      endcase
    end

    assign element[s] = unpack(raw, sign_bit, lane_src_fmt);
  end

  // ---------------------------------------------------------------------------
  // Slot significands
  // ---------------------------------------------------------------------------
  // Slot 1 never holds more than 32 significand bits and slots 2 and 3 never
  // more than 16, so their lower bits are cut. A seed beat carries the lane
  // seed down slot 0 to the LFSR.
  logic [SLOTS-1:0][63:0] significand_next;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      significand_next[s] = element[s].significand;
      if (s == 1) begin
        significand_next[s] = significand_next[s] & ~64'hFFFF_FFFF;
      end
      if (s > 1) begin
        significand_next[s] = significand_next[s] & ~64'hFFFF_FFFF_FFFF;
      end
    end
    if (lane_seed) begin
      significand_next[0] = lane_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Classify register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    control.seed <= lane_seed;
    control.first <= lane_first;
    control.last <= lane_last;
    control.vec <= lane_vec;
    control.sub <= lane_sub;
    control.dst_fmt <= lane_dst_fmt;
    control.zero <= lane_zero;
    control.stochastic <= lane_stochastic;
    control.saturate <= lane_saturate;
    control.part <= part;
    control.wide_size <= wide_size;
    adjust <= adjust_next;
    significand <= significand_next;
    for (int s = 0; s < SLOTS; s++) begin
      sign[s] <= element[s].sign;
      is_zero[s] <= element[s].is_zero;
      is_infinite[s] <= element[s].is_infinite;
      is_nan[s] <= element[s].is_nan;
      field[s] <= element[s].field;
    end
  end

endmodule
