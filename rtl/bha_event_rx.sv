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

  logic request_sync;
  logic capture;

  bha_sync request_synchronizer (
    .clock    (clock),
    .data_in  (event_request),
    .data_out (request_sync)
  );

  assign capture = request_sync & ~event_acknowledge;

  // handshake
  always_ff @(posedge clock) begin
    if (reset) begin
      event_acknowledge <= 1'b0;
      slot_event <= 1'b0;
    end else begin
      event_acknowledge <= request_sync;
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
