// ============================================================================
// rx_timing_bench_model.sv : behavioural model of rx_timing
// ============================================================================

package rx_timing_bench_model;

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int LANES       = 32;
  localparam int TILES       = 16;
  localparam int P           = rx_timing_pkg::PHASE_BITS;
  localparam int F           = rx_timing_pkg::GUARD_BITS;
  localparam int E           = rx_timing_pkg::ERROR_BITS;
  localparam int SAMPLE_BUS  = 4 * LANES * 8;
  localparam int BIN_BUS     = 8 * TILES * 10;

  // ==========================================================================
  // Registers
  // ==========================================================================
  localparam logic [7:0] ADDR_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL    = 8'h01;
  localparam logic [7:0] ADDR_GAINS      = 8'h02;
  localparam logic [7:0] ADDR_PHASE      = 8'h03;
  localparam logic [7:0] ADDR_STATUS     = 8'h04;
  localparam logic [7:0] ADDR_FREQ       = 8'h05;
  localparam logic [7:0] ADDR_SLIP_COUNT = 8'h06;
  localparam logic [7:0] ADDR_INTEG      = 8'h07;
  localparam logic [7:0] ADDR_FREQ_INTEG = 8'h08;
  localparam logic [7:0] ADDR_FREQ_LIMIT = 8'h09;

  localparam logic [31:0] ID_VALUE    = {16'h5254, 8'(P), 8'(E)};
  localparam logic [31:0] GAINS_RESET = 32'h180C_0201;
  localparam logic [31:0] GAINS_MASK  = 32'h1F1F_1F0F;
  localparam logic [15:0] LIMIT_RESET = 16'h8000;

  localparam logic [3:0] OP_WRITE      = 4'h1;
  localparam logic [3:0] OP_READ       = 4'h2;
  localparam logic [3:0] OP_WRITE_DONE = 4'h9;
  localparam logic [3:0] OP_READ_DATA  = 4'hA;
  localparam logic [3:0] OP_ERROR      = 4'hF;

  // ==========================================================================
  // State of the clk domain after one edge
  // ==========================================================================
  // One of these exists for every execution edge of a pending request that is
  // still consistent with what the ports have shown (see the testbench).
  typedef struct packed {
    logic signed [31:0]       integ;
    logic signed [39:0]       step;
    logic signed [23:0]       acc;
    logic signed [39:0]       fint;
    logic signed [15:0]       freq;
    logic signed [15:0]       word;
    logic [2:0]               updates;
    logic [31:0]              gains;
    logic                     freeze;
    logic                     mismatch;
    logic [15:0]              limit;
    logic                     limited;
    logic [15:0]              slips_up;
    logic [15:0]              slips_down;
    logic [8:0][23:0]         acc_history;
    logic [SAMPLE_BUS-1:0]    held_out;
    logic                     executed;
    logic [31:0]              read_value;
    logic [31:0]              read_other;
  } state_t;

  function automatic state_t reset_state();
    state_t s;
    s       = '0;
    s.gains = GAINS_RESET;
    s.limit = LIMIT_RESET;
    return s;
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================
  function automatic longint asr(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint saturate(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  function automatic int sample_of(logic [SAMPLE_BUS-1:0] bus, int tributary, int lane);
    logic signed [7:0] value;
    value = bus[256 * tributary + 8 * lane +: 8];
    return int'(value);
  endfunction

  function automatic int bin_of(logic [BIN_BUS-1:0] bus, int field, int tile);
    logic signed [9:0] value;
    value = bus[160 * field + 10 * tile +: 10];
    return int'(value);
  endfunction

  // ==========================================================================
  // Cubic Lagrange interpolator in Farrow form
  // ==========================================================================
  function automatic int interpolate(int x_m1, int x_0, int x_1, int x_2, int m);
    int a3, a2, a1, a0;
    int h3, h2, h1, h0;
    int magnitude, y;

    a3 = (x_2 - x_m1) + 3 * (x_0 - x_1);
    a2 = 3 * (x_m1 + x_1) - 6 * x_0;
    a1 = 6 * x_1 - 2 * x_m1 - 3 * x_0 - x_2;
    a0 = 6 * x_0;

    h3 = a3 * (1 << F);
    h2 = ((h3 * m) >>> P) + a2 * (1 << F);
    h1 = ((h2 * m) >>> P) + a1 * (1 << F);
    h0 = ((h1 * m) >>> P) + a0 * (1 << F);

    magnitude = (h0 < 0) ? -h0 : h0;
    y = (magnitude + 3 * (1 << F)) / (6 * (1 << F));
    if (h0 < 0) y = -y;
    if (y > 127) y = 127;
    if (y < -128) y = -128;
    return y;
  endfunction

  // Phase word fields: slip s (0 or -1) and interpolation phase m
  function automatic int slip_of(logic [23:0] acc);
    return acc[23] ? -1 : 0;
  endfunction

  function automatic int mu_of(logic [23:0] acc);
    return int'(acc[22 -: P]);
  endfunction

  // Interpolated samples of one cycle from its samples and both neighbours.
  // A neighbour cycle that was not valid reads as zero.
  function automatic logic [SAMPLE_BUS-1:0] interpolate_cycle(
      logic [SAMPLE_BUS-1:0] previous, logic previous_valid,
      logic [SAMPLE_BUS-1:0] current,
      logic [SAMPLE_BUS-1:0] next,     logic next_valid,
      logic [23:0]           acc);
    logic [SAMPLE_BUS-1:0] result;
    int slip, m, index, y;
    int x [4];

    slip   = slip_of(acc);
    m      = mu_of(acc);
    result = '0;
    for (int tributary = 0; tributary < 4; tributary++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int tap = 0; tap < 4; tap++) begin
          index = lane + slip - 1 + tap;
          if (index < 0)
            x[tap] = previous_valid ? sample_of(previous, tributary, index + LANES) : 0;
          else if (index >= LANES)
            x[tap] = next_valid ? sample_of(next, tributary, index - LANES) : 0;
          else
            x[tap] = sample_of(current, tributary, index);
        end
        y = interpolate(x[0], x[1], x[2], x[3], m);
        result[256 * tributary + 8 * lane +: 8] = 8'(y);
      end
    end
    return result;
  endfunction

  // ==========================================================================
  // Godard timing-error detector
  // ==========================================================================
  // Bin bus fields in order: xa_i, xa_q, xb_i, xb_q, ya_i, ya_q, yb_i, yb_q
  function automatic int partial_error(logic [BIN_BUS-1:0] bin_word, int tile);
    longint g, magnitude, e;
    g = longint'(bin_of(bin_word, 1, tile)) * bin_of(bin_word, 2, tile)
      - longint'(bin_of(bin_word, 0, tile)) * bin_of(bin_word, 3, tile)
      + longint'(bin_of(bin_word, 5, tile)) * bin_of(bin_word, 6, tile)
      - longint'(bin_of(bin_word, 4, tile)) * bin_of(bin_word, 7, tile);
    magnitude = (g < 0) ? -g : g;
    e = (magnitude + 32) / 64;
    return int'((g < 0) ? -e : e);
  endfunction

  // An invalid tile adds nothing
  function automatic int error_sum(logic [BIN_BUS-1:0] bin_word, logic [TILES-1:0] valid);
    int sum;
    sum = 0;
    for (int tile = 0; tile < TILES; tile++)
      if (valid[tile]) sum += partial_error(bin_word, tile);
    return sum;
  endfunction

  // ==========================================================================
  // Frequency limit
  // ==========================================================================
  function automatic bit above_limit(state_t s);
    return int'(s.freq) > int'(s.limit);
  endfunction

  function automatic bit below_limit(state_t s);
    return int'(s.freq) < -int'(s.limit);
  endfunction

  function automatic logic [15:0] clipped_word(state_t s);
    if (above_limit(s)) return s.limit;
    if (below_limit(s)) return 16'(-int'(s.limit));
    return s.freq;
  endfunction

  function automatic bit hold_of(state_t s);
    return above_limit(s) && s.acc < 0 || below_limit(s) && s.acc > 0;
  endfunction

  // ==========================================================================
  // Register reads
  // ==========================================================================
  // STATUS.UPDATING is taken from the loop filter edge, or as an alternative
  // from the frequency stage that follows it two edges later.
  function automatic logic [31:0] register_value(state_t s, logic [7:0] address, bit alternative);
    case (address)
      ADDR_ID:         return ID_VALUE;
      ADDR_CONTROL:    return {31'b0, s.freeze};
      ADDR_GAINS:      return s.gains;
      ADDR_PHASE:      return 32'(s.acc);
      ADDR_STATUS:     return {29'b0, s.limited, s.mismatch, alternative ? s.updates[2] : s.updates[0]};
      ADDR_FREQ:       return 32'(s.word);
      ADDR_SLIP_COUNT: return {s.slips_down, s.slips_up};
      ADDR_INTEG:      return s.integ;
      ADDR_FREQ_INTEG: return s.fint[39:8];
      ADDR_FREQ_LIMIT: return {16'b0, s.limit};
      default:         return '0;
    endcase
  endfunction

  function automatic bit readable(logic [7:0] address);
    return address <= ADDR_FREQ_LIMIT;
  endfunction

  function automatic bit writable(logic [7:0] address);
    return address == ADDR_CONTROL || address == ADDR_GAINS || address == ADDR_PHASE ||
           address == ADDR_FREQ_LIMIT;
  endfunction

  // ==========================================================================
  // One clk edge of the loop, with an optional request executed at it
  // ==========================================================================
  // Every right-hand side uses the value held before the edge. A request
  // acts after the loop equations, so its register write overrides them.
  // windup drops the hold of the frequency limit, which the block itself
  // cannot do, for the recovery figure of the limit test.
  function automatic state_t advance(state_t s, logic [TILES-1:0] bins_valid, int sum,
                                     logic execute, logic is_write,
                                     logic [7:0] address, logic [31:0] data,
                                     bit windup = 1'b0);
    state_t n;
    int     kp, ki, kfp, kfi;
    logic   update;
    longint total;
    logic   wrap_up, wrap_down;

    n   = s;
    kp  = int'(s.gains[3:0]);
    ki  = int'(s.gains[12:8]);
    kfp = int'(s.gains[20:16]);
    kfi = int'(s.gains[28:24]);

    // loop filter
    update = &bins_valid && !s.freeze;
    if (bins_valid != '0 && !(&bins_valid)) n.mismatch = 1'b1;
    if (update) begin
      n.integ = 32'(saturate(longint'(s.integ) + asr(sum, ki), 32));
      n.step  = 40'(asr(sum, kp) + asr(longint'(s.integ), 8));
    end else begin
      n.step  = '0;
    end
    n.updates = {s.updates[1:0], update};

    // phase accumulator
    total     = longint'(s.acc) + longint'(s.step);
    n.acc     = total[23:0];
    wrap_up   = total >= (64'sd1 <<< 23);
    wrap_down = total < -(64'sd1 <<< 23);

    // frequency word
    if (s.updates[1]) begin
      if (windup || !hold_of(s)) n.fint = 40'(saturate(longint'(s.fint) + longint'(s.acc), 40));
      n.freq = 16'(saturate(-(asr(longint'(s.acc), kfp) + asr(longint'(s.fint), kfi)), 16));
    end

    // port word, with the limit before the edge
    n.word = clipped_word(s);
    if (above_limit(s) || below_limit(s)) n.limited = 1'b1;

    // request
    if (execute) begin
      n.executed = 1'b1;
      if (!is_write) begin
        n.read_value = register_value(s, address, 1'b0);
        n.read_other = register_value(s, address, 1'b1);
      end else begin
        case (address)
          ADDR_CONTROL: begin
            n.freeze = data[0];
            if (data[1]) begin
              n.integ = '0;
              n.fint  = '0;
            end
            if (data[2]) begin
              n.slips_up   = '0;
              n.slips_down = '0;
              n.mismatch   = 1'b0;
              n.limited    = 1'b0;
              wrap_up      = 1'b0;
              wrap_down    = 1'b0;
            end
          end
          ADDR_GAINS:      n.gains = data & GAINS_MASK;
          ADDR_FREQ_LIMIT: n.limit = data[15:0];
          ADDR_PHASE: begin
            n.acc     = data[23:0];
            wrap_up   = 1'b0;
            wrap_down = 1'b0;
          end
          default: ;
        endcase
      end
    end

    if (wrap_up) n.slips_up = n.slips_up + 16'd1;
    if (wrap_down) n.slips_down = n.slips_down + 16'd1;
    n.acc_history = {s.acc_history[7:0], n.acc};
    return n;
  endfunction

endpackage
