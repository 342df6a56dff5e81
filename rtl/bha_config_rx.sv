// core_clk side of the configuration crossing: a copy of every core-used register
module bha_config_rx (
  input  logic            clock,
  input  logic            reset,
  input  logic            config_request,
  input  logic [167:0]    config_data,
  output logic            config_acknowledge,
  output logic [6:0]      frame_length_minus_one,
  output logic [3:0]      reference_beam,
  output logic [11:0]     blocks_per_slot,
  output logic [16*9-1:0] beam_offset,
  output logic            arm_request
);

  logic       request_sync;
  logic [2:0] reset_delay;
  logic       hold;
  logic       capture;

  bha_sync request_synchronizer (
    .clock    (clock),
    .data_in  (config_request),
    .data_out (request_sync)
  );

  // A request seen in reset or up to three edges after it may have been loaded
  // before the reset, so it is acknowledged without being taken.
  always_ff @(posedge clock) begin
    reset_delay <= {reset_delay[1:0], reset};
  end

  assign hold = reset | (|reset_delay);
  assign capture = request_sync & ~config_acknowledge & ~hold;

  always_ff @(posedge clock) begin
    if (hold) begin
      config_acknowledge <= 1'b1;
    end else begin
      config_acknowledge <= request_sync;
    end
  end

  // register values until the first transfer after reset
  always_ff @(posedge clock) begin
    if (reset) begin
      arm_request <= 1'b0;
      beam_offset <= '0;
      blocks_per_slot <= 12'd0;
      reference_beam <= 4'd0;
      frame_length_minus_one <= 7'd0;
    end else if (capture) begin
      arm_request <= config_data[167];
      beam_offset <= config_data[166:23];
      blocks_per_slot <= config_data[22:11];
      reference_beam <= config_data[10:7];
      frame_length_minus_one <= config_data[6:0];
    end
  end

endmodule
