// Register ring node and register file, in ring_clk.
// Every flit is registered at the pins and leaves one edge later: a request with
// hops 0 is answered in its own slot, other requests pass with hops one lower and
// responses pass unchanged. Plan writes go straight into the shadow copy of the plan
// RAM unless the shadow is locked. The core-used registers are sent to the core as
// one snapshot after another, and the core's status comes back the same way.
module bha_ring_node (
  input  logic         clock,
  input  logic         reset,
  input  logic         ring_in_valid,
  input  logic [1:0]   ring_in_kind,
  input  logic [3:0]   ring_in_hops,
  input  logic [11:0]  ring_in_addr,
  input  logic [31:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [1:0]   ring_out_kind,
  output logic [3:0]   ring_out_hops,
  output logic [11:0]  ring_out_addr,
  output logic [31:0]  ring_out_data,
  output logic [1:0]   plan_write_enable,
  output logic [6:0]   plan_write_address,
  output logic [63:0]  plan_write_data,
  output logic [63:0]  plan_write_mask,
  output logic         config_request,
  output logic [167:0] config_data,
  input  logic         config_acknowledge,
  input  logic         status_request,
  input  logic [345:0] status_data,
  output logic         status_acknowledge
);

  localparam logic [31:0] IDENTITY = 32'h4C42_0001;

  logic        in_valid;
  logic [1:0]  in_kind;
  logic [3:0]  in_hops;
  logic [11:0] in_addr;
  logic [31:0] in_data;

  logic [6:0]  frame_length_minus_one;
  logic [3:0]  reference_beam;
  logic [11:0] blocks_per_slot;
  logic [8:0]  beam_offset [16];
  logic        arm_request;
  logic [15:0] refused_writes;

  logic        status_valid;
  logic [345:0] status;
  logic        status_request_sync;
  logic [2:0]  status_reset_delay;
  logic        status_hold;
  logic        status_capture;
  logic        config_acknowledge_sync;
  logic        config_load;

  logic        status_active_copy;
  logic        status_swap_done;
  logic        arm_pending;

  logic        request;
  logic        taken;
  logic        take_write;
  logic        plan_address;
  logic        control_address;
  logic        arm_address;
  logic        offset_address;
  logic        plan_accept;
  logic        arm_accept;
  logic        write_refused;
  logic [31:0] read_value;
  logic        status_field;
  logic [31:0] read_data;
  logic [15:0] swap_frame;
  logic [3:0]  beam_index;
  logic [15:0] beam_errors;
  logic [31:0] write_word;
  logic        write_half;
  logic [16*9-1:0] offset_snapshot;

  // pin registers
  always_ff @(posedge clock) begin
    if (reset) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clock) begin
    in_kind <= ring_in_kind;
    in_hops <= ring_in_hops;
    in_addr <= ring_in_addr;
    in_data <= ring_in_data;
  end

  // request decode
  assign request = in_valid & ~in_kind[1];
  assign taken = request & (in_hops == 4'd0);
  assign take_write = taken & ~in_kind[0];
  assign beam_index = in_addr[3:0];

  assign plan_address = in_addr[11:8] == 4'h8;
  assign control_address = in_addr == 12'h001;
  assign arm_address = in_addr == 12'h002;
  assign offset_address = in_addr[11:4] == 8'h01;

  // shadow lock
  assign status_active_copy = status_valid & status[0];
  assign status_swap_done = status_valid & status[1];
  assign arm_pending = arm_request | status_swap_done | ~status_valid;

  assign plan_accept = take_write & plan_address & ~arm_pending;
  assign arm_accept = take_write & arm_address & ~arm_pending;
  assign write_refused = ~(plan_address | control_address | arm_address | offset_address)
                         | ((plan_address | arm_address) & arm_pending);

  // read data
  // Status registers read 0 until a status transfer has arrived after ring reset.
  assign beam_errors = status[90 + 16*beam_index +: 16];
  assign swap_frame = status_valid ? status[17:2] : 16'd0;

  always_comb begin
    status_field = 1'b0;
    read_value = 32'd0;
    case (in_addr[11:4])
      8'h00: begin
        case (in_addr[3:0])
          4'h0: read_value = IDENTITY;
          4'h1: read_value = {8'd0, blocks_per_slot, reference_beam, 1'b0, frame_length_minus_one};
          4'h2: read_value = {31'd0, arm_pending};
          4'h3: read_value = {swap_frame, 13'd0, status_valid, arm_pending, status_active_copy};
          4'h4: begin
            status_field = 1'b1;
            read_value = {8'd0, status[41:34], status[33:18]};
          end
          4'h5: begin
            status_field = 1'b1;
            read_value = {16'd0, status[57:42]};
          end
          4'h6: begin
            status_field = 1'b1;
            read_value = {16'd0, status[73:58]};
          end
          4'h7: read_value = {16'd0, refused_writes};
          4'h8: begin
            status_field = 1'b1;
            read_value = {16'd0, status[89:74]};
          end
          default: read_value = 32'd0;
        endcase
      end
      8'h01: read_value = {23'd0, beam_offset[beam_index]};
      8'h02: begin
        status_field = 1'b1;
        read_value = {16'd0, beam_errors};
      end
      default: read_value = 32'd0;
    endcase
  end

  assign read_data = (status_field & ~status_valid) ? 32'd0 : read_value;

  // outgoing flit
  always_ff @(posedge clock) begin
    if (reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= in_valid;
    end
  end

  always_ff @(posedge clock) begin
    ring_out_addr <= in_addr;
    if (taken) begin
      ring_out_kind <= {1'b1, in_kind[0]};
      ring_out_hops <= 4'd0;
    end else if (request) begin
      ring_out_kind <= in_kind;
      ring_out_hops <= in_hops - 4'd1;
    end else begin
      ring_out_kind <= in_kind;
      ring_out_hops <= in_hops;
    end
    if (taken & in_kind[0]) begin
      ring_out_data <= read_data;
    end else if (taken) begin
      ring_out_data <= {31'd0, write_refused};
    end else begin
      ring_out_data <= in_data;
    end
  end

  // writable registers
  always_ff @(posedge clock) begin
    if (reset) begin
      frame_length_minus_one <= 7'd0;
      reference_beam <= 4'd0;
      blocks_per_slot <= 12'd0;
    end else if (take_write & control_address) begin
      frame_length_minus_one <= in_data[6:0];
      reference_beam <= in_data[11:8];
      blocks_per_slot <= in_data[23:12];
    end
  end

  for (genvar b = 0; b < 16; b++) begin : offset_register
    always_ff @(posedge clock) begin
      if (reset) begin
        beam_offset[b] <= 9'd0;
      end else if (take_write & offset_address & (beam_index == b)) begin
        beam_offset[b] <= in_data[8:0];
      end
    end
  end

  // arm request, held until the core reports the swap
  always_ff @(posedge clock) begin
    if (reset) begin
      arm_request <= 1'b0;
    end else if (arm_accept & in_data[0]) begin
      arm_request <= 1'b1;
    end else if (status_swap_done) begin
      arm_request <= 1'b0;
    end
  end

  // refused plan writes
  always_ff @(posedge clock) begin
    if (reset) begin
      refused_writes <= 16'd0;
    end else if (take_write & plan_address & arm_pending & (refused_writes != 16'hFFFF)) begin
      refused_writes <= refused_writes + 16'd1;
    end
  end

  // shadow plan write port
  always_ff @(posedge clock) begin
    if (reset) begin
      plan_write_enable <= 2'b00;
    end else begin
      plan_write_enable[0] <= plan_accept & status_active_copy;
      plan_write_enable[1] <= plan_accept & ~status_active_copy;
    end
  end

  always_ff @(posedge clock) begin
    if (plan_accept) begin
      plan_write_address <= in_addr[7:1];
      write_half <= in_addr[0];
      write_word <= in_data;
    end
  end

  assign plan_write_data = {write_word, write_word};
  assign plan_write_mask = {{32{write_half}}, {32{~write_half}}};

  // configuration snapshot to the core
  bha_sync config_acknowledge_synchronizer (
    .clock    (clock),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  assign config_load = ~config_request & ~config_acknowledge_sync & ~reset;

  // A request stays up until acknowledged, through a ring reset too, because the
  // core may already be taking it. A core reset acknowledges it.
  always_ff @(posedge clock) begin
    if (config_acknowledge_sync) begin
      config_request <= 1'b0;
    end else if (config_load) begin
      config_request <= 1'b1;
    end
  end

  for (genvar b = 0; b < 16; b++) begin : offset_pack
    assign offset_snapshot[9*b +: 9] = beam_offset[b];
  end

  always_ff @(posedge clock) begin
    if (config_load) begin
      config_data <= {arm_request, offset_snapshot, blocks_per_slot, reference_beam,
                      frame_length_minus_one};
    end
  end

  // status snapshot from the core
  bha_sync status_request_synchronizer (
    .clock    (clock),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  // A request seen in reset or up to three edges after it may have been loaded
  // before the reset, so it is acknowledged without being taken.
  always_ff @(posedge clock) begin
    status_reset_delay <= {status_reset_delay[1:0], reset};
  end

  assign status_hold = reset | (|status_reset_delay);
  assign status_capture = status_request_sync & ~status_acknowledge & ~status_hold;

  always_ff @(posedge clock) begin
    if (status_hold) begin
      status_acknowledge <= 1'b1;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      status_valid <= 1'b0;
    end else begin
      status_valid <= status_valid | status_capture;
    end
  end

  always_ff @(posedge clock) begin
    if (status_capture) begin
      status <= status_data;
    end
  end

endmodule
