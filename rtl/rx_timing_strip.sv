// ============================================================================
// rx_timing_strip.sv : control strip between the two tile halves
// ============================================================================

module rx_timing_strip
  import rx_timing_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                mgmt_clk,
  input  logic                                mgmt_rst_n,
  input  logic                                scan_enable,

  // error chains and phase broadcast
  input  logic [INNER_SLOTS*SLOT_BITS-1:0]    west_error,
  input  logic [INNER_SLOTS*SLOT_BITS-1:0]    east_error,
  output logic [PHASE_BUS_BITS-1:0]           west_phase,
  output logic [PHASE_BUS_BITS-1:0]           east_phase,

  // B1 reverse and B2 previous links
  input  logic [XCHG_BITS-1:0]                b1_reverse_in,
  output logic [XCHG_BITS-1:0]                b1_reverse_out,
  input  logic [XCHG_BITS-1:0]                b2_previous_in,
  output logic [XCHG_BITS-1:0]                b2_previous_out,

  // frequency word
  output logic [15:0]                         freq_word,

  // packet port
  input  logic [31:0]                         mgmt_in_data,
  input  logic                                mgmt_in_valid,
  output logic                                mgmt_in_ready,
  output logic [31:0]                         mgmt_out_data,
  output logic                                mgmt_out_valid,
  input  logic                                mgmt_out_ready
);

  // ---------------------------------------------------------------------------
  // Reset synchronizers
  // ---------------------------------------------------------------------------
  logic core_reset_clk_n;
  logic core_reset_mgmt_n;
  logic port_reset_clk_n;
  logic port_reset_mgmt_n;

  rx_timing_reset_sync u_core_reset_clk (
    .clk         (clk),
    .reset_in_n  (rst_n),
    .scan_enable (scan_enable),
    .reset_out_n (core_reset_clk_n)
  );

  rx_timing_reset_sync u_core_reset_mgmt (
    .clk         (mgmt_clk),
    .reset_in_n  (rst_n),
    .scan_enable (scan_enable),
    .reset_out_n (core_reset_mgmt_n)
  );

  rx_timing_reset_sync u_port_reset_clk (
    .clk         (clk),
    .reset_in_n  (mgmt_rst_n),
    .scan_enable (scan_enable),
    .reset_out_n (port_reset_clk_n)
  );

  rx_timing_reset_sync u_port_reset_mgmt (
    .clk         (mgmt_clk),
    .reset_in_n  (mgmt_rst_n),
    .scan_enable (scan_enable),
    .reset_out_n (port_reset_mgmt_n)
  );

  logic crossing_port_reset;
  logic packet_port_reset;

  // The clk-side synchronizer asserts at the time of mgmt_rst_n, not at a clk
  // edge. The crossing takes it from one more register, so that execute and
  // the write strobes change only at clk edges and the loop registers, which
  // this reset leaves alone, are written whole or not at all.
  always_ff @(posedge clk) begin
    crossing_port_reset <= ~port_reset_clk_n;
  end

  assign packet_port_reset = ~core_reset_mgmt_n | ~port_reset_mgmt_n;

  // ---------------------------------------------------------------------------
  // Phase broadcast and strip reset
  // ---------------------------------------------------------------------------
  // One broadcast copy per half. control_reset is registered from its own
  // copy of the broadcast stage, so the strip leaves reset at the same edge
  // as the tiles' phase registers. The three copies share their inputs and
  // must be kept apart in synthesis, because each drives a different side.
  logic signed [ACC_BITS-1:0]   acc_next;
  logic [PHASE_BUS_BITS-1:0]    phase_bus;
  logic                         reset_stage;
  logic                         control_reset;

  always_comb begin
    phase_bus                  = '0;
    phase_bus[PHASE_BITS-1:0]  = acc_next[ACC_BITS-2 -: PHASE_BITS];
    phase_bus[PHASE_BUS_SLIP]  = acc_next[ACC_BITS-1];
  end

  always_ff @(posedge clk) begin
    if (~core_reset_clk_n) begin
      west_phase  <= PHASE_BUS_BITS'(1) << PHASE_BUS_RESET;
      east_phase  <= PHASE_BUS_BITS'(1) << PHASE_BUS_RESET;
      reset_stage <= 1'b1;
    end else begin
      west_phase  <= phase_bus;
      east_phase  <= phase_bus;
      reset_stage <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    control_reset <= reset_stage;
  end

  // ---------------------------------------------------------------------------
  // B1 reverse and B2 previous link registers
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    b1_reverse_out  <= b1_reverse_in;
    b2_previous_out <= b2_previous_in;
  end

  // ---------------------------------------------------------------------------
  // Error sum
  // ---------------------------------------------------------------------------
  logic signed [ERROR_SUM_BITS-1:0] error_proportional;
  logic signed [ERROR_SUM_BITS-1:0] error_integral;
  logic [3:0]                       gain_kp_next;
  logic [4:0]                       gain_ki_next;
  logic                             all_valid;
  logic                             any_valid;

  rx_timing_error_sum u_error_sum (
    .clk                (clk),
    .reset              (control_reset),
    .west_slots         (west_error),
    .east_slots         (east_error),
    .gain_kp_next       (gain_kp_next),
    .gain_ki_next       (gain_ki_next),
    .error_proportional (error_proportional),
    .error_integral     (error_integral),
    .all_valid          (all_valid),
    .any_valid          (any_valid)
  );

  // ---------------------------------------------------------------------------
  // Loop
  // ---------------------------------------------------------------------------
  logic                       freeze;
  logic [4:0]                 gain_kfp;
  logic [4:0]                 gain_kfi;
  logic                       clear_integrators;
  logic                       clear_counters;
  logic                       phase_write;
  logic [ACC_BITS-1:0]        phase_data;
  logic signed [31:0]         integ;
  logic signed [ACC_BITS-1:0] acc;
  logic [31:0]                freq_integ;
  logic signed [15:0]         freq;
  logic signed [15:0]         freq_limited;
  logic [15:0]                freq_limit;
  logic                       limited;
  logic [15:0]                slip_positive;
  logic [15:0]                slip_negative;
  logic                       updating;
  logic                       mismatch;

  rx_timing_loop_filter u_loop_filter (
    .clk                (clk),
    .reset              (control_reset),
    .error_proportional (error_proportional),
    .error_integral     (error_integral),
    .all_valid          (all_valid),
    .any_valid          (any_valid),
    .freeze             (freeze),
    .gain_kfp           (gain_kfp),
    .gain_kfi           (gain_kfi),
    .clear_integrators  (clear_integrators),
    .clear_counters     (clear_counters),
    .phase_write        (phase_write),
    .phase_data         (phase_data),
    .freq_limit         (freq_limit),
    .integ              (integ),
    .acc                (acc),
    .acc_next           (acc_next),
    .freq_integ         (freq_integ),
    .freq               (freq),
    .freq_word          (freq_limited),
    .limited            (limited),
    .slip_positive      (slip_positive),
    .slip_negative      (slip_negative),
    .updating           (updating),
    .mismatch           (mismatch)
  );

  assign freq_word = freq_limited;

  // ---------------------------------------------------------------------------
  // Register file, clk side
  // ---------------------------------------------------------------------------
  logic        request_level;
  logic [3:0]  request_opcode;
  logic [7:0]  request_tag;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        acknowledge_level;
  logic        alive_level;
  logic [31:0] response_header;
  logic [31:0] response_data;

  rx_timing_registers u_registers (
    .clk               (clk),
    .reset             (control_reset),
    .port_reset        (crossing_port_reset),
    .request_level     (request_level),
    .request_opcode    (request_opcode),
    .request_tag       (request_tag),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .alive_level       (alive_level),
    .response_header   (response_header),
    .response_data     (response_data),
    .freeze            (freeze),
    .gain_kfp          (gain_kfp),
    .gain_kfi          (gain_kfi),
    .gain_kp_next      (gain_kp_next),
    .gain_ki_next      (gain_ki_next),
    .clear_integrators (clear_integrators),
    .clear_counters    (clear_counters),
    .phase_write       (phase_write),
    .phase_data        (phase_data),
    .freq_limit        (freq_limit),
    .integ             (integ),
    .acc               (acc),
    .freq_integ        (freq_integ),
    .freq              (freq_limited),
    .slip_positive     (slip_positive),
    .slip_negative     (slip_negative),
    .updating          (updating),
    .mismatch          (mismatch),
    .limited           (limited)
  );

  // ---------------------------------------------------------------------------
  // Packet port, mgmt_clk side
  // ---------------------------------------------------------------------------
  rx_timing_packet_port u_packet_port (
    .mgmt_clk          (mgmt_clk),
    .port_reset        (packet_port_reset),
    .mgmt_in_data      (mgmt_in_data),
    .mgmt_in_valid     (mgmt_in_valid),
    .mgmt_in_ready     (mgmt_in_ready),
    .mgmt_out_data     (mgmt_out_data),
    .mgmt_out_valid    (mgmt_out_valid),
    .mgmt_out_ready    (mgmt_out_ready),
    .request_level     (request_level),
    .request_opcode    (request_opcode),
    .request_tag       (request_tag),
    .request_address   (request_address),
    .request_data      (request_data),
    .acknowledge_level (acknowledge_level),
    .alive_level       (alive_level),
    .response_header   (response_header),
    .response_data     (response_data)
  );

endmodule
