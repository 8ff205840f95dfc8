// =============================================================================
// vcvt_pkg.sv
// Shared formats, sizes and constants
// =============================================================================

package vcvt_pkg;

  // ---------------------------------------------------------------------------
  // Sizing
  // ---------------------------------------------------------------------------
  localparam int SLOTS        = 4;
  localparam int LANES        = 8;
  localparam int LANE_WIDTH   = 64;
  localparam int VECTOR_WIDTH = LANES * LANE_WIDTH;

  // ---------------------------------------------------------------------------
  // Format codes
  // ---------------------------------------------------------------------------
  localparam logic [3:0] FMT_FP64  = 4'd0;
  localparam logic [3:0] FMT_FP32  = 4'd1;
  localparam logic [3:0] FMT_FP16  = 4'd2;
  localparam logic [3:0] FMT_BF16  = 4'd3;
  localparam logic [3:0] FMT_E4M3  = 4'd4;
  localparam logic [3:0] FMT_E5M2  = 4'd5;
  localparam logic [3:0] FMT_INT8  = 4'd6;
  localparam logic [3:0] FMT_INT16 = 4'd7;
  localparam logic [3:0] FMT_INT32 = 4'd8;
  localparam int         FMT_COUNT = 9;

  // ---------------------------------------------------------------------------
  // Op word fields
  // ---------------------------------------------------------------------------
  localparam int OP_SRC_LSB      = 0;
  localparam int OP_DST_LSB      = 4;
  localparam int OP_ROUND_LSB    = 8;
  localparam int OP_SATURATE_LSB = 10;
  localparam int OP_SCALE_LSB    = 12;
  localparam int OP_TAG_LSB      = 20;
  localparam int TAG_WIDTH       = 12;
  localparam int SCALE_WIDTH     = 8;

  localparam logic [1:0] ROUND_NEAREST     = 2'd0;
  localparam logic [1:0] ROUND_STOCHASTIC  = 2'd1;
  localparam logic [1:0] ROUND_DEFAULT     = 2'd2;
  localparam logic [1:0] ROUND_RESERVED    = 2'd3;
  localparam logic [1:0] SATURATE_OFF      = 2'd0;
  localparam logic [1:0] SATURATE_ON       = 2'd1;
  localparam logic [1:0] SATURATE_DEFAULT  = 2'd2;
  localparam logic [1:0] SATURATE_RESERVED = 2'd3;

  // ---------------------------------------------------------------------------
  // Stochastic rounding
  // ---------------------------------------------------------------------------
  localparam int          LFSR_WIDTH   = 64;
  localparam int          RANDOM_BITS  = 16;
  localparam logic [63:0] LFSR_RESET   = 64'h9E37_79B9_7F4A_7C15;
  localparam int          LFSR_ADVANCE = 64;

  // ---------------------------------------------------------------------------
  // Scan chains
  // ---------------------------------------------------------------------------
  localparam int TILE_CHAINS    = 4;
  localparam int TOP_CLK_CHAINS = 6;
  localparam int TOP_APB_CHAINS = 1;
  localparam int SCAN_CHAINS    = LANES * TILE_CHAINS + TOP_CLK_CHAINS + TOP_APB_CHAINS;

  // ---------------------------------------------------------------------------
  // Lane tile datapath
  // ---------------------------------------------------------------------------
  // Partition of the 64-bit datapath, log2 of the partition width over 16
  localparam logic [1:0] PART_16 = 2'd0;
  localparam logic [1:0] PART_32 = 2'd1;
  localparam logic [1:0] PART_64 = 2'd2;

  localparam int EXPONENT_WIDTH = 12;

  // Beat control carried down the tile pipeline
  typedef struct packed {
    logic       seed;
    logic       first;
    logic       last;
    logic [2:0] vec;
    logic [1:0] sub;
    logic [3:0] dst_fmt;
    logic       zero;
    logic       stochastic;
    logic       saturate;
    logic [1:0] part;
    logic [1:0] wide_size;
  } beat_control_t;

  // Source element after unpacking, with the biased exponent of the
  // significand's top bit (width - 1 for integers) and the significand
  // left-aligned at bit 63
  typedef struct packed {
    logic        sign;
    logic        is_zero;
    logic        is_infinite;
    logic        is_nan;
    logic [10:0] field;
    logic [63:0] significand;
  } element_t;

  // ---------------------------------------------------------------------------
  // Format properties
  // ---------------------------------------------------------------------------
  // Reserved codes count as 64 bits wide, so a reserved op keeps its group size.
  function automatic logic format_reserved(input logic [3:0] code);
    return code > FMT_INT32;
  endfunction

  function automatic logic format_integer(input logic [3:0] code);
    return (code == FMT_INT8) || (code == FMT_INT16) || (code == FMT_INT32);
  endfunction

  function automatic logic [1:0] format_size(input logic [3:0] code);
    logic [1:0] size;
    case (code)
      FMT_FP32, FMT_INT32:            size = 2'd2;
      FMT_FP16, FMT_BF16, FMT_INT16:  size = 2'd1;
      FMT_E4M3, FMT_E5M2, FMT_INT8:   size = 2'd0;
      default:                        size = 2'd3;
    endcase
    return size;
  endfunction

  // Element width in bits, 8 << format_size
  function automatic logic [6:0] format_width(input logic [3:0] code);
    return 7'd8 << format_size(code);
  endfunction

  // Significand precision with the hidden bit, or the integer width
  function automatic logic [6:0] format_precision(input logic [3:0] code);
    logic [6:0] precision;
    case (code)
      FMT_FP64:  precision = 7'd53;
      FMT_FP32:  precision = 7'd24;
      FMT_FP16:  precision = 7'd11;
      FMT_BF16:  precision = 7'd8;
      FMT_E4M3:  precision = 7'd4;
      FMT_E5M2:  precision = 7'd3;
      FMT_INT8:  precision = 7'd8;
      FMT_INT16: precision = 7'd16;
      default:   precision = 7'd32;
    endcase
    return precision;
  endfunction

  function automatic logic [10:0] format_bias(input logic [3:0] code);
    logic [10:0] bias;
    case (code)
      FMT_FP64:           bias = 11'd1023;
      FMT_FP32, FMT_BF16: bias = 11'd127;
      FMT_FP16, FMT_E5M2: bias = 11'd15;
      FMT_E4M3:           bias = 11'd7;
      default:            bias = 11'd0;
    endcase
    return bias;
  endfunction

  // Largest unbiased exponent of a finite value, width - 1 for integers
  function automatic logic signed [EXPONENT_WIDTH-1:0] format_emax(input logic [3:0] code);
    logic signed [EXPONENT_WIDTH-1:0] emax;
    case (code)
      FMT_FP64:           emax = 12'sd1023;
      FMT_FP32, FMT_BF16: emax = 12'sd127;
      FMT_FP16, FMT_E5M2: emax = 12'sd15;
      FMT_E4M3:           emax = 12'sd8;
      FMT_INT8:           emax = 12'sd7;
      FMT_INT16:          emax = 12'sd15;
      default:            emax = 12'sd31;
    endcase
    return emax;
  endfunction

  // Smallest normal exponent. Integers take width - 1, so every value sits on
  // the unit grid.
  function automatic logic signed [EXPONENT_WIDTH-1:0] format_emin(input logic [3:0] code);
    logic signed [EXPONENT_WIDTH-1:0] emin;
    case (code)
      FMT_FP64:           emin = -12'sd1022;
      FMT_FP32, FMT_BF16: emin = -12'sd126;
      FMT_FP16, FMT_E5M2: emin = -12'sd14;
      FMT_E4M3:           emin = -12'sd6;
      FMT_INT8:           emin = 12'sd7;
      FMT_INT16:          emin = 12'sd15;
      default:            emin = 12'sd31;
    endcase
    return emin;
  endfunction

  // log2 of the elements converted per beat, min(64 / wide, slots)
  function automatic logic [1:0] beat_slot_shift(input logic [1:0] wide_size, input int slots);
    logic [1:0] element_shift;
    logic [1:0] limit;
    element_shift = 2'd3 - wide_size;
    limit = (slots > 2) ? 2'd2 : 2'd1;
    return (element_shift < limit) ? element_shift : limit;
  endfunction

endpackage
