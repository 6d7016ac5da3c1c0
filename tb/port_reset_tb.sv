// ============================================================================
// port_reset_tb.sv : register writes cut by resets between clk edges
// ============================================================================

`timescale 1ns/1ps

module port_reset_tb;

  import rx_timing_pkg::*;

  localparam realtime CLK_PERIOD  = 1.0;
  localparam realtime MGMT_PERIOD = 4.004;
  localparam realtime MGMT_OFFSET = 0.737;
  localparam realtime RELEASE_LAG = 0.4;
  localparam realtime WATCHDOG    = 100_000.0;
  localparam int      RESET_CLK   = 16;
  localparam int      RESET_MGMT  = 4;
  localparam int      PORT_WAIT   = 100;

  localparam logic [7:0]  ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0]  ADDRESS_GAINS      = 8'h02;
  localparam logic [7:0]  ADDRESS_PHASE      = 8'h03;
  localparam logic [7:0]  ADDRESS_FREQ_LIMIT = 8'h09;

  localparam logic [3:0]  OPCODE_WRITE       = 4'h1;
  localparam logic [3:0]  OPCODE_READ        = 4'h2;
  localparam logic [3:0]  OPCODE_WRITE_DONE  = 4'h9;
  localparam logic [3:0]  OPCODE_READ_DATA   = 4'hA;

  localparam logic [31:0] GAINS_RESET        = 32'h180C_0201;
  localparam logic [31:0] FREQ_LIMIT_RESET   = 32'h0000_8000;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk            = 1'b0;
  logic        mgmt_clk       = 1'b0;
  logic        rst_n          = 1'b1;
  logic        mgmt_rst_n     = 1'b1;
  logic [31:0] mgmt_in_data   = '0;
  logic        mgmt_in_valid  = 1'b0;
  logic        mgmt_out_ready = 1'b1;

  wire         mgmt_in_ready;
  wire  [31:0] mgmt_out_data;
  wire         mgmt_out_valid;

  rx_timing_strip dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .mgmt_clk        (mgmt_clk),
    .mgmt_rst_n      (mgmt_rst_n),
    .scan_enable     (1'b0),
    .west_error      ('0),
    .east_error      ('0),
    .west_phase      (),
    .east_phase      (),
    .b1_reverse_in   ('0),
    .b1_reverse_out  (),
    .b2_previous_in  ('0),
    .b2_previous_out (),
    .freq_word       (),
    .mgmt_in_data    (mgmt_in_data),
    .mgmt_in_valid   (mgmt_in_valid),
    .mgmt_in_ready   (mgmt_in_ready),
    .mgmt_out_data   (mgmt_out_data),
    .mgmt_out_valid  (mgmt_out_valid),
    .mgmt_out_ready  (mgmt_out_ready)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // clk rises at 0.5 ns + k. Every mgmt_clk edge lies on an odd picosecond,
  // so it never meets a clk edge or a reset change of this bench, which all
  // lie on multiples of 50 ps.
  realtime clk_rise_time = 0.0;

  initial begin
    forever begin
      #(CLK_PERIOD / 2);
      clk_rise_time = $realtime;
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
    end
  end

  initial begin
    #(MGMT_OFFSET);
    forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  // ==========================================================================
  // Failure and watchdog
  // ==========================================================================
  bit    failed;
  string trial_name = "start-up";

  function automatic void fail(string message);
    if (failed) return;
    failed = 1'b1;
    $display("PORT RESET FAIL: %s", message);
    $fatal(1, "port reset test stopped");
  endfunction

  initial begin
    #(WATCHDOG);
    fail($sformatf("watchdog at %.0f ns, %s", $realtime, trial_name));
  end

  // ==========================================================================
  // Strobe timing
  // ==========================================================================
  // Changes at time 0 are the start of the simulation and are accepted.
  localparam int WATCH_EXECUTE           = 0;
  localparam int WATCH_CROSSING_RESET    = 1;
  localparam int WATCH_CONTROL           = 2;
  localparam int WATCH_GAINS             = 3;
  localparam int WATCH_FREQ_LIMIT        = 4;
  localparam int WATCH_PHASE             = 5;
  localparam int WATCH_CLEAR_INTEGRATORS = 6;
  localparam int WATCH_CLEAR_COUNTERS    = 7;
  localparam int WATCHED                 = 8;

  string watched_name [WATCHED] = '{"execute", "crossing_reset", "write_control", "write_gains",
                                    "write_freq_limit", "phase_write", "clear_integrators", "clear_counters"};
  int    watched_changes [WATCHED];
  int    edges_high      [WATCHED];

  function automatic void note_change(int index);
    if ($realtime != clk_rise_time)
      fail($sformatf("%s changed at %.3f ns, between clk edges (last rise at %.3f ns), %s",
                     watched_name[index], $realtime, clk_rise_time, trial_name));
    watched_changes[index]++;
  endfunction

  always @(dut.u_registers.execute)           note_change(WATCH_EXECUTE);
  always @(dut.u_registers.crossing_reset)    note_change(WATCH_CROSSING_RESET);
  always @(dut.u_registers.write_control)     note_change(WATCH_CONTROL);
  always @(dut.u_registers.write_gains)       note_change(WATCH_GAINS);
  always @(dut.u_registers.write_freq_limit)  note_change(WATCH_FREQ_LIMIT);
  always @(dut.u_registers.phase_write)       note_change(WATCH_PHASE);
  always @(dut.u_registers.clear_integrators) note_change(WATCH_CLEAR_INTEGRATORS);
  always @(dut.u_registers.clear_counters)    note_change(WATCH_CLEAR_COUNTERS);

  // Strobes as the registers see them at each edge
  wire [WATCHED-1:0] strobes = {dut.u_registers.clear_counters, dut.u_registers.clear_integrators,
                                dut.u_registers.phase_write, dut.u_registers.write_freq_limit,
                                dut.u_registers.write_gains, dut.u_registers.write_control,
                                dut.u_registers.crossing_reset, dut.u_registers.execute};

  always @(posedge clk) begin
    for (int index = 0; index < WATCHED; index++)
      if (strobes[index]) edges_high[index]++;
  end

  // ==========================================================================
  // Packet port
  // ==========================================================================
  // Words are driven and sampled at falling edges of mgmt_clk, where the
  // port's valid and ready already hold their values for the next rising
  // edge. mgmt_out_ready stays high, so a response word moves at the rising
  // edge after it is seen.
  logic [7:0] last_tag;

  task automatic send_word(input logic [31:0] word);
    int waited;
    waited = 0;
    @(negedge mgmt_clk);
    mgmt_in_data  = word;
    mgmt_in_valid = 1'b1;
    while (mgmt_in_ready !== 1'b1) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > PORT_WAIT) fail($sformatf("request word %h not taken, %s", word, trial_name));
    end
    @(negedge mgmt_clk);
    mgmt_in_valid = 1'b0;
  endtask

  task automatic take_word(output logic [31:0] word);
    int waited;
    waited = 0;
    @(negedge mgmt_clk);
    while (mgmt_out_valid !== 1'b1) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > PORT_WAIT) fail($sformatf("no response word, %s", trial_name));
    end
    word = mgmt_out_data;
  endtask

  task automatic send_request(input logic [3:0] opcode, input logic [7:0] address, input logic [31:0] data);
    last_tag++;
    send_word({opcode, 12'd0, last_tag, address});
    if (opcode == OPCODE_WRITE) send_word(data);
  endtask

  task automatic take_response(input logic [3:0] opcode, input logic [7:0] address, output logic [31:0] data);
    logic [31:0] header;
    take_word(header);
    take_word(data);
    if (header !== {opcode, 12'd0, last_tag, address})
      fail($sformatf("response header %h, expected %h, %s", header, {opcode, 12'd0, last_tag, address},
                     trial_name));
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] echo;
    send_request(OPCODE_WRITE, address, data);
    take_response(OPCODE_WRITE_DONE, address, echo);
    if (echo !== data) fail($sformatf("write response data %h, expected %h, %s", echo, data, trial_name));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    send_request(OPCODE_READ, address, 32'h0);
    take_response(OPCODE_READ_DATA, address, value);
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (mgmt_in_ready !== 1'b1) begin
      @(negedge mgmt_clk);
      waited++;
      if (waited > PORT_WAIT) fail($sformatf("mgmt_in_ready stayed low after the release, %s", trial_name));
    end
  endtask

  // ==========================================================================
  // Register views
  // ==========================================================================
  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_GAINS:   return "GAINS";
      ADDRESS_PHASE:   return "PHASE";
      default:         return "FREQ_LIMIT";
    endcase
  endfunction

  function automatic logic [31:0] read_view(input logic [7:0] address, input logic [31:0] data);
    case (address)
      ADDRESS_CONTROL: return {31'd0, data[0]};
      ADDRESS_GAINS:   return data & 32'h1F1F_1F0F;
      ADDRESS_PHASE:   return {{8{data[ACC_BITS-1]}}, data[ACC_BITS-1:0]};
      default:         return {16'd0, data[15:0]};
    endcase
  endfunction

  function automatic logic [31:0] reset_view(input logic [7:0] address);
    case (address)
      ADDRESS_GAINS:      return GAINS_RESET;
      ADDRESS_FREQ_LIMIT: return FREQ_LIMIT_RESET;
      default:            return 32'd0;
    endcase
  endfunction

  function automatic int write_strobe(input logic [7:0] address);
    case (address)
      ADDRESS_CONTROL: return WATCH_CONTROL;
      ADDRESS_GAINS:   return WATCH_GAINS;
      ADDRESS_PHASE:   return WATCH_PHASE;
      default:         return WATCH_FREQ_LIMIT;
    endcase
  endfunction

  // ==========================================================================
  // Resets
  // ==========================================================================
  localparam int PORT_RESET  = 0;
  localparam int CORE_RESET  = 1;
  localparam int BOTH_RESETS = 2;

  string kind_name [3] = '{"mgmt_rst_n", "rst_n", "both"};

  // Held for 16 clk and 4 mgmt_clk rising edges, then released 400 ps after
  // the next clk edge, which gives at least 16.5 ns low.
  task automatic hold_reset(input int kind);
    realtime fall_time;
    fall_time = $realtime;
    if (kind != CORE_RESET) mgmt_rst_n = 1'b0;
    if (kind != PORT_RESET) rst_n = 1'b0;

    fork
      repeat (RESET_CLK) @(posedge clk);
      repeat (RESET_MGMT) @(posedge mgmt_clk);
    join
    @(posedge clk);
    #(RELEASE_LAG);

    if ($realtime - fall_time < RESET_CLK * CLK_PERIOD || $realtime - fall_time < RESET_MGMT * MGMT_PERIOD)
      fail($sformatf("reset held only %.3f ns, %s", $realtime - fall_time, trial_name));
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Trials
  // ==========================================================================
  // A write is posted and the reset falls at the given offset after the clk
  // edge that raises captured (E-1), or after the edge that raises
  // request_synced (E-2) for an early trial. The register is then read back.
  int trials;
  int control_trials;
  int outcomes [3][2][2];

  task automatic run_trial(input int kind, input logic [7:0] address, input bit early, input realtime offset);
    logic [31:0] old_data;
    logic [31:0] new_data;
    logic [31:0] value;
    logic [31:0] expected_old;
    logic [31:0] expected_new;
    int          high_before [WATCHED];
    int          written;
    int          clears [2];
    realtime     stage_time;
    realtime     fall_phase;
    bit          took_new;
    string       outcome;

    trials++;
    trial_name = $sformatf("trial %0d (%s, %s)", trials, kind_name[kind], register_name(address));

    // Old value
    if (address == ADDRESS_CONTROL) begin
      old_data = {31'd0, 1'($urandom)};
      new_data = {29'd0, 2'(control_trials), ~old_data[0]};
      control_trials++;
    end else begin
      old_data = $urandom;
      new_data = ~old_data;
    end
    expected_old = read_view(address, old_data);
    expected_new = read_view(address, new_data);

    write_register(address, old_data);
    read_register(address, value);
    if (value !== expected_old)
      fail($sformatf("%s reads %h before the trial, expected %h, %s", register_name(address), value,
                     expected_old, trial_name));

    // Write cut by the reset
    high_before = edges_high;
    send_request(OPCODE_WRITE, address, new_data);
    if (early) @(posedge dut.u_registers.request_synced);
    else @(posedge dut.u_registers.captured);
    stage_time = $realtime;
    if (stage_time != clk_rise_time)
      fail($sformatf("request stage rose off a clk edge at %.3f ns, %s", stage_time, trial_name));
    #(offset);
    fall_phase = $realtime - stage_time;
    if (clk_rise_time != stage_time || fall_phase <= 0.0 || fall_phase >= CLK_PERIOD)
      fail($sformatf("reset falls %.3f ns after the request stage, not inside its cycle, %s", fall_phase,
                     trial_name));
    hold_reset(kind);
    wait_ready();

    written   = edges_high[write_strobe(address)] - high_before[write_strobe(address)];
    clears[0] = edges_high[WATCH_CLEAR_INTEGRATORS] - high_before[WATCH_CLEAR_INTEGRATORS];
    clears[1] = edges_high[WATCH_CLEAR_COUNTERS] - high_before[WATCH_CLEAR_COUNTERS];
    if (written > 1)
      fail($sformatf("%s strobe high at %0d edges, %s", register_name(address), written, trial_name));
    if (clears[0] != written * int'(new_data[1]) && address == ADDRESS_CONTROL ||
        clears[1] != written * int'(new_data[2]) && address == ADDRESS_CONTROL)
      fail($sformatf("CONTROL %h written at %0d edges, clears seen at %0d and %0d edges, %s", new_data,
                     written, clears[0], clears[1], trial_name));

    // Read back
    read_register(address, value);
    took_new = written == 1;
    if (kind == PORT_RESET) begin
      if (value === expected_new && took_new) outcome = "new value";
      else if (value === expected_old && !took_new) outcome = "old value";
      else
        fail($sformatf("%s reads %h after the reset, old %h, new %h, write strobe at %0d edges, %s",
                       register_name(address), value, expected_old, expected_new, written, trial_name));
    end else begin
      if (value !== reset_view(address))
        fail($sformatf("%s reads %h after the reset, reset value %h, %s", register_name(address), value,
                       reset_view(address), trial_name));
      outcome = took_new ? "reset value, write executed first" : "reset value, write not executed";
    end
    outcomes[kind][early][took_new]++;

    $display("%-36s falls %.3f ns after %s  old %08h  new %08h  read %08h  %s", trial_name, fall_phase,
             early ? "E-2" : "E-1", expected_old, expected_new, value, outcome);
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  localparam logic [7:0] ADDRESSES [4] = '{ADDRESS_FREQ_LIMIT, ADDRESS_GAINS, ADDRESS_CONTROL, ADDRESS_PHASE};
  localparam realtime    OFFSETS   [5] = '{0.1, 0.3, 0.5, 0.7, 0.9};

  initial begin
    // Start-up
    #0.1;
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    #(RELEASE_LAG);
    rst_n      = 1'b1;
    mgmt_rst_n = 1'b1;
    wait_ready();

    // Packet port reset in the execution cycle and one cycle before
    foreach (OFFSETS[offset])
      foreach (ADDRESSES[address])
        run_trial(PORT_RESET, ADDRESSES[address], 1'b0, OFFSETS[offset]);
    foreach (ADDRESSES[address]) begin
      run_trial(PORT_RESET, ADDRESSES[address], 1'b1, 0.25);
      run_trial(PORT_RESET, ADDRESSES[address], 1'b1, 0.9);
    end

    // Core reset, then both
    for (int kind = CORE_RESET; kind <= BOTH_RESETS; kind++)
      for (int offset = 0; offset < 5; offset += 2)
        foreach (ADDRESSES[address])
          run_trial(kind, ADDRESSES[address], 1'b0, OFFSETS[offset]);

    // Summary
    $display("");
    for (int kind = 0; kind < 3; kind++)
      for (int early = 1; early >= 0; early--)
        if (outcomes[kind][early][0] + outcomes[kind][early][1] > 0)
          $display("%s falling after %s: %0d trials, write not taken %0d, taken %0d", kind_name[kind],
                   early ? "E-2" : "E-1", outcomes[kind][early][0] + outcomes[kind][early][1],
                   outcomes[kind][early][0], outcomes[kind][early][1]);
    for (int index = 0; index < WATCHED; index++) begin
      $display("%s: %0d changes, all at clk edges, high at %0d edges", watched_name[index],
               watched_changes[index], edges_high[index]);
      if (watched_changes[index] < 2)
        fail($sformatf("%s changed %0d times, so its timing was not exercised", watched_name[index],
                       watched_changes[index]));
    end
    $display("PORT RESET PASS");
    $finish(0);
  end

endmodule
