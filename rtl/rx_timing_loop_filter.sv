// ============================================================================
// rx_timing_loop_filter.sv : loop filter, phase accumulator, frequency word
// ============================================================================

module rx_timing_loop_filter
  import rx_timing_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  // asr(S, KP) and asr(S, KI), valid just before edge t+6
  input  logic signed [ERROR_SUM_BITS-1:0] error_proportional,
  input  logic signed [ERROR_SUM_BITS-1:0] error_integral,
  input  logic                             all_valid,
  input  logic                             any_valid,

  // register file
  input  logic                             freeze,
  input  logic        [4:0]                gain_kfp,
  input  logic        [4:0]                gain_kfi,
  input  logic                             clear_integrators,
  input  logic                             clear_counters,
  input  logic                             phase_write,
  input  logic        [ACC_BITS-1:0]       phase_data,
  input  logic        [15:0]               freq_limit,

  // loop state
  output logic signed [31:0]               integ,
  output logic signed [ACC_BITS-1:0]       acc,
  output logic signed [ACC_BITS-1:0]       acc_next,
  output logic        [31:0]               freq_integ,
  output logic signed [15:0]               freq,
  output logic signed [15:0]               freq_word,
  output logic                             limited,
  output logic        [15:0]               slip_positive,
  output logic        [15:0]               slip_negative,
  output logic                             updating,
  output logic                             mismatch
);

  localparam int INTEG_SUM_BITS = 33;
  localparam int STEP_BITS      = ACC_BITS + 1;
  localparam int ACC_SUM_BITS   = ACC_BITS + 2;
  localparam int FINT_SUM_BITS  = 41;
  localparam int FREQ_SUM_BITS  = 41;

  // ---------------------------------------------------------------------------
  // Loop filter, edge t+6
  // ---------------------------------------------------------------------------
  logic                               update;
  logic signed [INTEG_SUM_BITS-1:0]   integ_sum;
  logic signed [31:0]                 integ_saturated;
  logic signed [STEP_BITS-1:0]        step;
  logic signed [STEP_BITS-1:0]        step_sum;
  logic                               update_delayed;

  assign update = all_valid & ~freeze;

  assign integ_sum = INTEG_SUM_BITS'(integ) + INTEG_SUM_BITS'(error_integral);

  always_comb begin
    if (integ_sum[32] != integ_sum[31]) begin
      integ_saturated = {integ_sum[32], {31{~integ_sum[32]}}};
    end else begin
      integ_saturated = integ_sum[31:0];
    end
  end

  assign step_sum = STEP_BITS'(error_proportional) + STEP_BITS'(integ >>> 8);

  always_ff @(posedge clk) begin
    if (reset) begin
      integ <= '0;
    end else if (clear_integrators) begin
      integ <= '0;
    end else if (update) begin
      integ <= integ_saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step           <= '0;
      updating       <= 1'b0;
      update_delayed <= 1'b0;
    end else begin
      step           <= update ? step_sum : '0;
      updating       <= update;
      update_delayed <= updating;
    end
  end

  // Clearing wins over a mismatch at the same edge, as it does for a wrap.
  always_ff @(posedge clk) begin
    if (reset) begin
      mismatch <= 1'b0;
    end else if (clear_counters) begin
      mismatch <= 1'b0;
    end else if (any_valid & ~all_valid) begin
      mismatch <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Phase accumulator and slip counters, edge t+7
  // ---------------------------------------------------------------------------
  logic signed [ACC_SUM_BITS-1:0] acc_sum;
  logic                           wrap_positive;
  logic                           wrap_negative;
  logic                           wrap_positive_pending;
  logic                           wrap_negative_pending;
  logic        [15:0]             slip_positive_count;
  logic        [15:0]             slip_negative_count;

  assign acc_sum = ACC_SUM_BITS'(acc) + ACC_SUM_BITS'(step);

  // A written phase replaces the step, and then no wrap is counted.
  assign wrap_positive = ~phase_write & ~acc_sum[ACC_SUM_BITS-1] & (acc_sum[ACC_BITS] | acc_sum[ACC_BITS-1]);
  assign wrap_negative = ~phase_write & acc_sum[ACC_SUM_BITS-1] & ~(acc_sum[ACC_BITS] & acc_sum[ACC_BITS-1]);

  always_comb begin
    if (reset) begin
      acc_next = '0;
    end else if (phase_write) begin
      acc_next = phase_data;
    end else begin
      acc_next = acc_sum[ACC_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    acc <= acc_next;
  end

  // A wrap is held for one edge before it enters its counter, which keeps
  // the counter increment off the accumulator's carry path. The counts read
  // through the register file include the pending wrap, so they change at
  // the wrap edge as specified.
  always_ff @(posedge clk) begin
    if (reset | clear_counters) begin
      wrap_positive_pending <= 1'b0;
      wrap_negative_pending <= 1'b0;
      slip_positive_count   <= '0;
      slip_negative_count   <= '0;
    end else begin
      wrap_positive_pending <= wrap_positive;
      wrap_negative_pending <= wrap_negative;
      slip_positive_count   <= slip_positive;
      slip_negative_count   <= slip_negative;
    end
  end

  assign slip_positive = slip_positive_count + 16'(wrap_positive_pending);
  assign slip_negative = slip_negative_count + 16'(wrap_negative_pending);

  // ---------------------------------------------------------------------------
  // Frequency integrator and frequency word, edge t+8
  // ---------------------------------------------------------------------------
  logic signed [39:0]              fint;
  logic signed [FINT_SUM_BITS-1:0] fint_sum;
  logic signed [39:0]              fint_saturated;
  logic signed [ACC_BITS-1:0]      acc_scaled;
  logic signed [39:0]              fint_scaled;
  logic signed [FREQ_SUM_BITS-1:0] acc_term;
  logic signed [FREQ_SUM_BITS-1:0] fint_term;
  logic        [FREQ_SUM_BITS-1:0] freq_save_sum;
  logic        [FREQ_SUM_BITS-1:0] freq_save_carry;
  logic signed [FREQ_SUM_BITS-1:0] freq_negated;
  logic signed [15:0]              freq_saturated;
  logic signed [16:0]              freq_wide;
  logic signed [16:0]              limit_wide;
  logic                            beyond_high;
  logic                            beyond_low;
  logic                            hold;

  assign fint_sum = FINT_SUM_BITS'(fint) + FINT_SUM_BITS'(acc);

  always_comb begin
    if (fint_sum[40] != fint_sum[39]) begin
      fint_saturated = {fint_sum[40], {39{~fint_sum[40]}}};
    end else begin
      fint_saturated = fint_sum[39:0];
    end
  end

  // -(a + b) is formed as ~a + ~b + 2, with the constant taken into one
  // carry-save row, so that a single carry chain remains before the limit.
  localparam logic [FREQ_SUM_BITS-1:0] TWO = FREQ_SUM_BITS'(2);

  assign acc_scaled      = acc >>> gain_kfp;
  assign fint_scaled     = fint >>> gain_kfi;
  assign acc_term        = ~FREQ_SUM_BITS'(acc_scaled);
  assign fint_term       = ~FREQ_SUM_BITS'(fint_scaled);
  assign freq_save_sum   = acc_term ^ fint_term ^ TWO;
  assign freq_save_carry = ((acc_term & fint_term) | (acc_term & TWO) | (fint_term & TWO)) << 1;
  assign freq_negated    = freq_save_sum + freq_save_carry;

  always_comb begin
    if (freq_negated[FREQ_SUM_BITS-1:15] == '0 || freq_negated[FREQ_SUM_BITS-1:15] == '1) begin
      freq_saturated = freq_negated[15:0];
    end else begin
      freq_saturated = {freq_negated[FREQ_SUM_BITS-1], {15{~freq_negated[FREQ_SUM_BITS-1]}}};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fint <= '0;
    end else if (clear_integrators) begin
      fint <= '0;
    end else if (update_delayed & ~hold) begin
      fint <= fint_saturated;
    end
  end

  assign freq_integ = fint[39:8];

  always_ff @(posedge clk) begin
    if (reset) begin
      freq <= '0;
    end else if (update_delayed) begin
      freq <= freq_saturated;
    end
  end

  // ---------------------------------------------------------------------------
  // Frequency limit
  // ---------------------------------------------------------------------------
  // The limit is judged on the freq register, since the new freq has no time
  // left in its cycle, so the integrator can take one step into the limit.
  assign freq_wide   = 17'(freq);
  assign limit_wide  = {1'b0, freq_limit};
  assign beyond_high = freq_wide > limit_wide;
  assign beyond_low  = freq_wide < -limit_wide;

  // A negative acc raises the next freq and a positive one lowers it. A zero
  // acc steps by nothing, so the sign bit alone decides.
  assign hold = (beyond_high & acc[ACC_BITS-1]) | (beyond_low & ~acc[ACC_BITS-1]);

  // The clipped word is registered, because a comparison in front of the
  // port leaves no time for the output budget.
  always_ff @(posedge clk) begin
    if (reset) begin
      freq_word <= '0;
    end else if (beyond_high) begin
      freq_word <= freq_limit;
    end else if (beyond_low) begin
      freq_word <= -freq_limit;
    end else begin
      freq_word <= freq;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      limited <= 1'b0;
    end else if (clear_counters) begin
      limited <= 1'b0;
    end else if (beyond_high | beyond_low) begin
      limited <= 1'b1;
    end
  end

endmodule
