// ============================================================================
// scan_shift_tb.sv : scan shift test of the tile or block netlist
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

`ifdef BLOCK
  localparam int CHAINS = 10;
`else
  localparam int CHAINS = 4;
`endif
  localparam realtime PERIOD = 10.0;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic              clk         = 1'b0;
  logic              mgmt_clk    = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in     = '0;
  wire  [CHAINS-1:0] scan_out;

`ifdef BLOCK
  rx_timing dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .mgmt_clk       (mgmt_clk),
    .mgmt_rst_n     (1'b1),
    .scan_enable    (scan_enable),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .adc_xi         (256'd0),
    .adc_xq         (256'd0),
    .adc_yi         (256'd0),
    .adc_yq         (256'd0),
    .adc_valid      (1'b0),
    .out_xi         (),
    .out_xq         (),
    .out_yi         (),
    .out_yq         (),
    .out_valid      (),
    .bin_xa_i       (160'd0),
    .bin_xa_q       (160'd0),
    .bin_xb_i       (160'd0),
    .bin_xb_q       (160'd0),
    .bin_ya_i       (160'd0),
    .bin_ya_q       (160'd0),
    .bin_yb_i       (160'd0),
    .bin_yb_q       (160'd0),
    .bin_valid      (16'd0),
    .freq_word      (),
    .mgmt_in_data   (32'd0),
    .mgmt_in_valid  (1'b0),
    .mgmt_in_ready  (),
    .mgmt_out_data  (),
    .mgmt_out_valid (),
    .mgmt_out_ready (1'b0)
  );
`else
  rx_timing_tile dut (
    .clk              (clk),
    .scan_enable      (scan_enable),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .out_xi           (),
    .out_xq           (),
    .out_yi           (),
    .out_yq           (),
    .out_valid        (),
    .bin_xa_i         (10'd0),
    .bin_xa_q         (10'd0),
    .bin_xb_i         (10'd0),
    .bin_xb_q         (10'd0),
    .bin_ya_i         (10'd0),
    .bin_ya_q         (10'd0),
    .bin_yb_i         (10'd0),
    .bin_yb_q         (10'd0),
    .bin_valid        (1'b0),
    .adc_xi           (16'd0),
    .adc_xq           (16'd0),
    .adc_yi           (16'd0),
    .adc_yq           (16'd0),
    .adc_valid        (1'b0),
    .outer_xchg_out   (),
    .outer_xchg_early (),
    .outer_xchg_in    (65'd0),
    .outer_ft_in      (65'd0),
    .outer_ft_out     (),
    .outer_error_in   (119'd0),
    .outer_phase_out  (),
    .inner_xchg_out   (),
    .inner_xchg_in    (65'd0),
    .inner_ft_out     (),
    .inner_ft_in      (65'd0),
    .inner_error_out  (),
    .inner_phase_in   (7'd0)
  );
`endif

  // Shift mode runs both clocks in phase at 100 MHz
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) mgmt_clk = ~mgmt_clk;

  // ==========================================================================
  // Expected chains from the structural trace
  // ==========================================================================
  int length   [CHAINS];
  bit polarity [CHAINS];
  int longest;

  initial begin
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_polarity;
    if (!$value$plusargs("expected=%s", path)) $fatal(1, "no +expected file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    for (int c = 0; c < CHAINS; c++) length[c] = -2;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_polarity) == 3) begin
      if (chain < 0 || chain >= CHAINS) $fatal(1, "chain %0d out of range in %s", chain, path);
      length[chain]   = chain_length;
      polarity[chain] = chain_polarity[0];
    end
    $fclose(file);
  end

  // ==========================================================================
  // Pattern and comparison
  // ==========================================================================
  // One 32-bit Galois LFSR per chain, each from its own seed. Every bit is
  // driven at a falling edge and appears at the scan_out of a chain of n
  // flops n rising edges after it is taken, inverted when the chain's
  // polarity is 1.
  localparam int MAX_CYCLES = 65536;

  logic [31:0] lfsr    [CHAINS];
  bit          pattern [CHAINS][MAX_CYCLES];
  int          compared   [CHAINS];
  int          mismatches [CHAINS];
  int          first_bad  [CHAINS];
  int          cycles;
  int          extra;

  initial begin
    string result_path;
    int    result;
    int    failed;

    #1;
    if (!$value$plusargs("extra=%d", extra)) extra = 256;
    if (!$value$plusargs("result=%s", result_path)) $fatal(1, "no +result file");
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] > longest) longest = length[c];
      lfsr[c]       = 32'h1234_5678 ^ (32'h9e37_79b9 * (c + 1));
      compared[c]   = 0;
      mismatches[c] = 0;
      first_bad[c]  = -1;
    end
    cycles = longest + extra;
    if (cycles > MAX_CYCLES) $fatal(1, "%0d cycles exceed %0d", cycles, MAX_CYCLES);

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (edge_count > 1 && length[c] > 0 && edge_count - 1 >= length[c]) begin
          logic want;
          want = pattern[c][edge_count - 1 - length[c]] ^ polarity[c];
          compared[c]++;
          if (scan_out[c] !== want) begin
            mismatches[c]++;
            if (first_bad[c] < 0) first_bad[c] = edge_count - 1;
          end
        end
        lfsr[c] = {1'b0, lfsr[c][31:1]} ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
        pattern[c][edge_count - 1] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end

    result = $fopen(result_path, "w");
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string verdict;
      if (length[c] <= 0 || compared[c] == 0 || mismatches[c] > 0) begin
        verdict = "FAIL";
        failed++;
      end else begin
        verdict = "PASS";
      end
      $fdisplay(result, "chain %0d length %0d polarity %0d compared %0d mismatches %0d first %0d %s",
                c, length[c], polarity[c], compared[c], mismatches[c], first_bad[c], verdict);
    end
    $fdisplay(result, "cycles %0d failed %0d", cycles, failed);
    $fclose(result);
    $finish;
  end

endmodule
