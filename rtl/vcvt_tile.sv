// =============================================================================
// vcvt_tile.sv
// Lane tile: one 64-bit lane of conversion
// =============================================================================

module vcvt_tile
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   in_valid,
  input  logic                   in_seed,
  input  logic                   in_first,
  input  logic                   in_last,
  input  logic [2:0]             in_vec,
  input  logic [1:0]             in_sub,
  input  logic [3:0]             in_src_fmt,
  input  logic [3:0]             in_dst_fmt,
  input  logic                   in_zero,
  input  logic                   in_stochastic,
  input  logic                   in_saturate,
  input  logic [7:0]             in_scale,
  input  logic [63:0]            in_data,

  input  logic                   freeze,
  output logic                   out_valid,
  output logic                   out_last,
  output logic [2:0]             out_vec,
  output logic [1:0]             out_sub,
  output logic [3:0]             out_dst_fmt,
  output logic [63:0]            out_data,

  input  logic                   scan_en,
  input  logic [TILE_CHAINS-1:0] scan_in,
  output logic [TILE_CHAINS-1:0] scan_out
);

  if ((SLOTS != 2) && (SLOTS != 4)) begin : g_slots_unsupported
    $fatal(1, "vcvt_tile supports SLOTS of 2 or 4");
  end

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Valid flags
  // ---------------------------------------------------------------------------
  logic reset;
  logic lane_valid;
  logic classify_valid;
  logic count_valid;
  logic normalize_valid;
  logic exponent_valid;
  logic align_valid;
  logic round_valid;

  beat_control_t exponent_control;

  assign reset = !rst_n;

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------
  // The root gate opens on an arriving beat so that lane-in loads it, and
  // stays open while any stage holds a beat or reset is asserted.
  logic root_enable;
  logic root_clk;
  logic control_clk;
  logic lane_clk;
  logic classify_clk;
  logic count_clk;
  logic normalize_clk;
  logic exponent_clk;
  logic align_clk;
  logic round_clk;
  logic assemble_clk;

  assign root_enable = in_valid | lane_valid | classify_valid | count_valid | normalize_valid | exponent_valid | align_valid | round_valid | out_valid | reset;

  vcvt_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (root_enable),
    .scan_en   (scan_en),
    .gated_clk (root_clk)
  );

  // Valid flags and LFSR: every edge that is not frozen
  vcvt_clock_gate u_control_gate (
    .clk       (root_clk),
    .enable    (!freeze | reset),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Stage data: incoming beat and not frozen
  vcvt_clock_gate u_lane_gate (
    .clk       (root_clk),
    .enable    ((in_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  vcvt_clock_gate u_classify_gate (
    .clk       (root_clk),
    .enable    ((lane_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (classify_clk)
  );

  vcvt_clock_gate u_count_gate (
    .clk       (root_clk),
    .enable    ((classify_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  vcvt_clock_gate u_normalize_gate (
    .clk       (root_clk),
    .enable    ((count_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (normalize_clk)
  );

  vcvt_clock_gate u_exponent_gate (
    .clk       (root_clk),
    .enable    ((normalize_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (exponent_clk)
  );

  // Seed beats end at the LFSR, so align onward sees conversion beats only.
  vcvt_clock_gate u_align_gate (
    .clk       (root_clk),
    .enable    ((exponent_valid & !exponent_control.seed & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (align_clk)
  );

  vcvt_clock_gate u_round_gate (
    .clk       (root_clk),
    .enable    ((align_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (round_clk)
  );

  vcvt_clock_gate u_assemble_gate (
    .clk       (root_clk),
    .enable    ((round_valid & !freeze) | reset),
    .scan_en   (scan_en),
    .gated_clk (assemble_clk)
  );

  // ---------------------------------------------------------------------------
  // Valid pipeline
  // ---------------------------------------------------------------------------
  always_ff @(posedge control_clk) begin
    if (reset) begin
      lane_valid <= 1'b0;
      classify_valid <= 1'b0;
      count_valid <= 1'b0;
      normalize_valid <= 1'b0;
      exponent_valid <= 1'b0;
      align_valid <= 1'b0;
      round_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      lane_valid <= in_valid;
      classify_valid <= lane_valid;
      count_valid <= classify_valid;
      normalize_valid <= count_valid;
      exponent_valid <= normalize_valid;
      align_valid <= exponent_valid & !exponent_control.seed;
      round_valid <= align_valid;
      out_valid <= round_valid;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane in
  // ---------------------------------------------------------------------------
  logic        lane_seed;
  logic        lane_first;
  logic        lane_last;
  logic [2:0]  lane_vec;
  logic [1:0]  lane_sub;
  logic [3:0]  lane_src_fmt;
  logic [3:0]  lane_dst_fmt;
  logic        lane_zero;
  logic        lane_stochastic;
  logic        lane_saturate;
  logic [7:0]  lane_scale;
  logic [63:0] lane_data;

  always_ff @(posedge lane_clk) begin
    lane_seed <= in_seed;
    lane_first <= in_first;
    lane_last <= in_last;
    lane_vec <= in_vec;
    lane_sub <= in_sub;
    lane_src_fmt <= in_src_fmt;
    lane_dst_fmt <= in_dst_fmt;
    lane_zero <= in_zero;
    lane_stochastic <= in_stochastic;
    lane_saturate <= in_saturate;
    lane_scale <= in_scale;
    lane_data <= in_data;
  end

  // ---------------------------------------------------------------------------
  // Classify
  // ---------------------------------------------------------------------------
  beat_control_t                        classify_control;
  logic [SLOTS-1:0]                     classify_sign;
  logic [SLOTS-1:0]                     classify_is_zero;
  logic [SLOTS-1:0]                     classify_is_infinite;
  logic [SLOTS-1:0]                     classify_is_nan;
  logic [SLOTS-1:0][10:0]               classify_field;
  logic [EXPONENT_WIDTH-1:0]            classify_adjust;
  logic [SLOTS-1:0][63:0]               classify_significand;

  vcvt_tile_classify #(
    .SLOTS (SLOTS)
  ) u_classify (
    .clk             (classify_clk),
    .lane_seed       (lane_seed),
    .lane_first      (lane_first),
    .lane_last       (lane_last),
    .lane_vec        (lane_vec),
    .lane_sub        (lane_sub),
    .lane_src_fmt    (lane_src_fmt),
    .lane_dst_fmt    (lane_dst_fmt),
    .lane_zero       (lane_zero),
    .lane_stochastic (lane_stochastic),
    .lane_saturate   (lane_saturate),
    .lane_scale      (lane_scale),
    .lane_data       (lane_data),
    .control         (classify_control),
    .sign            (classify_sign),
    .is_zero         (classify_is_zero),
    .is_infinite     (classify_is_infinite),
    .is_nan          (classify_is_nan),
    .field           (classify_field),
    .adjust          (classify_adjust),
    .significand     (classify_significand)
  );

  // ---------------------------------------------------------------------------
  // Count
  // ---------------------------------------------------------------------------
  beat_control_t                        count_control;
  logic [SLOTS-1:0]                     count_sign;
  logic [SLOTS-1:0]                     count_is_zero;
  logic [SLOTS-1:0]                     count_is_infinite;
  logic [SLOTS-1:0]                     count_is_nan;
  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] count_exponent;
  logic [SLOTS-1:0][5:0]                count_leading_zeros;
  logic [63:0]                          count_significand;

  vcvt_tile_count #(
    .SLOTS (SLOTS)
  ) u_count (
    .clk                  (count_clk),
    .classify_control     (classify_control),
    .classify_sign        (classify_sign),
    .classify_is_zero     (classify_is_zero),
    .classify_is_infinite (classify_is_infinite),
    .classify_is_nan      (classify_is_nan),
    .classify_field       (classify_field),
    .classify_adjust      (classify_adjust),
    .classify_significand (classify_significand),
    .control              (count_control),
    .sign                 (count_sign),
    .is_zero              (count_is_zero),
    .is_infinite          (count_is_infinite),
    .is_nan               (count_is_nan),
    .exponent             (count_exponent),
    .leading_zeros        (count_leading_zeros),
    .significand          (count_significand)
  );

  // ---------------------------------------------------------------------------
  // Normalize
  // ---------------------------------------------------------------------------
  beat_control_t                        normalize_control;
  logic [SLOTS-1:0]                     normalize_sign;
  logic [SLOTS-1:0]                     normalize_is_zero;
  logic [SLOTS-1:0]                     normalize_is_infinite;
  logic [SLOTS-1:0]                     normalize_is_nan;
  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] normalize_exponent;
  logic [63:0]                          normalize_significand;

  vcvt_tile_normalize #(
    .SLOTS (SLOTS)
  ) u_normalize (
    .clk                 (normalize_clk),
    .count_control       (count_control),
    .count_sign          (count_sign),
    .count_is_zero       (count_is_zero),
    .count_is_infinite   (count_is_infinite),
    .count_is_nan        (count_is_nan),
    .count_exponent      (count_exponent),
    .count_leading_zeros (count_leading_zeros),
    .count_significand   (count_significand),
    .control             (normalize_control),
    .sign                (normalize_sign),
    .is_zero             (normalize_is_zero),
    .is_infinite         (normalize_is_infinite),
    .is_nan              (normalize_is_nan),
    .exponent            (normalize_exponent),
    .significand         (normalize_significand)
  );

  // ---------------------------------------------------------------------------
  // Exponent
  // ---------------------------------------------------------------------------
  logic [SLOTS-1:0]       exponent_sign;
  logic [SLOTS-1:0]       exponent_is_zero;
  logic [SLOTS-1:0]       exponent_is_infinite;
  logic [SLOTS-1:0]       exponent_is_nan;
  logic [SLOTS-1:0]       exponent_overflow;
  logic [SLOTS-1:0][10:0] exponent_biased;
  logic [SLOTS-1:0][6:0]  exponent_shift;
  logic [SLOTS-1:0][6:0]  exponent_trailing;
  logic [63:0]            exponent_significand;

  vcvt_tile_exponent #(
    .SLOTS (SLOTS)
  ) u_exponent (
    .clk                   (exponent_clk),
    .normalize_control     (normalize_control),
    .normalize_sign        (normalize_sign),
    .normalize_is_zero     (normalize_is_zero),
    .normalize_is_infinite (normalize_is_infinite),
    .normalize_is_nan      (normalize_is_nan),
    .normalize_exponent    (normalize_exponent),
    .normalize_significand (normalize_significand),
    .control               (exponent_control),
    .sign                  (exponent_sign),
    .is_zero               (exponent_is_zero),
    .is_infinite           (exponent_is_infinite),
    .is_nan                (exponent_is_nan),
    .overflow              (exponent_overflow),
    .biased                (exponent_biased),
    .shift                 (exponent_shift),
    .trailing              (exponent_trailing),
    .significand           (exponent_significand)
  );

  // ---------------------------------------------------------------------------
  // LFSR
  // ---------------------------------------------------------------------------
  // Seed beats load the state and first beats advance it on the edge that
  // moves them into the align stage, where the random bits are taken.
  logic [63:0] lfsr_state;
  logic [63:0] lfsr_advanced;

  vcvt_tile_lfsr u_lfsr (
    .clk      (control_clk),
    .rst_n    (rst_n),
    .load     (exponent_valid & exponent_control.seed),
    .seed     (exponent_significand),
    .advance  (exponent_valid & exponent_control.first),
    .state    (lfsr_state),
    .advanced (lfsr_advanced)
  );

  // ---------------------------------------------------------------------------
  // Align
  // ---------------------------------------------------------------------------
  beat_control_t          align_control;
  logic [SLOTS-1:0]       align_sign;
  logic [SLOTS-1:0]       align_is_zero;
  logic [SLOTS-1:0]       align_is_infinite;
  logic [SLOTS-1:0]       align_is_nan;
  logic [SLOTS-1:0]       align_overflow;
  logic [SLOTS-1:0][10:0] align_biased;
  logic [63:0]            align_kept;
  logic [SLOTS-1:0][15:0] align_guard;
  logic [SLOTS-1:0]       align_sticky;
  logic [SLOTS-1:0][15:0] align_random;
  logic [3:0]             align_negate;

  vcvt_tile_align #(
    .SLOTS (SLOTS)
  ) u_align (
    .clk                  (align_clk),
    .exponent_control     (exponent_control),
    .exponent_sign        (exponent_sign),
    .exponent_is_zero     (exponent_is_zero),
    .exponent_is_infinite (exponent_is_infinite),
    .exponent_is_nan      (exponent_is_nan),
    .exponent_overflow    (exponent_overflow),
    .exponent_biased      (exponent_biased),
    .exponent_shift       (exponent_shift),
    .exponent_trailing    (exponent_trailing),
    .exponent_significand (exponent_significand),
    .lfsr_state           (lfsr_state),
    .lfsr_advanced        (lfsr_advanced),
    .control              (align_control),
    .sign                 (align_sign),
    .is_zero              (align_is_zero),
    .is_infinite          (align_is_infinite),
    .is_nan               (align_is_nan),
    .overflow             (align_overflow),
    .biased               (align_biased),
    .kept                 (align_kept),
    .guard                (align_guard),
    .sticky               (align_sticky),
    .random               (align_random),
    .negate               (align_negate)
  );

  // ---------------------------------------------------------------------------
  // Round
  // ---------------------------------------------------------------------------
  beat_control_t                        round_control;
  logic [SLOTS-1:0]                     round_sign;
  logic [SLOTS-1:0]                     round_is_zero;
  logic [SLOTS-1:0]                     round_is_infinite;
  logic [SLOTS-1:0]                     round_is_nan;
  logic [SLOTS-1:0]                     round_overflow;
  logic [SLOTS-1:0][EXPONENT_WIDTH-1:0] round_exponent;
  logic [63:0]                          round_result;

  vcvt_tile_round #(
    .SLOTS (SLOTS)
  ) u_round (
    .clk               (round_clk),
    .align_control     (align_control),
    .align_sign        (align_sign),
    .align_is_zero     (align_is_zero),
    .align_is_infinite (align_is_infinite),
    .align_is_nan      (align_is_nan),
    .align_overflow    (align_overflow),
    .align_biased      (align_biased),
    .align_kept        (align_kept),
    .align_guard       (align_guard),
    .align_sticky      (align_sticky),
    .align_random      (align_random),
    .align_negate      (align_negate),
    .control           (round_control),
    .sign              (round_sign),
    .is_zero           (round_is_zero),
    .is_infinite       (round_is_infinite),
    .is_nan            (round_is_nan),
    .overflow          (round_overflow),
    .exponent          (round_exponent),
    .result            (round_result)
  );

  // ---------------------------------------------------------------------------
  // Assemble
  // ---------------------------------------------------------------------------
  vcvt_tile_assemble #(
    .SLOTS (SLOTS)
  ) u_assemble (
    .clk               (assemble_clk),
    .round_control     (round_control),
    .round_sign        (round_sign),
    .round_is_zero     (round_is_zero),
    .round_is_infinite (round_is_infinite),
    .round_is_nan      (round_is_nan),
    .round_overflow    (round_overflow),
    .round_exponent    (round_exponent),
    .round_result      (round_result),
    .out_last          (out_last),
    .out_vec           (out_vec),
    .out_sub           (out_sub),
    .out_dst_fmt       (out_dst_fmt),
    .out_data          (out_data)
  );

endmodule
