// =============================================================================
// vcvt_apb_regs.sv
// APB registers and update request, APB clock side
// =============================================================================

module vcvt_apb_regs
  import vcvt_pkg::*;
(
  input  logic                    apb_clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // APB3
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [11:0]             paddr,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,

  // Update request and payload, held while the request is up
  output logic                    request,
  output logic [1:0]              kind,
  output logic [3:0]              defaults,
  output logic [VECTOR_WIDTH-1:0] seeds,

  // Core status, not yet synchronized
  input  logic                    core_acknowledge,
  input  logic                    core_error,
  input  logic                    core_defaults_ready
);

  localparam logic [1:0] KIND_DEFAULTS = 2'd0;
  localparam logic [1:0] KIND_SEEDS    = 2'd1;
  localparam logic [1:0] KIND_CLEAR    = 2'd2;

  // ---------------------------------------------------------------------------
  // Core status synchronizers
  // ---------------------------------------------------------------------------
  logic acknowledge_sync;
  logic error_sync;
  logic defaults_ready_sync;

  vcvt_sync u_acknowledge_sync (
    .clk      (apb_clk),
    .data_in  (core_acknowledge),
    .data_out (acknowledge_sync)
  );

  vcvt_sync u_error_sync (
    .clk      (apb_clk),
    .data_in  (core_error),
    .data_out (error_sync)
  );

  vcvt_sync u_defaults_ready_sync (
    .clk      (apb_clk),
    .data_in  (core_defaults_ready),
    .data_out (defaults_ready_sync)
  );

  // ---------------------------------------------------------------------------
  // Address decode
  // ---------------------------------------------------------------------------
  logic       hit_status;
  logic       hit_defaults;
  logic       hit_command;
  logic       hit_seed;
  logic       hit_any;
  logic [3:0] seed_word;

  assign hit_status   = (paddr == 12'h000);
  assign hit_defaults = (paddr == 12'h004);
  assign hit_command  = (paddr == 12'h008);
  assign hit_seed     = (paddr[11:6] == 6'b000001) & (paddr[1:0] == 2'b00);
  assign hit_any      = hit_status | hit_defaults | hit_command | hit_seed;
  assign seed_word    = paddr[5:2];

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------
  logic        handshake;
  logic        busy;
  logic        sample;
  logic        complete;
  logic        write_error;
  logic [31:0] read_value;
  logic        write_defaults;
  logic        write_command;
  logic        write_seed;
  logic        fresh;
  logic        start_automatic;

  // After an APB reset, busy stays high from the reset on until the core has
  // acknowledged the automatic defaults update, so that no access sees it low
  // while the core can still hold a copy from before the reset.
  assign handshake = request | acknowledge_sync;
  assign busy      = handshake | fresh;
  assign sample   = psel & !(penable & pready);
  assign complete = psel & penable & pready;

  assign write_error = !hit_any
                     | (pwrite & hit_defaults & (pwdata[1] | pwdata[3]))
                     | (pwrite & hit_command & (pwdata[0] == pwdata[1]))
                     | (pwrite & (hit_defaults | hit_command | hit_seed) & busy);

  always_comb begin
    read_value = '0;
    if (hit_status) begin
      read_value[2:0] = {defaults_ready_sync, error_sync, busy};
    end
    else if (hit_defaults) begin
      read_value[3:0] = defaults;
    end
    else if (hit_seed) begin
      read_value = seeds[seed_word*32 +: 32];
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!port_rst_n || !rst_n) begin
      pready <= 1'b0;
    end
    else begin
      pready <= 1'b1;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      prdata  <= '0;
      pslverr <= 1'b0;
    end
    else if (sample) begin
      prdata  <= pwrite ? 32'd0 : read_value;
      pslverr <= write_error;
    end
  end

  // The error flag was sampled in an earlier cycle of this access and busy
  // can only fall since, so it still holds at the completing edge.
  assign write_defaults = complete & pwrite & !pslverr & hit_defaults;
  assign write_command  = complete & pwrite & !pslverr & hit_command;
  assign write_seed     = complete & pwrite & !pslverr & hit_seed;

  // ---------------------------------------------------------------------------
  // Defaults register
  // ---------------------------------------------------------------------------
  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      defaults <= '0;
    end
    else if (write_defaults) begin
      defaults <= pwdata[3:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Seed registers, without reset because they hold an update's payload
  // ---------------------------------------------------------------------------
  for (genvar word = 0; word < 2 * LANES; word++) begin : g_seed
    logic        word_clk;
    logic [31:0] word_value;

    vcvt_clock_gate u_gate (
      .clk         (apb_clk),
      .enable      (write_seed & (seed_word == 4'(word))),
      .scan_en     (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_value <= pwdata;
    end

    assign seeds[word*32 +: 32] = word_value;
  end

  // ---------------------------------------------------------------------------
  // Update request
  // ---------------------------------------------------------------------------
  // Defaults are resent by themselves after either reset. A write access
  // holds the automatic update back so that its error flag stays correct.
  assign start_automatic = !handshake & (fresh | !defaults_ready_sync) & !(psel & pwrite);

  always_ff @(posedge apb_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      fresh   <= 1'b1;
    end
    else if (request & acknowledge_sync) begin
      request <= 1'b0;
    end
    else if (write_defaults | write_command | start_automatic) begin
      request <= 1'b1;
      if (write_defaults | start_automatic) begin
        fresh <= 1'b0;
      end
    end
  end

  always_ff @(posedge apb_clk) begin
    if (write_defaults | start_automatic) begin
      kind <= KIND_DEFAULTS;
    end
    else if (write_command) begin
      kind <= pwdata[0] ? KIND_SEEDS : KIND_CLEAR;
    end
  end

endmodule
