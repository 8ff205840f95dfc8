// =============================================================================
// vcvt_tile_assemble.sv
// Overflow, special values and element placement
// =============================================================================

module vcvt_tile_assemble
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                                 clk,
  input  beat_control_t                        round_control,
  input  logic [SLOTS-1:0]                     round_sign,
  input  logic [SLOTS-1:0]                     round_is_zero,
  input  logic [SLOTS-1:0]                     round_is_infinite,
  input  logic [SLOTS-1:0]                     round_is_nan,
  input  logic [SLOTS-1:0]                     round_overflow,
  input  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] round_exponent,
  input  logic [63:0]                          round_result,
  output logic                                 out_last,
  output logic [2:0]                           out_vec,
  output logic [1:0]                           out_sub,
  output logic [3:0]                           out_dst_fmt,
  output logic [63:0]                          out_data
);

  // ---------------------------------------------------------------------------
  // Destination codes
  // ---------------------------------------------------------------------------
  function automatic logic [63:0] canonical_nan(input logic [3:0] fmt);
    logic [63:0] code;
    case (fmt)
      FMT_FP64: code = 64'h7FF8_0000_0000_0000;
      FMT_FP32: code = 64'h7FC0_0000;
      FMT_FP16: code = 64'h7E00;
      FMT_BF16: code = 64'h7FC0;
      FMT_E4M3: code = 64'h7F;
      default:  code = 64'h7E;
    endcase
    return code;
  endfunction

  // Infinity, or the canonical NaN for E4M3, which has no infinity
  function automatic logic [63:0] infinity(input logic [3:0] fmt);
    logic [63:0] code;
    case (fmt)
      FMT_FP64: code = 64'h7FF0_0000_0000_0000;
      FMT_FP32: code = 64'h7F80_0000;
      FMT_FP16: code = 64'h7C00;
      FMT_BF16: code = 64'h7F80;
      FMT_E4M3: code = 64'h7F;
      default:  code = 64'h7C;
    endcase
    return code;
  endfunction

  function automatic logic [63:0] largest_finite(input logic [3:0] fmt);
    logic [63:0] code;
    case (fmt)
      FMT_FP64:  code = 64'h7FEF_FFFF_FFFF_FFFF;
      FMT_FP32:  code = 64'h7F7F_FFFF;
      FMT_FP16:  code = 64'h7BFF;
      FMT_BF16:  code = 64'h7F7F;
      FMT_E4M3:  code = 64'h7E;
      FMT_E5M2:  code = 64'h7B;
      FMT_INT8:  code = 64'h7F;
      FMT_INT16: code = 64'h7FFF;
      default:   code = 64'h7FFF_FFFF;
    endcase
    return code;
  endfunction

  function automatic logic [63:0] most_negative(input logic [3:0] fmt);
    logic [63:0] code;
    case (fmt)
      FMT_INT8:  code = 64'h80;
      FMT_INT16: code = 64'h8000;
      default:   code = 64'h8000_0000;
    endcase
    return code;
  endfunction

  // ---------------------------------------------------------------------------
  // Beat shape
  // ---------------------------------------------------------------------------
  logic [1:0] part;
  logic [3:0] dst_fmt;
  logic [1:0] dst_size;
  logic       integer_dst;
  logic       saturate;
  logic [1:0] slot_shift;
  logic [2:0] offset_shift;
  logic [1:0] sub_offset;
  logic [6:0] sign_position;

  assign part = round_control.part;
  assign dst_fmt = round_control.dst_fmt;
  assign dst_size = format_size(dst_fmt);
  assign integer_dst = format_integer(dst_fmt);
  assign saturate = round_control.saturate;
  assign slot_shift = beat_slot_shift(round_control.wide_size, SLOTS);
  assign offset_shift = {1'b0, slot_shift} + {1'b0, dst_size};
  assign sub_offset = (offset_shift == 3'd1) ? round_control.sub : {round_control.sub[0], 1'b0};
  assign sign_position = format_width(dst_fmt) - 7'd1;

  // ---------------------------------------------------------------------------
  // Element values
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0][63:0] value;

  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    logic [63:0]               field;
    logic [EXPONENT_WIDTH-1:0] exponent;
    logic [63:0]               encoded;
    logic [63:0]               signed_code;

    always_comb begin
      case (part)
        PART_16: field = {48'd0, round_result[16*s +: 16]};
        PART_32: field = {32'd0, round_result[32*(s%2) +: 32]};
        default: field = round_result;
      endcase
    end

    assign exponent = round_exponent[s];

    // Finite encoding
    always_comb begin
      case (dst_fmt)
        FMT_FP64: begin
          encoded = {round_sign[s], exponent[10:0], field[51:0]};
        end
        FMT_FP32: begin
          encoded = {32'd0, round_sign[s], exponent[7:0], field[22:0]};
        end
        FMT_FP16: begin
          encoded = {48'd0, round_sign[s], exponent[4:0], field[9:0]};
        end
        FMT_BF16: begin
          encoded = {48'd0, round_sign[s], exponent[7:0], field[6:0]};
        end
        FMT_E4M3: begin
          encoded = {56'd0, round_sign[s], exponent[3:0], field[2:0]};
        end
        FMT_E5M2: begin
          encoded = {56'd0, round_sign[s], exponent[4:0], field[1:0]};
        end
        FMT_INT8: begin
          encoded = {56'd0, field[7:0]};
        end
        FMT_INT16: begin
          encoded = {48'd0, field[15:0]};
        end
        default: begin
          encoded = {32'd0, field[31:0]};
        end
      endcase
    end

    // Special values
    always_comb begin
      signed_code = largest_finite(dst_fmt);
      if (integer_dst) begin
        if (round_is_nan[s]) begin
          value[s] = saturate ? 64'd0 : most_negative(dst_fmt);
        end else if (round_is_zero[s]) begin
          value[s] = 64'd0;
        end else if (round_is_infinite[s] || round_overflow[s]) begin
          if (!saturate) begin
            value[s] = most_negative(dst_fmt);
          end else if (round_sign[s]) begin
            value[s] = most_negative(dst_fmt);
          end else begin
            value[s] = largest_finite(dst_fmt);
          end
        end else begin
          value[s] = encoded;
        end
      end else begin
        if (!saturate) begin
          signed_code = infinity(dst_fmt);
        end
        if ((dst_fmt != FMT_E4M3) || saturate) begin
          signed_code[sign_position[5:0]] = round_sign[s];
        end
        if (round_is_nan[s]) begin
          value[s] = canonical_nan(dst_fmt);
        end else if (round_is_infinite[s]) begin
          value[s] = signed_code;
        end else if (round_is_zero[s]) begin
          value[s] = 64'd0;
          value[s][sign_position[5:0]] = round_sign[s];
        end else if (round_overflow[s]) begin
          value[s] = signed_code;
        end else begin
          value[s] = encoded;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Element placement
  // ---------------------------------------------------------------------------
  // Slot s carries lane element sub * m + s, placed at that element's bits.
  logic [63:0] beat_result;
  logic [63:0] data_next;

  always_comb begin
    beat_result = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (s < (1 << slot_shift)) begin
        case (dst_size)
          2'd0:    beat_result = beat_result | (value[s] << (8 * s));
          2'd1:    beat_result = beat_result | (value[s] << (16 * s));
          2'd2:    beat_result = beat_result | (value[s] << (32 * s));
          default: beat_result = beat_result | value[s];
        endcase
      end
    end
    data_next = beat_result << {sub_offset, 4'b0000};
    if (round_control.zero) begin
      data_next = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Assemble register
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    out_last <= round_control.last;
    out_vec <= round_control.vec;
    out_sub <= round_control.sub;
    out_dst_fmt <= round_control.dst_fmt;
    out_data <= data_next;
  end

endmodule
