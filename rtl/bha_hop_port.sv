// Hop port: the output FIFO, unpacker and output register of one port.
// Responses of the current dwell are taken only in word order; a word that is not
// yet written is asked for again, and later words already on their way are dropped.
// Playing starts once two words are held (or the whole of a one-word dwell), skips
// the start lane's leading samples, emits D samples and then G zero samples with
// valid high. Every hop boundary flushes the FIFO and starts the next dwell.
module bha_hop_port #(
  parameter int OUT_FIFO_DEPTH = 4
) (
  input  logic         clock,
  input  logic         reset,
  input  logic         hop_boundary,
  input  logic         command_enable,
  input  logic [1:0]   command_lane,
  input  logic [15:0]  command_length,
  input  logic [15:0]  command_guard,
  input  logic         command_tag,
  input  logic         response_valid,
  input  logic [127:0] response_data,
  input  logic [1:0]   response_status,
  input  logic         response_tag,
  input  logic [2:0]   response_index,
  output logic         hop_valid,
  output logic [31:0]  hop_iq,
  output logic         hop_slot_start,
  output logic [1:0]   credit_return,
  output logic         retry,
  output logic [2:0]   retry_index,
  output logic         busy
);

  localparam int POINTER_WIDTH = $clog2(OUT_FIFO_DEPTH);
  localparam int FILL_WIDTH = $clog2(OUT_FIFO_DEPTH + 1);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(OUT_FIFO_DEPTH - 1);

  localparam logic [1:0] NOT_YET = 2'd2;
  localparam logic [1:0] MISSING = 2'd3;

  logic [127:0]             entry_data [OUT_FIFO_DEPTH];
  logic [OUT_FIFO_DEPTH-1:0] entry_missing;
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [FILL_WIDTH-1:0]    fill;
  logic [OUT_FIFO_DEPTH-1:0] entry_write;
  logic [POINTER_WIDTH-1:0] next_write_pointer;
  logic [POINTER_WIDTH-1:0] next_read_pointer;
  logic [FILL_WIDTH-1:0]    next_fill;

  logic                     active;
  logic                     tag;
  logic [2:0]               expected_index;
  logic [15:0]              data_left;
  logic [15:0]              guard_left;
  logic [1:0]               lane;
  logic                     first;
  logic                     started;
  logic                     single_word;

  logic                     current;
  logic                     expected;
  logic                     accept;
  logic                     drop;
  logic                     not_yet;
  logic                     dwell_start;
  logic                     playable;
  logic                     emit_data;
  logic                     emit_guard;
  logic                     pop;
  logic [31:0]              sample;

  // response check
  assign current = response_valid & (response_tag == tag);
  assign expected = current & (response_index == expected_index);
  assign not_yet = expected & (response_status == NOT_YET);
  assign accept = expected & ~not_yet;
  assign drop = current & ~accept;

  // FIFO
  // The entry at the write pointer takes the crossbar output at every edge while the
  // FIFO is not full. It holds nothing then, and a response only arrives with a
  // credit, so no response is lost. The write enable per entry comes from a register
  // and does not wait for the crossbar select.
  for (genvar e = 0; e < OUT_FIFO_DEPTH; e++) begin : entry
    always_ff @(posedge clock) begin
      if (entry_write[e]) begin
        entry_data[e] <= response_data;
        entry_missing[e] <= response_status == MISSING;
      end
    end
  end

  always_comb begin
    next_write_pointer = write_pointer;
    next_read_pointer = read_pointer;
    next_fill = fill + FILL_WIDTH'(accept) - FILL_WIDTH'(pop);
    if (accept) begin
      next_write_pointer = (write_pointer == LAST_ENTRY) ? '0 : write_pointer + 1'b1;
    end
    if (pop) begin
      next_read_pointer = (read_pointer == LAST_ENTRY) ? '0 : read_pointer + 1'b1;
    end
    if (reset | hop_boundary) begin
      next_write_pointer = '0;
      next_read_pointer = '0;
      next_fill = '0;
    end
  end

  always_ff @(posedge clock) begin
    write_pointer <= next_write_pointer;
    read_pointer <= next_read_pointer;
    fill <= next_fill;
  end

  for (genvar e = 0; e < OUT_FIFO_DEPTH; e++) begin : entry_enable
    always_ff @(posedge clock) begin
      entry_write[e] <= (next_write_pointer == POINTER_WIDTH'(e))
                        & (next_fill != FILL_WIDTH'(OUT_FIFO_DEPTH));
    end
  end

  // playing
  assign dwell_start = command_enable & (command_length != 16'd0);
  assign playable = started | (fill >= FILL_WIDTH'(2)) | ((fill != '0) & single_word);
  assign emit_data = active & (data_left != 16'd0) & playable & (fill != '0);
  assign emit_guard = active & (data_left == 16'd0) & (guard_left != 16'd0);
  assign pop = emit_data & ((lane == 2'd3) | (data_left == 16'd1));
  assign sample = entry_data[read_pointer][32*lane +: 32];

  always_ff @(posedge clock) begin
    if (reset) begin
      active <= 1'b0;
      expected_index <= 3'd0;
    end else if (hop_boundary) begin
      active <= dwell_start;
      tag <= command_tag;
      expected_index <= 3'd0;
      data_left <= command_length;
      guard_left <= command_guard;
      lane <= command_lane;
      first <= 1'b1;
      started <= 1'b0;
      single_word <= ({15'd0, command_lane} + {1'b0, command_length}) <= 17'd4;
    end else begin
      if (accept) begin
        expected_index <= expected_index + 3'd1;
      end
      if (emit_data) begin
        data_left <= data_left - 16'd1;
        lane <= lane + 2'd1;
        first <= 1'b0;
        started <= 1'b1;
      end
      if (emit_guard) begin
        guard_left <= guard_left - 16'd1;
      end
      if ((data_left == 16'd0) & (guard_left == 16'd0)) begin
        active <= 1'b0;
      end
    end
  end

  // output register
  always_ff @(posedge clock) begin
    if (reset | hop_boundary) begin
      hop_valid <= 1'b0;
      hop_iq <= 32'd0;
      hop_slot_start <= 1'b0;
    end else begin
      hop_valid <= emit_data | emit_guard;
      hop_iq <= (emit_data & ~entry_missing[read_pointer]) ? sample : 32'd0;
      hop_slot_start <= emit_data & first;
    end
  end

  // feedback to the reader, none for the old dwell
  always_ff @(posedge clock) begin
    if (reset | hop_boundary) begin
      credit_return <= 2'd0;
      retry <= 1'b0;
    end else begin
      credit_return <= {1'b0, pop} + {1'b0, drop};
      retry <= not_yet;
    end
  end

  always_ff @(posedge clock) begin
    retry_index <= expected_index;
  end

  assign busy = active | hop_valid;

endmodule
