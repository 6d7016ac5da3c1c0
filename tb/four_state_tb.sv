// ============================================================================
// four_state_tb.sv : unknown-state check of the outputs through reset
// ============================================================================

`timescale 1ns/1ps

module four_state_tb;

  localparam realtime CLK_PERIOD   = 1.0;
  localparam realtime MGMT_PERIOD  = 4.0;
  localparam realtime MGMT_OFFSET  = 0.37;
  localparam int      RESET_CLK    = 16;
  localparam int      RESET_MGMT   = 4;
  localparam int      MAX_REPORTED = 20;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic          clk           = 1'b0;
  logic          mgmt_clk      = 1'b0;
  logic          rst_n         = 1'b1;
  logic          mgmt_rst_n    = 1'b1;
  logic [1023:0] adc_bus       = '0;
  logic          adc_valid     = 1'b0;
  logic [1279:0] bin_bus       = '0;
  logic [15:0]   bin_valid     = '0;
  logic [31:0]   mgmt_in_data  = '0;
  logic          mgmt_in_valid = 1'b0;
  logic          mgmt_out_ready = 1'b1;

  wire  [255:0]  out_xi;
  wire  [255:0]  out_xq;
  wire  [255:0]  out_yi;
  wire  [255:0]  out_yq;
  wire           out_valid;
  wire  [15:0]   freq_word;
  wire           mgmt_in_ready;
  wire  [31:0]   mgmt_out_data;
  wire           mgmt_out_valid;

  rx_timing dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (mgmt_rst_n),
    .scan_enable    (1'b0),
    .scan_in        (10'd0),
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

  // mgmt_clk is offset so that no edge meets a clk edge
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #(MGMT_OFFSET);
    forever #(MGMT_PERIOD / 2) mgmt_clk = ~mgmt_clk;
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  // Control outputs are checked at every rising edge of either clock once
  // checking starts, the sample outputs likewise, and the response word
  // whenever mgmt_out_valid is high.
  localparam int PHASES = 4;
  string phase_name [PHASES] = '{"cold start", "first traffic", "idle reset", "wake-up"};

  bit    checking = 1'b0;
  int    phase    = 0;
  int    checked_edges;
  int    unknowns;
  int    unknown_at_start;
  string unknown_names;
  int    out_valid_cycles [PHASES];
  int    responses        [PHASES];

  function automatic void flag(string name, string value);
    unknowns++;
    if (unknowns <= MAX_REPORTED) $display("%0t ps %s: %s is %s", $time, phase_name[phase], name, value);
  endfunction

  task automatic check_outputs();
    checked_edges++;
    if ($isunknown(out_valid))      flag("out_valid", $sformatf("%b", out_valid));
    if ($isunknown(freq_word))      flag("freq_word", $sformatf("%h", freq_word));
    if ($isunknown(mgmt_in_ready))  flag("mgmt_in_ready", $sformatf("%b", mgmt_in_ready));
    if ($isunknown(mgmt_out_valid)) flag("mgmt_out_valid", $sformatf("%b", mgmt_out_valid));
    if ($isunknown(out_xi))         flag("out_xi", "unknown in some bits");
    if ($isunknown(out_xq))         flag("out_xq", "unknown in some bits");
    if ($isunknown(out_yi))         flag("out_yi", "unknown in some bits");
    if ($isunknown(out_yq))         flag("out_yq", "unknown in some bits");
    if (mgmt_out_valid === 1'b1 && $isunknown(mgmt_out_data))
      flag("mgmt_out_data", $sformatf("%h while mgmt_out_valid", mgmt_out_data));
  endtask

  always @(posedge clk) begin
    if (checking) begin
      check_outputs();
      if (out_valid === 1'b1) out_valid_cycles[phase]++;
    end
  end

  always @(posedge mgmt_clk) begin
    if (checking) check_outputs();
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  task automatic clk_cycles(int count);
    repeat (count) @(posedge clk);
    #(0.3);
  endtask

  // Both resets low together until each has seen its minimum number of
  // edges, then released 0.3 ns after a clk edge, the packet port reset
  // one clk cycle later.
  task automatic apply_resets(int extra_clk);
    int clk_edges;
    int mgmt_edges;
    rst_n      = 1'b0;
    mgmt_rst_n = 1'b0;
    clk_edges  = 0;
    mgmt_edges = 0;
    fork
      begin : count_clk
        forever begin
          @(posedge clk);
          clk_edges++;
        end
      end
      begin : count_mgmt
        forever begin
          @(posedge mgmt_clk);
          mgmt_edges++;
        end
      end
      wait (clk_edges >= RESET_CLK + extra_clk && mgmt_edges >= RESET_MGMT);
    join_any
    disable fork;
    #(0.3);
    rst_n = 1'b1;
    clk_cycles(1);
    mgmt_rst_n = 1'b1;
  endtask

  task automatic traffic(int count);
    adc_valid = 1'b1;
    bin_valid = '1;
    repeat (count) begin
      for (int i = 0; i < 32; i++) adc_bus[32*i +: 32] = $urandom;
      for (int i = 0; i < 40; i++) bin_bus[32*i +: 32] = $urandom;
      clk_cycles(1);
    end
    adc_valid = 1'b0;
    bin_valid = '0;
  endtask

  // One read request, answered by a header and a data word
  task automatic read_request(input logic [7:0] address, input logic [7:0] tag);
    logic [31:0] header;
    logic [31:0] data;
    @(negedge mgmt_clk);
    mgmt_in_data  = {4'h2, 12'h000, tag, address};
    mgmt_in_valid = 1'b1;
    do @(posedge mgmt_clk); while (mgmt_in_ready !== 1'b1);
    #(0.5);
    mgmt_in_valid = 1'b0;
    do @(posedge mgmt_clk); while (mgmt_out_valid !== 1'b1);
    header = mgmt_out_data;
    do @(posedge mgmt_clk); while (mgmt_out_valid !== 1'b1);
    data = mgmt_out_data;
    $display("%0t ps %s: read of 0x%h returned header %h data %h", $time, phase_name[phase], address,
             header, data);
    if (header[31:28] == 4'hA && header[15:0] == {tag, address}) responses[phase]++;
  endtask

  task automatic mgmt_request_timeout(input logic [7:0] address, input logic [7:0] tag);
    fork
      read_request(address, tag);
      begin
        repeat (200) @(posedge mgmt_clk);
        $display("%0t ps %s: read of 0x%h has no response", $time, phase_name[phase], address);
      end
    join_any
    disable fork;
    mgmt_in_valid = 1'b0;
  endtask

  int settle;

  initial begin
    string result_path;
    int    result;
    int    failed;

    if (!$value$plusargs("result=%s", result_path)) $fatal(1, "no +result file");
    if (!$value$plusargs("settle=%d", settle)) settle = 0;

    // Cold start: every register unknown, resets at their minimum length
    phase = 0;
    #(0.2);
    unknown_at_start = 0;
    unknown_names    = "";
    if ($isunknown(out_valid))      begin unknown_at_start++; unknown_names = {unknown_names, " out_valid"}; end
    if ($isunknown(freq_word))      begin unknown_at_start++; unknown_names = {unknown_names, " freq_word"}; end
    if ($isunknown(mgmt_in_ready))  begin unknown_at_start++; unknown_names = {unknown_names, " mgmt_in_ready"}; end
    if ($isunknown(mgmt_out_valid)) begin unknown_at_start++; unknown_names = {unknown_names, " mgmt_out_valid"}; end
    clk_cycles(3);
    apply_resets(0);
    clk_cycles(settle);
    checking = 1'b1;

    clk_cycles(40);
    phase = 1;
    fork
      traffic(24);
      mgmt_request_timeout(8'h00, 8'h11);
    join
    clk_cycles(20);

    // Reset held through idle with a request waiting, then wake-up
    phase = 2;
    clk_cycles(10);
    fork
      apply_resets(300);
      begin
        clk_cycles(50);
        mgmt_request_timeout(8'h02, 8'h33);
      end
    join
    phase = 3;
    clk_cycles(40);
    fork
      traffic(24);
      mgmt_request_timeout(8'h05, 8'h22);
    join
    clk_cycles(20);

    result = $fopen(result_path, "w");
    failed = 0;
    $fdisplay(result, "settle %0d clk cycles after the first release", settle);
    $fdisplay(result, "unknown control outputs before reset %0d of 4:%s", unknown_at_start, unknown_names);
    $fdisplay(result, "checked edges %0d", checked_edges);
    $fdisplay(result, "unknown outputs %0d", unknowns);
    for (int p = 0; p < PHASES; p++) begin
      $fdisplay(result, "%-14s out_valid cycles %0d, responses %0d", phase_name[p], out_valid_cycles[p],
                responses[p]);
    end
    if (unknowns > 0) failed++;
    if (checked_edges == 0) failed++;
    if (unknown_at_start == 0) begin
      $fdisplay(result, "no output was unknown before reset, so the start was not unknown");
      failed++;
    end
    if (out_valid_cycles[1] == 0 || out_valid_cycles[3] == 0) begin
      $fdisplay(result, "no valid output in one of the traffic phases");
      failed++;
    end
    if (responses[1] == 0 || responses[2] == 0 || responses[3] == 0) begin
      $fdisplay(result, "no response in one of the traffic phases");
      failed++;
    end
    if (failed == 0) $fdisplay(result, "PASS");
    else             $fdisplay(result, "FAIL");
    $fclose(result);
    $finish;
  end

endmodule
