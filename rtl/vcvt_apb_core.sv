// =============================================================================
// vcvt_apb_core.sv
// Update receiver, defaults, seeds and sticky error
// =============================================================================

module vcvt_apb_core
  import vcvt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Update request and payload from the APB clock side
  input  logic                    request,
  input  logic [1:0]              kind,
  input  logic [3:0]              defaults,
  input  logic [VECTOR_WIDTH-1:0] seeds,
  output logic                    acknowledge,
  output logic                    error,
  output logic                    defaults_valid,

  // Feeder
  output logic                    default_stochastic,
  output logic                    default_saturate,
  output logic                    seed_request,
  input  logic                    seed_issued,
  input  logic                    seed_captured,
  input  logic                    error_set,
  output logic [VECTOR_WIDTH-1:0] core_seeds
);

  localparam logic [1:0] KIND_DEFAULTS = 2'd0;
  localparam logic [1:0] KIND_SEEDS    = 2'd1;

  typedef enum logic [1:0] {
    IDLE,
    SEED_ISSUE,
    SEED_FLIGHT,
    DONE
  } state_t;

  // ---------------------------------------------------------------------------
  // Request synchronizer
  // ---------------------------------------------------------------------------
  logic request_sync;

  vcvt_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // ---------------------------------------------------------------------------
  // Handshake
  // ---------------------------------------------------------------------------
  // The payload has been stable since the request rose, two edges before the
  // synchronized request is seen, so it is copied at that edge.
  //
  // The request falls before the acknowledge rises only when the APB side is
  // reset. The copy is then an orphan: it is still applied once, but raises no
  // acknowledge, so that the acknowledge always answers the request that is
  // up now and a request that rises afterwards is taken as a new update.
  state_t state;
  logic   copy;
  logic   copy_defaults;
  logic   copy_seeds;
  logic   copy_clear;
  logic   orphan;
  logic   orphan_seen;

  assign copy          = (state == IDLE) & request_sync;
  assign copy_defaults = copy & (kind == KIND_DEFAULTS);
  assign copy_seeds    = copy & (kind == KIND_SEEDS);
  assign copy_clear    = copy & (kind != KIND_DEFAULTS) & (kind != KIND_SEEDS);

  assign seed_request = (state == SEED_ISSUE);
  assign orphan_seen  = orphan | !request_sync;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end
    else begin
      case (state)
        IDLE: begin
          if (copy_seeds) begin
            state <= SEED_ISSUE;
          end
          else if (copy) begin
            state <= DONE;
          end
        end
        SEED_ISSUE: begin
          if (seed_issued) begin
            state <= SEED_FLIGHT;
          end
        end
        SEED_FLIGHT: begin
          if (seed_captured) begin
            state <= DONE;
          end
        end
        default: begin
          if (orphan_seen) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Set when the request is seen low while a copy is held and not yet
  // acknowledged; cleared in IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan <= 1'b0;
    end
    else begin
      orphan <= (state != IDLE) & !acknowledge & orphan_seen;
    end
  end

  // Acknowledge rises one edge after the state, behind defaults_valid, and
  // only for a copy whose request is still up
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end
    else begin
      acknowledge <= (state == DONE) & !orphan_seen;
    end
  end

  // ---------------------------------------------------------------------------
  // Defaults and sticky error
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      defaults_valid <= 1'b0;
    end
    else if (copy_defaults) begin
      defaults_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_defaults) begin
      default_stochastic <= defaults[0];
      default_saturate   <= defaults[2];
    end
  end

  // A reserved op decoded at the clearing edge counts as later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= 1'b0;
    end
    else if (error_set) begin
      error <= 1'b1;
    end
    else if (copy_clear) begin
      error <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Seeds, one register per lane
  // ---------------------------------------------------------------------------
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  lane_clk;
    logic [LANE_WIDTH-1:0] lane_seed;

    vcvt_clock_gate u_gate (
      .clk         (clk),
      .enable      (copy_seeds),
      .scan_en     (scan_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_seed <= seeds[lane*LANE_WIDTH +: LANE_WIDTH];
    end

    assign core_seeds[lane*LANE_WIDTH +: LANE_WIDTH] = lane_seed;
  end

endmodule
