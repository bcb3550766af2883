// Restart handshake between the core side and the lane side.
// The core side raises its request on core reset or on a restart cause and treats the FIFO as empty until the
// handshake ends. The lane side, while it sees the request, clears lock and write pointer, loads the settings
// and then acknowledges. The core side loads its read pointer on the acknowledge and drops the request, and the
// restart is over once the acknowledge has fallen. A cause seen during a handshake runs one more full round.
module restart_handshake (
  input  logic core_clock,
  input  logic core_reset_n,
  input  logic cause,
  output logic pending,
  output logic load_read_pointer,
  input  logic lane_clock,
  input  logic lane_reset_n,
  output logic lane_restart
);

  logic request;
  logic releasing;
  logic again;
  logic acknowledge;
  logic acknowledge_synced;
  logic request_seen;

  // Core side
  sync u_acknowledge_sync (
    .clk (core_clock),
    .d   (acknowledge),
    .q   (acknowledge_synced)
  );

  always_ff @(posedge core_clock)
    if (!core_reset_n) begin
      request   <= 1'b1;
      releasing <= 1'b0;
      again     <= 1'b0;
    end
    else if (request) begin
      if (cause)
        again <= 1'b1;
      if (acknowledge_synced) begin
        request   <= 1'b0;
        releasing <= 1'b1;
      end
    end
    else if (releasing) begin
      if (!acknowledge_synced) begin
        releasing <= 1'b0;
        request   <= again || cause;
        again     <= 1'b0;
      end
      else if (cause)
        again <= 1'b1;
    end
    else if (cause)
      request <= 1'b1;

  assign pending           = request || releasing;
  assign load_read_pointer = request && acknowledge_synced;

  // Lane side
  // The acknowledge rises a lane cycle after the write pointer was cleared, so the synchronized write pointer
  // has settled before the core side loads it.
  sync u_request_sync (
    .clk (lane_clock),
    .d   (request),
    .q   (lane_restart)
  );

  always_ff @(posedge lane_clock)
    if (!lane_reset_n) begin
      request_seen <= 1'b0;
      acknowledge  <= 1'b0;
    end
    else begin
      request_seen <= lane_restart;
      acknowledge  <= lane_restart && request_seen;
    end

endmodule
