// ============================================================================
// rx_timing_packet_port.sv : packet port words and mgmt_clk handshake side
// ============================================================================

module rx_timing_packet_port (
  input  logic        mgmt_clk,
  input  logic        port_reset,

  // packet port
  input  logic [31:0] mgmt_in_data,
  input  logic        mgmt_in_valid,
  output logic        mgmt_in_ready,
  output logic [31:0] mgmt_out_data,
  output logic        mgmt_out_valid,
  input  logic        mgmt_out_ready,

  // request and response, held across the crossing
  output logic        request_level,
  output logic [3:0]  request_opcode,
  output logic [7:0]  request_tag,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge_level,
  input  logic        alive_level,
  input  logic [31:0] response_header,
  input  logic [31:0] response_data
);

  localparam logic [3:0] OPCODE_WRITE = 4'h1;

  typedef enum logic [2:0] {
    TAKE_HEADER,
    TAKE_DATA,
    RAISE_REQUEST,
    AWAIT_RESPONSE,
    SEND_HEADER,
    SEND_DATA,
    REST
  } state_t;

  // ---------------------------------------------------------------------------
  // Level synchronizers
  // ---------------------------------------------------------------------------
  logic acknowledge_synced;
  logic alive_synced;

  rx_timing_sync u_acknowledge_sync (
    .clk      (mgmt_clk),
    .clear    (port_reset),
    .data_in  (acknowledge_level),
    .data_out (acknowledge_synced)
  );

  rx_timing_sync u_alive_sync (
    .clk      (mgmt_clk),
    .clear    (port_reset),
    .data_in  (alive_level),
    .data_out (alive_synced)
  );

  // ---------------------------------------------------------------------------
  // Port handshakes
  // ---------------------------------------------------------------------------
  // port_reset asserts asynchronously, so gating both valid and ready with it
  // stops any word from moving at an edge inside a reset.
  state_t state;
  logic   in_move;
  logic   out_move;

  assign mgmt_in_ready  = (state == TAKE_HEADER || state == TAKE_DATA) & alive_synced & ~port_reset;
  assign mgmt_out_valid = (state == SEND_HEADER || state == SEND_DATA) & ~port_reset;
  assign in_move        = mgmt_in_valid & mgmt_in_ready;
  assign out_move       = mgmt_out_valid & mgmt_out_ready;

  // ---------------------------------------------------------------------------
  // Sequence
  // ---------------------------------------------------------------------------
  always_ff @(posedge mgmt_clk) begin
    if (port_reset) begin
      state <= TAKE_HEADER;
    end else begin
      case (state)
        TAKE_HEADER: begin
          if (in_move && mgmt_in_data[31:28] == OPCODE_WRITE) begin
            state <= TAKE_DATA;
          end else if (in_move) begin
            state <= RAISE_REQUEST;
          end
        end
        TAKE_DATA: begin
          if (in_move) begin
            state <= RAISE_REQUEST;
          end
        end
        RAISE_REQUEST: begin
          if (~acknowledge_synced) begin
            state <= AWAIT_RESPONSE;
          end
        end
        AWAIT_RESPONSE: begin
          if (acknowledge_synced) begin
            state <= SEND_HEADER;
          end
        end
        SEND_HEADER: begin
          if (out_move) begin
            state <= SEND_DATA;
          end
        end
        SEND_DATA: begin
          if (out_move) begin
            state <= REST;
          end
        end
        default: begin
          state <= TAKE_HEADER;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Held request
  // ---------------------------------------------------------------------------
  always_ff @(posedge mgmt_clk) begin
    if (port_reset) begin
      request_opcode  <= '0;
      request_tag     <= '0;
      request_address <= '0;
    end else if (state == TAKE_HEADER && in_move) begin
      request_opcode  <= mgmt_in_data[31:28];
      request_tag     <= mgmt_in_data[15:8];
      request_address <= mgmt_in_data[7:0];
    end
  end

  always_ff @(posedge mgmt_clk) begin
    if (port_reset) begin
      request_data <= '0;
    end else if (state == TAKE_DATA && in_move) begin
      request_data <= mgmt_in_data;
    end
  end

  // Four-phase handshake: raised once the previous acknowledge has fallen,
  // dropped when the response is taken.
  always_ff @(posedge mgmt_clk) begin
    if (port_reset) begin
      request_level <= 1'b0;
    end else if (state == RAISE_REQUEST && ~acknowledge_synced) begin
      request_level <= 1'b1;
    end else if (state == AWAIT_RESPONSE && acknowledge_synced) begin
      request_level <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Crossing hold check
  // ---------------------------------------------------------------------------
  // The clk side samples the request fields at any point after it sees
  // request_level, so they must not change at the edge that raises the
  // level, while it is high, or before the acknowledge has been seen.
  request_held: assert property (@(posedge mgmt_clk) disable iff (port_reset)
      !(request_level || ($past(request_level) && ~$past(acknowledge_synced))) ||
      $stable({request_opcode, request_tag, request_address, request_data}))
    else $error("request field changed while request_level was high");

  // ---------------------------------------------------------------------------
  // Response words
  // ---------------------------------------------------------------------------
  logic [31:0] response_pending;

  always_ff @(posedge mgmt_clk) begin
    if (port_reset) begin
      mgmt_out_data    <= '0;
      response_pending <= '0;
    end else if (state == AWAIT_RESPONSE && acknowledge_synced) begin
      mgmt_out_data    <= response_header;
      response_pending <= response_data;
    end else if (state == SEND_HEADER && out_move) begin
      mgmt_out_data    <= response_pending;
    end
  end

endmodule
