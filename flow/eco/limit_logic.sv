// ============================================================================
// limit_logic.sv : frequency limit ECO logic, stitched into the strip
// ============================================================================

// Every input is the net that an existing cell of the routed strip drives.
// The strip's scan flip-flops have an inverting output only, so register
// values arrive inverted (suffix _n). The old next-state nets of the
// response flip-flops come in as *_next and leave as *_next_eco. The fint
// registers keep their next-state logic: the ECO logic drives the load
// enable that their logic reads (fint_enable, and its complement
// fint_enable_n), which is the delayed update flag with the hold taken out.
module rx_timing_limit_logic (
  input  logic        clk,
  input  logic        scan_enable,

  // resets
  input  logic        control_reset_n,
  input  logic        port_reset_stage_n,

  // request registers
  input  logic        captured_n,
  input  logic [3:0]  opcode_n,
  input  logic [7:0]  address_n,
  input  logic [31:0] data_n,

  // loop state
  input  logic [15:0] freq_n,
  input  logic        acc_sign_n,
  input  logic        update_delayed_n,

  // response registers
  input  logic [31:0] response_data_next,
  input  logic [3:0]  response_opcode_next,

  output logic [15:0] freq_word,
  output logic        fint_enable,
  output logic        fint_enable_n,
  output logic [31:0] response_data_next_eco,
  output logic [3:0]  response_opcode_next_eco
);

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------
  logic        reset;
  logic        crossing_reset;
  logic        execute;
  logic [3:0]  opcode;
  logic [7:0]  address;
  logic [31:0] data;
  logic        is_write;
  logic        is_read;
  logic        write_limit;
  logic        clear_counters;

  assign reset             = ~control_reset_n;
  assign crossing_reset    = reset | (port_reset_stage_n & ~scan_enable);
  assign execute           = ~captured_n & ~crossing_reset;
  assign opcode            = ~opcode_n;
  assign address           = ~address_n;
  assign data              = ~data_n;
  assign is_write          = opcode == 4'h1;
  assign is_read           = opcode == 4'h2;
  assign write_limit       = execute & is_write & address == 8'h09;
  assign clear_counters    = execute & is_write & address == 8'h01 & data[2];

  // ---------------------------------------------------------------------------
  // FREQ_LIMIT and STATUS.LIMITED
  // ---------------------------------------------------------------------------
  logic [15:0] freq_limit;
  logic        limited;
  logic [15:0] freq;
  logic        high;
  logic        low;

  assign freq = ~freq_n;
  assign high = ~freq[15] & ({1'b0, freq[14:0]} > freq_limit);
  assign low  = freq[15] & ({1'b0, ~freq[14:0]} >= freq_limit);

  always_ff @(posedge clk) begin
    if (reset) begin
      freq_limit <= 16'h8000;
    end else if (write_limit) begin
      freq_limit <= data[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset | clear_counters) begin
      limited <= 1'b0;
    end else if (high | low) begin
      limited <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Word at the port and conditional integration
  // ---------------------------------------------------------------------------
  logic hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      freq_word <= '0;
    end else if (high) begin
      freq_word <= freq_limit;
    end else if (low) begin
      freq_word <= -freq_limit;
    end else begin
      freq_word <= freq;
    end
  end

  // A negative acc raises the next freq, a positive one lowers it.
  assign hold = (high & ~acc_sign_n) | (low & acc_sign_n);

  // The fint registers' logic gives reset and CLEAR_INTEGRATORS priority
  // over the enable, as the RTL does, so only the update flag is gated.
  assign fint_enable   = ~update_delayed_n & ~hold;
  assign fint_enable_n = ~fint_enable;

  // ---------------------------------------------------------------------------
  // Responses of FREQ_LIMIT, FREQ and STATUS
  // ---------------------------------------------------------------------------
  logic        limit_access;
  logic        freq_read;
  logic        status_read;
  logic [31:0] read_value;

  assign limit_access = execute & address == 8'h09 & (is_write | is_read);
  assign freq_read    = execute & is_read & address == 8'h05;
  assign status_read  = execute & is_read & address == 8'h04;

  always_comb begin
    if (is_write) begin
      read_value = data;
    end else if (address == 8'h09) begin
      read_value = {16'd0, freq_limit};
    end else begin
      read_value = {{16{freq_word[15]}}, freq_word};
    end
  end

  always_comb begin
    response_data_next_eco = response_data_next;
    if (limit_access | freq_read) begin
      response_data_next_eco = read_value;
    end else if (status_read) begin
      response_data_next_eco[2] = response_data_next[2] | limited;
    end
  end

  assign response_opcode_next_eco = limit_access ? (is_write ? 4'h9 : 4'hA) : response_opcode_next;

endmodule
