// ============================================================================
// rx_timing_tb.sv : self-checking testbench of rx_timing
// ============================================================================

`timescale 1ns/1ps

module rx_timing_tb;

  import rx_timing_bench_model::*;

  // ==========================================================================
  // Run options
  // ==========================================================================
  string   test_name;
  int      seed;
  realtime clk_period;
  realtime mgmt_period;
  realtime mgmt_offset;
  string   cases_dir;
  string   case_list;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                  clk;
  logic                  mgmt_clk;
  logic                  rst_n      = 1'b1;
  logic                  mgmt_rst_n = 1'b1;

  logic [SAMPLE_BUS-1:0] adc_bus;
  logic                  adc_valid;
  logic [BIN_BUS-1:0]    bin_bus;
  logic [TILES-1:0]      bin_valid;

  wire  [255:0]          out_xi;
  wire  [255:0]          out_xq;
  wire  [255:0]          out_yi;
  wire  [255:0]          out_yq;
  wire                   out_valid;
  wire  [15:0]           freq_word;

  logic [31:0]           mgmt_in_data;
  logic                  mgmt_in_valid;
  wire                   mgmt_in_ready;
  wire  [31:0]           mgmt_out_data;
  wire                   mgmt_out_valid;
  logic                  mgmt_out_ready;

  wire  [SAMPLE_BUS-1:0] out_bus = {out_yq, out_yi, out_xq, out_xi};

  // scan_in toggles in functional mode and must change nothing
  logic [9:0]            scan_in;

  rx_timing dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (mgmt_rst_n),
    .scan_enable    (1'b0),
    .scan_in        (scan_in),
    .scan_out       (),
    .adc_xi         (adc_bus[255:0]),
    .adc_xq         (adc_bus[511:256]),
    .adc_yi         (adc_bus[767:512]),
    .adc_yq         (adc_bus[1023:768]),
    .adc_valid      (adc_valid),
    .out_xi         (out_xi),
    .out_xq         (out_xq),
    .out_yi         (out_yi),
    .out_yq         (out_yq),
    .out_valid      (out_valid),
    .bin_xa_i       (bin_bus[159:0]),
    .bin_xa_q       (bin_bus[319:160]),
    .bin_xb_i       (bin_bus[479:320]),
    .bin_xb_q       (bin_bus[639:480]),
    .bin_ya_i       (bin_bus[799:640]),
    .bin_ya_q       (bin_bus[959:800]),
    .bin_yb_i       (bin_bus[1119:960]),
    .bin_yb_q       (bin_bus[1279:1120]),
    .bin_valid      (bin_valid),
    .freq_word      (freq_word),
    .mgmt_in_data   (mgmt_in_data),
    .mgmt_in_valid  (mgmt_in_valid),
    .mgmt_in_ready  (mgmt_in_ready),
    .mgmt_out_data  (mgmt_out_data),
    .mgmt_out_valid (mgmt_out_valid),
    .mgmt_out_ready (mgmt_out_ready)
  );

  // ==========================================================================
  // Verdict
  // ==========================================================================
  // $finish lets the current time step run on, so only the first failure is printed
  bit failed = 1'b0;

  function automatic void say(string message);
    if (!failed) $display("%s", message);
  endfunction

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("%0t ns: %s", $realtime, message);
    $display("BENCH FAIL %s: %s", test_name, message);
    $finish;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // mgmt_clk runs 0.1% slow of 4 ns, so its phase against clk sweeps through
  // every value every microsecond. No mgmt_clk edge ever meets a clk edge.
  realtime mgmt_last_rise;
  realtime mgmt_next_rise;

  task automatic run_clocks();
    fork
      begin
        clk = 1'b0;
        forever #(clk_period / 2) clk = ~clk;
      end
      begin
        mgmt_clk       = 1'b0;
        mgmt_last_rise = -100.0;
        mgmt_next_rise = mgmt_offset;
        #(mgmt_offset);
        forever begin
          mgmt_last_rise = $realtime;
          mgmt_next_rise = $realtime + mgmt_period;
          mgmt_clk = 1'b1;
          #(mgmt_period / 2);
          mgmt_clk = 1'b0;
          #(mgmt_period / 2);
        end
      end
    join_none
  endtask

  // Moves to a time at least 100 ps from every clk edge and mgmt_clk rise
  task automatic move_off_edges();
    realtime phase;
    for (int tries = 0; tries < 200; tries++) begin
      phase = $realtime - clk_period * $floor($realtime / clk_period);
      if (phase > 0.1 && phase < clk_period / 2 - 0.1 ||
          phase > clk_period / 2 + 0.1 && phase < clk_period - 0.1)
        if ($realtime - mgmt_last_rise > 0.1 && mgmt_next_rise - $realtime > 0.1)
          return;
      #0.05;
    end
  endtask

  // ==========================================================================
  // Core-side model state
  // ==========================================================================
  state_t                cands[$];
  longint                edge_count;
  int                    rst_low_edges;
  int                    rst_high_edges;
  bit                    judge_previous;
  bit                    expect_valid_previous;

  logic [SAMPLE_BUS-1:0] sample_ring [16];
  bit                    sample_valid_ring [16];
  int                    sum_ring [16];
  logic [TILES-1:0]      bins_valid_ring [16];
  logic [SAMPLE_BUS-1:0] interpolation_cache [int];

  // coverage and figures
  longint                checked_valid_cycles;
  longint                slip_zero_cycles;
  longint                slip_minus_cycles;
  longint                link_cycles [2];
  longint                fifth_edge;
  longint                fifth_edge_cycles;
  bit                    mu_seen [256];
  longint                first_valid_edge;
  longint                last_valid_edge;
  longint                valid_out_count;
  longint                candidate_peak;
  longint                windows_with_wrap;
  int                    wrap_window_id;
  bit                    link_tally;
  longint                reset_judged_edges;
  longint                link_reach [256];
  longint                link_tallied_cycles;

  // ==========================================================================
  // Packet requests shared with the model
  // ==========================================================================
  typedef struct {
    int          id;
    logic        is_write;
    logic [7:0]  address;
    logic [31:0] data;
    realtime     arrive;
    realtime     close_time;
    bit          closed;
    bit          aborted;
    logic [31:0] read_data;
  } pending_t;

  pending_t pend_q[$];
  realtime  last_reset_fall;

  // ==========================================================================
  // Stimulus controls
  // ==========================================================================
  typedef enum int {ADC_QUIET, ADC_WAVE, ADC_RANDOM, ADC_CASE} adc_mode_t;
  typedef enum int {BIN_QUIET, BIN_RANDOM, BIN_SMALL, BIN_TRACK, BIN_PUSH, BIN_CASE} bin_mode_t;

  adc_mode_t adc_mode;
  bin_mode_t bin_mode;
  bit        adc_bursts;
  bit        bin_bursts;
  bit        garbage_when_invalid;
  bit        scan_noise;
  bit        reset_masks;
  int        partial_percent;
  int        push_sign;
  int        bin_noise;
  int        burst_left [2];
  int        gap_left_of [2];
  longint    bursts_of_one, gaps_of_one;
  longint    bursts_of_several;
  bit        previous_adc_valid;
  int        previous_burst_length;
  int        previous_gap_length;

  // synthesizer and channel of the closed loop
  real       synth_offset;
  real       synth_drift;
  real       drift_ring [16];
  int        freq_delay [4];
  real       tone_frequency [4][3];
  real       tone_phase [4][3];
  real       tone_amplitude [3];
  real       last_tau;

  // directed cases
  localparam int CASE_MAX = 8192;
  logic [31:0]   case_meta [0:0];
  logic [39:0]   case_config [0:255];
  logic [39:0]   case_final [0:255];
  logic [1027:0] case_adc [0:CASE_MAX-1];
  logic [1299:0] case_bin [0:CASE_MAX-1];
  logic [1027:0] case_out [0:CASE_MAX-1];
  logic [19:0]   case_freq [0:CASE_MAX-1];
  logic [27:0]   case_phase [0:CASE_MAX-1];
  int            case_length;
  bit            case_running;
  int            case_index;
  longint        case_t0;
  string         case_name;

  // frequency limit
  typedef struct packed {
    longint      start;
    longint      last_bad;
    longint      cycles;
    logic [31:0] slips;
  } recovery_t;

  bit               run_limit;
  bit               limit_watch;
  int               limit_bound;
  longint           limit_port_cycles [2];
  longint           limit_updates [2][2];
  bit               recovery_watch;
  recovery_t        recovery;
  real              removal_term [3];

  // closed loop when FREQ_LIMIT is written, for the bench model's own runs
  state_t           saved_state;
  real              saved_offset;
  real              saved_drift;
  real              saved_drift_ring [16];
  int               saved_delay [4];
  int               saved_sum_ring [16];
  logic [TILES-1:0] saved_valid_ring [16];
  int               saved_sum;
  logic [TILES-1:0] saved_valid;
  longint           saved_edge;

  // ==========================================================================
  // Core side: model, checks and stimulus at every clk edge
  // ==========================================================================
  function automatic string tributary_name(int t);
    case (t)
      0: return "out_xi";
      1: return "out_xq";
      2: return "out_yi";
      default: return "out_yq";
    endcase
  endfunction

  function automatic void report_mismatch(state_t s, longint edge_number);
    string text;
    int    shown;
    text = $sformatf("clk edge %0d%s:", edge_number, case_running ? {" of case ", case_name} : "");
    if (out_valid !== expect_valid_previous)
      text = {text, $sformatf(" out_valid expected %0d seen %0d;", expect_valid_previous, out_valid)};
    if (freq_word !== s.word)
      text = {text, $sformatf(" freq_word expected %0d seen %0d;", $signed(s.word), $signed(freq_word))};
    shown = 0;
    for (int t = 0; t < 4; t++)
      for (int lane = 0; lane < LANES; lane++)
        if (out_bus[256 * t + 8 * lane +: 8] !== s.held_out[256 * t + 8 * lane +: 8]) begin
          if (shown < 6)
            text = {text, $sformatf(" %s lane %0d expected %0d seen %0d;", tributary_name(t), lane,
                                    $signed(s.held_out[256 * t + 8 * lane +: 8]),
                                    $signed(out_bus[256 * t + 8 * lane +: 8]))};
          shown++;
        end
    if (shown > 6) text = {text, $sformatf(" %0d samples differ in all", shown)};
    text = {text, $sformatf(" (phase word of that cycle 0x%06h, %0d model candidates)", s.acc_history[8], cands.size())};
    fail({"output mismatch at ", text});
  endfunction

  function automatic bit outputs_match(state_t s);
    return out_bus === s.held_out && out_valid === expect_valid_previous && freq_word === s.word;
  endfunction

  // A request window closes when its response has left. Only candidates that
  // executed the request stay, and a read must have returned their value.
  function automatic void close_window(pending_t p);
    state_t kept[$];
    string  allowed;
    if (p.aborted) begin
      foreach (cands[i]) begin
        cands[i].executed = 1'b0;
      end
      return;
    end
    foreach (cands[i])
      if (cands[i].executed &&
          (p.is_write || cands[i].read_value == p.read_data || cands[i].read_other == p.read_data))
        kept.push_back(cands[i]);
    if (kept.size() == 0) begin
      allowed = "";
      foreach (cands[i])
        if (cands[i].executed && i < 40) allowed = {allowed, $sformatf(" 0x%08h", cands[i].read_value)};
      if (p.is_write)
        fail($sformatf("write of 0x%08h to 0x%02h: no execution edge before its response left", p.data, p.address));
      else
        fail($sformatf("read of 0x%02h returned 0x%08h, model allows%s", p.address, p.read_data,
                       allowed == "" ? " no value (not executed in time)" : allowed));
    end
    foreach (kept[i]) kept[i].executed = 1'b0;
    cands = kept;
    deduplicate();
  endfunction

  function automatic void deduplicate();
    bit     seen [state_t];
    state_t unique_set[$];
    foreach (cands[i])
      if (!seen.exists(cands[i])) begin
        seen[cands[i]] = 1'b1;
        unique_set.push_back(cands[i]);
      end
    cands = unique_set;
    if (cands.size() > candidate_peak) candidate_peak = cands.size();
    if (cands.size() > 20000) fail("model candidate set exceeds 20000, the bench cannot follow this traffic");
  endfunction

  function automatic int slot(longint edge_number);
    return int'(((edge_number % 16) + 16) % 16);
  endfunction

  function automatic logic [SAMPLE_BUS-1:0] expected_cycle(longint cycle_edge, logic [23:0] acc);
    int key;
    key = int'(acc[23:23-P]);
    if (!interpolation_cache.exists(key))
      interpolation_cache[key] = interpolate_cycle(sample_ring[slot(cycle_edge - 1)], sample_valid_ring[slot(cycle_edge - 1)],
                                                   sample_ring[slot(cycle_edge)],
                                                   sample_ring[slot(cycle_edge + 1)], sample_valid_ring[slot(cycle_edge + 1)],
                                                   acc);
    return interpolation_cache[key];
  endfunction

  // Link bits that reach a scored output: for every bit of the samples that
  // cross the B1 and B2 links, whether inverting it changes the expected
  // output of a lane in the receiving tile. Sources are lane indices of the
  // cycle's lane space: -2 and -1 (B2 previous into tile 0), 32 and 33 (B2
  // next into tile 15), 14 and 15 (B1 forward into tile 8), 16 and 17 (B1
  // reverse into tile 7).
  localparam int LINK_SOURCE [8]   = '{-2, -1, 32, 33, 14, 15, 16, 17};
  localparam int LINK_RECEIVER [8] = '{0, 0, 30, 30, 16, 16, 14, 14};

  function automatic string link_name(int source);
    case (source)
      0, 1:    return $sformatf("B2 previous lane %0d", 30 + source);
      2, 3:    return $sformatf("B2 next lane %0d", source - 2);
      4, 5:    return $sformatf("B1 forward lane %0d", 10 + source);
      default: return $sformatf("B1 reverse lane %0d", 10 + source);
    endcase
  endfunction

  // Sample at an index of the lane space of a cycle, -32 to 63
  function automatic int ring_sample(longint cycle_edge, int tributary, int index);
    logic signed [7:0] value;
    int                part;
    part  = index < 0 ? -1 : (index >= LANES ? 1 : 0);
    value = sample_ring[slot(cycle_edge + part)][256 * tributary + 8 * (index - LANES * part) +: 8];
    return int'(value);
  endfunction

  function automatic void tally_link_bits(longint cycle_edge);
    logic [23:0]       acc;
    int                first;
    int                tap;
    int                x [4];
    int                changed [4];
    int                base;
    logic signed [7:0] inverted;
    bit                reached [8];

    acc = cands[0].acc_history[8];
    foreach (cands[i]) if (cands[i].acc_history[8] !== acc) return;
    if (!sample_valid_ring[slot(cycle_edge - 1)] || !sample_valid_ring[slot(cycle_edge + 1)]) return;
    link_tallied_cycles++;

    for (int source = 0; source < 8; source++)
      for (int t = 0; t < 4; t++) begin
        reached = '{default: 1'b0};
        for (int j = 0; j < 2; j++) begin
          first = LINK_RECEIVER[source] + j + slip_of(acc) - 1;
          tap   = LINK_SOURCE[source] - first;
          if (tap < 0 || tap > 3) continue;
          for (int k = 0; k < 4; k++) x[k] = ring_sample(cycle_edge, t, first + k);
          base = interpolate(x[0], x[1], x[2], x[3], mu_of(acc));
          for (int b = 0; b < 8; b++) begin
            changed       = x;
            inverted      = 8'(x[tap]) ^ (8'd1 << b);
            changed[tap]  = int'(inverted);
            if (interpolate(changed[0], changed[1], changed[2], changed[3], mu_of(acc)) != base) reached[b] = 1'b1;
          end
        end
        for (int b = 0; b < 8; b++) if (reached[b]) link_reach[32 * source + 8 * t + b]++;
      end
  endfunction

  always @(posedge clk) begin : core_side
    realtime now;
    bit      hard_reset;
    bit      dropping;
    bit      judge_this;
    bit      window_open;
    bit      cycle_valid;
    longint  cycle_edge;
    state_t  next_set[$];
    state_t  kept[$];
    state_t  stepped;
    int      sum;
    logic [TILES-1:0] bins_ok;
    pending_t request;

    now = $realtime;
    edge_count++;

    // reset bookkeeping for this edge
    if (!rst_n) begin
      rst_low_edges++;
      rst_high_edges = 0;
    end else begin
      rst_low_edges = 0;
      if (rst_high_edges < 1000000) rst_high_edges++;
    end
    hard_reset = !rst_n;
    dropping   = !rst_n || rst_high_edges <= 4;
    if (rst_high_edges == 5) fifth_edge = edge_count;
    judge_this = !(!rst_n && rst_low_edges <= 4);

    // outputs after the previous edge
    if (judge_previous) begin
      kept.delete();
      foreach (cands[i])
        if (outputs_match(cands[i])) kept.push_back(cands[i]);
      if (kept.size() == 0) report_mismatch(cands[0], edge_count - 1);
      cands = kept;
      if (case_running) check_case_outputs(edge_count - 1);
    end

    // closed-loop channel: drift of the ADC clock that follows freq_word
    freq_delay[3] = freq_delay[2];
    freq_delay[2] = freq_delay[1];
    freq_delay[1] = freq_delay[0];
    freq_delay[0] = $isunknown(freq_word) ? 0 : int'($signed(freq_word));
    synth_drift = synth_drift + 32.0 * (synth_offset + freq_delay[3] * (2.0 ** -26));
    drift_ring[slot(edge_count)] = synth_drift;

    // burst statistics of the samples at this edge
    if (adc_valid && !previous_adc_valid && previous_gap_length == 1) gaps_of_one++;
    if (!adc_valid && previous_adc_valid && previous_burst_length == 1) bursts_of_one++;
    if (!adc_valid && previous_adc_valid && previous_burst_length > 1) bursts_of_several++;
    previous_burst_length = adc_valid ? previous_burst_length + 1 : 0;
    previous_gap_length   = adc_valid ? 0 : previous_gap_length + 1;
    previous_adc_valid    = adc_valid;

    // inputs of this edge
    sample_ring[slot(edge_count)]       = adc_bus;
    sample_valid_ring[slot(edge_count)] = adc_valid && !dropping;
    sum_ring[slot(edge_count)]          = error_sum(bin_bus, bin_valid);
    bins_valid_ring[slot(edge_count)]   = dropping ? '0 : bin_valid;
    if (hard_reset)
      for (int i = 0; i < 16; i++) begin
        sample_valid_ring[i] = 1'b0;
        bins_valid_ring[i]   = '0;
      end

    // request windows; a core reset discards every request in flight
    while (pend_q.size() > 0 && pend_q[0].closed && pend_q[0].close_time < now) begin
      close_window(pend_q[0]);
      void'(pend_q.pop_front());
    end
    if (hard_reset) pend_q.delete();
    window_open = pend_q.size() > 0 && pend_q[0].arrive < now && !hard_reset;
    if (window_open) request = pend_q[0];

    // limited updates of the frequency integrator, by side and hold
    if (limit_watch && !hard_reset && cands[0].updates[1] && (above_limit(cands[0]) || below_limit(cands[0])))
      limit_updates[above_limit(cands[0])][hold_of(cands[0])]++;

    // loop model
    bins_ok = bins_valid_ring[slot(edge_count - 6)];
    sum     = sum_ring[slot(edge_count - 6)];
    next_set.delete();
    if (hard_reset) begin
      next_set.push_back(reset_state());
    end else begin
      foreach (cands[i]) begin
        stepped = advance(cands[i], bins_ok, sum, 1'b0, 1'b0, 8'h00, 32'h0);
        next_set.push_back(stepped);
        if (window_open && !cands[i].executed) begin
          next_set.push_back(advance(cands[i], bins_ok, sum, 1'b1, request.is_write, request.address, request.data));
          if (request.id != wrap_window_id && request.address == ADDR_SLIP_COUNT && !request.is_write &&
              {stepped.slips_down, stepped.slips_up} != {cands[i].slips_down, cands[i].slips_up}) begin
            wrap_window_id = request.id;
            windows_with_wrap++;
          end
        end
      end
    end

    // outputs of this edge: cycle edge_count-9 with the phase after edge_count-8
    interpolation_cache.delete();
    cycle_edge  = edge_count - 9;
    cycle_valid = sample_valid_ring[slot(cycle_edge)];
    foreach (next_set[i])
      if (cycle_valid) next_set[i].held_out = expected_cycle(cycle_edge, next_set[i].acc_history[8]);
    cands = next_set;
    deduplicate();
    if (recovery_watch) recovery = track_recovery(recovery, edge_count, cands[0]);

    if (!rst_n && judge_this) reset_judged_edges++;
    if (cycle_valid && judge_this) begin
      checked_valid_cycles++;
      if (cands[0].acc_history[8][23]) slip_minus_cycles++;
      else slip_zero_cycles++;
      // with m = 0 a lane returns x_0 alone, so only m above 0 reads every link
      if (mu_of(cands[0].acc_history[8]) != 0 && sample_valid_ring[slot(cycle_edge - 1)] &&
          sample_valid_ring[slot(cycle_edge + 1)])
        link_cycles[cands[0].acc_history[8][23]]++;
      if (cycle_edge == fifth_edge) fifth_edge_cycles++;
      mu_seen[mu_of(cands[0].acc_history[8])] = 1'b1;
      if (link_tally) tally_link_bits(cycle_edge);
      if (first_valid_edge < 0) first_valid_edge = edge_count;
      last_valid_edge = edge_count;
      valid_out_count++;
    end
    expect_valid_previous = cycle_valid;
    judge_previous        = judge_this;

    // inputs of the next edge
    drive_inputs();
  end

  // The word at the port against the limit written last, or the larger of
  // the old and new limit while a write is in flight
  always @(negedge clk) begin : limit_monitor
    int word;
    if (limit_watch && rst_n) begin
      if ($isunknown(freq_word)) fail("freq_word unknown in the limit test");
      word = int'($signed(freq_word));
      if (word > limit_bound || word < -limit_bound)
        fail($sformatf("freq_word %0d outside the limit %0d", word, limit_bound));
      if (limit_bound > 0 && word == limit_bound) limit_port_cycles[1]++;
      if (limit_bound > 0 && word == -limit_bound) limit_port_cycles[0]++;
    end
  end

  // ==========================================================================
  // Stimulus of the sample and bin ports
  // ==========================================================================
  function automatic int random_byte();
    return int'($urandom_range(255)) - 128;
  endfunction

  function automatic int pick_length(bit gap);
    int choice;
    choice = int'($urandom_range(11));
    if (gap) begin
      case (choice)
        0, 1, 2: return 1;
        3, 4:    return 2;
        5:       return 3;
        6:       return 4;
        7:       return 6;
        8:       return 9;
        default: return int'($urandom_range(30, 1));
      endcase
    end
    case (choice)
      0, 1, 2: return 1;
      3, 4:    return 2;
      5:       return 3;
      6:       return 5;
      7:       return 8;
      8:       return 13;
      default: return int'($urandom_range(40, 1));
    endcase
  endfunction

  // Stream 0 is the samples, stream 1 the bins. The counters are indexed
  // because the sign-off tool's Verilator build did not write back inout
  // arguments that name module variables.
  function automatic bit next_burst_valid(int stream);
    if (burst_left[stream] == 0 && gap_left_of[stream] == 0) begin
      burst_left[stream]  = pick_length(1'b0);
      gap_left_of[stream] = pick_length(1'b1);
    end
    if (burst_left[stream] > 0) begin
      burst_left[stream]--;
      return 1'b1;
    end
    gap_left_of[stream]--;
    return 1'b0;
  endfunction

  function automatic int clip(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Sum of three tones per tributary, sampled at the instants of the drifting
  // ADC clock of the closed loop.
  function automatic logic [SAMPLE_BUS-1:0] wave_cycle(longint cycle);
    logic [SAMPLE_BUS-1:0] bus;
    real t, value;
    for (int trib = 0; trib < 4; trib++)
      for (int lane = 0; lane < LANES; lane++) begin
        t = real'(cycle * LANES + lane) - synth_drift;
        value = 0.0;
        for (int k = 0; k < 3; k++)
          value += tone_amplitude[k] * $sin(2.0 * 3.141592653589793 * tone_frequency[trib][k] * t + tone_phase[trib][k]);
        bus[256 * trib + 8 * lane +: 8] = 8'(clip(int'($floor(value + 0.5)), -128, 127));
      end
    return bus;
  endfunction

  function automatic logic [BIN_BUS-1:0] with_bin(logic [BIN_BUS-1:0] bus, int field, int tile, int value);
    bus[160 * field + 10 * tile +: 10] = 10'(clip(value, -512, 511));
    return bus;
  endfunction

  // Godard error of tau samples with a period of one sample. In every tile
  // and polarization bin b has magnitude 102 at a random angle and bin a is
  // bin b turned by 2 pi tau, so Im(Xa conj(Xb)) is 102^2 sin(2 pi tau) and
  // the error sum is 5200 sin(2 pi tau), a slope of 2^15 per sample.
  localparam real PI = 3.141592653589793;

  function automatic int noise_of(int noise);
    return int'($urandom_range(2 * noise)) - noise;
  endfunction

  function automatic logic [BIN_BUS-1:0] track_bins(real tau, int noise, real magnitude);
    logic [BIN_BUS-1:0] bus;
    real turn, angle;
    turn = 2.0 * PI * tau;
    for (int tile = 0; tile < TILES; tile++)
      for (int pol = 0; pol < 2; pol++) begin
        angle = 2.0 * PI * $urandom_range(1023) / 1024.0;
        bus = with_bin(bus, 4 * pol + 0, tile, int'($floor(magnitude * $cos(angle + turn) + 0.5)) + noise_of(noise));
        bus = with_bin(bus, 4 * pol + 1, tile, int'($floor(magnitude * $sin(angle + turn) + 0.5)) + noise_of(noise));
        bus = with_bin(bus, 4 * pol + 2, tile, int'($floor(magnitude * $cos(angle) + 0.5)) + noise_of(noise));
        bus = with_bin(bus, 4 * pol + 3, tile, int'($floor(magnitude * $sin(angle) + 0.5)) + noise_of(noise));
      end
    return bus;
  endfunction

  // Error sum of the bins of track_bins, without the bus, for the runs of
  // the bench model alone
  function automatic int track_error(real tau, int noise, real magnitude);
    real turn, angle;
    int  a_i, a_q, b_i, b_q;
    longint g, size;
    int  sum;
    turn = 2.0 * PI * tau;
    sum  = 0;
    for (int tile = 0; tile < TILES; tile++) begin
      g = 0;
      for (int pol = 0; pol < 2; pol++) begin
        angle = 2.0 * PI * $urandom_range(1023) / 1024.0;
        a_i = clip(int'($floor(magnitude * $cos(angle + turn) + 0.5)) + noise_of(noise), -512, 511);
        a_q = clip(int'($floor(magnitude * $sin(angle + turn) + 0.5)) + noise_of(noise), -512, 511);
        b_i = clip(int'($floor(magnitude * $cos(angle) + 0.5)) + noise_of(noise), -512, 511);
        b_q = clip(int'($floor(magnitude * $sin(angle) + 0.5)) + noise_of(noise), -512, 511);
        g += longint'(a_q) * b_i - longint'(a_i) * b_q;
      end
      size = g < 0 ? -g : g;
      size = (size + 32) / 64;
      sum += int'(g < 0 ? -size : size);
    end
    return sum;
  endfunction

  // Largest error of one sign: bin b at (511, -511), bin a at (511, 511) or
  // its negative, for an error sum of +/-261120
  function automatic logic [BIN_BUS-1:0] push_bins(int sign);
    logic [BIN_BUS-1:0] bus;
    for (int tile = 0; tile < TILES; tile++)
      for (int pol = 0; pol < 2; pol++) begin
        bus = with_bin(bus, 4 * pol + 0, tile, sign > 0 ? 511 : -511);
        bus = with_bin(bus, 4 * pol + 1, tile, sign > 0 ? 511 : -511);
        bus = with_bin(bus, 4 * pol + 2, tile, 511);
        bus = with_bin(bus, 4 * pol + 3, tile, -511);
      end
    return bus;
  endfunction

  // All tiles valid or none, now and then only some
  function automatic logic [TILES-1:0] valid_mask(bit valid);
    logic [TILES-1:0] mask;
    mask = valid ? '1 : '0;
    if (partial_percent > 0 && $urandom_range(99) < partial_percent) begin
      mask = 16'($urandom);
      if (mask == '0 || mask == '1) mask = 16'h00FF;
    end
    return mask;
  endfunction

  function automatic void drive_inputs();
    logic [SAMPLE_BUS-1:0] next_samples;
    logic                  next_adc_valid;
    logic [BIN_BUS-1:0]    next_bins;
    logic [TILES-1:0]      next_bin_valid;
    real                   tau;

    next_samples   = adc_bus;
    next_adc_valid = 1'b0;
    next_bins      = bin_bus;
    next_bin_valid = '0;

    // samples
    case (adc_mode)
      ADC_WAVE, ADC_RANDOM: begin
        next_adc_valid = adc_bursts ? next_burst_valid(0) : 1'b1;
        if (next_adc_valid || garbage_when_invalid) begin
          if (adc_mode == ADC_WAVE)
            next_samples = wave_cycle(edge_count + 1);
          else
            for (int i = 0; i < 128; i++) next_samples[8 * i +: 8] = 8'(random_byte());
        end
      end
      ADC_CASE: begin
        if (case_running && case_index < case_length) begin
          next_samples   = case_adc[case_index][1023:0];
          next_adc_valid = case_adc[case_index][1024];
        end else begin
          next_samples   = '0;
        end
      end
      default: ;
    endcase


    // bins
    case (bin_mode)
      BIN_RANDOM: begin
        next_bin_valid = valid_mask(bin_bursts ? next_burst_valid(1) : 1'b1);
        if (next_bin_valid != '0 || garbage_when_invalid)
          for (int i = 0; i < 128; i++) next_bins[10 * i +: 10] = 10'($urandom_range(1023));
      end
      BIN_SMALL: begin
        next_bin_valid = '1;
        for (int i = 0; i < 128; i++) next_bins[10 * i +: 10] = 10'(noise_of(bin_noise));
      end
      BIN_TRACK: begin
        next_bin_valid = valid_mask(1'b1);
        tau            = drift_ring[slot(edge_count - 7)] - real'($signed(cands[0].acc_history[7])) / (2.0 ** 23);
        last_tau       = tau - $floor(tau + 0.5);
        next_bins      = track_bins(tau, bin_noise, 102.0);
      end
      BIN_PUSH: begin
        next_bin_valid = '1;
        next_bins      = push_bins(push_sign);
      end
      BIN_CASE: begin
        if (case_running && case_index < case_length) begin
          next_bins      = case_bin[case_index][1279:0];
          next_bin_valid = case_bin[case_index][1295:1280];
        end else begin
          next_bins      = '0;
        end
      end
      default: ;
    endcase

    // Bins before the fifth edge after rst_n rises must be dropped, so the
    // masks there are partial, which would set MISMATCH if one got through.
    if (reset_masks && (!rst_n || rst_high_edges <= 3)) begin
      next_bin_valid = 16'($urandom);
      if (next_bin_valid == '0 || next_bin_valid == '1) next_bin_valid = 16'h0F0F;
    end

    if (case_running && case_index < case_length) begin
      if (case_index == 0) case_t0 = edge_count + 1;
      case_index++;
    end

    scan_in   <= scan_noise ? 10'($urandom) : 10'h0;
    adc_bus   <= next_samples;
    adc_valid <= next_adc_valid;
    bin_bus   <= next_bins;
    bin_valid <= next_bin_valid;
  endfunction

  // ==========================================================================
  // Directed case outputs
  // ==========================================================================
  function automatic void check_case_outputs(longint observed_edge);
    longint k;
    k = observed_edge - case_t0 - 9;
    if (k < 0 || k >= case_length) return;
    if (out_bus !== case_out[k][1023:0] || out_valid !== case_out[k][1024])
      fail($sformatf("case %s word %0d: out_* or out_valid differ from out.hex (valid expected %0d seen %0d)",
                     case_name, k, case_out[k][1024], out_valid));
    if ({4'h0, freq_word} !== case_freq[k])
      fail($sformatf("case %s word %0d: freq_word expected %0d seen %0d", case_name, k,
                     $signed(case_freq[k][15:0]), $signed(freq_word)));
    if (cands.size() == 1 && {4'h0, cands[0].acc} !== case_phase[k])
      fail($sformatf("case %s word %0d: bench model phase 0x%06h differs from phase.hex 0x%06h",
                     case_name, k, cands[0].acc, case_phase[k][23:0]));
  endfunction

  // ==========================================================================
  // Packet port host
  // ==========================================================================
  typedef struct {
    int          id;
    logic [31:0] header;
    logic [31:0] data;
    int          words;
    logic [3:0]  response_opcode;
    bit          model_read;
    bit          model_write;
  } request_t;

  request_t    send_q[$];
  request_t    current;
  bit          sending;
  int          word_index;
  int          gap_left;
  bit          outstanding;
  request_t    waiting;
  int          response_words;
  int          edges_since_done;
  int          edges_since_reset;
  int          edges_waiting;
  bit          ready_risen;
  bit          previous_offer;
  logic [31:0] previous_out_data;
  int          mgmt_edges;
  int          request_status [int];
  logic [31:0] request_result [int];
  int          next_id;
  logic [7:0]  next_tag;
  int          out_ready_percent;
  bit          out_ready_hold;
  int          gap_percent;
  int          gap_after_header;
  int          reserved_noise;
  longint      requests_done;
  longint      requests_aborted;
  longint      first_ready_moves;

  function automatic request_t make_request(logic [3:0] opcode, logic [7:0] address, logic [31:0] data);
    request_t r;
    logic [11:0] reserved;
    reserved    = reserved_noise ? 12'($urandom) : 12'h0;
    r.id        = next_id++;
    r.header    = {opcode, reserved, next_tag, address};
    next_tag    = next_tag + 8'd37;
    r.data      = data;
    r.model_read  = 1'b0;
    r.model_write = 1'b0;
    if (opcode == OP_WRITE) begin
      r.words           = 2;
      r.model_write     = writable(address);
      r.response_opcode = writable(address) ? OP_WRITE_DONE : OP_ERROR;
    end else if (opcode == OP_READ) begin
      r.words           = 1;
      r.model_read      = readable(address);
      r.response_opcode = readable(address) ? OP_READ_DATA : OP_ERROR;
    end else begin
      r.words           = 1;
      r.response_opcode = OP_ERROR;
    end
    return r;
  endfunction

  function automatic void abort_exchange();
    if (sending && word_index > 0) begin
      request_status[current.id] = 2;
      requests_aborted++;
      sending = 1'b0;
    end
    if (outstanding) begin
      request_status[waiting.id] = 2;
      requests_aborted++;
      foreach (pend_q[i])
        if (pend_q[i].id == waiting.id && !pend_q[i].closed) begin
          pend_q[i].closed     = 1'b1;
          pend_q[i].aborted    = 1'b1;
          pend_q[i].close_time = last_reset_fall + 8 * clk_period;
        end
      outstanding = 1'b0;
    end
    previous_offer = 1'b0;
  endfunction

  always @(posedge mgmt_clk) begin : packet_side
    bit          in_move;
    bit          out_move;
    bit          presenting;
    pending_t    p;
    logic [31:0] expected_header;

    mgmt_edges++;
    presenting = mgmt_in_valid;

    if (!rst_n || !mgmt_rst_n) begin
      // no transfer while either side is in reset
      if (mgmt_edges > 2 && (mgmt_in_ready !== 1'b0 || mgmt_out_valid !== 1'b0))
        fail($sformatf("mgmt_in_ready %b / mgmt_out_valid %b not low while a reset is asserted",
                       mgmt_in_ready, mgmt_out_valid));
      abort_exchange();
      edges_since_reset = 0;
      ready_risen       = 1'b0;
      gap_left          = 0;

      // a request may wait at the port through the reset
      if (!sending && send_q.size() > 0) begin
        current    = send_q.pop_front();
        sending    = 1'b1;
        word_index = 0;
      end
      mgmt_in_valid <= sending;
      mgmt_in_data  <= sending ? current.header : 32'h0;
      mgmt_out_ready <= out_ready_hold ? 1'b0 : ($urandom_range(99) < out_ready_percent);
    end else begin
      edges_since_reset++;
      in_move  = mgmt_in_valid && mgmt_in_ready === 1'b1;
      out_move = mgmt_out_valid === 1'b1 && mgmt_out_ready;

      // ready, and headers taken at its first edge after a reset
      if (in_move && !ready_risen && word_index == 0) first_ready_moves++;
      if (mgmt_in_ready === 1'b1) ready_risen = 1'b1;
      if (mgmt_in_ready !== 1'b0 && mgmt_in_ready !== 1'b1)
        fail("mgmt_in_ready is unknown after reset");
      if (!ready_risen && edges_since_reset > 12)
        fail("mgmt_in_ready did not rise within 12 mgmt_clk cycles of the reset release");
      if (outstanding && mgmt_in_ready === 1'b1)
        fail($sformatf("mgmt_in_ready high while request %0d waits for its response", waiting.id));
      if (!outstanding && ready_risen && edges_since_done >= 2 && mgmt_in_ready !== 1'b1)
        fail("mgmt_in_ready low while no request is outstanding");

      // response stream
      if (mgmt_out_valid !== 1'b0 && mgmt_out_valid !== 1'b1)
        fail("mgmt_out_valid is unknown after reset");
      if (mgmt_out_valid === 1'b1 && !outstanding)
        fail("mgmt_out_valid high with no request outstanding");
      if (previous_offer && (mgmt_out_valid !== 1'b1 || mgmt_out_data !== previous_out_data))
        fail("response word or mgmt_out_valid changed before the word moved");

      if (in_move) begin
        if (!sending) fail("bench host: word moved while nothing was offered");
        word_index++;
        if (word_index == current.words) begin
          sending        = 1'b0;
          outstanding    = 1'b1;
          waiting        = current;
          response_words = 0;
          edges_waiting  = 0;
          if (current.model_read || current.model_write) begin
            p.id         = current.id;
            p.is_write   = current.model_write;
            p.address    = current.header[7:0];
            p.data       = current.data;
            p.arrive     = $realtime;
            p.close_time = 0.0;
            p.closed     = 1'b0;
            p.aborted    = 1'b0;
            p.read_data  = '0;
            pend_q.push_back(p);
          end
        end else if (gap_after_header > 0) begin
          gap_left = gap_after_header;
        end
      end

      if (out_move) begin
        if (response_words == 0) begin
          expected_header = {waiting.response_opcode, 12'h000, waiting.header[15:0]};
          if (mgmt_out_data !== expected_header)
            fail($sformatf("response header 0x%08h, expected 0x%08h for request header 0x%08h",
                           mgmt_out_data, expected_header, waiting.header));
        end else begin
          if (waiting.response_opcode == OP_ERROR && mgmt_out_data !== 32'h0)
            fail($sformatf("error response data 0x%08h, expected 0", mgmt_out_data));
          if (waiting.response_opcode == OP_WRITE_DONE && mgmt_out_data !== waiting.data)
            fail($sformatf("write response data 0x%08h, expected 0x%08h", mgmt_out_data, waiting.data));
          foreach (pend_q[i])
            if (pend_q[i].id == waiting.id) begin
              pend_q[i].closed     = 1'b1;
              pend_q[i].close_time = $realtime;
              pend_q[i].read_data  = mgmt_out_data;
            end
          request_status[waiting.id] = 1;
          request_result[waiting.id] = mgmt_out_data;
          requests_done++;
          outstanding      = 1'b0;
          edges_since_done = 0;
        end
        response_words++;
      end else if (outstanding) begin
        edges_waiting++;
        if (edges_waiting > 400) fail($sformatf("no response to request header 0x%08h", waiting.header));
      end
      if (!outstanding && !out_move && edges_since_done < 1000) edges_since_done++;
      previous_offer    = mgmt_out_valid === 1'b1 && !mgmt_out_ready;
      previous_out_data = mgmt_out_data;

      // next request word
      if (!(presenting && !in_move)) begin
        if (gap_left > 0) begin
          gap_left--;
          mgmt_in_valid <= 1'b0;
        end else if (sending) begin
          mgmt_in_valid <= 1'b1;
          mgmt_in_data  <= word_index == 0 ? current.header : current.data;
        end else if (send_q.size() > 0 && $urandom_range(99) >= gap_percent) begin
          current    = send_q.pop_front();
          sending    = 1'b1;
          word_index = 0;
          mgmt_in_valid <= 1'b1;
          mgmt_in_data  <= current.header;
        end else begin
          mgmt_in_valid <= 1'b0;
          mgmt_in_data  <= 32'($urandom);
        end
      end
      mgmt_out_ready <= out_ready_hold ? 1'b0 : ($urandom_range(99) < out_ready_percent);
    end
  end

  // ==========================================================================
  // Packet tasks
  // ==========================================================================
  task automatic mgmt_post(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data,
                           output int id);
    request_t r;
    r  = make_request(opcode, address, data);
    id = r.id;
    send_q.push_back(r);
  endtask

  task automatic mgmt_wait(input int id, output bit completed, output logic [31:0] result);
    while (!request_status.exists(id)) @(posedge mgmt_clk);
    completed = request_status[id] == 1;
    result    = completed ? request_result[id] : 32'h0;
    // the model closes the window at the next clk edge
    repeat (2) @(posedge clk);
  endtask

  task automatic mgmt_access(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] result);
    int id;
    bit completed;
    mgmt_post(opcode, address, data, id);
    mgmt_wait(id, completed, result);
    if (!completed) fail($sformatf("request to 0x%02h aborted with no reset", address));
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] result;
    mgmt_access(OP_WRITE, address, data, result);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] value);
    mgmt_access(OP_READ, address, 32'h0, value);
  endtask

  task automatic wait_ready();
    int count;
    count = 0;
    while (mgmt_in_ready !== 1'b1 || !rst_n || !mgmt_rst_n) begin
      @(posedge mgmt_clk);
      count++;
      if (count > 200) fail("mgmt_in_ready never rose");
    end
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  // Holds a reset for the minimum of 16 clk and 4 mgmt_clk rising edges
  // (plus extra clk cycles), then releases it away from every edge.
  task automatic hold_resets(bit core, bit packet, int extra_clk);
    int clk_edges;
    int mgmt_count;
    move_off_edges();
    last_reset_fall = $realtime;
    if (core) rst_n = 1'b0;
    if (packet) mgmt_rst_n = 1'b0;
    clk_edges  = 0;
    mgmt_count = 0;
    fork
      begin
        while (clk_edges < 16 + extra_clk) begin
          @(posedge clk);
          clk_edges++;
        end
      end
      begin
        while (mgmt_count < 4) begin
          @(posedge mgmt_clk);
          mgmt_count++;
        end
      end
    join
    move_off_edges();
    if (core) rst_n = 1'b1;
    if (packet) mgmt_rst_n = 1'b1;
  endtask

  // Both resets with independent minimum holds and a random release order
  task automatic hold_both_resets_split();
    int clk_edges;
    int mgmt_count;
    move_off_edges();
    last_reset_fall = $realtime;
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    fork
      begin
        clk_edges = 0;
        while (clk_edges < 16) begin
          @(posedge clk);
          clk_edges++;
        end
        #(clk_period * (0.2 + 0.6 * $urandom_range(100) / 100.0));
        move_off_edges();
        rst_n = 1'b1;
      end
      begin
        mgmt_count = 0;
        while (mgmt_count < 4) begin
          @(posedge mgmt_clk);
          mgmt_count++;
        end
        #(mgmt_period * (0.1 + 0.8 * $urandom_range(100) / 100.0));
        move_off_edges();
        mgmt_rst_n = 1'b1;
      end
    join
  endtask

  task automatic start_up();
    #0.1;
    last_reset_fall = $realtime;
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    move_off_edges();
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_ready();
  endtask

  // ==========================================================================
  // Register helpers
  // ==========================================================================
  // unknown addresses (FREQ_LIMIT is swept by the limit test)
  localparam logic [7:0] UNKNOWN_ADDRESS [5] = '{8'h0A, 8'h10, 8'h7F, 8'h80, 8'hFF};

  function automatic logic [31:0] gains_word(int kp, int ki, int kfp, int kfi);
    return {3'b0, 5'(kfi), 3'b0, 5'(kfp), 3'b0, 5'(ki), 4'b0, 4'(kp)};
  endfunction

  task automatic read_all_registers();
    logic [31:0] value;
    for (int address = 0; address <= 8; address++) reg_read(8'(address), value);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected));
  endtask

  // the loop runs on after the reset, so the other registers are left to the model
  task automatic expect_reset_registers();
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONTROL, 32'h0);
    expect_register(ADDR_GAINS, GAINS_RESET);
  endtask

  // Reads a register every interval until it shows its limit, which must then hold
  task automatic drive_to_limit(input logic [7:0] address, input logic [31:0] limit,
                                input int interval, input int reads);
    logic [31:0] value;
    int          count;
    count = 0;
    value = 32'h0;
    while (value !== limit) begin
      if (count == reads)
        fail($sformatf("register 0x%02h reads 0x%08h after %0d cycles, short of its limit 0x%08h",
                       address, value, reads * interval, limit));
      cycles(interval);
      reg_read(address, value);
      count++;
    end
    cycles(200);
    expect_register(address, limit);
  endtask

  function automatic logic [31:0] random_phase();
    return 32'($urandom) & 32'h00FF_FFFF;
  endfunction

  // Random phase word of the given signed width
  function automatic logic [31:0] small_phase(int bits);
    logic signed [31:0] value;
    value = $signed(32'($urandom)) >>> (32 - bits);
    return value & 32'h00FF_FFFF;
  endfunction

  // ==========================================================================
  // Test: sustained workload
  // ==========================================================================
  task automatic test_workload();
    logic [31:0] value;
    realtime     load_start, load_end;
    real         per_cycle;
    longint      span;

    adc_mode   = ADC_WAVE;
    bin_mode   = BIN_TRACK;
    bin_noise  = 10;
    synth_drift = 0.0;
    cycles(300);
    load_start = $realtime;
    for (int block = 0; block < 6; block++) begin
      reg_write(ADDR_PHASE, random_phase());
      cycles(600);
      reg_read(ADDR_SLIP_COUNT, value);
    end
    load_end = $realtime;
    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(30);

    span = last_valid_edge - first_valid_edge + 1;
    if (span <= 0) fail("no valid output in the workload");
    per_cycle = 32.0 * real'(valid_out_count) / real'(span);
    if (valid_out_count == span)
      say($sformatf("FIGURE samples_per_cycle %0d", 32 * valid_out_count / span));
    else
      say($sformatf("FIGURE samples_per_cycle %.3f", per_cycle));
    say($sformatf("FIGURE load_start_ns %.1f", load_start));
    say($sformatf("FIGURE load_end_ns %.1f", load_end));
    if (valid_out_count != span)
      fail($sformatf("%0d valid output cycles over %0d cycles of sustained input", valid_out_count, span));
    check_slip_coverage(100);

    // lanes 14 to 17 and 30 to 1 read across the tile links
    say($sformatf("links: %0d cycles at slip 0 and %0d at slip -1 with m above 0 and both neighbour cycles valid",
                  link_cycles[0], link_cycles[1]));
    if (link_cycles[0] < 100 || link_cycles[1] < 100)
      fail("the link lanes were not scored in 100 cycles at each slip value with m above 0");
  endtask

  task automatic check_slip_coverage(int minimum);
    int mus;
    mus = 0;
    foreach (mu_seen[i]) if (mu_seen[i]) mus++;
    say($sformatf("coverage: %0d valid cycles scored, %0d at slip 0, %0d at slip -1, %0d of %0d phases",
             checked_valid_cycles, slip_zero_cycles, slip_minus_cycles, mus, 1 << P));
    if (slip_zero_cycles < minimum || slip_minus_cycles < minimum)
      fail("both slip values were not covered on every lane");
  endtask

  // ==========================================================================
  // Test: idle
  // ==========================================================================
  task automatic test_idle();
    logic [31:0] held_before [9];
    logic [31:0] held_after [9];
    realtime idle_start, idle_end;

    adc_mode  = ADC_WAVE;
    bin_mode  = BIN_TRACK;
    bin_noise = 8;
    reg_write(ADDR_PHASE, 32'h0012_3456);
    cycles(400);

    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(20);
    for (int a = 3; a <= 8; a++) reg_read(8'(a), held_before[a]);
    idle_start = $realtime;
    for (int block = 0; block < 6; block++) begin
      cycles(200);
      reg_read(ADDR_PHASE, held_after[3]);
      if (block == 2) reg_write(ADDR_GAINS, gains_word(3, 11, 10, 20));
      if (block == 4) reg_write(ADDR_GAINS, GAINS_RESET);
    end
    idle_end = $realtime;
    for (int a = 3; a <= 8; a++) begin
      reg_read(8'(a), held_after[a]);
      if (a != ADDR_STATUS && held_after[a] !== held_before[a])
        fail($sformatf("register 0x%02h moved from 0x%08h to 0x%08h while idle", a, held_before[a], held_after[a]));
    end
    if (held_after[ADDR_STATUS][0] !== 1'b0) fail("STATUS.UPDATING set while idle");
    say($sformatf("FIGURE idle_start_ns %.1f", idle_start));
    say($sformatf("FIGURE idle_end_ns %.1f", idle_end));

    adc_mode = ADC_WAVE;
    bin_mode = BIN_TRACK;
    cycles(200);

    // core reset held while idle, from a random loop and data state
    random_traffic_state();
    reg_write(ADDR_PHASE, random_phase());
    reg_write(ADDR_GAINS, gains_word(int'($urandom_range(6, 2)), int'($urandom_range(14, 8)),
                                     int'($urandom_range(12, 8)), int'($urandom_range(22, 18))));
    cycles(int'($urandom_range(300, 150)));
    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(int'($urandom_range(40, 12)));
    reg_read(ADDR_INTEG, held_before[ADDR_INTEG]);
    if (out_bus === '0 || held_before[ADDR_INTEG] === 32'h0)
      fail("out_* or the loop integrator was 0 before the reset, so the reset would show nothing");
    #(clk_period * $urandom_range(100) / 100.0);
    hold_resets(1'b1, 1'b0, int'($urandom_range(40)));
    cycles(60);
    if (out_bus !== '0 || out_valid !== 1'b0 || freq_word !== 16'h0)
      fail("out_*, out_valid or freq_word not 0 while idle after the core reset");
    expect_reset_registers();
    for (int a = ADDR_PHASE; a <= ADDR_FREQ_INTEG; a++) expect_register(8'(a), 32'h0);
    cycles(100);

    // wake-up
    adc_mode        = ADC_WAVE;
    bin_mode        = BIN_TRACK;
    adc_bursts      = 1'b0;
    bin_bursts      = 1'b0;
    partial_percent = 0;
    cycles(300);
    read_all_registers();
    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(20);
  endtask

  // ==========================================================================
  // Test: closed-loop lock
  // ==========================================================================
  task automatic test_lock();
    localparam int READS = 40;
    logic [31:0] phase_read [READS];
    logic [31:0] slips_read [READS];
    logic [31:0] freq_read;
    longint      read_edge [READS];
    longint      start_edge;
    int          acquired;
    real         limit;

    adc_mode  = ADC_WAVE;
    bin_mode  = BIN_QUIET;
    bin_noise = 4;
    reg_write(ADDR_PHASE, 32'h0079_9999);
    cycles(20);
    expect_register(ADDR_PHASE, 32'h0079_9999);
    synth_drift = 0.0;
    foreach (drift_ring[i]) drift_ring[i] = 0.0;
    bin_mode   = BIN_TRACK;
    start_edge = edge_count;

    limit = 0.1 * 2.0 ** 23;
    for (int i = 0; i < READS; i++) begin
      cycles(230);
      read_edge[i] = edge_count - start_edge;
      reg_read(ADDR_PHASE, phase_read[i]);
      reg_read(ADDR_SLIP_COUNT, slips_read[i]);
    end
    reg_read(ADDR_FREQ, freq_read);

    acquired = READS;
    for (int i = READS - 1; i >= 0; i--) begin
      if ($signed(phase_read[i]) > limit || $signed(phase_read[i]) < -limit) break;
      acquired = i;
    end
    say("lock: reads after the bins became valid:");
    for (int i = 0; i < READS; i++)
      say($sformatf("  cycle %5d  PHASE %9.5f sample  SLIP_COUNT 0x%08h", read_edge[i], real'($signed(phase_read[i])) / 2.0 ** 23, slips_read[i]));
    say($sformatf("lock: FREQ %0d, final tau %.4f sample", $signed(freq_read), last_tau));
    if (acquired > READS - 8)
      fail($sformatf("no acquisition: PHASE within 0.1 sample only from cycle %0d", read_edge[acquired > READS - 1 ? READS - 1 : acquired]));
    say($sformatf("FIGURE lock_acquire_cycles %0d", read_edge[acquired]));
    if (slips_read[READS - 1] !== slips_read[acquired])
      fail($sformatf("wraps after acquisition: SLIP_COUNT 0x%08h then 0x%08h", slips_read[acquired], slips_read[READS - 1]));
    if ($signed(freq_read) > -1342 + 80 || $signed(freq_read) < -1342 - 80)
      fail($sformatf("FREQ %0d does not cancel the +20 ppm offset (-1342)", $signed(freq_read)));
    if (last_tau > 0.05 || last_tau < -0.05)
      fail($sformatf("timing error %.4f sample at the end", last_tau));
  endtask

  // ==========================================================================
  // Test: frequency limit, after the lock
  // ==========================================================================
  localparam int     RECOVERY_LIMIT  = 800;
  localparam longint LIMITED_CYCLES  = 8000;
  localparam int     RECOVERY_WINDOW = 838861;
  localparam longint RECOVERY_HOLD   = 2000;
  localparam longint RECOVERY_CAP    = 30000;
  localparam longint MODEL_CAP       = 100000;
  localparam int     SWEEP_LIMIT     = 300;
  localparam longint LIMITED_UPDATES = 100;

  // Recovery ends at the first edge from which the phase word stays within
  // 0.1 sample (RECOVERY_WINDOW) with no wrap for RECOVERY_HOLD edges.
  function automatic recovery_t start_recovery(longint edge_number, state_t s);
    recovery_t r;
    r.start    = edge_number;
    r.last_bad = edge_number - 1;
    r.cycles   = -1;
    r.slips    = {s.slips_down, s.slips_up};
    return r;
  endfunction

  function automatic recovery_t track_recovery(recovery_t r, longint edge_number, state_t s);
    if (r.cycles >= 0) return r;
    if (s.acc >= RECOVERY_WINDOW || s.acc <= -RECOVERY_WINDOW || {s.slips_down, s.slips_up} != r.slips)
      r.last_bad = edge_number;
    r.slips = {s.slips_down, s.slips_up};
    if (edge_number - r.last_bad >= RECOVERY_HOLD) r.cycles = r.last_bad + 1 - r.start;
    return r;
  endfunction

  // Taken at a negedge: the bins on the port belong to the next edge
  function automatic void save_closed_loop();
    saved_state      = cands[0];
    saved_offset     = synth_offset;
    saved_drift      = synth_drift;
    saved_drift_ring = drift_ring;
    saved_delay      = freq_delay;
    saved_sum_ring   = sum_ring;
    saved_valid_ring = bins_valid_ring;
    saved_sum        = error_sum(bin_bus, bin_valid);
    saved_valid      = bin_valid;
    saved_edge       = edge_count;
  endfunction

  // The bench model alone in the closed loop of the design's run, from the
  // saved state, with FREQ_LIMIT written at the first edge and the offset
  // removed at the same edge as in that run. Returns -1 if the loop has not
  // recovered by MODEL_CAP edges after the removal.
  function automatic longint model_recovery(bit windup, longint removal);
    state_t           s;
    real              offset;
    real              drift;
    real              ring [16];
    int               delay [4];
    int               sums [16];
    logic [TILES-1:0] valids [16];
    int               next_sum;
    logic [TILES-1:0] next_valid;
    real              tau;
    recovery_t        r;

    s          = saved_state;
    offset     = saved_offset;
    drift      = saved_drift;
    ring       = saved_drift_ring;
    delay      = saved_delay;
    sums       = saved_sum_ring;
    valids     = saved_valid_ring;
    next_sum   = saved_sum;
    next_valid = saved_valid;
    r          = start_recovery(removal, s);
    for (longint e = saved_edge + 1; e < removal + MODEL_CAP; e++) begin
      if (e == removal) begin
        offset                = 0.0;
        r                     = start_recovery(removal, s);
        removal_term[windup]  = real'(s.fint) / 2.0 ** s.gains[28:24];
      end

      // same order as the core side of the design's run
      delay[3]      = delay[2];
      delay[2]      = delay[1];
      delay[1]      = delay[0];
      delay[0]      = int'($signed(s.word));
      drift         = drift + 32.0 * (offset + delay[3] * (2.0 ** -26));
      ring[slot(e)] = drift;
      sums[slot(e)]   = next_sum;
      valids[slot(e)] = next_valid;
      s = advance(s, valids[slot(e - 6)], sums[slot(e - 6)], e == saved_edge + 1, 1'b1,
                  ADDR_FREQ_LIMIT, 32'(RECOVERY_LIMIT), windup);
      tau        = ring[slot(e - 7)] - real'($signed(s.acc_history[7])) / (2.0 ** 23);
      next_sum   = track_error(tau, bin_noise, 102.0);
      next_valid = '1;

      if (e >= removal) begin
        r = track_recovery(r, e, s);
        if (r.cycles >= 0) return r.cycles;
      end
    end
    return -1;
  endfunction

  // Writes L with random bits 31:16, which must read back as 0
  task automatic write_limit(int value);
    if (value > limit_bound) limit_bound = value;
    reg_write(ADDR_FREQ_LIMIT, {16'($urandom), 16'(value)});
    limit_bound = value;
    expect_register(ADDR_FREQ_LIMIT, {16'h0, 16'(value)});
  endtask

  task automatic expect_limited(bit expected, string where);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (value[2] !== expected)
      fail($sformatf("STATUS.LIMITED reads %b %s", value[2], where));
  endtask

  task automatic test_limit();
    localparam int LIMITS [4] = '{300, 120, 200, 37};
    logic [31:0] value;
    logic [31:0] result;
    longint      removal;
    longint      windup_cycles;
    longint      model_cycles;
    int          set_after_clear;
    int          ids [6];
    bit          completed;
    int          last_limit;
    int          frozen;
    int          magnitude;

    if (test_name != "lock") fail("+limit runs after +test=lock, from its lock");
    adc_mode    = ADC_QUIET;
    limit_bound = 32'h8000;
    limit_watch = 1'b1;
    cycles(20);
    expect_register(ADDR_FREQ_LIMIT, 32'h0000_8000);
    expect_limited(1'b0, "at the reset value of FREQ_LIMIT");

    // offset beyond the limit, then removed
    save_closed_loop();
    write_limit(RECOVERY_LIMIT);
    reg_read(ADDR_FREQ_INTEG, value);
    expect_register(ADDR_FREQ, 32'(-RECOVERY_LIMIT));
    expect_limited(1'b1, "with the word held at the limit");
    while (edge_count < saved_edge + LIMITED_CYCLES - 600) begin
      cycles(400);
      reg_read(ADDR_PHASE, value);
      reg_read(ADDR_SLIP_COUNT, value);
    end
    cycles(int'(saved_edge + LIMITED_CYCLES - 1 - edge_count));
    synth_offset   = 0.0;
    removal        = edge_count + 1;
    recovery       = start_recovery(removal, cands[0]);
    recovery_watch = 1'b1;
    removal_term[2] = real'(cands[0].fint) / 2.0 ** cands[0].gains[28:24];
    while (recovery.cycles < 0) begin
      if (edge_count - removal > RECOVERY_CAP)
        fail($sformatf("no recovery within %0d cycles of the offset removal", RECOVERY_CAP));
      cycles(500);
      reg_read(ADDR_PHASE, value);
      reg_read(ADDR_SLIP_COUNT, value);
    end
    recovery_watch = 1'b0;
    say($sformatf("FIGURE limit_recovery_cycles %0d", recovery.cycles));

    windup_cycles = model_recovery(1'b1, removal);
    model_cycles  = model_recovery(1'b0, removal);
    say($sformatf("limit: recovery of the bench model alone, %0s with the hold and %0s without it",
                  model_cycles < 0 ? "none" : $sformatf("%0d cycles", model_cycles),
                  windup_cycles < 0 ? "none" : $sformatf("%0d cycles", windup_cycles)));
    say($sformatf("limit: integral term asr(fint, KFI) at the offset removal %.0f with the design, %.0f and %.0f in the model alone with and without the hold",
                  removal_term[2], removal_term[0], removal_term[1]));
    say($sformatf("FIGURE limit_recovery_cycles_windup %0d", windup_cycles < 0 ? MODEL_CAP : windup_cycles));

    // sticky until CLEAR_COUNTERS
    expect_limited(1'b1, "after the recovery, though it is sticky");
    reg_write(ADDR_CONTROL, 32'h4);
    expect_limited(1'b0, "after CLEAR_COUNTERS with the word inside the limit");

    // offset the other way, limits written while the loop updates, and
    // CLEAR_COUNTERS while the word is held
    synth_offset    = -20.0e-6;
    set_after_clear = 0;
    foreach (LIMITS[i]) begin
      write_limit(LIMITS[i]);
      reg_read(ADDR_FREQ_INTEG, value);
      cycles(500);
      reg_read(ADDR_FREQ, value);
      reg_write(ADDR_CONTROL, 32'h4);
      reg_read(ADDR_STATUS, value);
      if (value[2]) set_after_clear++;
      reg_read(ADDR_FREQ_INTEG, value);
    end
    if (set_after_clear == 0) fail("STATUS.LIMITED never set again after CLEAR_COUNTERS in a limited cycle");

    // word held at 0 over a full wrap of the phase, offset reversed halfway
    write_limit(0);
    for (int i = 0; i < 8; i++) begin
      if (i == 4) synth_offset = 20.0e-6;
      cycles(400);
      expect_register(ADDR_FREQ, 32'h0);
      if (i % 3 == 1) reg_write(ADDR_CONTROL, 32'h4);
      reg_read(ADDR_STATUS, value);
    end

    // Sweep of the word with the phase held. Zero bins with the loop
    // integrator cleared leave the accumulator at the PHASE written, so the
    // frequency integrator moves by the same step at every update. The word
    // is let run past the limit unlimited before L is written, so that the
    // step turned inward is taken for many updates beyond the limit.
    bin_mode  = BIN_SMALL;
    bin_noise = 0;
    reg_write(ADDR_GAINS, gains_word(1, 2, 16, 18));
    write_limit(16'h8000);
    reg_write(ADDR_CONTROL, 32'h2);
    for (int side = 0; side < 2; side++) begin
      reg_write(ADDR_PHASE, side == 0 ? 32'h00F0_0000 : 32'h0010_0000);
      write_limit(16'h8000);
      cycles(250);
      write_limit(SWEEP_LIMIT);
      cycles(60);
      reg_read(ADDR_FREQ_INTEG, value);
      reg_write(ADDR_PHASE, side == 0 ? 32'h0010_0000 : 32'h00F0_0000);
      cycles(400);
      reg_read(ADDR_FREQ_INTEG, value);
    end
    reg_write(ADDR_GAINS, GAINS_RESET);
    bin_mode  = BIN_TRACK;
    bin_noise = 4;

    // limit written while frozen, down to the frozen word and one LSB below
    reg_write(ADDR_CONTROL, 32'h1);
    write_limit(16'h8000);
    cycles(40);
    reg_read(ADDR_FREQ, value);
    frozen = int'($signed(value[15:0]));
    if (frozen == 0 || frozen == -32768)
      fail($sformatf("frozen word %0d leaves no limit one LSB inside it", frozen));
    magnitude = frozen < 0 ? -frozen : frozen;
    reg_write(ADDR_CONTROL, 32'h5);
    expect_limited(1'b0, "after CLEAR_COUNTERS while frozen and unlimited");
    write_limit(magnitude);
    cycles(20);
    expect_register(ADDR_FREQ, 32'(frozen));
    expect_limited(1'b0, "with the frozen word exactly at the limit");
    write_limit(magnitude - 1);
    cycles(20);
    expect_register(ADDR_FREQ, 32'(frozen < 0 ? frozen + 1 : frozen - 1));
    expect_limited(1'b1, "with the frozen word one LSB beyond the limit");
    write_limit(16);
    cycles(40);
    reg_read(ADDR_FREQ, value);

    // First update from a word exactly at the limit. PHASE is set so that
    // the step of the frequency integrator points outward, which a word
    // beyond the limit would hold, and FREQ_INTEG shows whether it was taken.
    write_limit(magnitude);
    reg_write(ADDR_PHASE, frozen < 0 ? 32'h000C_0000 : 32'h00F4_0000);
    reg_read(ADDR_FREQ_INTEG, value);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_FREQ_INTEG, value);
    cycles(100);
    reg_read(ADDR_FREQ_INTEG, value);

    // FREQ_LIMIT among other requests, with random tags, reserved bits and
    // host stalls; 0x8000 and 0xFFFF leave the word unlimited
    out_ready_percent = 50;
    reserved_noise    = 1;
    limit_bound       = 32'hFFFF;
    for (int round = 0; round < 4; round++) begin
      case (round)
        0:       last_limit = 32'hFFFF;
        1:       last_limit = int'($urandom_range(600, 50));
        2:       last_limit = 32'h8000;
        default: last_limit = int'($urandom_range(400, 1));
      endcase
      mgmt_post(OP_READ, ADDR_FREQ_LIMIT, 32'h0, ids[0]);
      mgmt_post(OP_WRITE, ADDR_FREQ_LIMIT, {16'($urandom), 16'(last_limit)}, ids[1]);
      mgmt_post(OP_READ, ADDR_FREQ_LIMIT, 32'h0, ids[2]);
      mgmt_post(OP_READ, ADDR_FREQ, 32'h0, ids[3]);
      mgmt_post(OP_READ, ADDR_STATUS, 32'h0, ids[4]);
      mgmt_post(OP_WRITE, ADDR_CONTROL, 32'h4, ids[5]);
      foreach (ids[i]) begin
        mgmt_wait(ids[i], completed, result);
        if (!completed) fail("a back-to-back request was lost");
      end
      if (request_result[ids[2]] !== {16'h0, 16'(last_limit)})
        fail($sformatf("FREQ_LIMIT reads 0x%08h after a write of 0x%04h", request_result[ids[2]], last_limit));
      cycles(300);
    end
    limit_bound       = last_limit;
    out_ready_percent = 100;
    reserved_noise    = 0;

    // a packet port reset keeps FREQ_LIMIT, a core reset restores it
    write_limit(5);
    cycles(100);
    hold_resets(1'b0, 1'b1, 0);
    wait_ready();
    expect_register(ADDR_FREQ_LIMIT, 32'h0000_0005);
    expect_limited(1'b1, "with the word held at 5");
    limit_watch = 1'b0;
    hold_resets(1'b1, 1'b0, 0);
    wait_ready();
    expect_register(ADDR_FREQ_LIMIT, 32'h0000_8000);
    expect_limited(1'b0, "after a core reset");
    cycles(50);
    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(20);

    say($sformatf("limit: limited updates %0d high held, %0d high taken, %0d low held, %0d low taken; word at +L %0d cycles, at -L %0d",
                  limit_updates[1][1], limit_updates[1][0], limit_updates[0][1], limit_updates[0][0],
                  limit_port_cycles[1], limit_port_cycles[0]));
    foreach (limit_updates[i, j])
      if (limit_updates[i][j] < LIMITED_UPDATES)
        fail($sformatf("fewer than %0d limited updates of one kind (side and hold)", LIMITED_UPDATES));
    if (limit_port_cycles[0] == 0 || limit_port_cycles[1] == 0) fail("the word never sat at one of +L and -L");
  endtask

  // ==========================================================================
  // Test: bursts
  // ==========================================================================
  task automatic test_bursts();
    logic [31:0] value;
    adc_mode             = ADC_RANDOM;
    bin_mode             = BIN_RANDOM;
    adc_bursts           = 1'b1;
    bin_bursts           = 1'b1;
    garbage_when_invalid = 1'b1;
    partial_percent      = 4;
    for (int block = 0; block < 8; block++) begin
      reg_write(ADDR_PHASE, random_phase());
      cycles(150);
      reg_write(ADDR_CONTROL, block % 3 == 1 ? 32'h1 : 32'h0);
      cycles(150);
      if (block == 4) reg_write(ADDR_GAINS, gains_word(2, 9, 8, 18));
      reg_read(ADDR_INTEG, value);
    end
    adc_mode = ADC_WAVE;
    bin_mode = BIN_TRACK;
    for (int block = 0; block < 3; block++) begin
      reg_write(ADDR_PHASE, random_phase());
      cycles(200);
    end
    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(30);
    say($sformatf("bursts: %0d single-cycle bursts, %0d longer bursts, %0d single-cycle gaps",
                  bursts_of_one, bursts_of_several, gaps_of_one));
    if (bursts_of_one < 20 || bursts_of_several < 20 || gaps_of_one < 20)
      fail($sformatf("too few single-cycle bursts (%0d), longer bursts (%0d) or single-cycle gaps (%0d) in %0d cycles with %0d valid outputs",
                     bursts_of_one, bursts_of_several, gaps_of_one, edge_count, checked_valid_cycles));
    check_slip_coverage(20);
  endtask

  // ==========================================================================
  // Test: core reset alone
  // ==========================================================================
  task automatic test_core_reset();
    logic [31:0] value;
    int          id;
    bit          completed;
    longint      fifth_before;
    longint      moves_before;

    fifth_before = fifth_edge_cycles;
    moves_before = first_ready_moves;
    adc_mode  = ADC_WAVE;
    bin_mode  = BIN_TRACK;
    bin_noise = 8;
    for (int round = 0; round < 4; round++) begin
      reg_write(ADDR_GAINS, gains_word(3, 11, 9, 19));
      reg_write(ADDR_PHASE, random_phase());
      cycles(100 + int'($urandom_range(60)));

      // mid-traffic, and mid-packet in rounds 1 to 3
      case (round)
        1: begin
          gap_after_header = 20;
          mgmt_post(OP_WRITE, ADDR_PHASE, 32'h0055_0000, id);
          while (!(sending && word_index == 1)) @(posedge mgmt_clk);
          gap_after_header = 0;
        end
        2: begin
          out_ready_hold = 1'b1;
          mgmt_post(OP_READ, ADDR_INTEG, 32'h0, id);
          while (mgmt_out_valid !== 1'b1) @(posedge mgmt_clk);
        end
        3: begin
          out_ready_hold = 1'b1;
          mgmt_post(OP_WRITE, ADDR_GAINS, gains_word(1, 5, 5, 5), id);
          while (!outstanding) @(posedge mgmt_clk);
        end
        default: ;
      endcase
      #(clk_period * $urandom_range(100) / 100.0);
      // a read waits at the port through the reset and must move first
      fork
        hold_resets(1'b1, 1'b0, int'($urandom_range(3)));
        begin
          wait (rst_n == 1'b0);
          out_ready_hold = 1'b0;
          mgmt_post(OP_READ, ADDR_GAINS, 32'h0, id);
        end
      join
      mgmt_wait(id, completed, value);
      if (!completed) fail("the read that waited through the core reset was lost");
      if (value !== GAINS_RESET) fail($sformatf("GAINS reads 0x%08h after the core reset", value));
      expect_reset_registers();
      read_all_registers();
      cycles(40);
    end

    // access in the first cycle after the reset ends, with adc_valid high throughout
    reg_write(ADDR_PHASE, 32'h0040_0000);
    cycles(50);
    hold_resets(1'b1, 1'b0, 0);
    reg_write(ADDR_PHASE, 32'h00C0_0000);
    cycles(100);
    adc_mode = ADC_QUIET;
    bin_mode = BIN_QUIET;
    cycles(20);

    // every reset scored its fifth-edge sample and served its waiting access
    say($sformatf("core_reset: %0d fifth-edge cycles scored, %0d headers moved at the first ready edge",
                  fifth_edge_cycles - fifth_before, first_ready_moves - moves_before));
    if (fifth_edge_cycles - fifth_before < 5)
      fail("the sample at the fifth edge after a core reset was not scored after every reset");
    if (first_ready_moves - moves_before < 5)
      fail("an access waiting at the port did not move at the first ready edge after every core reset");
  endtask

  // ==========================================================================
  // Test: packet port reset alone
  // ==========================================================================
  task automatic sweep_transfer_resets(bit core, bit packet, int span);
    logic [31:0] value;
    logic [31:0] written;
    int          id;
    bit          completed;
    int          kind;

    for (int position = 0; position < span; position++) begin
      kind = position % 3;
      out_ready_percent = position % 2 ? 60 : 100;
      written = gains_word(int'($urandom_range(6, 2)), int'($urandom_range(14, 8)),
                           int'($urandom_range(12, 8)), int'($urandom_range(22, 18)));
      case (kind)
        0: mgmt_post(OP_WRITE, ADDR_GAINS, written, id);
        1: mgmt_post(OP_READ, ADDR_PHASE, 32'h0, id);
        default: mgmt_post(OP_READ, ADDR_FREQ_INTEG, 32'h0, id);
      endcase
      repeat (position) @(posedge mgmt_clk);
      #(mgmt_period * (0.05 + 0.9 * $urandom_range(100) / 100.0));
      if (core && packet && position % 2 == 1)
        hold_both_resets_split();
      else
        hold_resets(core, packet, 0);
      out_ready_percent = 100;
      wait_ready();
      mgmt_wait(id, completed, value);

      // the first word after the reset is a header
      reg_read(ADDR_GAINS, value);
      expect_register(ADDR_ID, ID_VALUE);
      cycles(int'($urandom_range(30, 5)));
    end
  endtask

  task automatic test_mgmt_reset();
    logic [31:0] value;
    logic [31:0] old_gains;
    int          id;
    bit          completed;

    adc_mode  = ADC_WAVE;
    bin_mode  = BIN_TRACK;
    bin_noise = 8;
    cycles(100);

    // a write cut between its header and data word never happens
    old_gains = gains_word(3, 12, 10, 20);
    reg_write(ADDR_GAINS, old_gains);
    gap_after_header = 12;
    mgmt_post(OP_WRITE, ADDR_GAINS, gains_word(2, 2, 2, 2), id);
    while (!(sending && word_index == 1)) @(posedge mgmt_clk);
    gap_after_header = 0;
    repeat (2) @(posedge mgmt_clk);
    hold_resets(1'b0, 1'b1, 0);
    mgmt_wait(id, completed, value);
    if (completed) fail("a write cut by mgmt_rst_n between its words completed");
    expect_register(ADDR_GAINS, old_gains);

    // a response cut before its header moved, and between its two words
    out_ready_hold = 1'b1;
    mgmt_post(OP_READ, ADDR_PHASE, 32'h0, id);
    while (mgmt_out_valid !== 1'b1) @(posedge mgmt_clk);
    repeat (3) @(posedge mgmt_clk);
    hold_resets(1'b0, 1'b1, 0);
    out_ready_hold = 1'b0;
    mgmt_wait(id, completed, value);
    if (completed) fail("a response cut by mgmt_rst_n was delivered");
    reg_read(ADDR_PHASE, value);

    mgmt_post(OP_READ, ADDR_INTEG, 32'h0, id);
    while (!(outstanding && response_words == 1)) begin
      @(posedge mgmt_clk);
      out_ready_hold = outstanding && response_words == 1;
    end
    out_ready_hold = 1'b1;
    repeat (2) @(posedge mgmt_clk);
    hold_resets(1'b0, 1'b1, 0);
    out_ready_hold = 1'b0;
    mgmt_wait(id, completed, value);
    reg_read(ADDR_INTEG, value);

    // every cycle of a transfer
    sweep_transfer_resets(1'b0, 1'b1, 24);
    read_all_registers();
    cycles(50);
  endtask

  // ==========================================================================
  // Test: both resets together
  // ==========================================================================
  task automatic random_traffic_state();
    adc_mode             = $urandom_range(1) ? ADC_RANDOM : ADC_WAVE;
    bin_mode             = $urandom_range(1) ? BIN_RANDOM : BIN_TRACK;
    adc_bursts           = $urandom_range(1);
    bin_bursts           = $urandom_range(1);
    garbage_when_invalid = $urandom_range(1);
    partial_percent      = $urandom_range(1) ? 3 : 0;
    bin_noise            = 8;
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    random_traffic_state();
    cycles(50);
    for (int round = 0; round < 4; round++) begin
      random_traffic_state();
      reg_write(ADDR_PHASE, random_phase());
      reg_write(ADDR_GAINS, gains_word(int'($urandom_range(6, 2)), int'($urandom_range(14, 8)),
                                       int'($urandom_range(12, 8)), int'($urandom_range(22, 18))));
      cycles(int'($urandom_range(120, 20)));
      #(clk_period * $urandom_range(100) / 100.0);
      hold_both_resets_split();
      wait_ready();
      expect_reset_registers();
    end
    sweep_transfer_resets(1'b1, 1'b1, 24);
    read_all_registers();
    cycles(50);
  endtask

  // ==========================================================================
  // Test: each reset in mid-traffic
  // ==========================================================================
  // Rounds cycle through rst_n alone, mgmt_rst_n alone and both, each at its
  // minimum length. A request is cut at a random point of its transfer, and
  // a STATUS read waits at the port through the reset as its first access.
  task automatic test_resets();
    logic [31:0] value;
    int          id;
    bit          completed;
    bit          core;
    bit          packet;
    longint      moves_before;
    longint      judged_before;

    adc_mode             = ADC_RANDOM;
    bin_mode             = BIN_TRACK;
    bin_noise            = 8;
    adc_bursts           = 1'b1;
    garbage_when_invalid = 1'b1;
    reset_masks          = 1'b1;
    moves_before         = first_ready_moves;
    judged_before        = reset_judged_edges;
    cycles(100);

    for (int round = 0; round < 9; round++) begin
      core   = round % 3 != 1;
      packet = round % 3 != 0;
      reg_write(ADDR_PHASE, random_phase());
      reg_write(ADDR_GAINS, gains_word(int'($urandom_range(5, 2)), int'($urandom_range(13, 8)),
                                       int'($urandom_range(11, 8)), int'($urandom_range(21, 18))));
      cycles(int'($urandom_range(90, 30)));

      case (round % 4)
        0:       mgmt_post(OP_READ, 8'($urandom_range(8)), 32'h0, id);
        1:       mgmt_post(OP_WRITE, ADDR_GAINS, gains_word(2, 9, 9, 19), id);
        2:       mgmt_post(OP_WRITE, ADDR_PHASE, random_phase(), id);
        default: mgmt_post(OP_READ, ADDR_INTEG, 32'h0, id);
      endcase
      repeat ($urandom_range(12)) @(posedge mgmt_clk);
      #(mgmt_period * (0.05 + 0.9 * $urandom_range(100) / 100.0));

      fork
        if (core && packet && round > 4)
          hold_both_resets_split();
        else
          hold_resets(core, packet, 0);
        begin
          wait (rst_n == 1'b0 || mgmt_rst_n == 1'b0);
          mgmt_post(OP_READ, ADDR_STATUS, 32'h0, id);
        end
      join
      mgmt_wait(id, completed, value);
      if (!completed) fail("the STATUS read that waited through the reset was lost");
      read_all_registers();
      cycles(int'($urandom_range(40, 10)));
    end

    adc_mode    = ADC_QUIET;
    bin_mode    = BIN_QUIET;
    reset_masks = 1'b0;
    cycles(20);
    say($sformatf("resets: %0d clk edges judged while rst_n was low, %0d headers moved at the first ready edge",
                  reset_judged_edges - judged_before, first_ready_moves - moves_before));
    if (first_ready_moves - moves_before < 9)
      fail("an access waiting at the port did not move at the first ready edge after every reset");
  endtask

  // ==========================================================================
  // Test: B1 and B2 link exchange
  // ==========================================================================
  // Full-scale random samples in every cycle with the loop frozen, at every
  // slip value and phase, so that every bit of the samples that cross the
  // links reaches a scored output of the receiving tile.
  task automatic test_exchange();
    localparam int LEAST = 8;
    longint least;
    int     least_index;

    adc_mode = ADC_RANDOM;
    bin_mode = BIN_QUIET;
    cycles(20);
    link_tally = 1'b1;
    for (int slip = 0; slip < 2; slip++)
      for (int m = 0; m < (1 << P); m++) begin
        reg_write(ADDR_PHASE, {8'h00, 1'(slip), P'(m), (23 - P)'($urandom)});
        cycles(12);
      end
    link_tally = 1'b0;
    adc_mode   = ADC_QUIET;
    cycles(20);

    least       = link_reach[0];
    least_index = 0;
    foreach (link_reach[i])
      if (link_reach[i] < least) begin
        least       = link_reach[i];
        least_index = i;
      end
    say($sformatf("exchange: %0d cycles tallied, every link bit reached a scored output at least %0d times (%s %s bit %0d)",
                  link_tallied_cycles, least, link_name(least_index / 32), tributary_name(least_index / 8 % 4),
                  least_index % 8));
    if (least < LEAST)
      fail($sformatf("%s bit %0d of %s reached a scored output in only %0d cycles", link_name(least_index / 32),
                     least_index % 8, tributary_name(least_index / 8 % 4), least));
  endtask

  // ==========================================================================
  // Test: colliding requests
  // ==========================================================================
  task automatic test_packets();
    logic [31:0] value;
    logic [31:0] result;
    int          ids [8];
    bit          completed;
    int          mismatch_reads;
    string       text;
    logic [7:0]  address;

    adc_mode  = ADC_WAVE;
    bin_mode  = BIN_TRACK;
    bin_noise = 8;
    cycles(200);

    // gains and freeze written while the loop updates
    for (int i = 0; i < 6; i++) begin
      reg_write(ADDR_GAINS, gains_word(int'($urandom_range(5, 2)), int'($urandom_range(13, 8)),
                                       int'($urandom_range(11, 8)), int'($urandom_range(21, 18))));
      reg_read(ADDR_INTEG, value);
      reg_read(ADDR_PHASE, value);
    end
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, value);
    cycles(40);
    reg_write(ADDR_CONTROL, 32'h0);
    reg_read(ADDR_STATUS, value);
    reg_write(ADDR_GAINS, GAINS_RESET);

    // phase written while the accumulator steps, integrators cleared while they update
    // Bits 31:24 of a PHASE write are not stored, but its response returns them.
    for (int i = 0; i < 6; i++) begin
      reg_write(ADDR_PHASE, i % 2 ? random_phase() : 32'($urandom));
      reg_read(ADDR_PHASE, value);
      reg_write(ADDR_CONTROL, 32'h2);
      reg_read(ADDR_FREQ_INTEG, value);
      reg_read(ADDR_INTEG, value);
    end

    // frequent wraps: counters read and cleared while they count
    reg_write(ADDR_GAINS, gains_word(0, 0, 10, 20));
    bin_mode  = BIN_PUSH;
    push_sign = 1;
    for (int i = 0; i < 30; i++) begin
      reg_read(ADDR_SLIP_COUNT, value);
      if (i % 5 == 4) reg_write(ADDR_CONTROL, 32'h4);
    end
    push_sign = -1;
    reg_write(ADDR_CONTROL, 32'h2);
    for (int i = 0; i < 40; i++) begin
      reg_read(ADDR_SLIP_COUNT, value);
      if (i % 5 == 4) reg_write(ADDR_CONTROL, 32'h4);
    end
    say($sformatf("packets: %0d SLIP_COUNT read windows held a wrap", windows_with_wrap));
    if (windows_with_wrap < 3) fail("too few counter reads met a wrap");
    reg_write(ADDR_CONTROL, 32'h6);
    reg_write(ADDR_GAINS, GAINS_RESET);

    // both integrators at both limits
    adc_mode = ADC_QUIET;
    reg_write(ADDR_GAINS, gains_word(0, 0, 12, 24));
    push_sign = 1;
    reg_write(ADDR_CONTROL, 32'h2);
    drive_to_limit(ADDR_INTEG, 32'h7FFF_FFFF, 1000, 12);
    push_sign = -1;
    reg_write(ADDR_CONTROL, 32'h2);
    drive_to_limit(ADDR_INTEG, 32'h8000_0000, 1000, 12);

    // A zero error sum with the integrator cleared holds the accumulator, so
    // the frequency integrator takes the same phase at every update.
    bin_mode  = BIN_SMALL;
    bin_noise = 0;
    reg_write(ADDR_GAINS, GAINS_RESET);
    reg_write(ADDR_CONTROL, 32'h2);
    reg_write(ADDR_PHASE, 32'h007F_FFFF);
    drive_to_limit(ADDR_FREQ_INTEG, 32'h7FFF_FFFF, 4000, 20);
    expect_register(ADDR_FREQ, 32'hFFFF_8000);
    reg_write(ADDR_CONTROL, 32'h2);
    reg_write(ADDR_PHASE, 32'h0080_0000);
    drive_to_limit(ADDR_FREQ_INTEG, 32'h8000_0000, 4000, 20);
    expect_register(ADDR_FREQ, 32'h0000_7FFF);
    reg_write(ADDR_CONTROL, 32'h6);
    reg_write(ADDR_PHASE, 32'h0);
    adc_mode = ADC_WAVE;

    // small KFP and KFI
    // The reset shifts keep the low bits of acc and fint out of freq_word, so
    // every shift below 8 is run with a phase small enough not to saturate.
    bin_mode  = BIN_SMALL;
    bin_noise = 24;
    text      = "packets: FREQ at KFP 0 to 7:";
    for (int shift = 0; shift < 8; shift++) begin
      reg_write(ADDR_GAINS, gains_word(0, 16, shift, 14 + shift));
      reg_write(ADDR_CONTROL, 32'h2);
      reg_write(ADDR_PHASE, small_phase(13 + shift));
      cycles(80);
      reg_read(ADDR_FREQ, value);
      text = {text, $sformatf(" %0d", $signed(value))};
      if ($signed(value) <= -32768 || $signed(value) >= 32767)
        fail($sformatf("FREQ saturated at KFP %0d, so the low accumulator bits went unchecked", shift));
    end
    say(text);
    text = "packets: FREQ at KFI 0 to 7:";
    for (int shift = 0; shift < 8; shift++) begin
      reg_write(ADDR_GAINS, gains_word(0, 16, 12, shift));
      reg_write(ADDR_PHASE, small_phase(7));
      reg_write(ADDR_CONTROL, 32'h2);
      cycles(80);
      reg_read(ADDR_FREQ, value);
      text = {text, $sformatf(" %0d", $signed(value))};
    end
    say(text);
    reg_write(ADDR_GAINS, GAINS_RESET);

    // some tiles valid: MISMATCH set, read and cleared while it is set
    bin_mode        = BIN_RANDOM;
    partial_percent = 15;
    mismatch_reads = 0;
    for (int i = 0; i < 12; i++) begin
      reg_read(ADDR_STATUS, value);
      if (value[1]) mismatch_reads++;
      reg_write(ADDR_CONTROL, i % 4 == 3 ? 32'h5 : 32'h4);
    end
    if (mismatch_reads == 0) fail("STATUS.MISMATCH never read as set under partial tile masks");
    partial_percent = 0;
    reg_write(ADDR_CONTROL, 32'h4);
    reg_read(ADDR_STATUS, value);
    bin_mode = BIN_TRACK;

    // back-to-back requests with the host ready at random
    out_ready_percent = 50;
    reserved_noise    = 1;
    for (int round = 0; round < 4; round++) begin
      mgmt_post(OP_READ, ADDR_ID, 32'h0, ids[0]);
      mgmt_post(OP_WRITE, ADDR_GAINS, gains_word(3, 12, 10, 20) | (32'($urandom) & ~GAINS_MASK), ids[1]);
      mgmt_post(OP_READ, ADDR_GAINS, 32'h0, ids[2]);
      mgmt_post(OP_READ, 8'h0A + 8'($urandom_range(200)), 32'h0, ids[3]);
      mgmt_post(4'(3 + $urandom_range(12)), 8'h02, 32'h0, ids[4]);
      mgmt_post(OP_WRITE, ADDR_ID, 32'h1234_5678, ids[5]);
      mgmt_post(OP_WRITE, 8'h0A + 8'($urandom_range(200)), 32'h0000_0001, ids[6]);
      mgmt_post(OP_WRITE, ADDR_FREQ, 32'h0000_0007, ids[7]);
      foreach (ids[i]) begin
        mgmt_wait(ids[i], completed, result);
        if (!completed) fail("a back-to-back request was lost");
      end
      mgmt_post(4'h0, 8'h00, 32'h0, ids[0]);
      mgmt_post(OP_READ, ADDR_CONTROL, 32'h0, ids[1]);
      mgmt_post(OP_WRITE, ADDR_CONTROL, 32'h1, ids[2]);
      mgmt_post(OP_WRITE, ADDR_CONTROL, 32'h0, ids[3]);
      mgmt_post(OP_READ, ADDR_SLIP_COUNT, 32'h0, ids[4]);
      for (int i = 0; i < 5; i++) begin
        mgmt_wait(ids[i], completed, result);
        if (!completed) fail("a back-to-back request was lost");
      end
    end
    out_ready_percent = 100;
    reserved_noise    = 0;

    // requests waiting while the port is in reset move only afterwards
    mgmt_post(OP_READ, ADDR_GAINS, 32'h0, ids[0]);
    hold_resets(1'b0, 1'b1, 0);
    mgmt_wait(ids[0], completed, result);
    read_all_registers();
    cycles(40);

    // every request kind while the loop updates
    out_ready_percent = 70;
    reserved_noise    = 1;
    for (int opcode = 0; opcode < 16; opcode++) begin
      if (4'(opcode) == OP_WRITE || 4'(opcode) == OP_READ) begin
        for (int a = 0; a < 9 + 5; a++) begin
          address = a < 9 ? 8'(a) : UNKNOWN_ADDRESS[a - 9];
          if (4'(opcode) == OP_READ) begin
            reg_read(address, value);
          end else begin
            mgmt_access(OP_WRITE, address, any_write_data(address), result);
            if (writable(address)) reg_read(address, value);
          end
        end
      end else begin
        mgmt_access(4'(opcode), ADDR_GAINS, 32'($urandom), result);
        mgmt_access(4'(opcode), UNKNOWN_ADDRESS[$urandom_range(4)], 32'($urandom), result);
      end
    end
    out_ready_percent = 100;
    reserved_noise    = 0;
    reg_write(ADDR_GAINS, GAINS_RESET);
    cycles(40);
  endtask

  // Write data of the request sweep. FREEZE stays clear so that the loop
  // keeps updating, and every other bit is random.
  function automatic logic [31:0] any_write_data(logic [7:0] address);
    case (address)
      ADDR_CONTROL: return 32'($urandom) & ~32'h1;
      ADDR_GAINS:   return gains_word(int'($urandom_range(5, 2)), int'($urandom_range(13, 8)),
                                      int'($urandom_range(11, 8)), int'($urandom_range(21, 18))) |
                           (32'($urandom) & ~GAINS_MASK);
      default:      return 32'($urandom);
    endcase
  endfunction

  // ==========================================================================
  // Test: directed cases
  // ==========================================================================
  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  task automatic run_case(string name);
    string       folder;
    logic [31:0] value;
    logic [31:0] expected;
    int          index;

    folder = {cases_dir, "/", name};
    foreach (case_config[i]) case_config[i] = '1;
    foreach (case_final[i]) case_final[i] = '1;
    if (!file_exists({folder, "/meta.hex"})) fail({"missing ", folder, "/meta.hex"});
    $readmemh({folder, "/meta.hex"}, case_meta);
    case_length = int'(case_meta[0]);
    if (case_length <= 0 || case_length > CASE_MAX)
      fail($sformatf("case %s has %0d words, the bench holds 1 to %0d", name, case_length, CASE_MAX));
    // unread words keep their top bits set, which no file word has
    foreach (case_adc[i]) case_adc[i] = '1;
    foreach (case_bin[i]) case_bin[i] = '1;
    foreach (case_out[i]) case_out[i] = '1;
    foreach (case_phase[i]) case_phase[i] = '1;
    foreach (case_freq[i]) case_freq[i] = '1;
    if (!file_exists({folder, "/config.hex"}) || !file_exists({folder, "/adc.hex"}) ||
        !file_exists({folder, "/bin.hex"}) || !file_exists({folder, "/out.hex"}) ||
        !file_exists({folder, "/freq.hex"}) || !file_exists({folder, "/phase.hex"}) ||
        !file_exists({folder, "/final.hex"}))
      fail({"case ", name, " lacks one of its files"});
    $readmemh({folder, "/config.hex"}, case_config);
    $readmemh({folder, "/adc.hex"}, case_adc, 0, case_length - 1);
    $readmemh({folder, "/bin.hex"}, case_bin, 0, case_length - 1);
    $readmemh({folder, "/out.hex"}, case_out, 0, case_length - 1);
    $readmemh({folder, "/freq.hex"}, case_freq, 0, case_length - 1);
    $readmemh({folder, "/phase.hex"}, case_phase, 0, case_length - 1);
    $readmemh({folder, "/final.hex"}, case_final);

    if (case_adc[case_length - 1][1027:1025] != 0 || case_bin[case_length - 1][1299:1296] != 0 ||
        case_out[case_length - 1][1027:1025] != 0 || case_freq[case_length - 1][19:16] != 0 ||
        case_phase[case_length - 1][27:24] != 0)
      fail({"case ", name, " has fewer words than meta.hex gives"});

    // reset, configuration, then the stimulus from t0
    case_name = name;
    adc_mode  = ADC_QUIET;
    bin_mode  = BIN_QUIET;
    cycles(2);
    hold_resets(1'b1, 1'b1, 4);
    wait_ready();
    index = 0;
    while (case_config[index] !== 40'hFF_FFFF_FFFF) begin
      if (index >= 255) fail({"case ", name, ": config.hex has no end word"});
      reg_write(case_config[index][39:32], case_config[index][31:0]);
      index++;
    end
    cycles(20);
    adc_mode     = ADC_CASE;
    bin_mode     = BIN_CASE;
    case_index   = 0;
    case_t0      = longint'(-1000000);
    case_running = 1'b1;
    cycles(case_length + 12);
    case_running = 1'b0;
    adc_mode     = ADC_QUIET;
    bin_mode     = BIN_QUIET;
    cycles(16);

    index = 0;
    while (case_final[index] !== 40'hFF_FFFF_FFFF) begin
      if (index >= 255) fail({"case ", name, ": final.hex has no end word"});
      reg_read(case_final[index][39:32], value);
      expected = case_final[index][31:0];
      if (value !== expected)
        fail($sformatf("case %s: register 0x%02h reads 0x%08h, final.hex gives 0x%08h", name,
                       case_final[index][39:32], value, expected));
      index++;
    end
    say($sformatf("case %s: %0d words, %0d final registers match", name, case_length, index));
  endtask

  task automatic test_cases();
    string names[$];
    string item;
    item = "";
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list[i] == ",") begin
        if (item != "") names.push_back(item);
        item = "";
      end else begin
        item = {item, case_list.substr(i, i)};
      end
    end
    if (item != "") names.push_back(item);
    if (names.size() == 0) fail("no directed case named (+cases=NAME,NAME,...)");
    foreach (names[i]) run_case(names[i]);
    check_slip_coverage(1);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  initial begin : main
    realtime limit;

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("mgmt_period_ns=%f", mgmt_period)) mgmt_period = 4.004;
    if (!$value$plusargs("cases_dir=%s", cases_dir)) cases_dir = "tests/cases";
    if (!$value$plusargs("cases=%s", case_list)) case_list = "";
    run_limit = $test$plusargs("limit");
    void'($urandom(seed));
    mgmt_offset = 0.371 + 0.002 * $urandom_range(200);

    // bench state
    failed                = 1'b0;
    edge_count            = 0;
    rst_low_edges         = 0;
    rst_high_edges        = 0;
    judge_previous        = 1'b0;
    expect_valid_previous = 1'b0;
    cands.delete();
    cands.push_back(reset_state());
    foreach (sample_ring[i]) begin
      sample_ring[i]       = '0;
      sample_valid_ring[i] = 1'b0;
      sum_ring[i]          = 0;
      bins_valid_ring[i]   = '0;
      drift_ring[i]        = 0.0;
    end
    checked_valid_cycles  = 0;
    slip_zero_cycles      = 0;
    slip_minus_cycles     = 0;
    link_cycles           = '{0, 0};
    fifth_edge            = -1;
    fifth_edge_cycles     = 0;
    foreach (mu_seen[i]) mu_seen[i] = 1'b0;
    first_valid_edge      = -1;
    last_valid_edge       = -1;
    valid_out_count       = 0;
    candidate_peak        = 1;
    windows_with_wrap     = 0;
    wrap_window_id        = 0;
    link_tally            = 1'b0;
    reset_judged_edges    = 0;
    link_tallied_cycles   = 0;
    foreach (link_reach[i]) link_reach[i] = 0;
    pend_q.delete();
    last_reset_fall       = 0.0;

    adc_mode              = ADC_QUIET;
    bin_mode              = BIN_QUIET;
    adc_bursts            = 1'b0;
    bin_bursts            = 1'b0;
    garbage_when_invalid  = 1'b0;
    partial_percent       = 0;
    reset_masks           = 1'b0;
    scan_noise            = test_name != "workload" && test_name != "idle";
    push_sign             = 1;
    bin_noise             = 0;
    burst_left            = '{0, 0};
    gap_left_of           = '{0, 0};
    bursts_of_one         = 0;
    gaps_of_one           = 0;
    bursts_of_several     = 0;
    previous_adc_valid    = 1'b0;
    previous_burst_length = 0;
    previous_gap_length   = 0;
    synth_offset          = 20.0e-6;
    synth_drift           = 0.0;
    foreach (freq_delay[i]) freq_delay[i] = 0;
    last_tau              = 0.0;
    tone_amplitude        = '{48.0, 34.0, 22.0};
    for (int t = 0; t < 4; t++)
      for (int k = 0; k < 3; k++) begin
        tone_frequency[t][k] = 0.013 + 0.11 * k + 0.029 * t + 0.001 * $urandom_range(20);
        tone_phase[t][k]     = 6.283185307 * $urandom_range(999) / 1000.0;
      end
    case_running          = 1'b0;
    case_index            = 0;
    case_length           = 0;
    case_t0               = 0;
    case_name             = "";
    limit_watch           = 1'b0;
    limit_bound           = 32'h8000;
    limit_port_cycles     = '{0, 0};
    foreach (limit_updates[i, j]) limit_updates[i][j] = 0;
    recovery_watch        = 1'b0;

    send_q.delete();
    sending               = 1'b0;
    word_index            = 0;
    gap_left              = 0;
    outstanding           = 1'b0;
    response_words        = 0;
    edges_since_done      = 1000;
    edges_since_reset     = 0;
    edges_waiting         = 0;
    ready_risen           = 1'b0;
    previous_offer        = 1'b0;
    previous_out_data     = '0;
    mgmt_edges            = 0;
    next_id               = 1;
    next_tag              = 8'h11;
    out_ready_percent     = 100;
    out_ready_hold        = 1'b0;
    gap_percent           = 0;
    gap_after_header      = 0;
    reserved_noise        = 0;
    requests_done         = 0;
    requests_aborted      = 0;
    first_ready_moves     = 0;

    scan_in        = '0;
    adc_bus        = '0;
    adc_valid      = 1'b0;
    bin_bus        = '0;
    bin_valid      = '0;
    mgmt_in_data   = '0;
    mgmt_in_valid  = 1'b0;
    mgmt_out_ready = 1'b1;

    case (test_name)
      "workload":    limit = 12000.0;
      "lock":        limit = 16000.0;
      "packets":     limit = 200000.0;
      "cases":       limit = 200000.0;
      default:       limit = 20000.0;
    endcase
    if (run_limit) limit += 60000.0;
    say($sformatf("rx_timing_tb: test %s, seed %0d, clk %.3f ns, mgmt_clk %.3f ns", test_name, seed, clk_period, mgmt_period));
    run_clocks();
    fork
      begin
        #(limit * clk_period);
        fail($sformatf("watchdog: the run did not end within %.0f clk cycles", limit));
      end
    join_none

    start_up();
    case (test_name)
      "workload":    test_workload();
      "idle":        test_idle();
      "lock":        test_lock();
      "cases":       test_cases();
      "bursts":      test_bursts();
      "core_reset":  test_core_reset();
      "mgmt_reset":  test_mgmt_reset();
      "both_resets": test_both_resets();
      "packets":     test_packets();
      "resets":      test_resets();
      "exchange":    test_exchange();
      default:       fail({"unknown test ", test_name});
    endcase
    if (run_limit) test_limit();

    say($sformatf("FIGURE cycles %0d", edge_count));
    say($sformatf("summary: %0d clk cycles, %0d valid output cycles scored, %0d requests answered, %0d cut by resets, at most %0d model candidates",
             edge_count, checked_valid_cycles, requests_done, requests_aborted, candidate_peak));
    say("BENCH PASS");
    $finish;
  end

endmodule
