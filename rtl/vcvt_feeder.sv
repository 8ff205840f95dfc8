// =============================================================================
// vcvt_feeder.sv
// Op decode, beat sequencing and staging read stage
// =============================================================================

module vcvt_feeder
  import vcvt_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        freeze,

  // Op queue
  input  logic        head_valid,
  input  logic [31:0] head_word,
  output logic        pop,

  // Core copies of the APB updates
  input  logic        defaults_valid,
  input  logic        default_stochastic,
  input  logic        default_saturate,
  input  logic        seed_request,
  output logic        seed_issued,
  output logic        seed_captured,
  output logic        error_set,

  // Staging buffer
  input  logic [7:0]  write_pointer,
  output logic        read_enable,
  output logic [6:0]  read_address,
  output logic        entry_free,

  // Read stage beat
  output logic        beat_valid,
  output logic        beat_seed,
  output logic        beat_first,
  output logic        beat_last,
  output logic [2:0]  beat_vec,
  output logic [1:0]  beat_sub,
  output logic [3:0]  beat_src_format,
  output logic [3:0]  beat_dst_format,
  output logic        beat_zero,
  output logic        beat_stochastic,
  output logic        beat_saturate,
  output logic [7:0]  beat_scale,
  output logic        beat_widening,
  output logic [1:0]  beat_ratio,

  // Op information for the pack stage
  output logic        info_push,
  output logic [11:0] info_tag,
  output logic        info_narrowing,
  output logic [1:0]  info_ratio
);

  localparam int SLOTS_LOG2 = $clog2(SLOTS);

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic [3:0]  head_src;
  logic [3:0]  head_dst;
  logic [1:0]  head_rounding;
  logic [1:0]  head_saturation;
  logic [7:0]  head_scale;
  logic [11:0] head_tag;
  logic [1:0]  src_size;
  logic [1:0]  dst_size;
  logic [1:0]  wide_size;
  logic [1:0]  narrow_size;
  logic [1:0]  head_ratio;
  logic [1:0]  elements_log2;
  logic [1:0]  subbeats_log2;
  logic        head_reserved;
  logic        head_stochastic;
  logic        head_saturate;

  assign head_src        = head_word[OP_SRC_LSB +: 4];
  assign head_dst        = head_word[OP_DST_LSB +: 4];
  assign head_rounding   = head_word[OP_ROUND_LSB +: 2];
  assign head_saturation = head_word[OP_SATURATE_LSB +: 2];
  assign head_scale      = head_word[OP_SCALE_LSB +: SCALE_WIDTH];
  assign head_tag        = head_word[OP_TAG_LSB +: TAG_WIDTH];

  assign src_size    = format_size(head_src);
  assign dst_size    = format_size(head_dst);
  assign wide_size   = (src_size > dst_size) ? src_size : dst_size;
  assign narrow_size = (src_size > dst_size) ? dst_size : src_size;
  assign head_ratio  = wide_size - narrow_size;

  // Beats per wider-side vector, the elements per lane over the slots
  assign elements_log2 = 2'd3 - wide_size;
  assign subbeats_log2 = (elements_log2 > 2'(SLOTS_LOG2)) ? (elements_log2 - 2'(SLOTS_LOG2)) : 2'd0;

  assign head_reserved = format_reserved(head_src)
                       | format_reserved(head_dst)
                       | (head_rounding == ROUND_RESERVED)
                       | (head_saturation == SATURATE_RESERVED);

  assign head_stochastic = (head_rounding == ROUND_STOCHASTIC)
                         | ((head_rounding == ROUND_DEFAULT) & default_stochastic);
  assign head_saturate   = (head_saturation == SATURATE_ON)
                         | ((head_saturation == SATURATE_DEFAULT) & default_saturate);

  // ---------------------------------------------------------------------------
  // Decoded op register
  // ---------------------------------------------------------------------------
  logic        decoded_valid;
  logic [3:0]  decoded_src;
  logic [3:0]  decoded_dst;
  logic        decoded_zero;
  logic        decoded_stochastic;
  logic        decoded_saturate;
  logic [7:0]  decoded_scale;
  logic [11:0] decoded_tag;
  logic        decoded_narrowing;
  logic        decoded_widening;
  logic [1:0]  decoded_ratio;
  logic [2:0]  decoded_vec_last;
  logic [1:0]  decoded_sub_last;
  logic        load_decoded;

  // ---------------------------------------------------------------------------
  // Current op register and beat counters
  // ---------------------------------------------------------------------------
  logic        current_valid;
  logic [3:0]  current_src;
  logic [3:0]  current_dst;
  logic        current_zero;
  logic        current_stochastic;
  logic        current_saturate;
  logic [7:0]  current_scale;
  logic [11:0] current_tag;
  logic        current_narrowing;
  logic        current_widening;
  logic [1:0]  current_ratio;
  logic [2:0]  current_vec_last;
  logic [1:0]  current_sub_last;
  logic [2:0]  current_vec;
  logic [1:0]  current_sub;
  logic [7:0]  read_pointer;
  logic        load_current;

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------
  logic available;
  logic issue_op;
  logic issue_seed;
  logic sub_done;
  logic vec_done;
  logic op_done;
  logic current_free;
  logic decoded_free;

  assign available  = (read_pointer != write_pointer);
  assign issue_op   = current_valid & available & !freeze;
  assign issue_seed = seed_request & !current_valid & !freeze;

  assign sub_done = (current_sub == current_sub_last);
  assign vec_done = (current_vec == current_vec_last);
  assign op_done  = sub_done & vec_done;

  // A pending seed takes the slot between two ops
  assign current_free = !current_valid | (issue_op & op_done);
  assign load_current = current_free & decoded_valid & !freeze & (!seed_request | issue_seed);
  assign decoded_free = !decoded_valid | load_current;
  assign load_decoded = decoded_free & head_valid & defaults_valid & !freeze;

  assign pop         = load_decoded;
  assign error_set   = load_decoded & head_reserved;
  assign seed_issued = issue_seed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decoded_valid <= 1'b0;
    end
    else if (load_decoded) begin
      decoded_valid <= 1'b1;
    end
    else if (load_current) begin
      decoded_valid <= 1'b0;
    end
  end

  // Reserved codes reach the tiles as FP64, the width they count as
  always_ff @(posedge clk) begin
    if (load_decoded) begin
      decoded_src        <= format_reserved(head_src) ? FMT_FP64 : head_src;
      decoded_dst        <= format_reserved(head_dst) ? FMT_FP64 : head_dst;
      decoded_zero       <= head_reserved;
      decoded_stochastic <= head_stochastic;
      decoded_saturate   <= head_saturate;
      decoded_scale      <= head_scale;
      decoded_tag        <= head_tag;
      decoded_narrowing  <= (src_size > dst_size);
      decoded_widening   <= (src_size < dst_size);
      decoded_ratio      <= head_ratio;
      decoded_vec_last   <= 3'((4'd1 << head_ratio) - 4'd1);
      decoded_sub_last   <= 2'((3'd1 << subbeats_log2) - 3'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
    end
    else if (load_current) begin
      current_valid <= 1'b1;
    end
    else if (issue_op & op_done) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_current) begin
      current_src        <= decoded_src;
      current_dst        <= decoded_dst;
      current_zero       <= decoded_zero;
      current_stochastic <= decoded_stochastic;
      current_saturate   <= decoded_saturate;
      current_scale      <= decoded_scale;
      current_tag        <= decoded_tag;
      current_narrowing  <= decoded_narrowing;
      current_widening   <= decoded_widening;
      current_ratio      <= decoded_ratio;
      current_vec_last   <= decoded_vec_last;
      current_sub_last   <= decoded_sub_last;
    end
  end

  // Beat order, sub-beats within each wider-side vector
  always_ff @(posedge clk) begin
    if (load_current) begin
      current_vec <= '0;
      current_sub <= '0;
    end
    else if (issue_op) begin
      if (sub_done) begin
        current_vec <= current_vec + 3'd1;
        current_sub <= '0;
      end
      else begin
        current_sub <= current_sub + 2'd1;
      end
    end
  end

  // Narrowing reads a new entry per wider-side vector, widening one per group
  logic entry_done;

  assign entry_done = current_widening ? op_done : sub_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end
    else if (issue_op & entry_done) begin
      read_pointer <= read_pointer + 8'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Pack information, one entry per op
  // ---------------------------------------------------------------------------
  assign info_push      = issue_op & (current_vec == 3'd0) & (current_sub == 2'd0);
  assign info_tag       = current_tag;
  assign info_narrowing = current_narrowing;
  assign info_ratio     = current_ratio;

  // ---------------------------------------------------------------------------
  // Read stage
  // ---------------------------------------------------------------------------
  logic       beat_entry_last;
  logic       read_hold_enable;
  logic [6:0] read_hold_address;

  // On a frozen edge the SRAM reads again the entry whose data is in flight
  assign read_enable  = freeze ? read_hold_enable : issue_op;
  assign read_address = freeze ? read_hold_address : read_pointer[6:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold_enable <= 1'b0;
    end
    else begin
      read_hold_enable <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    read_hold_address <= read_address;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end
    else if (!freeze) begin
      beat_valid <= issue_op | issue_seed;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_op) begin
      beat_seed       <= 1'b0;
      beat_first      <= (current_sub == 2'd0);
      beat_last       <= current_narrowing ? op_done : sub_done;
      beat_vec        <= current_vec;
      beat_sub        <= current_sub;
      beat_src_format <= current_src;
      beat_dst_format <= current_dst;
      beat_zero       <= current_zero;
      beat_stochastic <= current_stochastic;
      beat_saturate   <= current_saturate;
      beat_scale      <= current_scale;
      beat_widening   <= current_widening;
      beat_ratio      <= current_ratio;
      beat_entry_last <= entry_done;
    end
    else if (issue_seed) begin
      beat_seed       <= 1'b1;
      beat_first      <= 1'b0;
      beat_last       <= 1'b0;
      beat_vec        <= '0;
      beat_sub        <= '0;
      beat_src_format <= FMT_FP64;
      beat_dst_format <= FMT_FP64;
      beat_zero       <= 1'b0;
      beat_stochastic <= 1'b0;
      beat_saturate   <= 1'b0;
      beat_scale      <= '0;
      beat_widening   <= 1'b0;
      beat_ratio      <= '0;
      beat_entry_last <= 1'b0;
    end
  end

  // Staging-out captures the read stage at every unfrozen edge
  assign entry_free    = beat_valid & beat_entry_last & !freeze;
  assign seed_captured = beat_valid & beat_seed & !freeze;

endmodule
