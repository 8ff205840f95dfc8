// =============================================================================
// vcvt_reset_x_tb.sv
// Four-state reset check of the top level
// =============================================================================

module vcvt_reset_x_tb;
  timeunit 1ps;
  timeprecision 1fs;

  import vcvt_pkg::*;

  localparam real         CORE_HALF  = 468.75;
  localparam real         APB_HALF   = 5000.0;
  localparam real         APB_PHASE  = 3210.0;
  localparam logic [63:0] LFSR_RV    = 64'h9E37_79B9_7F4A_7C15;
  localparam int          MAX_REPORT = 3;

  // ---------------------------------------------------------------------------
  // Top level
  // ---------------------------------------------------------------------------
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    ld_valid = 1'b0;
  logic                    ld_ready;
  logic [VECTOR_WIDTH-1:0] ld_data = '0;
  logic                    op_valid = 1'b0;
  logic                    op_ready;
  logic [31:0]             op_word = '0;
  logic                    wp_valid;
  logic                    wp_ready = 1'b0;
  logic [VECTOR_WIDTH-1:0] wp_data;
  logic [TAG_WIDTH-1:0]    wp_tag;
  logic [2:0]              wp_index;
  logic                    apb_clk = 1'b0;
  logic                    apb_rst_n = 1'b0;
  logic                    apb_psel = 1'b0;
  logic                    apb_penable = 1'b0;
  logic                    apb_pwrite = 1'b0;
  logic [11:0]             apb_paddr = '0;
  logic [31:0]             apb_pwdata = '0;
  logic [31:0]             apb_prdata;
  logic                    apb_pready;
  logic                    apb_pslverr;
  logic                    scan_en = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  vcvt dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ld_valid    (ld_valid),
    .ld_ready    (ld_ready),
    .ld_data     (ld_data),
    .op_valid    (op_valid),
    .op_ready    (op_ready),
    .op_word     (op_word),
    .wp_valid    (wp_valid),
    .wp_ready    (wp_ready),
    .wp_data     (wp_data),
    .wp_tag      (wp_tag),
    .wp_index    (wp_index),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CORE_HALF) clk = !clk;

  initial begin
    #(APB_PHASE);
    forever #(APB_HALF) apb_clk = !apb_clk;
  end

  // ---------------------------------------------------------------------------
  // Valid flags and LFSRs
  // ---------------------------------------------------------------------------
  logic [LANES-1:0][7:0]  tile_flags;
  logic [LANES-1:0][63:0] tile_lfsr;
  logic [LANES+4:0]       top_flags;
  logic                   deposit = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_probe
    assign tile_flags[lane] = {
      dut.g_tile[lane].u_tile.lane_valid,
      dut.g_tile[lane].u_tile.classify_valid,
      dut.g_tile[lane].u_tile.count_valid,
      dut.g_tile[lane].u_tile.normalize_valid,
      dut.g_tile[lane].u_tile.exponent_valid,
      dut.g_tile[lane].u_tile.align_valid,
      dut.g_tile[lane].u_tile.round_valid,
      dut.g_tile[lane].u_tile.out_valid
    };
    assign tile_lfsr[lane] = dut.g_tile[lane].u_tile.u_lfsr.state;

    // All-ones start, forced until the next load
    always @(posedge deposit) begin
      force dut.g_tile[lane].u_tile.lane_valid = 1'b1;
      force dut.g_tile[lane].u_tile.classify_valid = 1'b1;
      force dut.g_tile[lane].u_tile.count_valid = 1'b1;
      force dut.g_tile[lane].u_tile.normalize_valid = 1'b1;
      force dut.g_tile[lane].u_tile.exponent_valid = 1'b1;
      force dut.g_tile[lane].u_tile.align_valid = 1'b1;
      force dut.g_tile[lane].u_tile.round_valid = 1'b1;
      force dut.g_tile[lane].u_tile.out_valid = 1'b1;
      force dut.g_tile[lane].u_tile.u_lfsr.state = '1;
      force dut.u_staging.g_column[lane].column_valid = 1'b1;
      #1;
      release dut.g_tile[lane].u_tile.lane_valid;
      release dut.g_tile[lane].u_tile.classify_valid;
      release dut.g_tile[lane].u_tile.count_valid;
      release dut.g_tile[lane].u_tile.normalize_valid;
      release dut.g_tile[lane].u_tile.exponent_valid;
      release dut.g_tile[lane].u_tile.align_valid;
      release dut.g_tile[lane].u_tile.round_valid;
      release dut.g_tile[lane].u_tile.out_valid;
      release dut.g_tile[lane].u_tile.u_lfsr.state;
      release dut.u_staging.g_column[lane].column_valid;
    end
  end

  assign top_flags = {
    dut.u_staging.lane_valid,
    dut.u_feeder.beat_valid,
    dut.u_feeder.decoded_valid,
    dut.u_feeder.current_valid,
    dut.u_pack.assembly_complete,
    dut.u_write_port.wp_valid
  };

  always @(posedge deposit) begin
    force dut.u_feeder.beat_valid = 1'b1;
    force dut.u_feeder.decoded_valid = 1'b1;
    force dut.u_feeder.current_valid = 1'b1;
    force dut.u_pack.assembly_complete = 1'b1;
    force dut.u_write_port.wp_valid = 1'b1;
    #1;
    release dut.u_feeder.beat_valid;
    release dut.u_feeder.decoded_valid;
    release dut.u_feeder.current_valid;
    release dut.u_pack.assembly_complete;
    release dut.u_write_port.wp_valid;
  end

  function automatic logic flags_clear();
    flags_clear = (top_flags === '0);
    for (int lane = 0; lane < LANES; lane++) begin
      flags_clear &= (tile_flags[lane] === 8'h00) && (tile_lfsr[lane] === LFSR_RV);
    end
  endfunction

  function automatic logic flags_set();
    flags_set = (top_flags === '1);
    for (int lane = 0; lane < LANES; lane++) begin
      flags_set &= (tile_flags[lane] === 8'hFF) && (tile_lfsr[lane] === '1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Error reporting
  // ---------------------------------------------------------------------------
  typedef enum int {
    CORE_UNKNOWN,
    CORE_HANDSHAKE,
    CORE_FLAGS,
    CORE_READY,
    CORE_IDLE,
    APB_UNKNOWN,
    APB_HANDSHAKE,
    APB_READY,
    SEQUENCE,
    KINDS
  } kind_t;

  string kind_name [KINDS] = '{
    "clk control output unknown",
    "clk handshake high from Ea+2 to Er+2",
    "valid flag or LFSR not at its reset value",
    "ld_ready or op_ready low from Er+3",
    "wp_valid not low with no traffic",
    "apb_clk control output unknown",
    "apb_pready high from Ea+2 to Er+2",
    "apb_pready low from Er+3",
    "bench sequence"
  };

  int errors = 0;
  int checks = 0;
  int kind_errors [KINDS];

  // First few of each kind, then a count per kind at the end
  function automatic void fail(input kind_t kind, input string domain, input int edge_number, input string message);
    errors++;
    kind_errors[kind]++;
    if (kind_errors[kind] <= MAX_REPORT) begin
      $display("ERROR %s edge %0d: %s", domain, edge_number, message);
    end
  endfunction

  function automatic logic known(input logic value);
    known = (value === 1'b0) || (value === 1'b1);
  endfunction

  // ---------------------------------------------------------------------------
  // Core domain edges
  // ---------------------------------------------------------------------------
  // Ea and Er are counted as the synchronizer's first flop sees the pin.
  int   core_edge = 0;
  int   core_assert = -1;
  int   core_release = -1;
  logic core_last_pin = 1'b1;
  logic core_armed = 1'b0;
  logic deposited = 1'b0;

  always @(posedge clk) begin
    core_edge++;
    if (!rst_n && core_last_pin) begin
      core_assert = core_edge;
      core_release = -1;
      deposited = 1'b0;
    end
    if (rst_n && !core_last_pin) begin
      core_release = core_edge;
    end
    core_last_pin = rst_n;
  end

  always @(negedge clk) begin
    logic handshake_reset;
    logic logic_reset;
    logic running;
    int   k;

    k = core_edge;
    handshake_reset = (core_assert >= 0) && (k >= core_assert + 2) && ((core_release < 0) || (k <= core_release + 2));
    logic_reset = (core_assert >= 0) && (k >= core_assert + 3) && ((core_release < 0) || (k <= core_release + 2));
    running = (core_release >= 0) && (k >= core_release + 3);
    if (handshake_reset) begin
      core_armed = 1'b1;
    end

    // Every control output known
    if (core_armed) begin
      checks++;
      if (!known(ld_ready)) fail(CORE_UNKNOWN, "clk", k, $sformatf("ld_ready is %b", ld_ready));
      if (!known(op_ready)) fail(CORE_UNKNOWN, "clk", k, $sformatf("op_ready is %b", op_ready));
      if (!known(wp_valid)) fail(CORE_UNKNOWN, "clk", k, $sformatf("wp_valid is %b", wp_valid));
    end

    // Handshakes low from Ea+2 to Er+2
    if (handshake_reset) begin
      checks++;
      if (ld_ready !== 1'b0) fail(CORE_HANDSHAKE, "clk", k, $sformatf("ld_ready is %b inside reset, Ea %0d", ld_ready, core_assert));
      if (op_ready !== 1'b0) fail(CORE_HANDSHAKE, "clk", k, $sformatf("op_ready is %b inside reset, Ea %0d", op_ready, core_assert));
      if (wp_valid !== 1'b0) fail(CORE_HANDSHAKE, "clk", k, $sformatf("wp_valid is %b inside reset, Ea %0d", wp_valid, core_assert));
    end

    // Valid flags clear and LFSRs at RV from Ea+3, whatever wp_ready is
    if (logic_reset) begin
      checks++;
      if (!flags_clear()) fail(CORE_FLAGS, "clk", k, $sformatf("valid flags or LFSRs not reset, Ea %0d, top %b, tile 0 %b, LFSR 0 %h", core_assert, top_flags, tile_flags[0], tile_lfsr[0]));
    end

    // Idle after release: ready from Er+3, nothing offered
    if (running) begin
      checks++;
      if (ld_ready !== 1'b1) fail(CORE_READY, "clk", k, $sformatf("ld_ready is %b after release, Er %0d", ld_ready, core_release));
      if (op_ready !== 1'b1) fail(CORE_READY, "clk", k, $sformatf("op_ready is %b after release, Er %0d", op_ready, core_release));
      if (!deposited) begin
        if (wp_valid !== 1'b0) fail(CORE_IDLE, "clk", k, $sformatf("wp_valid is %b with no traffic, Er %0d", wp_valid, core_release));
        if (!flags_clear()) fail(CORE_FLAGS, "clk", k, $sformatf("valid flags or LFSRs changed with no traffic, Er %0d, top %b, tile 0 %b", core_release, top_flags, tile_flags[0]));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB domain edges
  // ---------------------------------------------------------------------------
  int   apb_edge = 0;
  int   apb_assert = -1;
  int   apb_release = -1;
  logic apb_last_pin = 1'b1;
  logic apb_armed = 1'b0;
  logic apb_logic_armed = 1'b0;

  always @(posedge apb_clk) begin
    apb_edge++;
    if (!apb_rst_n && apb_last_pin) begin
      apb_assert = apb_edge;
      apb_release = -1;
    end
    if (apb_rst_n && !apb_last_pin) begin
      apb_release = apb_edge;
    end
    apb_last_pin = apb_rst_n;
  end

  always @(negedge apb_clk) begin
    logic handshake_reset;
    logic running;
    int   k;

    k = apb_edge;
    handshake_reset = (apb_assert >= 0) && (k >= apb_assert + 2) && ((apb_release < 0) || (k <= apb_release + 2));
    running = (apb_release >= 0) && (k >= apb_release + 3);
    if (handshake_reset) begin
      apb_armed = 1'b1;
    end
    if ((apb_assert >= 0) && (k >= apb_assert + 3)) begin
      apb_logic_armed = 1'b1;
    end

    if (apb_armed) begin
      checks++;
      if (!known(apb_pready)) fail(APB_UNKNOWN, "apb_clk", k, $sformatf("apb_pready is %b", apb_pready));
    end
    if (apb_logic_armed) begin
      if (!known(apb_pslverr)) fail(APB_UNKNOWN, "apb_clk", k, $sformatf("apb_pslverr is %b", apb_pslverr));
    end

    if (handshake_reset) begin
      checks++;
      if (apb_pready !== 1'b0) fail(APB_HANDSHAKE, "apb_clk", k, $sformatf("apb_pready is %b inside reset, Ea %0d", apb_pready, apb_assert));
    end

    if (running) begin
      checks++;
      if (apb_pready !== 1'b1) fail(APB_READY, "apb_clk", k, $sformatf("apb_pready is %b after release, Er %0d", apb_pready, apb_release));
    end
  end

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  task automatic core_edges(input int count);
    repeat (count) @(negedge clk);
  endtask

  initial begin
    // Both resets from an unknown start, wp_ready low
    while (apb_edge < 8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    core_edges(16);
    if ((core_release < 0) || (apb_release < 0)) begin
      fail(SEQUENCE, "tb", core_edge, "reset release not seen");
    end
    $display("INFO both resets released: clk Ea %0d Er %0d, apb_clk Ea %0d Er %0d", core_assert, core_release, apb_assert, apb_release);

    // Data fields count only with wp_valid, so they are shown and not checked
    $display("INFO after reset wp_tag %h wp_index %h apb_prdata %h (not checked)", wp_tag, wp_index, apb_prdata);

    // Unfrozen idle: a flag left unknown would reach wp_valid
    wp_ready = 1'b1;
    while (apb_edge < apb_release + 30) @(negedge clk);

    // Core reset alone, every valid flag and LFSR set, wp_ready low
    wp_ready = 1'b0;
    core_edges(3);
    deposited = 1'b1;
    deposit = 1'b1;
    core_edges(2);
    checks++;
    if (!flags_set() || (wp_valid !== 1'b1)) begin
      fail(SEQUENCE, "tb", core_edge, $sformatf("flags could not be set, top %b, tile 0 %b", top_flags, tile_flags[0]));
    end
    rst_n = 1'b0;
    core_edges(8);
    rst_n = 1'b1;
    core_edges(16);
    wp_ready = 1'b1;
    core_edges(40);
    $display("INFO core reset alone: clk Ea %0d Er %0d", core_assert, core_release);

    if (errors == 0) begin
      $display("XPROP PASS: %0d checks over %0d clk and %0d apb_clk edges", checks, core_edge, apb_edge);
      $finish(0);
    end
    else begin
      for (int kind = 0; kind < KINDS; kind++) begin
        if (kind_errors[kind] > 0) begin
          $display("FAILED %0d x %s", kind_errors[kind], kind_name[kind]);
        end
      end
      $display("XPROP FAIL: %0d errors in %0d checks", errors, checks);
      $fatal(1, "reset check failed");
    end
  end

endmodule
