// =============================================================================
// vcvt.sv
// Granby-VCVT top level
// =============================================================================

module vcvt
  import vcvt_pkg::*;
(
  // Core clock and reset
  input  logic                    clk,
  input  logic                    rst_n,

  // Load stream
  input  logic                    ld_valid,
  output logic                    ld_ready,
  input  logic [VECTOR_WIDTH-1:0] ld_data,

  // Issue
  input  logic                    op_valid,
  output logic                    op_ready,
  input  logic [31:0]             op_word,

  // Write port
  output logic                    wp_valid,
  input  logic                    wp_ready,
  output logic [VECTOR_WIDTH-1:0] wp_data,
  output logic [TAG_WIDTH-1:0]    wp_tag,
  output logic [2:0]              wp_index,

  // APB
  input  logic                    apb_clk,
  input  logic                    apb_rst_n,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,

  // Test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int CONTROL_WIDTH = 30;
  localparam int RESET_NORTH   = LANES;
  localparam int RESET_SOUTH   = LANES + 1;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  // One logic reset copy per tile and one per band
  logic                 core_port_rst_n;
  logic [LANES+1:0]     core_rst_n;
  logic                 apb_port_rst_n;
  logic                 apb_logic_rst_n;

  vcvt_reset_sync #(
    .COPIES (LANES + 2)
  ) u_core_reset_sync (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (core_port_rst_n),
    .logic_rst_n (core_rst_n)
  );

  vcvt_reset_sync #(
    .COPIES (1)
  ) u_apb_reset_sync (
    .clk         (apb_clk),
    .rst_n       (apb_rst_n),
    .scan_mode   (scan_mode),
    .port_rst_n  (apb_port_rst_n),
    .logic_rst_n (apb_logic_rst_n)
  );

  // ---------------------------------------------------------------------------
  // Write port and freeze
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]        tile_freeze;
  logic                    north_freeze;
  logic                    south_freeze;
  logic                    assembly_complete;
  logic [VECTOR_WIDTH-1:0] assembly_data;
  logic [TAG_WIDTH-1:0]    assembly_tag;
  logic [2:0]              assembly_index;

  vcvt_write_port u_write_port (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_SOUTH]),
    .port_rst_n        (core_port_rst_n),
    .scan_en           (scan_en),
    .wp_ready          (wp_ready),
    .tile_freeze       (tile_freeze),
    .north_freeze      (north_freeze),
    .south_freeze      (south_freeze),
    .assembly_complete (assembly_complete),
    .assembly_data     (assembly_data),
    .assembly_tag      (assembly_tag),
    .assembly_index    (assembly_index),
    .wp_valid          (wp_valid),
    .wp_data           (wp_data),
    .wp_tag            (wp_tag),
    .wp_index          (wp_index)
  );

  // ---------------------------------------------------------------------------
  // APB block
  // ---------------------------------------------------------------------------
  logic                    defaults_valid;
  logic                    default_stochastic;
  logic                    default_saturate;
  logic                    seed_request;
  logic                    seed_issued;
  logic                    seed_captured;
  logic                    error_set;
  logic [VECTOR_WIDTH-1:0] core_seeds;

  vcvt_apb u_apb (
    .apb_clk            (apb_clk),
    .apb_logic_rst_n    (apb_logic_rst_n),
    .apb_port_rst_n     (apb_port_rst_n),
    .psel               (apb_psel),
    .penable            (apb_penable),
    .pwrite             (apb_pwrite),
    .paddr              (apb_paddr),
    .pwdata             (apb_pwdata),
    .prdata             (apb_prdata),
    .pready             (apb_pready),
    .pslverr            (apb_pslverr),
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_NORTH]),
    .scan_en            (scan_en),
    .defaults_valid     (defaults_valid),
    .default_stochastic (default_stochastic),
    .default_saturate   (default_saturate),
    .seed_request       (seed_request),
    .seed_issued        (seed_issued),
    .seed_captured      (seed_captured),
    .error_set          (error_set),
    .core_seeds         (core_seeds)
  );

  // ---------------------------------------------------------------------------
  // Op queue and feeder
  // ---------------------------------------------------------------------------
  logic        head_valid;
  logic [31:0] head_word;
  logic        pop;

  vcvt_op_queue u_op_queue (
    .clk        (clk),
    .rst_n      (core_rst_n[RESET_NORTH]),
    .port_rst_n (core_port_rst_n),
    .op_valid   (op_valid),
    .op_ready   (op_ready),
    .op_word    (op_word),
    .head_valid (head_valid),
    .head_word  (head_word),
    .pop        (pop)
  );

  logic [7:0]           write_pointer;
  logic                 read_enable;
  logic [6:0]           read_address;
  logic                 entry_free;
  logic                 beat_valid;
  logic                 beat_seed;
  logic                 beat_first;
  logic                 beat_last;
  logic [2:0]           beat_vec;
  logic [1:0]           beat_sub;
  logic [3:0]           beat_src_format;
  logic [3:0]           beat_dst_format;
  logic                 beat_zero;
  logic                 beat_stochastic;
  logic                 beat_saturate;
  logic [7:0]           beat_scale;
  logic                 beat_widening;
  logic [1:0]           beat_ratio;
  logic                 info_push;
  logic [TAG_WIDTH-1:0] info_tag;
  logic                 info_narrowing;
  logic [1:0]           info_ratio;

  vcvt_feeder u_feeder (
    .clk                (clk),
    .rst_n              (core_rst_n[RESET_NORTH]),
    .freeze             (north_freeze),
    .head_valid         (head_valid),
    .head_word          (head_word),
    .pop                (pop),
    .defaults_valid     (defaults_valid),
    .default_stochastic (default_stochastic),
    .default_saturate   (default_saturate),
    .seed_request       (seed_request),
    .seed_issued        (seed_issued),
    .seed_captured      (seed_captured),
    .error_set          (error_set),
    .write_pointer      (write_pointer),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .entry_free         (entry_free),
    .beat_valid         (beat_valid),
    .beat_seed          (beat_seed),
    .beat_first         (beat_first),
    .beat_last          (beat_last),
    .beat_vec           (beat_vec),
    .beat_sub           (beat_sub),
    .beat_src_format    (beat_src_format),
    .beat_dst_format    (beat_dst_format),
    .beat_zero          (beat_zero),
    .beat_stochastic    (beat_stochastic),
    .beat_saturate      (beat_saturate),
    .beat_scale         (beat_scale),
    .beat_widening      (beat_widening),
    .beat_ratio         (beat_ratio),
    .info_push          (info_push),
    .info_tag           (info_tag),
    .info_narrowing     (info_narrowing),
    .info_ratio         (info_ratio)
  );

  // ---------------------------------------------------------------------------
  // Staging buffer
  // ---------------------------------------------------------------------------
  logic [CONTROL_WIDTH-1:0]            beat_control;
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][CONTROL_WIDTH-1:0] lane_control;
  logic [VECTOR_WIDTH-1:0]             staged_data;

  assign beat_control = {
    beat_widening,
    beat_ratio,
    beat_scale,
    beat_saturate,
    beat_stochastic,
    beat_zero,
    beat_dst_format,
    beat_src_format,
    beat_sub,
    beat_vec,
    beat_last,
    beat_first,
    beat_seed
  };

  vcvt_staging #(
    .CONTROL_WIDTH (CONTROL_WIDTH)
  ) u_staging (
    .clk           (clk),
    .rst_n         (core_rst_n[RESET_NORTH]),
    .port_rst_n    (core_port_rst_n),
    .scan_en       (scan_en),
    .freeze        (north_freeze),
    .ld_valid      (ld_valid),
    .ld_ready      (ld_ready),
    .ld_data       (ld_data),
    .write_pointer (write_pointer),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .entry_free    (entry_free),
    .beat_valid    (beat_valid),
    .beat_seed     (beat_seed),
    .beat_control  (beat_control),
    .seeds         (core_seeds),
    .lane_valid    (lane_valid),
    .lane_control  (lane_control),
    .staged_data   (staged_data)
  );

  // ---------------------------------------------------------------------------
  // Lane controls and unpack crossbar
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                 lane_seed;
  logic [LANES-1:0]                 lane_first;
  logic [LANES-1:0]                 lane_last;
  logic [LANES-1:0][2:0]            lane_vec;
  logic [LANES-1:0][1:0]            lane_sub;
  logic [LANES-1:0][3:0]            lane_src_format;
  logic [LANES-1:0][3:0]            lane_dst_format;
  logic [LANES-1:0]                 lane_zero;
  logic [LANES-1:0]                 lane_stochastic;
  logic [LANES-1:0]                 lane_saturate;
  logic [LANES-1:0][7:0]            lane_scale;
  logic [LANES-1:0]                 lane_widening;
  logic [LANES-1:0][1:0]            lane_ratio;
  logic [LANES-1:0][LANE_WIDTH-1:0] lane_data;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_control
    assign {
      lane_widening[lane],
      lane_ratio[lane],
      lane_scale[lane],
      lane_saturate[lane],
      lane_stochastic[lane],
      lane_zero[lane],
      lane_dst_format[lane],
      lane_src_format[lane],
      lane_sub[lane],
      lane_vec[lane],
      lane_last[lane],
      lane_first[lane],
      lane_seed[lane]
    } = lane_control[lane];
  end

  vcvt_unpack u_unpack (
    .staged_data   (staged_data),
    .lane_widening (lane_widening),
    .lane_ratio    (lane_ratio),
    .lane_vec      (lane_vec),
    .lane_data     (lane_data)
  );

  // ---------------------------------------------------------------------------
  // Lane tiles
  // ---------------------------------------------------------------------------
  logic [LANES-1:0]                  tile_valid;
  logic [LANES-1:0]                  tile_last;
  logic [LANES-1:0][2:0]             tile_vec;
  logic [LANES-1:0][1:0]             tile_sub;
  logic [LANES-1:0][3:0]             tile_dst_format;
  logic [LANES-1:0][LANE_WIDTH-1:0]  tile_data;
  logic [LANES-1:0][TILE_CHAINS-1:0] tile_scan_out;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_tile
    vcvt_tile u_tile (
      .clk           (clk),
      .rst_n         (core_rst_n[lane]),
      .in_valid      (lane_valid[lane]),
      .in_seed       (lane_seed[lane]),
      .in_first      (lane_first[lane]),
      .in_last       (lane_last[lane]),
      .in_vec        (lane_vec[lane]),
      .in_sub        (lane_sub[lane]),
      .in_src_fmt    (lane_src_format[lane]),
      .in_dst_fmt    (lane_dst_format[lane]),
      .in_zero       (lane_zero[lane]),
      .in_stochastic (lane_stochastic[lane]),
      .in_saturate   (lane_saturate[lane]),
      .in_scale      (lane_scale[lane]),
      .in_data       (lane_data[lane]),
      .freeze        (tile_freeze[lane]),
      .out_valid     (tile_valid[lane]),
      .out_last      (tile_last[lane]),
      .out_vec       (tile_vec[lane]),
      .out_sub       (tile_sub[lane]),
      .out_dst_fmt   (tile_dst_format[lane]),
      .out_data      (tile_data[lane]),
      .scan_en       (scan_en),
      .scan_in       (scan_in[lane*TILE_CHAINS +: TILE_CHAINS]),
      .scan_out      (tile_scan_out[lane])
    );
  end

  // ---------------------------------------------------------------------------
  // Pack crossbar
  // ---------------------------------------------------------------------------
  vcvt_pack u_pack (
    .clk               (clk),
    .rst_n             (core_rst_n[RESET_SOUTH]),
    .scan_en           (scan_en),
    .freeze            (south_freeze),
    .info_push         (info_push),
    .info_tag          (info_tag),
    .info_narrowing    (info_narrowing),
    .info_ratio        (info_ratio),
    .tile_valid        (tile_valid),
    .tile_last         (tile_last),
    .tile_vec          (tile_vec),
    .tile_data         (tile_data),
    .assembly_complete (assembly_complete),
    .assembly_data     (assembly_data),
    .assembly_tag      (assembly_tag),
    .assembly_index    (assembly_index)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------
  // Chains are stitched in the netlist, so the RTL outputs stay low
  assign scan_out = '0;

endmodule
