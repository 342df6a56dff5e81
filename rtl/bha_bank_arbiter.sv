// Bank arbiter: one access per cycle for the four port readers and two beam writes.
// Reads go round robin, and a write takes the bank when no read asks for it or once
// it has waited two cycles, the older of two writes first. Grant, pointer update and
// the SRAM address and enable all settle in one cycle. The granted read's port, tag
// and word index are delayed to meet its data at the bank's read register.
module bha_bank_arbiter #(
  parameter int SELECT_COPIES = 9
) (
  input  logic        clock,
  input  logic        reset,
  input  logic        clock_on,
  input  logic [3:0]  read_request,
  input  logic [3:0]  read_beam,
  input  logic [79:0] read_position,
  input  logic [11:0] read_index,
  input  logic [3:0]  read_tag,
  input  logic [1:0]  write_pending,
  input  logic [5:0]  write_slot,
  input  logic [7:0]  write_word,
  output logic [3:0]  read_grant,
  output logic [1:0]  write_grant,
  output logic        sram_enable,
  output logic        sram_write,
  output logic [7:0]  sram_address,
  output logic        write_select,
  output logic        query_beam,
  output logic [15:0] query_block,
  output logic [3:0]  query_word,
  output logic [4*SELECT_COPIES-1:0] response_select,
  output logic        response_tag,
  output logic [2:0]  response_index
);

  logic [1:0] write_age [2];
  logic [3:0] priority_mask;
  logic [3:0] query_port;
  logic       query_tag;
  logic [2:0] query_index;

  logic       any_read;
  logic       write_wanted;
  logic       write_urgent;
  logic       take_write;
  logic       take_read;
  logic [3:0] masked_request;
  logic [3:0] candidates;
  logic [3:0] read_pick;
  logic [7:0] read_address;
  logic [7:0] write_address;

  // write order
  assign write_select = write_pending[1] & (~write_pending[0] | (write_age[1] > write_age[0]));
  assign write_urgent = write_age[write_select][1];
  assign write_wanted = |write_pending;

  // read round robin
  assign masked_request = read_request & priority_mask;
  assign candidates = (|masked_request) ? masked_request : read_request;

  assign read_pick[0] = candidates[0];
  assign read_pick[1] = candidates[1] & ~candidates[0];
  assign read_pick[2] = candidates[2] & ~(|candidates[1:0]);
  assign read_pick[3] = candidates[3] & ~(|candidates[2:0]);

  // grant
  // A grant needs the pair's gate open at this edge, so the SRAM and the pending
  // write see it.
  assign any_read = |read_request;
  assign take_write = clock_on & write_wanted & (write_urgent | ~any_read);
  assign take_read = clock_on & any_read & ~(write_wanted & write_urgent);

  assign read_grant = take_read ? read_pick : 4'd0;
  assign write_grant[0] = take_write & ~write_select;
  assign write_grant[1] = take_write & write_select;

  // SRAM address and enable
  always_comb begin
    read_address = 8'd0;
    for (int p = 0; p < 4; p++) begin
      if (read_pick[p]) begin
        read_address = read_address | {read_beam[p], read_position[20*p +: 7]};
      end
    end
  end

  assign write_address = write_select ? {1'b1, write_slot[5:3], write_word[7:4]}
                                      : {1'b0, write_slot[2:0], write_word[3:0]};

  assign sram_enable = take_write | take_read;
  assign sram_write = take_write;
  assign sram_address = take_write ? write_address : read_address;

  // pointer and write ages
  always_ff @(posedge clock) begin
    if (reset) begin
      priority_mask <= 4'd0;
    end else if (take_read) begin
      priority_mask <= {|read_pick[2:0], |read_pick[1:0], read_pick[0], 1'b0};
    end
  end

  for (genvar c = 0; c < 2; c++) begin : age
    always_ff @(posedge clock) begin
      if (reset | ~write_pending[c] | write_grant[c]) begin
        write_age[c] <= 2'd0;
      end else if (write_age[c] != 2'd3) begin
        write_age[c] <= write_age[c] + 2'd1;
      end
    end
  end

  // granted read, then its response
  always_ff @(posedge clock) begin
    if (reset) begin
      query_port <= 4'd0;
    end else begin
      query_port <= read_grant;
    end
  end

  // Each copy of the port select steers one slice of the crossbar, so no select
  // drives all 135 bits. The copies are kept because synthesis merges equal flops.
  for (genvar c = 0; c < SELECT_COPIES; c++) begin : select_copy
    (* keep *)
    always_ff @(posedge clock) begin
      if (reset) begin
        response_select[4*c +: 4] <= 4'd0;
      end else begin
        response_select[4*c +: 4] <= query_port;
      end
    end
  end

  always_ff @(posedge clock) begin
    query_beam <= |(read_pick & read_beam);
    query_block <= 16'd0;
    query_word <= 4'd0;
    query_tag <= 1'b0;
    query_index <= 3'd0;
    for (int p = 0; p < 4; p++) begin
      if (read_pick[p]) begin
        query_block <= read_position[20*p + 4 +: 16];
        query_word <= read_position[20*p +: 4];
        query_tag <= read_tag[p];
        query_index <= read_index[3*p +: 3];
      end
    end
    response_tag <= query_tag;
    response_index <= query_index;
  end

endmodule
