// =============================================================================
// vcvt_pack.sv
// Pack crossbar and destination assembly register
// =============================================================================

module vcvt_pack
  import vcvt_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             freeze,

  // Op information from the feeder, one entry per op
  input  logic                             info_push,
  input  logic [TAG_WIDTH-1:0]             info_tag,
  input  logic                             info_narrowing,
  input  logic [1:0]                       info_ratio,

  // Tile results
  input  logic [LANES-1:0]                 tile_valid,
  input  logic [LANES-1:0]                 tile_last,
  input  logic [LANES-1:0][2:0]            tile_vec,
  input  logic [LANES-1:0][LANE_WIDTH-1:0] tile_data,

  // Assembled destination vector
  output logic                             assembly_complete,
  output logic [VECTOR_WIDTH-1:0]          assembly_data,
  output logic [TAG_WIDTH-1:0]             assembly_tag,
  output logic [2:0]                       assembly_index
);

  // ---------------------------------------------------------------------------
  // Op information queue
  // ---------------------------------------------------------------------------
  // At most twelve ops are held: one per beat in the read stage, staging-out
  // and the eight tile stages, the op still being issued and the input
  // register below.
  localparam int INFO_DEPTH = 16;

  // Input register, so the write decode starts at a flop next to the queue
  logic                 info_pending;
  logic [TAG_WIDTH-1:0] info_pending_tag;
  logic                 info_pending_narrowing;
  logic [1:0]           info_pending_ratio;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_pending <= 1'b0;
    end
    else begin
      info_pending <= info_push;
    end
  end

  always_ff @(posedge clk) begin
    if (info_push) begin
      info_pending_tag       <= info_tag;
      info_pending_narrowing <= info_narrowing;
      info_pending_ratio     <= info_ratio;
    end
  end

  // Packed storage keeps synthesis from folding the head register into a
  // memory read port, which would put the read mux back in front of the
  // crossbar selects.
  logic [INFO_DEPTH-1:0][TAG_WIDTH-1:0] info_tag_entry;
  logic [INFO_DEPTH-1:0]                info_narrowing_entry;
  logic [INFO_DEPTH-1:0][1:0]           info_ratio_entry;
  logic [3:0]           info_write_index;
  logic [3:0]           info_read_index;
  logic [3:0]           info_read_index_next;
  logic [TAG_WIDTH-1:0] head_tag;
  logic                 head_narrowing;
  logic [1:0]           head_ratio;
  logic [2:0]           head_vec_last;
  logic                 take;
  logic                 info_pop;

  always_ff @(posedge clk) begin
    if (info_pending) begin
      info_tag_entry[info_write_index]       <= info_pending_tag;
      info_narrowing_entry[info_write_index] <= info_pending_narrowing;
      info_ratio_entry[info_write_index]     <= info_pending_ratio;
    end
  end

  // An op ends with the last beat of its last wider-side vector
  assign take     = tile_valid[0] & !freeze;
  assign info_pop = take & tile_last[0] & (tile_vec[0] == head_vec_last);

  assign info_read_index_next = info_read_index + {3'd0, info_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_write_index <= '0;
      info_read_index  <= '0;
    end
    else begin
      if (info_pending) begin
        info_write_index <= info_write_index + 4'd1;
      end
      info_read_index <= info_read_index_next;
    end
  end

  // The head is kept in flops so that the crossbar selects start at a
  // register.
  always_ff @(posedge clk) begin
    if (info_pending && (info_write_index == info_read_index_next)) begin
      head_tag       <= info_pending_tag;
      head_narrowing <= info_pending_narrowing;
      head_ratio     <= info_pending_ratio;
    end
    else begin
      head_tag       <= info_tag_entry[info_read_index_next];
      head_narrowing <= info_narrowing_entry[info_read_index_next];
      head_ratio     <= info_ratio_entry[info_read_index_next];
    end
  end

  assign head_vec_last = 3'((4'd1 << head_ratio) - 4'd1);

  // ---------------------------------------------------------------------------
  // Assembly control
  // ---------------------------------------------------------------------------
  logic fresh;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh             <= 1'b1;
      assembly_complete <= 1'b0;
      assembly_tag      <= '0;
      assembly_index    <= '0;
    end
    else if (!freeze) begin
      assembly_complete <= tile_valid[0] & tile_last[0];
      if (tile_valid[0]) begin
        fresh          <= tile_last[0];
        assembly_tag   <= head_tag;
        assembly_index <= head_narrowing ? 3'd0 : tile_vec[0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pack crossbar, one destination column below each tile
  // ---------------------------------------------------------------------------
  // Narrowing by r places lane j's 64/r result bits of wider-side vector v at
  // v*512/r + 64j/r. Tile bits outside the beat's slots are zero, so the
  // beats of one destination vector merge by OR.
  for (genvar column = 0; column < LANES; column++) begin : g_column
    logic                  select_direct;
    logic                  select_half;
    logic                  select_quarter;
    logic                  select_eighth;
    logic [LANE_WIDTH-1:0] packed_bits;
    logic                  column_clk;
    logic [LANE_WIDTH-1:0] column_data;

    assign select_direct  = !head_narrowing;
    assign select_half    = head_narrowing & (head_ratio == 2'd1) & (tile_vec[column] == 3'(column / 4));
    assign select_quarter = head_narrowing & (head_ratio == 2'd2) & (tile_vec[column] == 3'(column / 2));
    assign select_eighth  = head_narrowing & (head_ratio == 2'd3) & (tile_vec[column] == 3'(column));

    for (genvar position = 0; position < LANE_WIDTH; position++) begin : g_bit
      assign packed_bits[position] =
          (select_direct  & tile_data[column][position])
        | (select_half    & tile_data[2 * (column % 4) + position / 32][position % 32])
        | (select_quarter & tile_data[4 * (column % 2) + position / 16][position % 16])
        | (select_eighth  & tile_data[position / 8][position % 8]);
    end

    vcvt_clock_gate u_gate (
      .clk         (clk),
      .enable      ((tile_valid[column] & !freeze) | !rst_n),
      .scan_en     (scan_en),
      .gated_clk   (column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (fresh) begin
        column_data <= packed_bits;
      end
      else begin
        column_data <= column_data | packed_bits;
      end
    end

    assign assembly_data[column*64 +: 64] = column_data;
  end

endmodule
