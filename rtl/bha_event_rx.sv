// core_clk side of the slot-event crossing
module bha_event_rx (
  input  logic       clock,
  input  logic       reset,
  input  logic       event_request,
  input  logic [8:0] event_data,
  output logic       event_acknowledge,
  output logic       slot_event,
  output logic [7:0] slot_event_slot,
  output logic       slot_event_frame
);

  logic       request_sync;
  logic [2:0] reset_delay;
  logic       hold;
  logic       capture;

  bha_sync request_synchronizer (
    .clock    (clock),
    .data_in  (event_request),
    .data_out (request_sync)
  );

  // A request seen in reset or up to three edges after it may have been loaded
  // before the reset, so it is acknowledged without being taken.
  always_ff @(posedge clock) begin
    reset_delay <= {reset_delay[1:0], reset};
  end

  assign hold = reset | (|reset_delay);
  assign capture = request_sync & ~event_acknowledge & ~hold;

  // handshake
  always_ff @(posedge clock) begin
    if (hold) begin
      event_acknowledge <= 1'b1;
    end else begin
      event_acknowledge <= request_sync;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      slot_event <= 1'b0;
    end else begin
      slot_event <= capture;
    end
  end

  // held data, taken under the synchronized request
  always_ff @(posedge clock) begin
    if (capture) begin
      slot_event_frame <= event_data[8];
      slot_event_slot <= event_data[7:0];
    end
  end

endmodule
