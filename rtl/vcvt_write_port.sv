// =============================================================================
// vcvt_write_port.sv
// Write-port register and registered ready with freeze copies
// =============================================================================

module vcvt_write_port
  import vcvt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    port_rst_n,
  input  logic                    scan_en,

  // Registered ready, one copy per tile and one per band
  input  logic                    wp_ready,
  output logic [LANES-1:0]        tile_freeze,
  output logic                    north_freeze,
  output logic                    south_freeze,

  // Assembled destination vector
  input  logic                    assembly_complete,
  input  logic [VECTOR_WIDTH-1:0] assembly_data,
  input  logic [TAG_WIDTH-1:0]    assembly_tag,
  input  logic [2:0]              assembly_index,

  // Write port
  output logic                    wp_valid,
  output logic [VECTOR_WIDTH-1:0] wp_data,
  output logic [TAG_WIDTH-1:0]    wp_tag,
  output logic [2:0]              wp_index
);

  // ---------------------------------------------------------------------------
  // Ready copies
  // ---------------------------------------------------------------------------
  (* keep *) logic [LANES-1:0] tile_ready;
  (* keep *) logic             north_ready;
  (* keep *) logic             south_ready;

  // Kept as separate flops at the pin so that each load sees one short net
  always_ff @(posedge clk) begin
    tile_ready  <= {LANES{wp_ready}};
    north_ready <= wp_ready;
    south_ready <= wp_ready;
  end

  assign tile_freeze  = ~tile_ready;
  assign north_freeze = !north_ready;
  assign south_freeze = !south_ready;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic load;

  assign load = assembly_complete & !south_freeze;

  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      wp_valid <= 1'b0;
    end
    else if (!south_freeze) begin
      wp_valid <= assembly_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wp_tag   <= '0;
      wp_index <= '0;
    end
    else if (load) begin
      wp_tag   <= assembly_tag;
      wp_index <= assembly_index;
    end
  end

  for (genvar column = 0; column < LANES; column++) begin : g_column
    logic        column_clk;
    logic [63:0] column_data;

    vcvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | !rst_n),
      .scan_en     (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      column_data <= assembly_data[column*64 +: 64];
    end

    assign wp_data[column*64 +: 64] = column_data;
  end

endmodule
