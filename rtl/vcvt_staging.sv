// =============================================================================
// vcvt_staging.sv
// Staging buffer: load port, SRAM FIFO, staging-out register
// =============================================================================

module vcvt_staging
  import vcvt_pkg::*;
#(
  parameter int CONTROL_WIDTH = 30
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                port_rst_n,
  input  logic                                scan_en,
  input  logic                                freeze,

  // Load stream
  input  logic                                ld_valid,
  output logic                                ld_ready,
  input  logic [VECTOR_WIDTH-1:0]             ld_data,

  // Read side
  output logic [7:0]                          write_pointer,
  input  logic                                read_enable,
  input  logic [6:0]                          read_address,
  input  logic                                entry_free,

  // Read stage beat and seeds
  input  logic                                beat_valid,
  input  logic                                beat_seed,
  input  logic [CONTROL_WIDTH-1:0]            beat_control,
  input  logic [VECTOR_WIDTH-1:0]             seeds,

  // Staging-out, one control copy above each tile
  output logic [LANES-1:0]                    lane_valid,
  output logic [LANES-1:0][CONTROL_WIDTH-1:0] lane_control,
  output logic [VECTOR_WIDTH-1:0]             staged_data
);

  localparam int ENTRIES = 128;

  // ---------------------------------------------------------------------------
  // Load port register
  // ---------------------------------------------------------------------------
  logic accept;
  logic load_pending;

  assign accept = ld_valid & ld_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b0;
    end
    else begin
      load_pending <= accept;
    end
  end

  // ---------------------------------------------------------------------------
  // FIFO pointers and ready
  // ---------------------------------------------------------------------------
  logic [7:0] free_pointer;
  logic [7:0] write_pointer_next;
  logic [7:0] free_pointer_next;
  logic [7:0] held_next;

  assign write_pointer_next = write_pointer + {7'd0, load_pending};
  assign free_pointer_next  = free_pointer + {7'd0, entry_free};
  assign held_next          = write_pointer_next - free_pointer_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      free_pointer  <= '0;
    end
    else begin
      write_pointer <= write_pointer_next;
      free_pointer  <= free_pointer_next;
    end
  end

  // A vector may be arriving at this edge whenever ready was high, so it is
  // counted before ready rises again. All 128 entries are usable and none is
  // overrun.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      ld_ready <= 1'b0;
    end
    else begin
      ld_ready <= ({1'b0, held_next} + {8'd0, ld_ready}) < 9'(ENTRIES);
    end
  end

  // ---------------------------------------------------------------------------
  // Columns, one SRAM above each tile
  // ---------------------------------------------------------------------------
  logic capture;

  assign capture = (beat_valid & !freeze) | !rst_n;

  for (genvar column = 0; column < LANES; column++) begin : g_column
    logic        load_clk;
    logic        staged_clk;
    logic [63:0] load_data;
    logic [63:0] read_data;
    logic [63:0] column_data;
    (* keep *) logic [CONTROL_WIDTH-1:0] column_control;
    (* keep *) logic column_valid;

    // Load port data
    vcvt_clock_gate u_load_gate (
      .clk         (clk),
      .enable      (accept),
      .scan_en     (scan_en),
      .gated_clk   (load_clk)
    );

    always_ff @(posedge load_clk) begin
      load_data <= ld_data[column*64 +: 64];
    end

    // Storage
    vcvt_sram u_sram (
      .clk           (clk),
      .read_enable   (read_enable),
      .read_address  (read_address),
      .read_data     (read_data),
      .write_enable  (load_pending),
      .write_address (write_pointer[6:0]),
      .write_data    (load_data)
    );

    // Staging-out data and control copy
    vcvt_clock_gate u_staged_gate (
      .clk         (clk),
      .enable      (capture),
      .scan_en     (scan_en),
      .gated_clk   (staged_clk)
    );

    always_ff @(posedge staged_clk) begin
      column_data    <= beat_seed ? seeds[column*64 +: 64] : read_data;
      column_control <= beat_control;
    end

    assign staged_data[column*64 +: 64] = column_data;
    assign lane_control[column]         = column_control;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        column_valid <= 1'b0;
      end
      else if (!freeze) begin
        column_valid <= beat_valid;
      end
    end

    assign lane_valid[column] = column_valid;
  end

endmodule
