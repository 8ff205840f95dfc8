// =============================================================================
// vcvt_tb.sv
// Self-checking top-level testbench of vcvt
// =============================================================================

module vcvt_tb;

  timeunit 1ns;
  timeprecision 100fs;

  import vcvt_pkg::SLOTS;

  // ---------------------------------------------------------------------------
  // Bench constants
  // ---------------------------------------------------------------------------
  localparam int          MAX_VARIANTS    = 16;
  localparam int          STAGING_ENTRIES = 128;
  localparam int          PIPELINE_EDGES  = 11;
  localparam int          LATENCY_LIMIT   = 12;
  localparam int          OP_LEAD_EDGES   = 8;
  localparam int          STALL_LIMIT     = 4000;
  localparam int          IDLE_LEAD       = 100;
  localparam int          IDLE_CYCLES     = 2000;
  localparam real         APB_PERIOD_NS   = 10.0;
  localparam longint      NEVER           = 64'h3fff_ffff_ffff_ffff;

  localparam logic [11:0] REG_STATUS      = 12'h000;
  localparam logic [11:0] REG_DEFAULTS    = 12'h004;
  localparam logic [11:0] REG_COMMAND     = 12'h008;
  localparam logic [11:0] REG_SEED        = 12'h040;

  localparam int          STATUS_BUSY     = 0;
  localparam int          STATUS_ERROR    = 1;
  localparam int          STATUS_DEFAULTS = 2;

  // ---------------------------------------------------------------------------
  // Clocks, resets and ports
  // ---------------------------------------------------------------------------
  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         apb_clk      = 1'b0;
  logic         apb_rst_n    = 1'b0;

  logic         ld_valid     = 1'b0;
  logic         ld_ready;
  logic [511:0] ld_data      = '0;
  logic         op_valid     = 1'b0;
  logic         op_ready;
  logic [31:0]  op_word      = '0;
  logic         wp_valid;
  logic         wp_ready     = 1'b0;
  logic [511:0] wp_data;
  logic [11:0]  wp_tag;
  logic [2:0]   wp_index;

  logic         apb_psel     = 1'b0;
  logic         apb_penable  = 1'b0;
  logic         apb_pwrite   = 1'b0;
  logic [11:0]  apb_paddr    = '0;
  logic [31:0]  apb_pwdata   = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         scan_en      = 1'b0;
  logic         scan_mode    = 1'b0;
  logic [38:0]  scan_in      = '0;
  logic [38:0]  scan_out;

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

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------
  string       test_name    = "";
  int unsigned run_seed     = 1;
  int unsigned rng_state    = 32'h1234_5678;
  real         period_ns    = 0.9375;
  real         apb_phase_ns = 3.3;
  int          errors       = 0;
  int          report_limit = 20;
  int          report_from  = 0;
  bit          trace_latency = 1'b0;
  bit          trace_apb     = 1'b0;
  int          vectors_checked = 0;
  int          apb_accesses = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors - report_from <= report_limit)
      $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  // xorshift32, so that runs repeat whatever $urandom does
  function automatic int unsigned random_word();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic bit random_percent(input int percent);
    return (random_word() % 100) < percent;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic [511:0] random_vector();
    logic [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = random_word();
    return value;
  endfunction

  // ---------------------------------------------------------------------------
  // Clock generation
  // ---------------------------------------------------------------------------
  // Half periods are counted in steps of the 100 fs precision so that the
  // 937.5 ps period is exact.
  initial begin
    int total_steps;
    int high_steps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.9375;
    total_steps = int'(period_ns * 1.0e4);
    high_steps  = total_steps / 2;
    forever begin
      #((total_steps - high_steps) * 1.0e-4) clk = 1'b1;
      #(high_steps * 1.0e-4) clk = 1'b0;
    end
  end

  // The APB phase comes from the run's seed, which the main sequence reads at
  // time 0, so this clock starts a step later.
  initial begin
    #0.1;
    #(apb_phase_ns);
    forever begin
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b1;
      #(APB_PERIOD_NS / 2.0) apb_clk = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Op word decode
  // ---------------------------------------------------------------------------
  typedef struct {
    int src_width;
    int dst_width;
    int ratio;
    int sub_beats;
    int sources;
    int dests;
    int beats;
    bit narrowing;
    bit widening;
    bit reserved;
  } shape_t;

  function automatic int format_width(input logic [3:0] code);
    case (code)
      4'd0:               return 64;
      4'd1, 4'd8:         return 32;
      4'd2, 4'd3, 4'd7:   return 16;
      4'd4, 4'd5, 4'd6:   return 8;
      default:            return 64;
    endcase
  endfunction

  function automatic shape_t decode_shape(input logic [31:0] word);
    shape_t shape;
    int     wide;
    int     narrow;
    int     lane_elements;
    int     slot_elements;
    shape.src_width = format_width(word[3:0]);
    shape.dst_width = format_width(word[7:4]);
    shape.narrowing = shape.src_width > shape.dst_width;
    shape.widening  = shape.src_width < shape.dst_width;
    shape.reserved  = (word[3:0] > 4'd8) || (word[7:4] > 4'd8) || (word[9:8] == 2'd3) || (word[11:10] == 2'd3);
    wide            = shape.narrowing ? shape.src_width : shape.dst_width;
    narrow          = shape.narrowing ? shape.dst_width : shape.src_width;
    shape.ratio     = wide / narrow;
    lane_elements   = 64 / wide;
    slot_elements   = lane_elements < SLOTS ? lane_elements : SLOTS;
    shape.sub_beats = lane_elements / slot_elements;
    shape.sources   = shape.narrowing ? shape.ratio : 1;
    shape.dests     = shape.widening ? shape.ratio : 1;
    shape.beats     = shape.ratio * shape.sub_beats;
    return shape;
  endfunction

  // ---------------------------------------------------------------------------
  // Case storage
  // ---------------------------------------------------------------------------
  typedef enum int {ITEM_OP, ITEM_SEED, ITEM_DEFAULTS, ITEM_RESEED} item_kind_t;

  typedef struct {
    item_kind_t       kind;
    logic [31:0]      word;
    logic [7:0][63:0] seeds;
    logic [3:0]       defaults;
    int               op;
    int               dests_before;
  } item_t;

  typedef struct {
    logic [11:0]  tag;
    logic [2:0]   index;
    logic [511:0] data;
  } dest_t;

  string        case_name = "";
  item_t        items[$];
  logic [511:0] sources[$];
  logic [31:0]  op_words[$];
  dest_t        expected[MAX_VARIANTS][$];
  int           variant_count   = 1;
  int           case_error      = -1;

  logic [511:0] written[$];

  int           dest_op[$];
  int           dest_wider[$];
  int           dest_end_beat[$];
  int           beat_op[$];
  int           beat_source[$];
  int           source_last_beat[$];

  // ---------------------------------------------------------------------------
  // Stimulus settings
  // ---------------------------------------------------------------------------
  typedef enum int {FLOW_FULL, FLOW_RANDOM, FLOW_BURST} flow_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_PERIODIC, READY_FORCED} ready_mode_t;

  flow_t       load_flow       = FLOW_FULL;
  int          load_percent    = 100;
  flow_t       op_flow         = FLOW_FULL;
  int          op_percent      = 100;
  ready_mode_t ready_mode      = READY_ALWAYS;
  int          ready_percent   = 100;
  int          ready_period    = 5;
  int          ready_low       = 1;
  int          ready_phase     = 0;
  bit          ready_forced    = 1'b1;
  bit          junk_inputs     = 1'b1;
  bit          load_enable     = 1'b1;

  int          burst_left      = 0;
  int          gap_left        = 0;
  int          gap_length      = 0;
  int          burst_length    = 0;

  // ---------------------------------------------------------------------------
  // Epoch state (one case run between resets)
  // ---------------------------------------------------------------------------
  bit          epoch_active     = 1'b0;
  bit          core_fresh       = 1'b0;
  int          load_next        = 0;
  int          ops_released     = 0;
  int          ops_accepted     = 0;
  longint      load_edge[$];
  longint      op_edge[$];
  int          out_count        = 0;
  int          sources_freed    = 0;
  bit          variant_alive[MAX_VARIANTS];
  int          seen[int];
  longint      trust_from_edge  = NEVER;

  int          chain_beat       = 0;
  longint      chain_bound      = -1000;
  longint      chain_bound_data = -1000;
  bit          chain_trusted    = 1'b0;
  longint      chain_read_upper = 0;
  int          latency_checked  = 0;
  int          latency_skipped  = 0;
  longint      latency_worst    = 0;
  longint      latency_best     = NEVER;

  bit          measure_rate     = 1'b0;
  longint      rate_first       = -1;
  longint      rate_last        = -1;
  longint      rate_first_width = 0;
  longint      rate_vectors     = 0;
  realtime     rate_first_time  = 0;
  realtime     rate_last_time   = 0;

  function automatic int first_alive();
    for (int v = 0; v < variant_count; v++)
      if (variant_alive[v])
        return v;
    return 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Cycle engine
  // ---------------------------------------------------------------------------
  // Everything that touches the core ports happens at the falling edge: the
  // transfers of the edge just passed are counted, the outputs checked, and
  // the inputs for the next edge driven. Sequences wait on cycle_done, so they
  // always act after the engine within a cycle.
  event        cycle_done;
  longint      cycle            = 0;
  logic [3:0]  core_reset_taps  = 4'b0000;
  logic [3:0]  apb_reset_taps   = 4'b0000;
  longint      unfrozen_at[$];
  longint      unfrozen_count   = 0;
  logic [1:0]  ready_history    = 2'b00;
  bit          load_ready_seen  = 1'b0;
  bit          op_ready_seen    = 1'b0;
  bit          wp_held          = 1'b0;
  logic [511:0] held_data       = '0;
  logic [11:0] held_tag         = '0;
  logic [2:0]  held_index       = '0;
  longint      wp_load_edge     = 0;
  longint      last_progress    = 0;
  longint      core_reset_release = 0;
  longint      core_reset_assert  = 0;
  bit          core_reset_request = 1'b1;
  int          load_transfers   = 0;
  int          op_transfers     = 0;
  int          wp_transfers     = 0;

  initial unfrozen_at.push_back(0);

  always @(posedge clk) begin
    cycle           <= cycle + 1;
    core_reset_taps <= {core_reset_taps[2:0], rst_n};
  end

  always @(posedge apb_clk)
    apb_reset_taps <= {apb_reset_taps[2:0], apb_rst_n};

  function automatic longint unfrozen_between(input longint from_edge, input longint to_edge);
    longint low;
    longint high;
    low  = from_edge < 0 ? 0 : from_edge;
    high = to_edge;
    if (high >= unfrozen_at.size())
      high = unfrozen_at.size() - 1;
    if (low > high)
      return 0;
    return unfrozen_at[high] - unfrozen_at[low];
  endfunction

  // First edge at or after `edge_number` that is not frozen
  function automatic longint next_unfrozen(input longint edge_number);
    longint candidate;
    candidate = edge_number < 1 ? 1 : edge_number;
    while (candidate < unfrozen_at.size() && unfrozen_at[candidate] == unfrozen_at[candidate - 1])
      candidate++;
    return candidate;
  endfunction

  // Last edge with `count` unfrozen edges after it up to `to_edge`
  function automatic longint unfrozen_before(input longint to_edge, input int count);
    longint candidate;
    candidate = to_edge;
    while (candidate > 0 && unfrozen_between(candidate, to_edge) < count)
      candidate--;
    return candidate;
  endfunction

  // Latency. The read edge R of a beat is not visible at the ports, but it is
  // bounded from below: a new read happens only on an unfrozen edge, no earlier
  // than the load edge of its source plus 2, the op edge plus 1, and the next
  // unfrozen edge after the previous beat's read. The unfrozen edges from that
  // bound to the edge W that loads the port register are therefore an upper
  // bound of the specification's latency and must be at most 12.
  //
  // The bound equals R only when the data decides it, so a vector is checked
  // against 12 only when (a) its op was accepted at least OP_LEAD_EDGES unfrozen
  // edges before the bound, so that the op path cannot hold the read back, and
  // (b) the feeder was idle when the data arrived: the previous vector's read,
  // at most 11 unfrozen edges before its own W, lies before the bound, or the
  // previous beat was itself checked. The data-only bound gives a lower limit
  // of 11 on every vector.
  function automatic void check_latency(input int dest, input longint write_edge);
    longint data_edge;
    longint op_ready_edge;
    longint chain_edge;
    bit     feeder_idle;
    longint bound;
    longint bound_data;
    longint upper;
    longint lower;
    bit     trusted;
    int     op;
    int     source;
    while (chain_beat <= dest_end_beat[dest]) begin
      op     = beat_op[chain_beat];
      source = beat_source[chain_beat];
      if (source >= load_edge.size() || op >= op_edge.size()) begin
        fail($sformatf("vector %0d written before its source vector %0d or op %0d was accepted", dest, source, op));
        return;
      end
      data_edge     = next_unfrozen(load_edge[source] + 2);
      op_ready_edge = next_unfrozen(op_edge[op] + 1);
      chain_edge    = next_unfrozen(chain_bound + 1);
      bound         = chain_edge;
      if (data_edge > bound)
        bound = data_edge;
      if (op_ready_edge > bound)
        bound = op_ready_edge;
      bound_data    = next_unfrozen(chain_bound_data + 1);
      if (data_edge > bound_data)
        bound_data = data_edge;
      feeder_idle = chain_read_upper >= 0 && data_edge > next_unfrozen(chain_read_upper + 1);
      trusted = (op_edge[op] >= trust_from_edge)
             && (unfrozen_between(op_edge[op], bound) >= OP_LEAD_EDGES)
             && ((bound == data_edge && feeder_idle) || ((bound == data_edge || bound == chain_edge) && chain_trusted));
      chain_read_upper = -1;
      chain_bound      = bound;
      chain_bound_data = bound_data;
      chain_trusted    = trusted;
      chain_beat++;
    end
    lower = unfrozen_between(chain_bound_data, write_edge);
    upper = unfrozen_between(chain_bound, write_edge);
    chain_read_upper = unfrozen_before(write_edge, PIPELINE_EDGES);
    if (trace_latency)
      note($sformatf("latency: vector %0d W %0d source %0d at %0d op %0d at %0d bound %0d data bound %0d trusted %0d upper %0d lower %0d",
                     dest, write_edge, source, load_edge[source], op, op_edge[op], chain_bound, chain_bound_data,
                     chain_trusted, upper, lower));
    if (write_edge < chain_bound_data || lower < PIPELINE_EDGES)
      fail($sformatf("vector %0d (tag %h) loaded at edge %0d, only %0d unfrozen edges after its earliest possible read at %0d",
                     dest, dest_op.size() > dest ? op_words[dest_op[dest]][31:20] : 12'h0, write_edge, lower, chain_bound_data));
    if (!chain_trusted) begin
      latency_skipped++;
      return;
    end
    latency_checked++;
    if (upper > latency_worst)
      latency_worst = upper;
    if (upper < latency_best)
      latency_best = upper;
    if (upper > LATENCY_LIMIT)
      fail($sformatf("vector %0d (tag %h) latency bound %0d edges exceeds %0d", dest,
                     op_words[dest_op[dest]][31:20], upper, LATENCY_LIMIT));
  endfunction

  function automatic string lane_differences(input logic [511:0] got, input logic [511:0] want);
    string text;
    text = "";
    for (int lane = 0; lane < 8; lane++)
      if (got[64*lane +: 64] != want[64*lane +: 64])
        text = {text, $sformatf(" lane %0d got %h want %h", lane, got[64*lane +: 64], want[64*lane +: 64])};
    return text;
  endfunction

  function automatic void check_output(input longint write_edge);
    int    match_count;
    int    shown;
    int    key;
    bit    previous_alive[MAX_VARIANTS];
    dest_t want;

    wp_transfers++;
    if (!epoch_active) begin
      fail($sformatf("write port transfer with no case running: tag %h index %0d", wp_tag, wp_index));
      return;
    end
    if (out_count >= expected[0].size()) begin
      fail($sformatf("%s: extra vector tag %h index %0d after all %0d expected", case_name, wp_tag, wp_index,
                     expected[0].size()));
      return;
    end

    // Compare with every surviving variant
    shown       = first_alive();
    match_count = 0;
    for (int v = 0; v < MAX_VARIANTS; v++)
      previous_alive[v] = variant_alive[v];
    for (int v = 0; v < variant_count; v++) begin
      if (!variant_alive[v])
        continue;
      want = expected[v][out_count];
      if (wp_data === want.data && wp_tag === want.tag && wp_index === want.index)
        match_count++;
      else
        variant_alive[v] = 1'b0;
    end
    if (match_count == 0) begin
      want = expected[shown][out_count];
      fail($sformatf("%s: vector %0d (op %0d) got tag %h index %0d, want tag %h index %0d;%s", case_name, out_count,
                     dest_op[out_count], wp_tag, wp_index, want.tag, want.index, lane_differences(wp_data, want.data)));
      for (int v = 0; v < MAX_VARIANTS; v++)
        variant_alive[v] = previous_alive[v];
    end

    written.push_back(wp_data);

    // Each (tag, index) exactly once
    key = {wp_tag, wp_index};
    if (seen.exists(key)) begin
      seen[key]++;
      fail($sformatf("%s: tag %h index %0d written %0d times", case_name, wp_tag, wp_index, seen[key]));
    end else begin
      seen[key] = 1;
    end

    check_latency(out_count, write_edge);

    // Wider-side vectors for the throughput figure
    if (measure_rate) begin
      if (rate_first < 0) begin
        rate_first       = cycle;
        rate_first_width = dest_wider[out_count];
        rate_first_time  = $realtime;
      end
      rate_last      = cycle;
      rate_last_time = $realtime;
      rate_vectors  += dest_wider[out_count];
    end

    // Sources whose last beat is behind this vector have left the buffer
    while (sources_freed < source_last_beat.size() && source_last_beat[sources_freed] <= dest_end_beat[out_count])
      sources_freed++;

    out_count++;
    vectors_checked++;
  endfunction

  function automatic void drive_load(input bit taken);
    bit offer;
    if (taken && burst_left > 0)
      burst_left--;
    if (!epoch_active || !load_enable || load_next >= sources.size()) begin
      ld_valid = 1'b0;
      if (junk_inputs)
        ld_data = random_vector();
      return;
    end
    if (ld_valid && !taken && load_flow != FLOW_RANDOM) begin
      offer = 1'b1;
    end else begin
      case (load_flow)
        FLOW_FULL:   offer = 1'b1;
        FLOW_RANDOM: offer = random_percent(load_percent);
        default: begin
          if (burst_left == 0 && gap_left == 0) begin
            gap_length   = gap_length % 50 + 1;
            burst_length = burst_length % 4 + 1;
            gap_left     = gap_length;
            burst_left   = burst_length;
          end
          if (gap_left > 0) begin
            gap_left--;
            offer = 1'b0;
          end else begin
            offer = 1'b1;
          end
        end
      endcase
    end
    ld_valid = offer;
    if (offer)
      ld_data = sources[load_next];
    else if (junk_inputs)
      ld_data = random_vector();
  endfunction

  function automatic void drive_op(input bit taken);
    bit offer;
    if (!epoch_active || ops_accepted >= ops_released) begin
      op_valid = 1'b0;
      if (junk_inputs)
        op_word = random_word();
      return;
    end
    if (op_valid && !taken && op_flow != FLOW_RANDOM)
      offer = 1'b1;
    else
      offer = op_flow == FLOW_FULL ? 1'b1 : random_percent(op_percent);
    op_valid = offer;
    if (offer)
      op_word = op_words[ops_accepted];
    else if (junk_inputs)
      op_word = random_word();
  endfunction

  function automatic void drive_ready();
    case (ready_mode)
      READY_ALWAYS:   wp_ready = 1'b1;
      READY_RANDOM:   wp_ready = random_percent(ready_percent);
      READY_PERIODIC: begin
        wp_ready    = ready_phase >= ready_low;
        ready_phase = (ready_phase + 1) % ready_period;
      end
      default:        wp_ready = ready_forced;
    endcase
  endfunction

  always @(negedge clk) begin : engine
    bit load_taken;
    bit op_taken;
    bit ready_q;
    bit handshake_off;
    bit frozen_edge;

    // Unfrozen edge count. Edge `cycle` holds when wp_ready was low two cycles ago.
    frozen_edge = !ready_history[1];
    unfrozen_count += frozen_edge ? 0 : 1;
    unfrozen_at.push_back(unfrozen_count);

    // Transfers at the edge just passed
    load_taken = ld_valid && load_ready_seen;
    op_taken   = op_valid && op_ready_seen;
    if (load_taken) begin
      load_transfers++;
      last_progress = cycle;
      if (epoch_active) begin
        load_edge.push_back(cycle);
        load_next++;
      end
    end
    if (op_taken) begin
      op_transfers++;
      last_progress = cycle;
      if (epoch_active) begin
        op_edge.push_back(cycle);
        ops_accepted++;
      end
    end

    // Core reset: the handshakes are low from the second edge after the reset
    // is first sampled until the third edge after it is released
    handshake_off = !core_reset_taps[2] || !core_reset_taps[3];
    if (cycle >= 4 && handshake_off && (ld_ready || op_ready || wp_valid))
      fail($sformatf("core reset: ld_ready %b op_ready %b wp_valid %b while the logic is in reset",
                     ld_ready, op_ready, wp_valid));

    // ld_ready is low only when the buffer would be full, or around a reset.
    // Every source accepted and not yet behind a written vector may still be
    // in the buffer, which bounds its use from above.
    if (epoch_active && load_enable && !handshake_off && cycle > core_reset_release + 8 && !ld_ready
        && load_next < sources.size() && load_next - sources_freed < STAGING_ENTRIES - 2)
      fail($sformatf("ld_ready low with at most %0d of %0d entries in use", load_next - sources_freed, STAGING_ENTRIES));

    // Write port, held contents under freeze and then the transfer check. The
    // port is judged only from the edge at which the first reset has cleared
    // it, because a gate-level start may leave it at any value before that.
    ready_q = ready_history[0];
    if (cycle >= 4 && wp_held && !handshake_off) begin
      if (!wp_valid)
        fail("wp_valid fell without a transfer");
      else if (wp_data !== held_data || wp_tag !== held_tag || wp_index !== held_index)
        fail($sformatf("write port changed without a transfer: tag %h index %0d became tag %h index %0d",
                       held_tag, held_index, wp_tag, wp_index));
    end
    if (wp_valid && !wp_held)
      wp_load_edge = cycle;
    if (cycle >= 4 && wp_valid && ready_q) begin
      last_progress = cycle;
      check_output(wp_load_edge);
    end
    wp_held    = wp_valid && !ready_q;
    held_data  = wp_data;
    held_tag   = wp_tag;
    held_index = wp_index;

    // Inputs for the next edge
    drive_load(load_taken);
    drive_op(op_taken);
    drive_ready();
    load_ready_seen = ld_ready;
    op_ready_seen   = op_ready;
    ready_history   = {ready_history[0], wp_ready};

    // Core reset pin, with Ea or Er at the next edge
    if (rst_n && core_reset_request)
      core_reset_assert = cycle + 1;
    if (!rst_n && !core_reset_request)
      core_reset_release = cycle + 1;
    rst_n = !core_reset_request;
    ->cycle_done;
  end

  // ---------------------------------------------------------------------------
  // APB master
  // ---------------------------------------------------------------------------
  // Like the core engine, one falling-edge process drives every APB pin. The
  // sequencer posts one access at a time and waits on apb_cycle_done, so it
  // always acts after this process within a cycle. Pins must never be written
  // from the class below, because Verilator then left the design's
  // combinational logic on the old pin values for a cycle.
  typedef enum int {APB_IDLE, APB_SETUP, APB_ACCESS, APB_COMPLETE} apb_phase_t;

  event        apb_cycle_done;
  apb_phase_t  apb_phase         = APB_IDLE;
  bit          apb_lock          = 1'b0;
  bit          apb_posted        = 1'b0;
  bit          apb_post_write    = 1'b0;
  logic [11:0] apb_post_address  = '0;
  logic [31:0] apb_post_data     = '0;
  bit          apb_answered      = 1'b0;
  logic [31:0] apb_answer_data   = '0;
  bit          apb_answer_error  = 1'b0;
  int          apb_done_outs     = 0;
  int          apb_waited        = 0;
  bit          apb_reset_request = 1'b1;
  int          apb_transfers     = 0;
  int          apb_cycle         = 0;

  always @(negedge apb_clk) begin : apb_master
    apb_cycle++;
    if (trace_apb)
      note($sformatf("apb: rst_n %b psel %b penable %b pwrite %b paddr %h pwdata %h | pready %b prdata %h pslverr %b",
                     apb_rst_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_prdata,
                     apb_pslverr));

    // APB reset: pready is low from the second edge after the reset is first
    // sampled until the third edge after it is released
    if (apb_cycle >= 4 && (!apb_reset_taps[2] || !apb_reset_taps[3]) && apb_pready)
      fail("APB reset: apb_pready high while the logic is in reset");
    if (apb_psel && apb_penable && apb_pready)
      apb_transfers++;
    apb_rst_n = !apb_reset_request;

    // Phases of the access in progress
    case (apb_phase)
      APB_SETUP: begin
        apb_penable = 1'b1;
        apb_phase   = APB_ACCESS;
        apb_waited  = 0;
      end
      APB_COMPLETE: begin
        apb_psel    = 1'b0;
        apb_penable = 1'b0;
        apb_pwrite  = 1'b0;
        apb_phase   = APB_IDLE;
      end
      default: ;
    endcase

    // The access completes at the next edge when pready is high now
    if (apb_phase == APB_ACCESS) begin
      if (apb_pready) begin
        apb_answer_data  = apb_prdata;
        apb_answer_error = apb_pslverr;
        apb_done_outs    = out_count;
        apb_answered     = 1'b1;
        apb_phase        = APB_COMPLETE;
      end else if (apb_waited >= 400) begin
        fail($sformatf("APB access to %h got no pready", apb_paddr));
        apb_answered = 1'b1;
        apb_phase    = APB_COMPLETE;
      end else begin
        apb_waited++;
      end
    end

    // A posted access starts back to back with the previous one
    if (apb_phase == APB_IDLE && apb_posted) begin
      apb_psel    = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite  = apb_post_write;
      apb_paddr   = apb_post_address;
      apb_pwdata  = apb_post_write ? apb_post_data : random_word();
      apb_posted  = 1'b0;
      apb_phase   = APB_SETUP;
    end
    ->apb_cycle_done;
  end

  // Edge numbers of the last release (Er) and the last completed access
  longint      apb_edge_count    = 0;
  longint      apb_release_edge  = -1;
  longint      apb_complete_edge = -1;
  int          apb_completions   = 0;

  always @(posedge apb_clk) begin : apb_edges
    apb_edge_count++;
    if (apb_rst_n && !apb_reset_taps[0])
      apb_release_edge = apb_edge_count;
    if (apb_psel && apb_penable && apb_pready) begin
      apb_complete_edge = apb_edge_count;
      apb_completions++;
    end
  end

  logic [63:0] seed_shadow [8];
  logic [3:0]  defaults_shadow = 4'h0;

  // ---------------------------------------------------------------------------
  // Case sequencing state
  // ---------------------------------------------------------------------------
  bit     core_reset_unseen  = 1'b0;

  typedef enum int {
    HOOK_NONE,
    HOOK_CORE_RESET_AFTER_DEFAULTS,
    HOOK_CORE_RESET_IN_SEED,
    HOOK_APB_RESET_IN_SEED,
    HOOK_APB_RESET_FOR_ZERO_DEFAULTS,
    HOOK_ERROR_CHECKS
  } hook_t;

  hook_t  hook            = HOOK_NONE;
  bit     hook_done       = 1'b0;
  bit     error_expected  = 1'b0;
  int     reserved_count  = 0;
  int     clears_done     = 0;

  // Variant files: which switch point survived
  function automatic int surviving_variant();
    int found;
    found = -1;
    for (int v = 0; v < variant_count; v++)
      if (variant_alive[v]) begin
        if (found >= 0)
          return -2;
        found = v;
      end
    return found;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected results of the APB reset update test
  // ---------------------------------------------------------------------------
  // The test builds its own ops. Their results follow from the specification,
  // sections 4.1 to 4.3: E4M3 widened to FP64 is exact, and FP32 to INT8 at
  // scale 9 rounds stochastically on the 16 bits below the integer point.
  localparam int UPDATE_OPS = 5;
  localparam int RETRY_OPS  = 2;

  // Results of the INT8 ops had saturation stayed on, by seed beat placement
  logic [511:0] saturating[2][$];

  // Results of the ops after a DEFAULTS retry had the retry not been applied
  logic [511:0] retry_unsaturated[2][$];

  function automatic logic [63:0] lfsr_advanced(input logic [63:0] state);
    repeat (64)
      state = {state[62:0], state[63] ^ state[62] ^ state[60] ^ state[59]};
    return state;
  endfunction

  function automatic logic [63:0] fp64_from_e4m3(input logic [7:0] bits);
    logic       sign;
    logic [3:0] exponent;
    logic [2:0] fraction;
    int         lead;
    sign     = bits[7];
    exponent = bits[6:3];
    fraction = bits[2:0];
    if (exponent == 4'hF && fraction == 3'h7)
      return 64'h7FF8_0000_0000_0000;
    if (exponent == 0 && fraction == 0)
      return {sign, 63'h0};
    if (exponent == 0) begin
      lead = fraction[2] ? 2 : fraction[1] ? 1 : 0;
      return {sign, 11'(1014 + lead), 52'(fraction ^ (3'b001 << lead)) << (52 - lead)};
    end
    return {sign, 11'(1016 + exponent), fraction, 49'h0};
  endfunction

  // Scaled by 2^9, the magnitude times 2^16 is the significand shifted right
  // by 125 minus the exponent, so from exponent 125 on it is 128 or more.
  function automatic logic [7:0] int8_from_fp32(input logic [31:0] bits, input logic [15:0] random,
                                                input bit saturate);
    logic        sign;
    int          exponent;
    logic [23:0] significand;
    logic [63:0] fixed;
    int          value;
    sign     = bits[31];
    exponent = int'(bits[30:23]);
    if (exponent == 255 && bits[22:0] == 0)
      return !saturate ? 8'h80 : sign ? 8'h80 : 8'h7F;
    if (exponent == 255)
      return saturate ? 8'h00 : 8'h80;
    if (exponent >= 125)
      return !saturate ? 8'h80 : sign ? 8'h80 : 8'h7F;
    significand = {exponent != 0, bits[22:0]};
    if (exponent == 0)
      exponent = 1;
    fixed = 125 - exponent > 40 ? 64'h0 : 64'(significand) >> (125 - exponent);
    value = int'(fixed >> 16) + int'((17'(fixed[15:0]) + 17'(random)) >> 16);
    if (sign)
      value = -value;
    if (value > 127 || value < -128)
      return !saturate ? 8'h80 : sign ? 8'h80 : 8'h7F;
    return 8'(value);
  endfunction

  // In range and stochastic, beyond the range, specials and tiny values
  function automatic logic [31:0] random_fp32_element();
    logic        sign;
    logic [22:0] fraction;
    int          kind;
    sign     = random_word() % 2 == 1;
    fraction = 23'(random_word());
    kind     = int'(random_word() % 20);
    if (kind < 8)
      return {sign, 8'(random_range(110, 124)), fraction};
    if (kind < 11)
      return {1'b0, 8'(random_range(125, 134)), fraction};
    if (kind == 11)
      return 32'h3FBF_FFFF;
    if (kind < 14)
      return {1'b0, 8'(random_range(125, 254)), fraction};
    if (kind < 16)
      return {1'b1, 8'(random_range(125, 254)), fraction};
    if (kind == 16)
      return {sign, 8'hFF, 23'h0};
    if (kind == 17)
      return {sign, 8'hFF, fraction | 23'h1};
    if (kind == 18)
      return {sign, 31'h0};
    return {sign, 8'(random_range(0, 109)), fraction};
  endfunction

  // ---------------------------------------------------------------------------
  // Sequences
  // ---------------------------------------------------------------------------
  // Tasks live in a class because Verilator copies a module task into every
  // call site, which made the bench too large to compile.
  class bench_sequencer;

    task load_case(input string name);
      string        path;
      string        line;
      string        keyword;
      int           file;
      int           fields;
      int           variant;
      int           line_number;
      logic [511:0] data;
      logic [31:0]  word;
      logic [11:0]  tag;
      logic [3:0]   index;
      logic [63:0]  seed [8];
      logic [3:0]   round_code;
      logic [3:0]   saturate_code;
      dest_t        record;
      dest_t        common[$];
      dest_t        blocks[MAX_VARIANTS][$];
      item_t        item;

      clear_case(name);
      for (int v = 0; v < MAX_VARIANTS; v++)
        blocks[v].delete();
      variant       = -1;
      line_number   = 0;

      path = {"tests/cases/", name, ".txt"};
      file = $fopen(path, "r");
      if (file == 0) begin
        fail($sformatf("cannot open case file %s", path));
        return;
      end

      // Records
      while ($fgets(line, file) != 0) begin
        line_number++;
        keyword = "";
        fields  = $sscanf(line, "%s", keyword);
        if (fields < 1 || keyword.len() == 0 || keyword.getc(0) == "#")
          continue;
        item = '{kind: ITEM_OP, word: '0, seeds: '0, defaults: '0, op: -1, dests_before: 0};
        if (keyword == "ld") begin
          fields = $sscanf(line, "%s %h", keyword, data);
          sources.push_back(data);
        end else if (keyword == "op") begin
          fields    = $sscanf(line, "%s %h", keyword, word);
          item.kind = ITEM_OP;
          item.word = word;
          item.op   = op_words.size();
          op_words.push_back(word);
          items.push_back(item);
        end else if (keyword == "exp") begin
          fields       = $sscanf(line, "%s %h %h %h", keyword, tag, index, data);
          record.tag   = tag;
          record.index = index[2:0];
          record.data  = data;
          if (variant < 0)
            common.push_back(record);
          else
            blocks[variant].push_back(record);
        end else if (keyword == "seed" || keyword == "reseed") begin
          fields = $sscanf(line, "%s %h %h %h %h %h %h %h %h", keyword,
                           seed[0], seed[1], seed[2], seed[3], seed[4], seed[5], seed[6], seed[7]);
          item.kind = keyword == "seed" ? ITEM_SEED : ITEM_RESEED;
          for (int lane = 0; lane < 8; lane++)
            item.seeds[lane] = seed[lane];
          items.push_back(item);
        end else if (keyword == "defaults") begin
          fields        = $sscanf(line, "%s %h %h", keyword, round_code, saturate_code);
          item.kind     = ITEM_DEFAULTS;
          item.defaults = {saturate_code[1:0], round_code[1:0]};
          items.push_back(item);
        end else if (keyword == "variant") begin
          fields = $sscanf(line, "%s %h", keyword, variant);
          if (variant < 0 || variant >= MAX_VARIANTS) begin
            fail($sformatf("%s:%0d variant %0d out of range", path, line_number, variant));
            variant = 0;
          end
          if (variant + 1 > variant_count)
            variant_count = variant + 1;
        end else if (keyword == "error") begin
          fields     = $sscanf(line, "%s %h", keyword, case_error);
        end else begin
          fail($sformatf("%s:%0d unknown record %s", path, line_number, keyword));
        end
      end
      $fclose(file);

      // Variants share the records before the first variant block
      if (variant_count == 0) begin
        variant_count = 1;
        expected[0]   = common;
      end else begin
        for (int v = 0; v < variant_count; v++) begin
          expected[v] = common;
          foreach (blocks[v][k])
            expected[v].push_back(blocks[v][k]);
        end
      end

      index_case(path);
    endtask

    task clear_case(input string name);
      case_name     = name;
      items.delete();
      sources.delete();
      op_words.delete();
      for (int v = 0; v < MAX_VARIANTS; v++)
        expected[v].delete();
      dest_op.delete();
      dest_wider.delete();
      dest_end_beat.delete();
      beat_op.delete();
      beat_source.delete();
      source_last_beat.delete();
      variant_count = 0;
      case_error    = -1;
    endtask

    // Beats and destination vectors of a case, which must agree with its ops
    task index_case(input string path);
      int     dests;
      int     beats;
      int     source_base;
      shape_t shape;

      // Destination vectors and beats of every op
      dests       = 0;
      beats       = 0;
      source_base = 0;
      foreach (items[i]) begin
        items[i].dests_before = dests;
        if (items[i].kind != ITEM_OP)
          continue;
        shape = decode_shape(items[i].word);
        for (int v = 0; v < shape.ratio; v++) begin
          for (int b = 0; b < shape.sub_beats; b++) begin
            beat_op.push_back(items[i].op);
            beat_source.push_back(shape.narrowing ? source_base + v : source_base);
            if (shape.narrowing || v == shape.ratio - 1)
              if (b == shape.sub_beats - 1)
                source_last_beat.push_back(beats);
            if (b == shape.sub_beats - 1 && (!shape.narrowing || v == shape.ratio - 1)) begin
              dest_op.push_back(items[i].op);
              dest_wider.push_back(shape.narrowing ? shape.ratio : 1);
              dest_end_beat.push_back(beats);
            end
            beats++;
          end
        end
        dests       += shape.dests;
        source_base += shape.sources;
      end

      // The file must agree with the op words
      for (int i = 0; i < op_words.size(); i++)
        for (int j = 0; j < i; j++)
          if (op_words[i][31:20] == op_words[j][31:20])
            fail($sformatf("%s: ops %0d and %0d share tag %h", path, j, i, op_words[i][31:20]));
      if (source_base != sources.size())
        fail($sformatf("%s: ops read %0d source vectors, file has %0d", path, source_base, sources.size()));
      for (int v = 0; v < variant_count; v++) begin
        if (expected[v].size() != dests) begin
          fail($sformatf("%s: variant %0d has %0d vectors, ops write %0d", path, v, expected[v].size(), dests));
          continue;
        end
        foreach (expected[v][k]) begin
          int op;
          int first;
          op    = dest_op[k];
          first = k;
          while (first > 0 && dest_op[first - 1] == op)
            first--;
          if (expected[v][k].tag != op_words[op][31:20] || expected[v][k].index != 3'(k - first))
            fail($sformatf("%s: vector %0d has tag %h index %0d, op %0d gives tag %h index %0d", path, k,
                           expected[v][k].tag, expected[v][k].index, op, op_words[op][31:20], k - first));
        end
      end
      note($sformatf("case %s: %0d ops, %0d source vectors, %0d destination vectors, %0d beats, %0d variants",
                     case_name, op_words.size(), sources.size(), dests, beats, variant_count));
    endtask

    task set_flow(input flow_t load, input int load_pct, input flow_t op, input int op_pct,
                  input ready_mode_t ready, input int ready_pct);
      load_flow     = load;
      load_percent  = load_pct;
      op_flow       = op;
      op_percent    = op_pct;
      ready_mode    = ready;
      ready_percent = ready_pct;
      burst_left    = 0;
      gap_left      = 0;
      gap_length    = 0;
      burst_length  = 0;
    endtask

    task set_periodic_ready(input int period, input int low);
      ready_mode   = READY_PERIODIC;
      ready_period = period;
      ready_low    = low;
      ready_phase  = 0;
    endtask

    // A case built by its test is already in place and is not read from a file
    task start_epoch(input string name, input bit from_file = 1'b1);
      // Every case starts from the state after a core reset
      if (!core_fresh)
        fail($sformatf("bench: case %s started without a core reset since the last case", name));
      core_fresh = 1'b0;
      if (from_file)
        load_case(name);
      load_next        = 0;
      ops_released     = 0;
      ops_accepted     = 0;
      load_edge.delete();
      op_edge.delete();
      out_count        = 0;
      sources_freed    = 0;
      written.delete();
      seen.delete();
      for (int v = 0; v < MAX_VARIANTS; v++)
        variant_alive[v] = v < variant_count;
      chain_beat       = 0;
      chain_bound      = -1000;
      chain_bound_data = -1000;
      chain_trusted    = 1'b0;
      chain_read_upper = 0;
      latency_checked  = 0;
      latency_skipped  = 0;
      latency_worst    = 0;
      latency_best     = NEVER;
      epoch_active     = 1'b1;
    endtask

    task next_cycle();
      @(cycle_done);
    endtask

    task wait_cycles(input int count);
      repeat (count) @(cycle_done);
    endtask

    task apb_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                    output logic [31:0] read_data, output bit slave_error);
      while (apb_lock)
        @(apb_cycle_done);
      apb_lock         = 1'b1;
      apb_post_write   = write;
      apb_post_address = address;
      apb_post_data    = value;
      apb_answered     = 1'b0;
      apb_posted       = 1'b1;
      while (!apb_answered)
        @(apb_cycle_done);
      read_data   = apb_answer_data;
      slave_error = apb_answer_error;
      apb_accesses++;
      apb_lock    = 1'b0;
    endtask

    task apb_cycles(input int count);
      repeat (count) @(apb_cycle_done);
    endtask

    task apb_write(input logic [11:0] address, input logic [31:0] value, input bit want_error);
      logic [31:0] unused;
      bit          slave_error;
      apb_access(1'b1, address, value, unused, slave_error);
      if (address == REG_COMMAND && value[1:0] == 2'b01 && !slave_error && !epoch_active)
        core_fresh = 1'b0;
      if (slave_error !== want_error)
        fail($sformatf("APB write %h to %h: pslverr %b, want %b", value, address, slave_error, want_error));
    endtask

    task apb_read(input logic [11:0] address, output logic [31:0] value, input bit want_error);
      bit slave_error;
      apb_access(1'b0, address, 32'h0, value, slave_error);
      if (slave_error !== want_error)
        fail($sformatf("APB read of %h: pslverr %b, want %b", address, slave_error, want_error));
    endtask

    task apb_expect(input logic [11:0] address, input logic [31:0] want, input bit want_error);
      logic [31:0] value;
      apb_read(address, value, want_error);
      if (value !== want)
        fail($sformatf("APB read of %h gave %h, want %h", address, value, want));
    endtask

    task read_status(output logic [31:0] status);
      apb_read(REG_STATUS, status, 1'b0);
      if (status[31:3] !== '0)
        fail($sformatf("STATUS reads %h: bits above 2 set", status));
    endtask

    // Waits until no update is in progress and the core holds defaults
    task wait_update_done(input string reason, output longint done_cycle);
      logic [31:0] status;
      int          reads;
      reads = 0;
      forever begin
        read_status(status);
        reads++;
        if (!status[STATUS_BUSY] && status[STATUS_DEFAULTS])
          break;
        if (reads > 200) begin
          fail($sformatf("%s: STATUS stays %h", reason, status));
          break;
        end
      end
      done_cycle = cycle;
    endtask

    task settle(input string reason);
      longint      done_cycle;
      logic [31:0] status;
      int          reads;

      // After a core reset STATUS first shows the defaults being sent again
      if (core_reset_unseen) begin
        reads = 0;
        do begin
          read_status(status);
          reads++;
        end while (!status[STATUS_BUSY] && status[STATUS_DEFAULTS] && reads < 40);
        if (!status[STATUS_BUSY] && status[STATUS_DEFAULTS])
          fail($sformatf("%s: STATUS never showed the defaults being sent again after a core reset", reason));
        core_reset_unseen = 1'b0;
      end
      wait_update_done(reason, done_cycle);
      if (done_cycle < trust_from_edge || trust_from_edge == NEVER)
        trust_from_edge = done_cycle;
    endtask

    task write_seed_registers(input logic [7:0][63:0] seeds);
      for (int lane = 0; lane < 8; lane++) begin
        apb_write(REG_SEED + 12'(8 * lane), seeds[lane][31:0], 1'b0);
        apb_write(REG_SEED + 12'(8 * lane + 4), seeds[lane][63:32], 1'b0);
        seed_shadow[lane] = seeds[lane];
      end
    endtask

    task core_reset_pulse(input int hold);
      next_cycle();
      core_reset_request = 1'b1;
      trust_from_edge    = NEVER;
      core_reset_unseen  = 1'b1;
      core_fresh         = 1'b1;
      wait_cycles(hold);
      core_reset_request = 1'b0;
      next_cycle();
    endtask

    task apb_reset_pulse(input int hold);
      apb_cycles(1);
      apb_reset_request = 1'b1;
      apb_cycles(hold);
      apb_reset_request = 1'b0;
      defaults_shadow   = 4'h0;
    endtask

    task drain(input int dests, input string reason);
      longint start;
      start = cycle;
      while (out_count < dests) begin
        next_cycle();
        if (cycle - start > 20 * STALL_LIMIT) begin
          fail($sformatf("%s: %0d of %0d vectors after %0d cycles", reason, out_count, dests, cycle - start));
          break;
        end
      end
    endtask

    task check_error_bit(input bit want, input string reason);
      logic [31:0] status;
      int          reads;
      reads = 0;
      forever begin
        read_status(status);
        reads++;
        if (status[STATUS_ERROR] == want && (want || reads >= 3))
          break;
        if (status[STATUS_ERROR] != want && !want) begin
          fail($sformatf("%s: STATUS.error is 1, want 0", reason));
          break;
        end
        if (reads > 12) begin
          fail($sformatf("%s: STATUS.error stays 0, want 1", reason));
          break;
        end
      end
    endtask

    task apply_seed_item(input item_t item);
      logic [31:0] status;
      settle("before a seed update");
      write_seed_registers(item.seeds);
      if (hook == HOOK_APB_RESET_IN_SEED && !hook_done) begin
        hook_done = 1'b1;
        apb_write(REG_COMMAND, 32'h1, 1'b0);
        apb_cycles(random_range(0, 2));
        note("APB reset while the seed update is pending");
        apb_reset_pulse(random_range(4, 8));
      end else if (hook == HOOK_CORE_RESET_IN_SEED && !hook_done) begin
        // A freeze keeps the seed beat out, so the reset is certain to find
        // the update pending rather than already acknowledged
        ready_mode   = READY_FORCED;
        ready_forced = 1'b0;
        wait_cycles(4);
        hook_done = 1'b1;
        apb_write(REG_COMMAND, 32'h1, 1'b0);
        wait_cycles(random_range(4, 30));
        read_status(status);
        if (!status[STATUS_BUSY])
          fail("seed update finished during a freeze");
        note("core reset while the seed update is pending");
        core_reset_pulse(random_range(4, 12));
        wait_cycles(random_range(1, 20));
        ready_mode  = READY_RANDOM;
        load_enable = 1'b1;
      end else begin
        apb_write(REG_COMMAND, 32'h1, 1'b0);
      end
      settle("seed update");
    endtask

    task apply_defaults_item(input item_t item);
      settle("before a defaults update");
      if (hook == HOOK_APB_RESET_FOR_ZERO_DEFAULTS && item.defaults == 4'h0 && !hook_done) begin
        hook_done = 1'b1;
        note("APB reset in place of writing DEFAULTS 0");
        apb_reset_pulse(random_range(4, 8));
        apb_expect(REG_DEFAULTS, 32'h0, 1'b0);
      end else begin
        apb_write(REG_DEFAULTS, {28'h0, item.defaults}, 1'b0);
        defaults_shadow = item.defaults;
      end
      settle("defaults update");
      apb_expect(REG_DEFAULTS, {28'h0, defaults_shadow}, 1'b0);
      if (hook == HOOK_CORE_RESET_AFTER_DEFAULTS && !hook_done) begin
        hook_done = 1'b1;
        note("core reset after the defaults update; ops follow at once");
        core_reset_pulse(random_range(4, 12));
        load_enable = 1'b1;
        fork
          settle("after the core reset");
        join_none
      end
    endtask

    task run_items();
      shape_t shape;
      foreach (items[i]) begin
        case (items[i].kind)
          ITEM_OP: begin
            shape = decode_shape(items[i].word);
            if (hook == HOOK_ERROR_CHECKS && shape.reserved) begin
              drain(items[i].dests_before, "before a reserved op");
              check_error_bit(error_expected, "before a reserved op");
              ops_released++;
              drain(items[i].dests_before + shape.dests, "reserved op");
              error_expected = 1'b1;
              reserved_count++;
              check_error_bit(1'b1, "after a reserved op");
              if (reserved_count % 2 == 1 && i + 1 < items.size()) begin
                settle("before clearing the error");
                apb_write(REG_COMMAND, 32'h2, 1'b0);
                settle("error clear");
                error_expected = 1'b0;
                clears_done++;
                check_error_bit(1'b0, "after the error clear");
              end
            end else begin
              ops_released++;
            end
          end
          ITEM_SEED: begin
            drain(items[i].dests_before, "before a seed update");
            apply_seed_item(items[i]);
          end
          ITEM_DEFAULTS: begin
            drain(items[i].dests_before, "before a defaults update");
            apply_defaults_item(items[i]);
          end
          default: ;
        endcase
      end
    endtask

    task finish_epoch();
      int first;
      while (out_count < expected[0].size() || load_next < sources.size()) begin
        next_cycle();
        if (cycle - last_progress > STALL_LIMIT) begin
          fail($sformatf("%s: stalled with %0d of %0d vectors written and %0d of %0d sources accepted", case_name,
                         out_count, expected[0].size(), load_next, sources.size()));
          break;
        end
      end

      // Nothing more may come out
      wait_cycles(40);
      first = first_alive();
      foreach (expected[first][k]) begin
        int key;
        key = {expected[first][k].tag, expected[first][k].index};
        if (!seen.exists(key) || seen[key] != 1)
          fail($sformatf("%s: tag %h index %0d written %0d times", case_name, expected[first][k].tag,
                         expected[first][k].index, seen.exists(key) ? seen[key] : 0));
      end
      if (case_error >= 0 && hook != HOOK_ERROR_CHECKS)
        check_error_bit(case_error[0], $sformatf("%s: end of case", case_name));
      if (hook == HOOK_ERROR_CHECKS)
        check_error_bit(error_expected, $sformatf("%s: end of case", case_name));
      note($sformatf("case %s done: %0d vectors, latency bound checked on %0d (%0d..%0d edges), %0d lower-bound only",
                     case_name, out_count, latency_checked, latency_checked > 0 ? latency_best : 0, latency_worst,
                     latency_skipped));
      epoch_active = 1'b0;
    endtask

    // A whole case: load, release the items, wait for every vector
    task run_case(input string name, input hook_t case_hook);
      hook        = case_hook;
      hook_done   = 1'b0;
      load_enable = !(case_hook inside {HOOK_CORE_RESET_IN_SEED, HOOK_CORE_RESET_AFTER_DEFAULTS});
      start_epoch(name);
      run_items();
      finish_epoch();
      hook        = HOOK_NONE;
      load_enable = 1'b1;
    endtask

    // Power-on with both resets, then the defaults handshake
    task power_on();
      core_reset_request = 1'b1;
      apb_reset_request  = 1'b1;
      apb_cycles(6);
      apb_reset_request  = 1'b0;
      apb_cycles(2);
      next_cycle();
      core_reset_request = 1'b0;
      next_cycle();
      core_fresh         = 1'b1;
      settle("power-on");
      for (int lane = 0; lane < 8; lane++)
        seed_shadow[lane] = 64'h0;
    endtask

    task test_directed();
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_RANDOM, 90);
      run_case("directed", HOOK_NONE);
    endtask

    task test_random();
      set_flow(FLOW_RANDOM, 70, FLOW_RANDOM, 80, READY_RANDOM, 85);
      run_case("random", HOOK_NONE);
    endtask

    task test_stochastic();
      set_flow(FLOW_RANDOM, 85, FLOW_FULL, 100, READY_RANDOM, 90);
      run_case("stochastic", HOOK_NONE);
    endtask

    // Seed switch while stochastic ops run (DR-8)
    task reseed_pass(input int fire_after_op, input int pass);
      item_t       reseed;
      int          op_count;
      int          switch_op;
      int          written_before;
      int          accepted_after;
      longint      command_start;
      longint      busy_low_cycle;
      logic [31:0] status;
      int          reads;

      start_epoch("reseed");
      op_count = op_words.size();
      reseed   = items[0];
      foreach (items[i]) begin
        if (items[i].kind == ITEM_SEED) begin
          drain(items[i].dests_before, "reseed: first seed");
          apply_seed_item(items[i]);
        end
        if (items[i].kind == ITEM_RESEED)
          reseed = items[i];
      end
      if (reseed.kind != ITEM_RESEED)
        fail("reseed: the case has no reseed record");

      // Seed registers first, so that only the COMMAND write is in flight
      write_seed_registers(reseed.seeds);
      ops_released = op_count;
      while (ops_accepted < fire_after_op && ops_accepted < op_count)
        next_cycle();
      command_start  = cycle;
      apb_write(REG_COMMAND, 32'h1, 1'b0);
      written_before = apb_done_outs;

      // STATUS.busy shows when the seed beat went in
      reads = 0;
      do begin
        read_status(status);
        reads++;
      end while (status[STATUS_BUSY] && reads < 100);
      // Ops counted after the completing edge and one more core cycle
      apb_cycles(1);
      next_cycle();
      busy_low_cycle = cycle;
      accepted_after = ops_accepted;
      if (status[STATUS_BUSY])
        fail("reseed: STATUS.busy stays high");
      finish_epoch();

      // One switch point, consistent with what the ports showed
      switch_op = surviving_variant();
      if (switch_op == -2)
        fail("reseed: more than one switch point matches");
      else if (switch_op >= 0) begin
        int last_done_op;
        last_done_op = written_before > 0 ? dest_op[written_before - 1] : -1;
        note($sformatf("reseed pass %0d: COMMAND at cycle %0d, seed beat before op %0d, busy low at cycle %0d",
                       pass, command_start, switch_op, busy_low_cycle));
        if (switch_op <= last_done_op)
          fail($sformatf("reseed: op %0d had a vector written before the COMMAND write completed yet used the new seed",
                         last_done_op));
        if (accepted_after < op_count && switch_op > accepted_after)
          fail($sformatf("reseed: op %0d was accepted after STATUS.busy fell yet used the old seed", accepted_after));
      end
    endtask

    task test_reseed();
      int passes;
      passes = 4;
      for (int pass = 0; pass < passes; pass++) begin
        set_flow(FLOW_RANDOM, 25 + 15 * pass, FLOW_RANDOM, 60, READY_RANDOM, 90);
        if (pass > 0)
          core_reset_pulse(4);
        reseed_pass(1 + 2 * pass, pass);
      end
    endtask

    // Reserved codes, the sticky error and its clear, reserved defaults (DR-10)
    task test_reserved();
      set_flow(FLOW_RANDOM, 90, FLOW_FULL, 100, READY_RANDOM, 90);
      error_expected = 1'b0;
      run_case("reserved", HOOK_ERROR_CHECKS);
      note($sformatf("reserved: %0d reserved ops, %0d error clears", reserved_count, clears_done));
      if (reserved_count == 0)
        fail("reserved: the case has no reserved op");

      // A core reset clears the sticky error
      check_error_bit(1'b1, "before the core reset");
      core_reset_pulse(6);
      settle("after the core reset");
      check_error_bit(1'b0, "after the core reset");

      // Reserved default codes change nothing
      apb_write(REG_DEFAULTS, 32'h5, 1'b0);
      settle("defaults 1 1");
      for (int code = 0; code < 16; code++) begin
        logic [31:0] status;
        if (code[1:0] < 2 && code[3:2] < 2)
          continue;
        apb_write(REG_DEFAULTS, 32'(code), 1'b1);
        read_status(status);
        if (status[STATUS_BUSY])
          fail($sformatf("DEFAULTS write of reserved code %h started an update", code));
        apb_expect(REG_DEFAULTS, 32'h5, 1'b0);
      end
      apb_write(REG_DEFAULTS, 32'h0, 1'b0);
      settle("defaults 0 0");
    endtask

    // Back-to-back groups (DR-2), then bursts after idle gaps (DR-4)
    task test_groups();
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      run_case("groups", HOOK_NONE);
      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_BURST, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      run_case("groups", HOOK_NONE);
    endtask

    // wp_ready patterns (DR-7) and the staging buffer limits
    task test_freeze();
      int low_lengths [3] = '{1, 2, 3};
      int periods     [3] = '{5, 7, 9};
      int accepted;
      longint start;

      // Periodic drops sweep every cycle position of each group kind
      for (int pass = 0; pass < 3; pass++) begin
        set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
        set_periodic_ready(periods[pass], low_lengths[pass]);
        if (pass > 0) begin
          core_reset_pulse(4);
          settle("after the core reset");
        end
        run_case("groups", HOOK_NONE);
      end

      // A freeze in full-rate traffic fills the staging buffer
      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      start_epoch("groups");
      run_items();
      wait_cycles(60);
      ready_mode   = READY_FORCED;
      ready_forced = 1'b0;
      accepted     = load_next;
      start        = cycle;
      wait_cycles(2 * STAGING_ENTRIES + 40);
      if (ld_ready)
        fail($sformatf("ld_ready high after a freeze of %0d cycles", cycle - start));
      if (load_next - accepted > STAGING_ENTRIES)
        fail($sformatf("%0d vectors taken during the freeze, more than the buffer holds", load_next - accepted));
      note($sformatf("freeze: %0d vectors taken in %0d frozen cycles", load_next - accepted, cycle - start));
      ready_mode    = READY_RANDOM;
      ready_percent = 50;
      finish_epoch();

      // Staging full, where 128 vectors are taken with no ops
      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      start_epoch("groups");
      wait_cycles(STAGING_ENTRIES + 60);
      if (load_next != STAGING_ENTRIES && sources.size() > STAGING_ENTRIES)
        fail($sformatf("staging buffer took %0d vectors with no op, want %0d", load_next, STAGING_ENTRIES));
      if (ld_ready)
        fail("ld_ready high with the staging buffer full");
      note($sformatf("staging full: %0d vectors taken", load_next));
      run_items();
      while (load_next <= STAGING_ENTRIES && load_next < sources.size() && cycle - last_progress < STALL_LIMIT)
        next_cycle();
      if (load_next > STAGING_ENTRIES && op_edge.size() > 0)
        note($sformatf("staging full: op 0 taken at edge %0d, first load after it at edge %0d",
                       op_edge[0], load_edge[STAGING_ENTRIES]));
      finish_epoch();

      // Staging empty, with ops waiting for trickling data
      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_RANDOM, 8, FLOW_FULL, 100, READY_RANDOM, 70);
      run_case("reserved", HOOK_NONE);
    endtask

    // Core reset in mid-traffic (DR-5, SR-2, SR-5)
    task reset_in_traffic(input int run_cycles, input bit hold_ready_low, input bit shortest,
                          input string next_case);
      wait_cycles(run_cycles);
      if (hold_ready_low) begin
        ready_mode   = READY_FORCED;
        ready_forced = 1'b0;
        wait_cycles(30);
      end
      next_cycle();
      core_reset_request = 1'b1;
      trust_from_edge    = NEVER;
      core_reset_unseen  = 1'b1;
      core_fresh         = 1'b1;
      note($sformatf("core reset in traffic after %0d of %0d vectors", out_count, expected[0].size()));
      if (hold_ready_low)
        note("core reset with wp_ready low");
      if (shortest)
        note("core reset with rst_n low at one edge");

      // The shortest reset releases at Ea+1, so the logic sees one reset edge
      next_cycle();
      if (shortest)
        core_reset_request = 1'b0;

      // The old case ends once its transfers can no longer complete, after Ea+2
      while (cycle < core_reset_assert + 2)
        next_cycle();
      if (shortest && core_reset_release != core_reset_assert + 1)
        fail($sformatf("bench: rst_n sampled low at edges %0d to %0d, want one edge", core_reset_assert,
                       core_reset_release - 1));
      epoch_active = 1'b0;
      start_epoch(next_case);
      run_items();
      if (!shortest) begin
        wait_cycles(random_range(2, 8));
        core_reset_request = 1'b0;
        next_cycle();
      end
      if (hold_ready_low) begin
        wait_cycles(20);
        ready_mode = READY_RANDOM;
      end
    endtask

    task test_core_reset();
      // Mid-traffic, valid held across the release
      set_flow(FLOW_RANDOM, 80, FLOW_RANDOM, 80, READY_RANDOM, 80);
      start_epoch("groups");
      run_items();
      reset_in_traffic(random_range(150, 300), 1'b0, 1'b0, "groups");
      fork
        settle("after the core reset");
      join_none
      finish_epoch();

      // wp_ready low before, during and after the reset
      core_reset_pulse(4);
      settle("after the core reset");
      start_epoch("groups");
      run_items();
      reset_in_traffic(random_range(100, 200), 1'b1, 1'b0, "groups");
      fork
        settle("after the core reset");
      join_none
      finish_epoch();

      // Shortest reset at full rate, with a beat in every stage. The next case
      // checks stochastic results from the reset value in every lane.
      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      start_epoch("groups");
      run_items();
      reset_in_traffic(random_range(60, 200), 1'b0, 1'b1, "groups");
      fork
        settle("after the core reset");
      join_none
      finish_epoch();

      // Core reset while a seed update is pending. The hook's reset starts the
      // case fresh.
      set_flow(FLOW_RANDOM, 90, FLOW_FULL, 100, READY_RANDOM, 90);
      core_fresh = 1'b1;
      run_case("stochastic", HOOK_CORE_RESET_IN_SEED);

      // Defaults after a core-only reset
      core_fresh = 1'b1;
      run_case("defaults", HOOK_CORE_RESET_AFTER_DEFAULTS);
    endtask

    // APB reset in mid-traffic, during a pending seed update, and in place of DEFAULTS 0
    task apb_reset_in_traffic();
      int lane;

      // Access whose setup phase falls in the reset, completed after it
      apb_cycles(random_range(5, 30));
      lane = random_range(0, 7);
      note("APB reset with an access waiting in it");
      fork
        apb_reset_pulse(random_range(6, 10));
        begin
          apb_cycles(4);
          apb_expect(REG_SEED + 12'(8 * lane), seed_shadow[lane][31:0], 1'b0);
        end
      join
      settle("after the APB reset");

      // Access whose setup phase is the first cycle after the release
      apb_cycles(random_range(5, 30));
      lane = random_range(0, 7);
      note("APB reset, then an access in the first cycle after it");
      apb_reset_request = 1'b1;
      apb_cycles(random_range(3, 8));
      apb_reset_request = 1'b0;
      defaults_shadow   = 4'h0;
      apb_expect(REG_SEED + 12'(8 * lane + 4), seed_shadow[lane][63:32], 1'b0);
      apb_expect(REG_DEFAULTS, 32'h0, 1'b0);
      settle("after the APB reset");

      // Reset asserted around the access phase of a read
      apb_cycles(random_range(5, 30));
      lane = random_range(0, 7);
      note("APB reset next to an access");
      fork
        apb_expect(REG_SEED + 12'(8 * lane), seed_shadow[lane][31:0], 1'b0);
        begin
          apb_cycles(1);
          apb_reset_pulse(random_range(3, 8));
        end
      join
      settle("after the APB reset");
    endtask

    task test_apb_reset();
      logic [7:0][63:0] seeds;
      for (int lane = 0; lane < 8; lane++)
        seeds[lane] = {random_word(), random_word()};
      write_seed_registers(seeds);

      set_flow(FLOW_RANDOM, 80, FLOW_RANDOM, 80, READY_RANDOM, 80);
      start_epoch("groups");
      run_items();
      apb_reset_in_traffic();
      finish_epoch();

      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_RANDOM, 90, FLOW_FULL, 100, READY_RANDOM, 90);
      run_case("stochastic", HOOK_APB_RESET_IN_SEED);

      core_reset_pulse(4);
      settle("after the core reset");
      run_case("defaults", HOOK_APB_RESET_FOR_ZERO_DEFAULTS);
      if (!hook_done)
        fail("defaults case has no DEFAULTS 0 record");

      // APB reset held while the core leaves its own reset, so ops wait at decode
      note("APB reset held across a core reset");
      apb_reset_request = 1'b1;
      apb_cycles(2);
      core_reset_pulse(6);
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      start_epoch("groups");
      run_items();
      wait_cycles(300);
      if (out_count != 0)
        fail($sformatf("%0d vectors written while the core had no defaults", out_count));
      if (ops_accepted != 4)
        fail($sformatf("%0d ops taken while decode waits for defaults, want 4", ops_accepted));
      apb_reset_request = 1'b0;
      defaults_shadow   = 4'h0;
      settle("after both resets");
      finish_epoch();
    endtask

    // One E4M3 to FP64 op that holds the seed update, then four FP32 to INT8
    // ops at scale 9 with saturation code 2. The seed beat may go before or
    // after the first op (variants 1 and 0), because no vector of it is
    // written before the COMMAND write completes. Ops after a DEFAULTS retry
    // of 0x5 saturate, and every INT8 op then carries 1.5 in its first slot.
    task build_update_case(input int trial, input logic [7:0][63:0] seeds, input int retry_ops = 0);
      logic [511:0]      vector;
      logic [511:0]      group [4];
      logic [7:0][63:0]  state [2];
      logic [31:0]       word;
      logic [31:0]       element;
      logic [15:0]       random;
      logic [511:0]      saturated;
      logic [511:0]      unsaturated;
      dest_t             record;
      item_t             item;

      clear_case("apb_reset_update");
      for (int v = 0; v < 2; v++) begin
        saturating[v].delete();
        retry_unsaturated[v].delete();
      end
      variant_count = 2;
      case_error    = 0;
      item = '{kind: ITEM_OP, word: '0, seeds: '0, defaults: '0, op: -1, dests_before: 0};

      // Held op, rounding 1 and saturation 2
      word = {12'(UPDATE_OPS * trial), 8'd0, 4'b1001, 4'd0, 4'd4};
      vector = random_vector();
      item.word = word;
      item.op   = 0;
      items.push_back(item);
      op_words.push_back(word);
      sources.push_back(vector);
      for (int index = 0; index < 8; index++) begin
        record.tag   = word[31:20];
        record.index = 3'(index);
        for (int lane = 0; lane < 8; lane++)
          record.data[64*lane +: 64] = fp64_from_e4m3(vector[8*(8*index + lane) +: 8]);
        for (int v = 0; v < 2; v++)
          expected[v].push_back(record);
      end

      // LFSR state at the first op after the seed beat, by seed beat placement
      for (int lane = 0; lane < 8; lane++) begin
        state[0][lane] = seeds[lane];
        state[1][lane] = seeds[lane];
        repeat (8)
          state[1][lane] = lfsr_advanced(state[1][lane]);
      end

      // Ops after the update, rounding 1, saturation 2, scale 9
      for (int op = 1; op < UPDATE_OPS + retry_ops; op++) begin
        word = {12'(UPDATE_OPS * trial + op), 8'd9, 4'b1001, 4'd6, 4'd1};
        item.word = word;
        item.op   = op;
        items.push_back(item);
        op_words.push_back(word);
        for (int part = 0; part < 4; part++) begin
          for (int slot = 0; slot < 16; slot++)
            group[part][32*slot +: 32] = random_fp32_element();
          if (retry_ops > 0 && part == 0)
            group[part][31:0] = 32'h3FC0_0000;
          sources.push_back(group[part]);
        end
        record.tag   = word[31:20];
        record.index = 3'd0;
        for (int v = 0; v < 2; v++) begin
          for (int part = 0; part < 4; part++)
            for (int lane = 0; lane < 8; lane++) begin
              state[v][lane] = lfsr_advanced(state[v][lane]);
              for (int i = 0; i < 2; i++) begin
                element = group[part][64*lane + 32*i +: 32];
                random  = state[v][lane][32*i +: 16];
                record.data[128*part + 16*lane + 8*i +: 8] = int8_from_fp32(element, random, op >= UPDATE_OPS);
                saturated[128*part + 16*lane + 8*i +: 8]   = int8_from_fp32(element, random, 1'b1);
                unsaturated[128*part + 16*lane + 8*i +: 8] = int8_from_fp32(element, random, 1'b0);
              end
            end
          expected[v].push_back(record);
          if (op < UPDATE_OPS)
            saturating[v].push_back(saturated);
          else
            retry_unsaturated[v].push_back(unsaturated);
        end
      end
      index_case(case_name);
    endtask

    // Waits for the edge that completes the access just answered
    task wait_access_end(input int completions_before);
      repeat (100)
        if (apb_completions == completions_before)
          next_cycle();
    endtask

    // APB reset while a seed update waits behind an op that a freeze or a
    // missing source vector holds. STATUS is then polled after the hold, or
    // read once to complete at Er+4. With write_setup from 1 to 3, a DEFAULTS
    // write of 0x5 starts at Er+write_setup instead and completes at Er+4,
    // and is retried once the first ops are written.
    task update_trial(input int trial, input bit by_freeze, input bit read_at_release, input int write_setup = 0);
      logic [7:0][63:0] seeds;
      logic [31:0]      status;
      logic [31:0]      defaults_read;
      logic [7:0]       got;
      logic [7:0]       want [2];
      longint           done_cycle;
      int               delay;
      int               low_edges;
      int               completions;
      int               saturated;
      int               overflows;
      int               unmatched;
      int               unapplied;
      int               retry_dest;
      int               variant;
      bit               ops_at_once;
      bit               write_error;
      string            label;
      string            hold_name;
      string            read_name;

      // Each trial prints its own first failures, so that an early trial
      // cannot hide the checks of a later one.
      report_from = errors;

      delay     = random_range(2, 12);
      low_edges = random_range(1, 3);
      label     = $sformatf("apb_reset_update trial %0d", trial);
      hold_name = "a freeze";
      read_name = "STATUS read completing at Er+4";
      if (!by_freeze)
        hold_name = "a missing source vector";
      if (!read_at_release)
        read_name = "STATUS polled after the hold";
      if (write_setup > 0)
        read_name = $sformatf("DEFAULTS write from Er+%0d completing at Er+4, then retried", write_setup);
      note($sformatf("%s: update held by %s, APB reset %0d apb_clk cycles after COMMAND for %0d edges, %s", label,
                     hold_name, delay, low_edges, read_name));

      // Fresh core with DEFAULTS 0x5
      if (!core_fresh) begin
        core_reset_pulse(4);
        settle("after the core reset");
      end
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      apb_write(REG_DEFAULTS, 32'h5, 1'b0);
      defaults_shadow = 4'h5;
      settle("DEFAULTS 0x5");
      for (int lane = 0; lane < 8; lane++)
        seeds[lane] = {random_word(), random_word() | 32'h1};
      build_update_case(trial, seeds, write_setup > 0 ? RETRY_OPS : 0);
      start_epoch(case_name, 1'b0);

      // Held op
      if (by_freeze) begin
        ready_mode   = READY_FORCED;
        ready_forced = 1'b0;
        wait_cycles(4);
      end else begin
        load_enable = 1'b0;
      end
      ops_released = 1;
      repeat (100)
        if (ops_accepted < 1 || (by_freeze && load_next < 1))
          next_cycle();
      if (ops_accepted < 1 || (by_freeze && load_next < 1))
        fail($sformatf("%s: the held op or its source vector was not accepted", label));
      wait_cycles(4);

      // Seed update behind it, then the APB reset
      write_seed_registers(seeds);
      apb_write(REG_COMMAND, 32'h1, 1'b0);
      apb_cycles(delay);
      apb_reset_pulse(low_edges);

      // The setup phase falls at Er+1 to Er+3, so pready holds the access to Er+4
      ops_at_once = 1'b0;
      if (read_at_release) begin
        apb_cycles(random_range(1, 3));
        completions = apb_completions;
        read_status(status);
        wait_access_end(completions);
        if (apb_complete_edge != apb_release_edge + 4)
          fail($sformatf("bench: %s: STATUS read completed at Er+%0d, want Er+4", label,
                         apb_complete_edge - apb_release_edge));
        if (!status[STATUS_BUSY])
          fail($sformatf("%s: STATUS read completing at Er+4 gave %h, busy 0 while the core still holds the seed update",
                         label, status));
        ops_at_once = !status[STATUS_BUSY] && status[STATUS_DEFAULTS];
      end

      // Write at Er+4, refused because busy reads 1 there
      if (write_setup > 0) begin
        apb_cycles(write_setup);
        completions = apb_completions;
        apb_access(1'b1, REG_DEFAULTS, 32'h5, defaults_read, write_error);
        wait_access_end(completions);
        if (apb_complete_edge != apb_release_edge + 4)
          fail($sformatf("bench: %s: DEFAULTS write completed at Er+%0d, want Er+4", label,
                         apb_complete_edge - apb_release_edge));
        if (!write_error)
          fail($sformatf("%s: DEFAULTS write of 0x5 completing at Er+4 got pslverr 0, want 1 because STATUS.busy is 1 until the automatic defaults update is done",
                         label));
      end

      // Ops may follow a STATUS read of busy 0 at once
      if (ops_at_once) begin
        ops_released = UPDATE_OPS;
      end else begin
        apb_cycles(random_range(4, 10));
        read_status(status);
        if (!status[STATUS_BUSY])
          fail($sformatf("%s: STATUS reads %h during the hold, busy 0 before the defaults update after the APB reset",
                         label, status));
      end

      // End of the hold
      wait_cycles(random_range(1, 40));
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_RANDOM, 90);
      load_enable = 1'b1;
      // Ops at once after the last STATUS read, or after reading DEFAULTS
      if (!ops_at_once) begin
        wait_update_done(label, done_cycle);
        completions = apb_completions;
        wait_access_end(completions);
        if (read_at_release)
          ops_released = UPDATE_OPS;
      end
      if (write_setup > 0) begin
        apb_read(REG_DEFAULTS, defaults_read, 1'b0);
        if (defaults_read !== 32'h0)
          fail($sformatf("%s: DEFAULTS reads %h after the automatic defaults update, want 0: the DEFAULTS write completing at Er+4 was applied",
                         label, defaults_read));
      end else begin
        apb_expect(REG_DEFAULTS, 32'h0, 1'b0);
      end
      ops_released = UPDATE_OPS;

      // DEFAULTS retry, after the ops that use DEFAULTS 0 have been decoded
      retry_dest = 8 + UPDATE_OPS - 1;
      if (write_setup > 0) begin
        drain(retry_dest, label);
        settle("before the DEFAULTS retry");
        apb_access(1'b1, REG_DEFAULTS, 32'h5, defaults_read, write_error);
        if (write_error)
          fail($sformatf("%s: DEFAULTS retry of 0x5 after STATUS.busy read 0 got pslverr 1, want 0", label));
        else
          defaults_shadow = 4'h5;
        settle("DEFAULTS retry");
        apb_expect(REG_DEFAULTS, {28'h0, defaults_shadow}, 1'b0);
        ops_released = UPDATE_OPS + RETRY_OPS;
      end
      finish_epoch();
      ready_mode = READY_ALWAYS;

      // Name the cause of wrong INT8 results
      saturated = 0;
      overflows = 0;
      unmatched = 0;
      for (int dest = 8; dest < written.size() && dest < retry_dest; dest++)
        for (int slot = 0; slot < 64; slot++) begin
          got = written[dest][8*slot +: 8];
          for (int v = 0; v < 2; v++)
            want[v] = expected[v][dest].data[8*slot +: 8];
          if (got == want[0] || got == want[1])
            continue;
          if (got == saturating[0][dest - 8][8*slot +: 8] || got == saturating[1][dest - 8][8*slot +: 8]) begin
            saturated++;
            overflows += got == 8'h7F;
          end else begin
            unmatched++;
          end
        end
      if (saturated > 0)
        fail($sformatf("%s: %0d INT8 results saturate, %0d of them 0x7F where 0x80 is due: ops accepted after STATUS.busy read 0 still use saturation on from DEFAULTS 0x5",
                       label, saturated, overflows));
      if (unmatched > 0)
        fail($sformatf("%s: %0d INT8 results fit neither place of the seed beat: the seeds written before the APB reset were not applied",
                       label, unmatched));

      // Ops after the DEFAULTS retry
      unapplied = 0;
      for (int dest = retry_dest; dest < written.size() && dest < expected[0].size(); dest++)
        for (int slot = 0; slot < 64; slot++) begin
          got = written[dest][8*slot +: 8];
          for (int v = 0; v < 2; v++)
            want[v] = expected[v][dest].data[8*slot +: 8];
          if (got == want[0] || got == want[1])
            continue;
          if (got == retry_unsaturated[0][dest - retry_dest][8*slot +: 8]
              || got == retry_unsaturated[1][dest - retry_dest][8*slot +: 8])
            unapplied++;
        end
      if (unapplied > 0)
        fail($sformatf("%s: %0d INT8 results of the ops after the DEFAULTS retry do not saturate: the DEFAULTS retry of 0x5 after STATUS.busy read 0 was not applied",
                       label, unapplied));
      variant = surviving_variant();
      if (variant == 0)
        note($sformatf("%s: seed beat after the held op", label));
      if (variant == 1)
        note($sformatf("%s: seed beat before the held op", label));
    endtask

    task test_apb_reset_update();
      for (int trial = 0; trial < 12; trial++)
        update_trial(trial, trial % 2 == 0, trial % 4 >= 2);

      // DEFAULTS write at Er+4, each setup edge with each hold
      for (int trial = 12; trial < 18; trial++)
        update_trial(trial, trial % 2 == 0, 1'b0, 1 + (trial - 12) / 2);
    endtask

    // Register map and pslverr rules
    task test_apb();
      logic [7:0][63:0] seeds;
      logic [11:0]      unmapped [16] = '{12'h00C, 12'h010, 12'h020, 12'h03C, 12'h080, 12'h084,
                                          12'h0FC, 12'h100, 12'h800, 12'hFFC, 12'h001, 12'h006,
                                          12'h00B, 12'h042, 12'h045, 12'h07F};
      logic [31:0]      status;

      // Reset values
      read_status(status);
      if (status !== 32'h4)
        fail($sformatf("STATUS after power-on reads %h, want 4", status));
      apb_expect(REG_DEFAULTS, 32'h0, 1'b0);
      apb_expect(REG_COMMAND, 32'h0, 1'b0);

      // Seeds read back
      for (int lane = 0; lane < 8; lane++)
        seeds[lane] = {random_word(), random_word()};
      write_seed_registers(seeds);
      for (int lane = 0; lane < 8; lane++) begin
        apb_expect(REG_SEED + 12'(8 * lane), seeds[lane][31:0], 1'b0);
        apb_expect(REG_SEED + 12'(8 * lane + 4), seeds[lane][63:32], 1'b0);
      end

      // Defined defaults codes
      for (int code = 0; code < 16; code++) begin
        if (code[1:0] >= 2 || code[3:2] >= 2)
          continue;
        apb_write(REG_DEFAULTS, 32'(code), 1'b0);
        settle("defaults update");
        apb_expect(REG_DEFAULTS, 32'(code), 1'b0);
      end

      // Reserved defaults codes
      apb_write(REG_DEFAULTS, 32'h6, 1'b1);
      apb_write(REG_DEFAULTS, 32'h8, 1'b1);
      apb_write(REG_DEFAULTS, 32'hF, 1'b1);
      apb_expect(REG_DEFAULTS, 32'h5, 1'b0);

      // COMMAND with neither or both bits
      apb_write(REG_COMMAND, 32'h0, 1'b1);
      apb_write(REG_COMMAND, 32'h3, 1'b1);
      read_status(status);
      if (status[STATUS_BUSY])
        fail("a rejected COMMAND write started an update");
      apb_write(REG_COMMAND, 32'h2, 1'b0);
      settle("error clear");

      // Reserved bits, and writes to STATUS
      apb_write(REG_DEFAULTS, 32'hABCD_EF01, 1'b0);
      settle("defaults update");
      apb_expect(REG_DEFAULTS, 32'h1, 1'b0);
      apb_write(REG_DEFAULTS, 32'h5, 1'b0);
      settle("defaults update");
      apb_write(REG_STATUS, 32'hFFFF_FFFF, 1'b0);
      read_status(status);
      if (status !== 32'h4)
        fail($sformatf("STATUS reads %h after a write to it, want 4", status));
      apb_write(REG_COMMAND, 32'hFFFF_FFFE, 1'b0);
      settle("error clear by a COMMAND write with reserved bits");

      // Unmapped and unaligned offsets
      foreach (unmapped[i]) begin
        apb_expect(unmapped[i], 32'h0, 1'b1);
        apb_write(unmapped[i], 32'hFFFF_FFFF, 1'b1);
      end
      apb_expect(REG_DEFAULTS, 32'h5, 1'b0);
      for (int lane = 0; lane < 8; lane++) begin
        apb_expect(REG_SEED + 12'(8 * lane), seeds[lane][31:0], 1'b0);
        apb_expect(REG_SEED + 12'(8 * lane + 4), seeds[lane][63:32], 1'b0);
      end

      // Writes while busy are refused, reads work
      apb_write(REG_COMMAND, 32'h1, 1'b0);
      apb_write(REG_SEED, 32'hDEAD_BEEF, 1'b1);
      settle("seed update");
      apb_expect(REG_SEED, seeds[0][31:0], 1'b0);

      apb_write(REG_COMMAND, 32'h1, 1'b0);
      apb_write(REG_DEFAULTS, 32'h0, 1'b1);
      settle("seed update");
      apb_expect(REG_DEFAULTS, 32'h5, 1'b0);

      apb_write(REG_COMMAND, 32'h1, 1'b0);
      apb_write(REG_COMMAND, 32'h2, 1'b1);
      settle("seed update");

      apb_write(REG_DEFAULTS, 32'h4, 1'b0);
      read_status(status);
      if (!status[STATUS_BUSY])
        fail("STATUS.busy low right after a DEFAULTS write");
      settle("defaults update");

      apb_write(REG_COMMAND, 32'h1, 1'b0);
      apb_expect(REG_SEED + 12'h3C, seeds[7][63:32], 1'b0);
      settle("seed update");

      apb_write(REG_DEFAULTS, 32'h1, 1'b0);
      apb_write(REG_SEED + 12'h3C, 32'h0, 1'b1);
      settle("defaults update");
      apb_expect(REG_DEFAULTS, 32'h1, 1'b0);
      apb_expect(REG_SEED + 12'h3C, seeds[7][63:32], 1'b0);

      // Results of ops use what APB shows. The seeds applied above are undone
      // first.
      apb_write(REG_DEFAULTS, 32'h0, 1'b0);
      settle("defaults update");
      core_reset_pulse(4);
      settle("after the core reset");
      set_flow(FLOW_RANDOM, 80, FLOW_FULL, 100, READY_RANDOM, 80);
      run_case("defaults", HOOK_NONE);
    endtask

    // Sustained workload for throughput and power, then an idle window
    task test_workload();
      real throughput;
      longint window;
      realtime idle_start;
      junk_inputs = 1'b0;
      set_flow(FLOW_FULL, 100, FLOW_FULL, 100, READY_ALWAYS, 100);
      measure_rate     = 1'b1;
      rate_first       = -1;
      rate_vectors     = 0;
      run_case("workload", HOOK_NONE);
      measure_rate     = 1'b0;

      window     = rate_last - rate_first + rate_first_width;
      throughput = window > 0 ? 100.0 * real'(rate_vectors) / real'(window) : 0.0;
      note($sformatf("workload: %0d wider-side vectors in %0d cycles", rate_vectors, window));
      $display("FIGURE throughput_pct %0.3f", throughput);
      $display("FIGURE workload_start_ns %0.3f", rate_first_time);
      $display("FIGURE workload_end_ns %0.3f", rate_last_time);
      if (rate_vectors < 1000)
        fail("workload: too few vectors for the throughput figure");

      // Idle with the clock running, no ops and quiet inputs
      wait_cycles(100);
      idle_start = $realtime;
      wait_cycles(2000);
      if (wp_transfers != vectors_checked)
        fail("write port active in the idle window");
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      $display("FIGURE cycles %0d", cycle);
    endtask

    // Idle after power-on with the clock running, no ops and quiet inputs
    task test_idle();
      int      loads_before;
      int      ops_before;
      int      writes_before;
      int      busy_cycles;
      realtime idle_start;
      junk_inputs = 1'b0;
      wait_cycles(IDLE_LEAD);
      loads_before  = load_transfers;
      ops_before    = op_transfers;
      writes_before = wp_transfers;
      busy_cycles   = 0;
      idle_start    = $realtime;
      repeat (IDLE_CYCLES) begin
        next_cycle();
        if (wp_valid !== 1'b0 || ld_ready !== 1'b1 || op_ready !== 1'b1)
          busy_cycles++;
      end
      if (busy_cycles > 0)
        fail($sformatf("idle: wp_valid high or ld_ready or op_ready low in %0d of %0d cycles", busy_cycles,
                       IDLE_CYCLES));
      if (load_transfers != loads_before || op_transfers != ops_before || wp_transfers != writes_before)
        fail($sformatf("idle: %0d load, %0d op and %0d write transfers in the idle window",
                       load_transfers - loads_before, op_transfers - ops_before, wp_transfers - writes_before));
      $display("FIGURE idle_start_ns %0.3f", idle_start);
      $display("FIGURE idle_end_ns %0.3f", $realtime);
      $display("FIGURE cycles %0d", cycle);
    endtask

  endclass

  bench_sequencer sequencer = new;

  // ---------------------------------------------------------------------------
  // Main sequence and watchdog
  // ---------------------------------------------------------------------------
  initial begin
    real timeout_us;
    for (int lane = 0; lane < 8; lane++)
      seed_shadow[lane] = 64'h0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if (!$value$plusargs("seed=%d", run_seed))
      run_seed = 1;
    rng_state    = 32'h9E37_79B9 ^ (run_seed * 32'h0101_0101) ^ 32'(test_name.len() * 32'h0100_0193);
    if (rng_state == 0)
      rng_state = 1;
    apb_phase_ns = 1.0 + real'(random_word() % 8000) / 1000.0;
    trace_latency = $test$plusargs("trace_latency");
    if (!$value$plusargs("report_limit=%d", report_limit))
      report_limit = 20;
    trace_apb     = $test$plusargs("trace_apb");
    if (!$value$plusargs("timeout_us=%f", timeout_us))
      timeout_us = 400.0;
    fork
      begin
        #(timeout_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.1f us", test_name, timeout_us));
        $display("BENCH FAIL: %0d errors", errors);
        $finish;
      end
    join_none

    note($sformatf("test %s, seed %0d, SLOTS %0d", test_name, run_seed, SLOTS));
    sequencer.power_on();
    case (test_name)
      "directed":         sequencer.test_directed();
      "random":           sequencer.test_random();
      "stochastic":       sequencer.test_stochastic();
      "reseed":           sequencer.test_reseed();
      "reserved":         sequencer.test_reserved();
      "groups":           sequencer.test_groups();
      "freeze":           sequencer.test_freeze();
      "core_reset":       sequencer.test_core_reset();
      "apb_reset":        sequencer.test_apb_reset();
      "apb_reset_update": sequencer.test_apb_reset_update();
      "apb":              sequencer.test_apb();
      "workload":         sequencer.test_workload();
      "idle":             sequencer.test_idle();
      default:            fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("%0d vectors checked, %0d load, %0d op and %0d write transfers, %0d APB accesses",
                   vectors_checked, load_transfers, op_transfers, wp_transfers, apb_accesses));
    if (vectors_checked == 0 && test_name != "apb" && test_name != "idle")
      fail("no vector was checked");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
