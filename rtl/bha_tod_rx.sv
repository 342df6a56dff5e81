// tod_clk side of the slot-event crossing.
// The pins are registered, and a cycle in which the registered slot differs from
// the one before is a slot event. Its {frame, slot} is held while the four-phase
// request is up. An event that comes during a transfer waits in a pending
// register, a later one overwriting it, and is sent once the handshake is idle.
// A tod reset clears the pending event but leaves a raised request up until the
// core acknowledges it, because the core may already be taking it.
module bha_tod_rx (
  input  logic       clock,
  input  logic       reset,
  input  logic       tod_frame,
  input  logic [7:0] tod_slot,
  output logic       event_request,
  output logic [8:0] event_data,
  input  logic       event_acknowledge
);

  logic       frame_pin;
  logic [7:0] slot_pin;
  logic [7:0] slot_previous;
  logic       slot_changed;
  logic       acknowledge_sync;
  logic       handshake_idle;
  logic       send;
  logic       pending;
  logic [8:0] pending_data;

  // pin registers
  // These follow the pins during reset too, so no event is seen when it ends.
  always_ff @(posedge clock) begin
    frame_pin <= tod_frame;
    slot_pin <= tod_slot;
    slot_previous <= slot_pin;
  end

  assign slot_changed = (slot_pin != slot_previous) & ~reset;

  bha_sync acknowledge_synchronizer (
    .clock    (clock),
    .data_in  (event_acknowledge),
    .data_out (acknowledge_sync)
  );

  assign handshake_idle = ~event_request & ~acknowledge_sync;
  assign send = handshake_idle & ~reset & (slot_changed | pending);

  // request and held data
  always_ff @(posedge clock) begin
    if (acknowledge_sync) begin
      event_request <= 1'b0;
    end else if (send) begin
      event_request <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (send) begin
      event_data <= slot_changed ? {frame_pin, slot_pin} : pending_data;
    end
  end

  // latest event during a transfer
  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (slot_changed & ~handshake_idle) begin
      pending <= 1'b1;
    end else if (handshake_idle) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (slot_changed & ~handshake_idle) begin
      pending_data <= {frame_pin, slot_pin};
    end
  end

endmodule
