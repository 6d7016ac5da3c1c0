// ============================================================================
// rx_timing_registers.sv : register file and clk side of the packet crossing
// ============================================================================

module rx_timing_registers
  import rx_timing_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       port_reset,

  // request and response, held across the crossing
  input  logic                       request_level,
  input  logic [3:0]                 request_opcode,
  input  logic [7:0]                 request_tag,
  input  logic [7:0]                 request_address,
  input  logic [31:0]                request_data,
  output logic                       acknowledge_level,
  output logic                       alive_level,
  output logic [31:0]                response_header,
  output logic [31:0]                response_data,

  // loop control
  output logic                       freeze,
  output logic [4:0]                 gain_kfp,
  output logic [4:0]                 gain_kfi,
  output logic [3:0]                 gain_kp_next,
  output logic [4:0]                 gain_ki_next,
  output logic                       clear_integrators,
  output logic                       clear_counters,
  output logic                       phase_write,
  output logic [ACC_BITS-1:0]        phase_data,
  output logic [15:0]                freq_limit,

  // loop state
  input  logic signed [31:0]         integ,
  input  logic signed [ACC_BITS-1:0] acc,
  input  logic        [31:0]         freq_integ,
  input  logic signed [15:0]         freq,
  input  logic        [15:0]         slip_positive,
  input  logic        [15:0]         slip_negative,
  input  logic                       updating,
  input  logic                       mismatch,
  input  logic                       limited
);

  // ---------------------------------------------------------------------------
  // Map and codes
  // ---------------------------------------------------------------------------
  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
  localparam logic [7:0]  ADDRESS_CONTROL    = 8'h01;
  localparam logic [7:0]  ADDRESS_GAINS      = 8'h02;
  localparam logic [7:0]  ADDRESS_PHASE      = 8'h03;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h04;
  localparam logic [7:0]  ADDRESS_FREQ       = 8'h05;
  localparam logic [7:0]  ADDRESS_SLIP_COUNT = 8'h06;
  localparam logic [7:0]  ADDRESS_INTEG      = 8'h07;
  localparam logic [7:0]  ADDRESS_FREQ_INTEG = 8'h08;
  localparam logic [7:0]  ADDRESS_FREQ_LIMIT = 8'h09;

  localparam logic [3:0]  OPCODE_WRITE       = 4'h1;
  localparam logic [3:0]  OPCODE_READ        = 4'h2;
  localparam logic [3:0]  OPCODE_WRITE_DONE  = 4'h9;
  localparam logic [3:0]  OPCODE_READ_DATA   = 4'hA;
  localparam logic [3:0]  OPCODE_ERROR       = 4'hF;

  localparam logic [31:0] ID_VALUE           = {16'h5254, 8'(PHASE_BITS), 8'(ERROR_BITS)};
  localparam logic [3:0]  KP_RESET           = 4'd1;
  localparam logic [4:0]  KI_RESET           = 5'd2;
  localparam logic [4:0]  KFP_RESET          = 5'd12;
  localparam logic [4:0]  KFI_RESET          = 5'd24;
  localparam logic [15:0] FREQ_LIMIT_RESET   = 16'h8000;

  // ---------------------------------------------------------------------------
  // Request capture
  // ---------------------------------------------------------------------------
  // The packet port holds the request fields from before it raises
  // request_level until after it sees the acknowledge, so they are sampled
  // once, on the synchronized level, and executed at the next edge.
  logic        crossing_reset;
  logic        request_synced;
  logic        captured;
  logic        execute;
  logic [3:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  address;
  logic [31:0] data;

  assign crossing_reset = reset | port_reset;

  rx_timing_sync u_request_sync (
    .clk      (clk),
    .clear    (crossing_reset),
    .data_in  (request_level),
    .data_out (request_synced)
  );

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      opcode  <= '0;
      tag     <= '0;
      address <= '0;
      data    <= '0;
    end else if (request_synced & ~captured & ~acknowledge_level) begin
      opcode  <= request_opcode;
      tag     <= request_tag;
      address <= request_address;
      data    <= request_data;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      captured <= 1'b0;
    end else begin
      captured <= request_synced & ~captured & ~acknowledge_level;
    end
  end

  assign execute = captured & ~crossing_reset;

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------
  logic is_write;
  logic is_read;
  logic writable;
  logic readable;
  logic write_done;
  logic read_done;
  logic write_control;
  logic write_gains;
  logic write_freq_limit;

  assign is_write      = opcode == OPCODE_WRITE;
  assign is_read       = opcode == OPCODE_READ;
  assign writable      = address == ADDRESS_CONTROL || address == ADDRESS_GAINS || address == ADDRESS_PHASE ||
                         address == ADDRESS_FREQ_LIMIT;
  assign readable      = address <= ADDRESS_FREQ_LIMIT;
  assign write_done    = is_write & writable;
  assign read_done     = is_read & readable;
  assign write_control = execute & write_done & address == ADDRESS_CONTROL;
  assign write_gains   = execute & write_done & address == ADDRESS_GAINS;

  assign write_freq_limit = execute & write_done & address == ADDRESS_FREQ_LIMIT;

  // ---------------------------------------------------------------------------
  // CONTROL and GAINS
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      freeze <= 1'b0;
    end else if (write_control) begin
      freeze <= data[0];
    end
  end

  // The error sum stage shifts by the gains that the loop filter will see at
  // the next edge, so it takes the next values rather than the registers.
  logic [3:0] gain_kp;
  logic [4:0] gain_ki;
  logic [4:0] gain_kfp_next;
  logic [4:0] gain_kfi_next;

  always_comb begin
    if (reset) begin
      gain_kp_next  = KP_RESET;
      gain_ki_next  = KI_RESET;
      gain_kfp_next = KFP_RESET;
      gain_kfi_next = KFI_RESET;
    end else if (write_gains) begin
      gain_kp_next  = data[3:0];
      gain_ki_next  = data[12:8];
      gain_kfp_next = data[20:16];
      gain_kfi_next = data[28:24];
    end else begin
      gain_kp_next  = gain_kp;
      gain_ki_next  = gain_ki;
      gain_kfp_next = gain_kfp;
      gain_kfi_next = gain_kfi;
    end
  end

  always_ff @(posedge clk) begin
    gain_kp  <= gain_kp_next;
    gain_ki  <= gain_ki_next;
    gain_kfp <= gain_kfp_next;
    gain_kfi <= gain_kfi_next;
  end

  assign clear_integrators = write_control & data[1];
  assign clear_counters    = write_control & data[2];
  assign phase_write       = execute & write_done & address == ADDRESS_PHASE;
  assign phase_data        = data[ACC_BITS-1:0];

  // ---------------------------------------------------------------------------
  // FREQ_LIMIT
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (reset) begin
      freq_limit <= FREQ_LIMIT_RESET;
    end else if (write_freq_limit) begin
      freq_limit <= data[15:0];
    end
  end

  // ---------------------------------------------------------------------------
  // Read values, sampled before the execution edge
  // ---------------------------------------------------------------------------
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDRESS_ID:         read_value = ID_VALUE;
      ADDRESS_CONTROL:    read_value = {31'd0, freeze};
      ADDRESS_GAINS:      read_value = {3'd0, gain_kfi, 3'd0, gain_kfp, 3'd0, gain_ki, 4'd0, gain_kp};
      ADDRESS_PHASE:      read_value = 32'(acc);
      ADDRESS_STATUS:     read_value = {29'd0, limited, mismatch, updating};
      ADDRESS_FREQ:       read_value = 32'(freq);
      ADDRESS_SLIP_COUNT: read_value = {slip_negative, slip_positive};
      ADDRESS_INTEG:      read_value = integ;
      ADDRESS_FREQ_INTEG: read_value = freq_integ;
      ADDRESS_FREQ_LIMIT: read_value = {16'd0, freq_limit};
      default:            read_value = '0;
    endcase
  end

  // ---------------------------------------------------------------------------
  // Response and handshake levels
  // ---------------------------------------------------------------------------
  logic [3:0]  response_opcode;
  logic [31:0] response_word;

  always_comb begin
    if (write_done) begin
      response_opcode = OPCODE_WRITE_DONE;
      response_word   = data;
    end else if (read_done) begin
      response_opcode = OPCODE_READ_DATA;
      response_word   = read_value;
    end else begin
      response_opcode = OPCODE_ERROR;
      response_word   = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      response_header <= '0;
      response_data   <= '0;
    end else if (execute) begin
      response_header <= {response_opcode, 12'd0, tag, address};
      response_data   <= response_word;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_reset) begin
      acknowledge_level <= 1'b0;
    end else if (execute) begin
      acknowledge_level <= 1'b1;
    end else if (~request_synced) begin
      acknowledge_level <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    alive_level <= ~crossing_reset;
  end

  // ---------------------------------------------------------------------------
  // Crossing hold check
  // ---------------------------------------------------------------------------
  // The packet port samples the response words on mgmt_clk at any point
  // while acknowledge_level is high, so they must not change at an edge at
  // which the level was already high. They load at the edge that raises it.
  response_held: assert property (@(posedge clk) disable iff (crossing_reset)
      !$past(acknowledge_level) || ($stable(response_header) && $stable(response_data)))
    else $error("response word changed while acknowledge_level was high");

endmodule
