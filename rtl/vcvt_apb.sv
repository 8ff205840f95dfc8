// =============================================================================
// vcvt_apb.sv
// APB block holding every clock-domain crossing
// =============================================================================

module vcvt_apb
  import vcvt_pkg::*;
(
  // APB clock side
  input  logic                    apb_clk,
  input  logic                    apb_logic_rst_n,
  input  logic                    apb_port_rst_n,
  input  logic                    psel,
  input  logic                    penable,
  input  logic                    pwrite,
  input  logic [11:0]             paddr,
  input  logic [31:0]             pwdata,
  output logic [31:0]             prdata,
  output logic                    pready,
  output logic                    pslverr,

  // Core clock side
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  output logic                    defaults_valid,
  output logic                    default_stochastic,
  output logic                    default_saturate,
  output logic                    seed_request,
  input  logic                    seed_issued,
  input  logic                    seed_captured,
  input  logic                    error_set,
  output logic [VECTOR_WIDTH-1:0] core_seeds
);

  logic                    request;
  logic [1:0]              kind;
  logic [3:0]              defaults;
  logic [VECTOR_WIDTH-1:0] seeds;
  logic                    acknowledge;
  logic                    error;

  vcvt_apb_regs u_regs (
    .apb_clk             (apb_clk),
    .rst_n               (apb_logic_rst_n),
    .port_rst_n          (apb_port_rst_n),
    .scan_en             (scan_en),
    .psel                (psel),
    .penable             (penable),
    .pwrite              (pwrite),
    .paddr               (paddr),
    .pwdata              (pwdata),
    .prdata              (prdata),
    .pready              (pready),
    .pslverr             (pslverr),
    .request             (request),
    .kind                (kind),
    .defaults            (defaults),
    .seeds               (seeds),
    .core_acknowledge    (acknowledge),
    .core_error          (error),
    .core_defaults_ready (defaults_valid)
  );

  vcvt_apb_core u_core (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .kind               (kind),
    .defaults           (defaults),
    .seeds              (seeds),
    .acknowledge        (acknowledge),
    .error              (error),
    .defaults_valid     (defaults_valid),
    .default_stochastic (default_stochastic),
    .default_saturate   (default_saturate),
    .seed_request       (seed_request),
    .seed_issued        (seed_issued),
    .seed_captured      (seed_captured),
    .error_set          (error_set),
    .core_seeds         (core_seeds)
  );

endmodule
