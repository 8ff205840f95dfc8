// =============================================================================
// vcvt_tile_tb.sv
// Lane tile testbench against model cycle vectors
// =============================================================================

`timescale 1ns / 1ps

module vcvt_tile_tb
  import vcvt_pkg::*;
#(
  parameter int SLOTS = vcvt_pkg::SLOTS
);

  // ---------------------------------------------------------------------------
  // Tile under test
  // ---------------------------------------------------------------------------
  logic                   clk;
  logic                   rst_n;
  logic                   in_valid;
  logic                   in_seed;
  logic                   in_first;
  logic                   in_last;
  logic [2:0]             in_vec;
  logic [1:0]             in_sub;
  logic [3:0]             in_src_fmt;
  logic [3:0]             in_dst_fmt;
  logic                   in_zero;
  logic                   in_stochastic;
  logic                   in_saturate;
  logic [7:0]             in_scale;
  logic [63:0]            in_data;
  logic                   freeze;
  logic                   out_valid;
  logic                   out_last;
  logic [2:0]             out_vec;
  logic [1:0]             out_sub;
  logic [3:0]             out_dst_fmt;
  logic [63:0]            out_data;
  logic                   scan_en;
  logic [TILE_CHAINS-1:0] scan_in;
  logic [TILE_CHAINS-1:0] scan_out;

  vcvt_tile #(
    .SLOTS (SLOTS)
  ) u_tile (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_seed       (in_seed),
    .in_first      (in_first),
    .in_last       (in_last),
    .in_vec        (in_vec),
    .in_sub        (in_sub),
    .in_src_fmt    (in_src_fmt),
    .in_dst_fmt    (in_dst_fmt),
    .in_zero       (in_zero),
    .in_stochastic (in_stochastic),
    .in_saturate   (in_saturate),
    .in_scale      (in_scale),
    .in_data       (in_data),
    .freeze        (freeze),
    .out_valid     (out_valid),
    .out_last      (out_last),
    .out_vec       (out_vec),
    .out_sub       (out_sub),
    .out_dst_fmt   (out_dst_fmt),
    .out_data      (out_data),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever begin
      #0.5 clk = ~clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Expected beat
  // ---------------------------------------------------------------------------
  logic        expect_valid;
  logic        expect_last;
  logic [2:0]  expect_vec;
  logic [1:0]  expect_sub;
  logic [3:0]  expect_dst_fmt;
  logic [63:0] expect_data;
  logic [3:0]  expect_src_fmt;
  logic [7:0]  expect_scale;
  logic        expect_stochastic;
  logic        expect_saturate;
  logic [63:0] expect_lane;
  logic [63:0] expect_state;
  int          expect_number;

  int errors;
  int last_number;
  int cycles;
  int beats;
  int elements;
  int seeds;
  int frozen;
  int resets;

  function automatic int beat_elements(input logic [3:0] src_fmt, input logic [3:0] dst_fmt);
    int wide;
    wide = (format_width(src_fmt) > format_width(dst_fmt)) ? int'(format_width(src_fmt)) : int'(format_width(dst_fmt));
    return ((64 / wide) < SLOTS) ? 64 / wide : SLOTS;
  endfunction

  // Report every element of a failing beat with its inputs
  task automatic report_beat();
    int ws;
    int wd;
    int n;
    int m;
    int i;
    int first_bit;
    logic [63:0] source_bits;
    logic [63:0] expected_bits;
    logic [63:0] actual_bits;
    logic [127:0] doubled;
    logic [15:0] random_bits;
    ws = int'(format_width(expect_src_fmt));
    wd = int'(format_width(expect_dst_fmt));
    n = 64 / ((ws > wd) ? ws : wd);
    m = (n < SLOTS) ? n : SLOTS;
    $display("FAIL cycle %0d beat %0d: src %0d dst %0d scale %0d stochastic %0b saturate %0b sub %0d lane %016h state %016h",
             cycles, expect_number, expect_src_fmt, expect_dst_fmt, $signed(expect_scale), expect_stochastic,
             expect_saturate, expect_sub, expect_lane, expect_state);
    $display("     expected %016h got %016h", expect_data, out_data);
    for (int e = 0; e < m; e++) begin
      i = int'(expect_sub) * m + e;
      first_bit = 64 * i / n;
      doubled = {expect_state, expect_state} >> first_bit;
      random_bits = doubled[15:0];
      source_bits = (expect_lane >> (i * ws)) & ((64'd1 << ws) - 64'd1);
      if (ws == 64) begin
        source_bits = expect_lane;
      end
      expected_bits = (expect_data >> (i * wd)) & ((64'd1 << wd) - 64'd1);
      actual_bits = (out_data >> (i * wd)) & ((64'd1 << wd) - 64'd1);
      if (wd == 64) begin
        expected_bits = expect_data;
        actual_bits = out_data;
      end
      if (expected_bits != actual_bits) begin
        $display("     element %0d: source %0h random %04h expected %0h got %0h", i, source_bits, random_bits,
                 expected_bits, actual_bits);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Vector replay
  // ---------------------------------------------------------------------------
  // Inputs change on the falling edge. Outputs after a rising edge are
  // compared on the next falling edge, before the next inputs are applied.
  initial begin
    string path;
    int    file;
    int    count;
    string line;
    int    field_rst_n;
    int    field_valid;
    int    field_seed;
    int    field_first;
    int    field_last;
    int    field_vec;
    int    field_sub;
    int    field_src;
    int    field_dst;
    int    field_zero;
    int    field_stochastic;
    int    field_saturate;
    int    field_scale;
    logic [63:0] field_data;
    int    field_freeze;
    int    field_expect_valid;
    int    field_expect_last;
    int    field_expect_vec;
    int    field_expect_sub;
    int    field_expect_dst;
    logic [63:0] field_expect_data;
    int    field_expect_src;
    int    field_expect_scale;
    int    field_expect_stochastic;
    int    field_expect_saturate;
    logic [63:0] field_expect_lane;
    logic [63:0] field_expect_state;
    int    field_expect_number;

    errors = 0;
    last_number = -1;
    cycles = 0;
    beats = 0;
    elements = 0;
    seeds = 0;
    frozen = 0;
    resets = 0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    freeze = 1'b0;
    in_valid = 1'b0;
    in_seed = 1'b0;
    in_first = 1'b0;
    in_last = 1'b0;
    in_vec = '0;
    in_sub = '0;
    in_src_fmt = '0;
    in_dst_fmt = '0;
    in_zero = 1'b0;
    in_stochastic = 1'b0;
    in_saturate = 1'b0;
    in_scale = '0;
    in_data = '0;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "FAIL no +vectors=FILE given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open %s", path);
    end

    @(negedge clk);
    while (!$feof(file)) begin
      count = $fgets(line, file);
      if ((count == 0) || (line.len() < 2) || (line.substr(0, 0) == "#")) begin
        continue;
      end
      count = $sscanf(line, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                      field_rst_n, field_valid, field_seed, field_first, field_last, field_vec, field_sub,
                      field_src, field_dst, field_zero, field_stochastic, field_saturate, field_scale,
                      field_data, field_freeze, field_expect_valid, field_expect_last, field_expect_vec,
                      field_expect_sub, field_expect_dst, field_expect_data, field_expect_src,
                      field_expect_scale, field_expect_stochastic, field_expect_saturate, field_expect_lane,
                      field_expect_state, field_expect_number);
      if (count != 28) begin
        $fatal(1, "FAIL malformed vector line: %s", line);
      end

      rst_n = field_rst_n[0];
      in_valid = field_valid[0];
      in_seed = field_seed[0];
      in_first = field_first[0];
      in_last = field_last[0];
      in_vec = field_vec[2:0];
      in_sub = field_sub[1:0];
      in_src_fmt = field_src[3:0];
      in_dst_fmt = field_dst[3:0];
      in_zero = field_zero[0];
      in_stochastic = field_stochastic[0];
      in_saturate = field_saturate[0];
      in_scale = field_scale[7:0];
      in_data = field_data;
      freeze = field_freeze[0];
      expect_valid = field_expect_valid[0];
      expect_last = field_expect_last[0];
      expect_vec = field_expect_vec[2:0];
      expect_sub = field_expect_sub[1:0];
      expect_dst_fmt = field_expect_dst[3:0];
      expect_data = field_expect_data;
      expect_src_fmt = field_expect_src[3:0];
      expect_scale = field_expect_scale[7:0];
      expect_stochastic = field_expect_stochastic[0];
      expect_saturate = field_expect_saturate[0];
      expect_lane = field_expect_lane;
      expect_state = field_expect_state;
      expect_number = field_expect_number;
      if (field_valid[0] && field_seed[0] && field_rst_n[0] && !field_freeze[0]) begin
        seeds++;
      end
      if (field_freeze[0]) begin
        frozen++;
      end
      if (!field_rst_n[0]) begin
        resets++;
      end

      @(negedge clk);
      cycles++;
      if (out_valid !== expect_valid) begin
        errors++;
        $display("FAIL cycle %0d: out_valid %b expected %b (beat %0d)", cycles, out_valid, expect_valid, expect_number);
      end else if (expect_valid) begin
        // A frozen result stays on the outputs and is counted once.
        if (expect_number != last_number) begin
          beats++;
          elements += beat_elements(expect_src_fmt, expect_dst_fmt);
        end
        last_number = expect_number;
        if ((out_last !== expect_last) || (out_vec !== expect_vec) || (out_sub !== expect_sub) ||
            (out_dst_fmt !== expect_dst_fmt)) begin
          errors++;
          $display("FAIL cycle %0d beat %0d: echo last %b vec %0d sub %0d dst %0d expected %b %0d %0d %0d", cycles,
                   expect_number, out_last, out_vec, out_sub, out_dst_fmt, expect_last, expect_vec, expect_sub,
                   expect_dst_fmt);
        end
        if (out_data !== expect_data) begin
          errors++;
          report_beat();
        end
      end
      if (scan_out !== '0) begin
        errors++;
        $display("FAIL cycle %0d: scan_out %b", cycles, scan_out);
      end
      if (errors > 20) begin
        $display("FAIL stopping after %0d errors", errors);
        $finish;
      end
    end
    $fclose(file);

    if ((errors == 0) && (beats > 0)) begin
      $display("PASS vcvt_tile SLOTS=%0d: %0d cycles, %0d result beats, %0d elements, %0d seed beats, %0d frozen, %0d reset cycles",
               SLOTS, cycles, beats, elements, seeds, frozen, resets);
    end else begin
      $display("FAIL vcvt_tile SLOTS=%0d: %0d errors in %0d cycles, %0d result beats", SLOTS, errors, cycles, beats);
    end
    $finish;
  end

endmodule
