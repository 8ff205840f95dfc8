// =============================================================================
// vcvt_op_queue.sv
// Op port register and four-entry op queue
// =============================================================================

module vcvt_op_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,

  input  logic        op_valid,
  output logic        op_ready,
  input  logic [31:0] op_word,

  output logic        head_valid,
  output logic [31:0] head_word,
  input  logic        pop
);

  localparam int DEPTH = 4;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------
  logic        accept;
  logic        port_valid;
  logic [31:0] port_word;

  assign accept = op_valid & op_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end
    else begin
      port_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      port_word <= op_word;
    end
  end

  // ---------------------------------------------------------------------------
  // Queue
  // ---------------------------------------------------------------------------
  logic [31:0] entry [DEPTH];
  logic [1:0]  write_index;
  logic [1:0]  read_index;
  logic [2:0]  count;
  logic [2:0]  count_next;

  always_ff @(posedge clk) begin
    if (port_valid) begin
      entry[write_index] <= port_word;
    end
  end

  assign count_next = count + {2'b00, port_valid} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end
    else begin
      count <= count_next;
      if (port_valid) begin
        write_index <= write_index + 2'd1;
      end
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
    end
  end

  assign head_valid = (count != 3'd0);
  assign head_word  = entry[read_index];

  // ---------------------------------------------------------------------------
  // Ready
  // ---------------------------------------------------------------------------
  // The op that may arrive at this edge is not seen until the port register
  // holds it, so ready assumes it does whenever ready was high.
  always_ff @(posedge clk) begin
    if (!port_rst_n || !rst_n) begin
      op_ready <= 1'b0;
    end
    else begin
      op_ready <= ({1'b0, count_next} + {3'b000, op_ready}) < 4'(DEPTH);
    end
  end

endmodule
