// ============================================================================
// rx_timing_tile.sv : two-lane interpolation tile
// ============================================================================

module rx_timing_tile
  import rx_timing_pkg::*;
(
  // North
  input  logic                             clk,
  input  logic                             scan_enable,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TILE_CHAINS-1:0]           scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TILE_CHAINS-1:0]           scan_out,
  output logic [TILE_SAMPLE_BITS-1:0]      out_xi,
  output logic [TILE_SAMPLE_BITS-1:0]      out_xq,
  output logic [TILE_SAMPLE_BITS-1:0]      out_yi,
  output logic [TILE_SAMPLE_BITS-1:0]      out_yq,
  output logic                             out_valid,
  input  logic [BIN_BITS-1:0]              bin_xa_i,
  input  logic [BIN_BITS-1:0]              bin_xa_q,
  input  logic [BIN_BITS-1:0]              bin_xb_i,
  input  logic [BIN_BITS-1:0]              bin_xb_q,
  input  logic [BIN_BITS-1:0]              bin_ya_i,
  input  logic [BIN_BITS-1:0]              bin_ya_q,
  input  logic [BIN_BITS-1:0]              bin_yb_i,
  input  logic [BIN_BITS-1:0]              bin_yb_q,
  input  logic                             bin_valid,

  // South
  input  logic [TILE_SAMPLE_BITS-1:0]      adc_xi,
  input  logic [TILE_SAMPLE_BITS-1:0]      adc_xq,
  input  logic [TILE_SAMPLE_BITS-1:0]      adc_yi,
  input  logic [TILE_SAMPLE_BITS-1:0]      adc_yq,
  input  logic                             adc_valid,

  // West
  output logic [XCHG_BITS-1:0]             outer_xchg_out,
  output logic [XCHG_BITS-1:0]             outer_xchg_early,
  input  logic [XCHG_BITS-1:0]             outer_xchg_in,
  input  logic [XCHG_BITS-1:0]             outer_ft_in,
  output logic [XCHG_BITS-1:0]             outer_ft_out,
  input  logic [OUTER_SLOTS*SLOT_BITS-1:0] outer_error_in,
  output logic [PHASE_BUS_BITS-1:0]        outer_phase_out,

  // East
  output logic [XCHG_BITS-1:0]             inner_xchg_out,
  input  logic [XCHG_BITS-1:0]             inner_xchg_in,
  output logic [XCHG_BITS-1:0]             inner_ft_out,
  input  logic [XCHG_BITS-1:0]             inner_ft_in,
  output logic [INNER_SLOTS*SLOT_BITS-1:0] inner_error_out,
  input  logic [PHASE_BUS_BITS-1:0]        inner_phase_in
);

  localparam int DATA_BITS = XCHG_VALID;
  localparam int STAGES    = 6;

  // ===========================================================================
  // Scan
  // ===========================================================================
  // The flow inserts the scan flip-flops and stitches the four chains by
  // location, so the RTL leaves the chain inputs open and ties the outputs low.
  assign scan_out = '0;

  // ===========================================================================
  // Phase register and tile reset
  // ===========================================================================
  logic [PHASE_BUS_BITS-1:0] phase_register;
  logic                      reset;
  logic                      slip;
  logic [PHASE_BITS-1:0]     phase;

  always_ff @(posedge clk) begin
    phase_register <= inner_phase_in;
  end

  assign reset = phase_register[PHASE_BUS_RESET];
  assign slip  = phase_register[PHASE_BUS_SLIP];
  assign phase = phase_register[PHASE_BITS-1:0];

  // ===========================================================================
  // A stage and early bus
  // ===========================================================================
  logic [TILE_SAMPLE_BITS-1:0] adc_samples [TRIBUTARIES];
  logic [DATA_BITS-1:0]        adc_bus;

  assign adc_samples[0] = adc_xi;
  assign adc_samples[1] = adc_xq;
  assign adc_samples[2] = adc_yi;
  assign adc_samples[3] = adc_yq;

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_adc_lane
    for (genvar tributary = 0; tributary < TRIBUTARIES; tributary++) begin : g_adc_tributary
      assign adc_bus[SAMPLE_BITS*(TRIBUTARIES*lane+tributary) +: SAMPLE_BITS] = adc_samples[tributary][SAMPLE_BITS*lane +: SAMPLE_BITS];
    end
  end

  logic [DATA_BITS-1:0] a_data;
  logic [DATA_BITS-1:0] early_data;
  logic                 a_valid;
  logic                 early_valid;

  // Every copy keeps its own flip-flops, because synthesis would otherwise
  // merge registers that share an input and lose the edge-local launch.
  // The A registers take every cycle without a clock gate: adc_valid reaches
  // all sixteen tiles over half the row and is too late for a gate enable.
  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      a_data <= '0;
    end else begin
      a_data <= adc_bus;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      early_data <= '0;
    end else begin
      early_data <= adc_bus;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= adc_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      early_valid <= 1'b0;
    end else begin
      early_valid <= adc_valid;
    end
  end

  assign outer_xchg_early = {early_valid, early_data};

  // ===========================================================================
  // S stage
  // ===========================================================================
  // The outer and inner copies sit at the edges they drive and feed nothing
  // else. The centre copy carries the tile's own samples towards the window.
  logic s_clk;

  rx_timing_clock_gate u_s_gate (
    .clk         (clk),
    .enable      (a_valid | reset),
    .scan_enable (scan_enable),
    .gated_clk   (s_clk)
  );

  logic [DATA_BITS-1:0] s_outer_data;
  logic [DATA_BITS-1:0] s_inner_data;
  logic [DATA_BITS-1:0] s_centre_data;
  logic                 s_outer_valid;
  logic                 s_inner_valid;
  logic                 s_centre_valid;

  (* keep *)
  always_ff @(posedge s_clk) begin
    if (reset) begin
      s_outer_data <= '0;
    end else begin
      s_outer_data <= a_data;
    end
  end

  (* keep *)
  always_ff @(posedge s_clk) begin
    if (reset) begin
      s_inner_data <= '0;
    end else begin
      s_inner_data <= a_data;
    end
  end

  (* keep *)
  always_ff @(posedge s_clk) begin
    if (reset) begin
      s_centre_data <= '0;
    end else begin
      s_centre_data <= a_data;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      s_outer_valid <= 1'b0;
    end else begin
      s_outer_valid <= a_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      s_inner_valid <= 1'b0;
    end else begin
      s_inner_valid <= a_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (reset) begin
      s_centre_valid <= 1'b0;
    end else begin
      s_centre_valid <= a_valid;
    end
  end

  assign outer_xchg_out = {s_outer_valid, s_outer_data};
  assign inner_xchg_out = {s_inner_valid, s_inner_data};

  // ===========================================================================
  // R stage and centre copy
  // ===========================================================================
  // Receive data is gated by the tile's own valid, not by the bus valid, to
  // keep the input pins off the gate enables. The window reads the receive
  // data only in cycles in which the tile's own samples are valid.
  logic r_clk;

  rx_timing_clock_gate u_r_gate (
    .clk         (clk),
    .enable      (s_centre_valid | reset),
    .scan_enable (scan_enable),
    .gated_clk   (r_clk)
  );

  logic [DATA_BITS-1:0] r_outer_data;
  logic [DATA_BITS-1:0] r_inner_data;
  logic [DATA_BITS-1:0] centre_data;
  logic                 r_outer_valid;
  logic                 r_inner_valid;
  logic                 centre_valid;

  // Receive registers take no reset, to keep a gate off the short pin to
  // register budget. Their valid bits are flushed by the neighbours' own
  // reset within the reset's minimum length, and the window masks the data.
  always_ff @(posedge r_clk) begin
    r_outer_data <= outer_xchg_in[DATA_BITS-1:0];
    r_inner_data <= inner_xchg_in[DATA_BITS-1:0];
  end

  always_ff @(posedge r_clk) begin
    if (reset) begin
      centre_data <= '0;
    end else begin
      centre_data <= s_centre_data;
    end
  end

  always_ff @(posedge clk) begin
    r_outer_valid <= outer_xchg_in[XCHG_VALID];
    r_inner_valid <= inner_xchg_in[XCHG_VALID];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      centre_valid <= 1'b0;
    end else begin
      centre_valid <= s_centre_valid;
    end
  end

  // ===========================================================================
  // Window
  // ===========================================================================
  // Positions -2 to 3 relative to lane 0, stored at index position+2. Samples
  // of an invalid neighbour cycle read as zero. The tile's own samples need
  // no mask, because the window loads only when they are valid.
  localparam int POSITIONS = 3 * LANES_PER_TILE;

  logic [SAMPLE_BITS-1:0] position [TRIBUTARIES][POSITIONS];

  for (genvar tributary = 0; tributary < TRIBUTARIES; tributary++) begin : g_position
    for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane
      localparam int OFFSET = SAMPLE_BITS * (TRIBUTARIES * lane + tributary);

      assign position[tributary][lane]                    = r_outer_data[OFFSET +: SAMPLE_BITS] & {SAMPLE_BITS{r_outer_valid}};
      assign position[tributary][LANES_PER_TILE+lane]     = centre_data[OFFSET +: SAMPLE_BITS];
      assign position[tributary][2*LANES_PER_TILE+lane]   = r_inner_data[OFFSET +: SAMPLE_BITS] & {SAMPLE_BITS{r_inner_valid}};
    end
  end

  logic window_clk;

  rx_timing_clock_gate u_window_gate (
    .clk         (clk),
    .enable      (centre_valid | reset),
    .scan_enable (scan_enable),
    .gated_clk   (window_clk)
  );

  // The two lanes' windows overlap in three samples, so each tributary holds
  // one shared window of five samples. Lane j reads samples j to j+3 as x_-1
  // to x_2. The shared window starts at position -1, or -2 for s = -1.
  localparam int WINDOW_SAMPLES = LANES_PER_TILE + 3;

  logic [TRIBUTARIES-1:0][WINDOW_SAMPLES*SAMPLE_BITS-1:0] next_window;
  logic [TRIBUTARIES-1:0][WINDOW_SAMPLES*SAMPLE_BITS-1:0] window;
  logic [PHASE_BITS-1:0]                                  window_phase;
  logic                                                   window_valid;

  for (genvar tributary = 0; tributary < TRIBUTARIES; tributary++) begin : g_window
    for (genvar index = 0; index < WINDOW_SAMPLES; index++) begin : g_sample
      assign next_window[tributary][SAMPLE_BITS*index +: SAMPLE_BITS] = slip ? position[tributary][index] : position[tributary][index+1];
    end
  end

  always_ff @(posedge window_clk) begin
    if (reset) begin
      window       <= '0;
      window_phase <= '0;
    end else begin
      window       <= next_window;
      window_phase <= phase;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      window_valid <= 1'b0;
    end else begin
      window_valid <= centre_valid;
    end
  end

  // ===========================================================================
  // Interpolator valid pipeline and clock gates
  // ===========================================================================
  // Stage 0 holds the coefficients (edge t+4), stages 1 to 3 the Horner steps
  // h2, h1 and h0, stage 4 the rounding and stage 5 the output (edge t+9).
  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_enable;
  logic [STAGES-1:0] stage_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], window_valid};
    end
  end

  assign stage_enable = {stage_valid[STAGES-2:0], window_valid} | {STAGES{reset}};
  assign out_valid    = stage_valid[STAGES-1];

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage_gate
    rx_timing_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .scan_enable (scan_enable),
      .gated_clk   (stage_clk[stage])
    );
  end

  // ===========================================================================
  // Interpolators
  // ===========================================================================
  logic [TILE_SAMPLE_BITS-1:0] out_samples [TRIBUTARIES];

  for (genvar lane = 0; lane < LANES_PER_TILE; lane++) begin : g_lane
    for (genvar tributary = 0; tributary < TRIBUTARIES; tributary++) begin : g_tributary
      rx_timing_farrow u_farrow (
        .coefficient_clk (stage_clk[0]),
        .horner2_clk     (stage_clk[1]),
        .horner1_clk     (stage_clk[2]),
        .horner0_clk     (stage_clk[3]),
        .round_clk       (stage_clk[4]),
        .sample_clk      (stage_clk[5]),
        .reset           (reset),
        .window          (window[tributary][SAMPLE_BITS*lane +: 4*SAMPLE_BITS]),
        .phase           (window_phase),
        .sample          (out_samples[tributary][SAMPLE_BITS*lane +: SAMPLE_BITS])
      );
    end
  end

  assign out_xi = out_samples[0];
  assign out_xq = out_samples[1];
  assign out_yi = out_samples[2];
  assign out_yq = out_samples[3];

  // ===========================================================================
  // Godard partial error
  // ===========================================================================
  logic [SLOT_BITS-1:0] error_slot;

  rx_timing_godard u_godard (
    .clk         (clk),
    .scan_enable (scan_enable),
    .reset       (reset),
    .bin_xa_i    (bin_xa_i),
    .bin_xa_q    (bin_xa_q),
    .bin_xb_i    (bin_xb_i),
    .bin_xb_q    (bin_xb_q),
    .bin_ya_i    (bin_ya_i),
    .bin_ya_q    (bin_ya_q),
    .bin_yb_i    (bin_yb_i),
    .bin_yb_q    (bin_yb_q),
    .bin_valid   (bin_valid),
    .error_slot  (error_slot)
  );

  assign inner_error_out[SLOT_BITS-1:0] = error_slot;

  // ===========================================================================
  // Feedthroughs
  // ===========================================================================
  rx_timing_feedthrough #(
    .WIDTH (XCHG_BITS)
  ) u_inward_feedthrough (
    .feed_in  (outer_ft_in),
    .feed_out (inner_ft_out)
  );

  rx_timing_feedthrough #(
    .WIDTH (XCHG_BITS)
  ) u_outward_feedthrough (
    .feed_in  (inner_ft_in),
    .feed_out (outer_ft_out)
  );

  rx_timing_feedthrough #(
    .WIDTH (OUTER_SLOTS * SLOT_BITS)
  ) u_error_feedthrough (
    .feed_in  (outer_error_in),
    .feed_out (inner_error_out[INNER_SLOTS*SLOT_BITS-1:SLOT_BITS])
  );

  rx_timing_feedthrough #(
    .WIDTH (PHASE_BUS_BITS)
  ) u_phase_feedthrough (
    .feed_in  (inner_phase_in),
    .feed_out (outer_phase_out)
  );

endmodule
