// core_clk side of the status crossing: snapshots sent one after another
module bha_status_tx (
  input  logic              clock,
  input  logic              reset,
  input  logic              active_copy,
  input  logic              swap_done,
  input  logic [15:0]       swap_frame,
  input  logic [15:0]       frame_count,
  input  logic [7:0]        current_slot,
  input  logic [15:0]       tod_errors,
  input  logic [15:0]       late_reference,
  input  logic [15:0]       beam_stalled,
  input  logic [16*16-1:0]  beam_errors,
  output logic              status_request,
  output logic [345:0]      status_data,
  input  logic              status_acknowledge
);

  logic acknowledge_sync;
  logic load;

  bha_sync acknowledge_synchronizer (
    .clock    (clock),
    .data_in  (status_acknowledge),
    .data_out (acknowledge_sync)
  );

  assign load = ~status_request & ~acknowledge_sync & ~reset;

  // A request stays up until acknowledged, through a core reset too, because the
  // ring may already be taking it. A ring reset acknowledges it.
  always_ff @(posedge clock) begin
    if (acknowledge_sync) begin
      status_request <= 1'b0;
    end else if (load) begin
      status_request <= 1'b1;
    end
  end

  // snapshot, held until acknowledged
  always_ff @(posedge clock) begin
    if (load) begin
      status_data <= {beam_errors, beam_stalled, late_reference, tod_errors, current_slot,
                      frame_count, swap_frame, swap_done, active_copy};
    end
  end

endmodule
