// Time-plan sequencer.
// The entry for the next slot is read from the plan RAM right after each boundary,
// so the next commands and gate enables are ready long before the slot event comes.
// In the last slot of a frame the fetch reads entry 0 of the copy that will be
// active, which is where an armed swap is decided. At the boundary the tod slot and
// frame flag are checked against our own count, and a mismatch idles the ports for
// that slot and resynchronizes the count.
module bha_sequencer (
  input  logic              clock,
  input  logic              reset,
  input  logic              slot_event,
  input  logic [7:0]        slot_event_slot,
  input  logic              slot_event_frame,
  input  logic [6:0]        frame_length_minus_one,
  input  logic [3:0]        reference_beam,
  input  logic [11:0]       blocks_per_slot,
  input  logic [16*9-1:0]   beam_offset,
  input  logic              arm_request,
  input  logic [15:0]       beam_slot_seen,
  input  logic [16*16-1:0]  beam_slot_seq,
  output logic [1:0]        plan_read_enable,
  output logic [6:0]        plan_read_address,
  input  logic [127:0]      plan_read_data,
  output logic              hop_boundary,
  output logic [3:0]        command_enable,
  output logic [15:0]       command_beam,
  output logic [4*22-1:0]   command_position,
  output logic [15:0]       command_length,
  output logic [15:0]       command_guard,
  output logic              command_tag,
  output logic [3:0]        pair_read_next,
  output logic [3:0]        port_active_next,
  output logic              active_copy,
  output logic              swap_done,
  output logic [15:0]       swap_frame,
  output logic [15:0]       frame_count,
  output logic [7:0]        current_slot,
  output logic [15:0]       tod_errors,
  output logic [15:0]       late_reference
);

  logic        synced;
  logic        locked;
  logic [6:0]  slot;
  logic [15:0] sequence_previous;

  logic        fetch_start;
  logic        read_pending;
  logic [6:0]  fetch_slot;
  logic        fetch_first;
  logic        fetch_copy;
  logic        swap_fetched;
  logic        last_slot;
  logic        swap_fetch;
  logic [6:0]  following_slot;

  logic [51:0] entry;
  logic [3:0]  entry_enable;
  logic [15:0] entry_beam;
  logic [3:0]  next_enable;
  logic [8:0]  next_offset [4];

  logic [15:0] reference_select;
  logic        reference_seen;
  logic [15:0] reference_seen_sequence;
  logic        reference_valid;
  logic [15:0] reference_sequence;
  logic [15:0] reference_distance;
  logic        reference_ahead;
  logic        take_reference;
  logic [15:0] reference_candidate;
  logic [15:0] late_candidate;
  logic [15:0] blocks_step;
  logic [15:0] slot_sequence;
  logic        slot_late;

  logic        mismatch;
  logic        tod_mismatch;
  logic        idle;
  logic [6:0]  new_slot;
  logic        frame_start;
  logic [15:0] frame_count_next;
  logic [3:0]  now_pairs;
  logic [3:0]  next_pairs;

  // entry fields
  for (genvar p = 0; p < 4; p++) begin : entry_field
    assign entry_beam[4*p +: 4] = entry[5*p +: 4];
    assign entry_enable[p] = entry[5*p + 4];
  end

  assign next_enable = entry_enable & {4{entry[35:20] != 16'd0}};

  // reference beam slot starts
  // The beam select is kept as a registered one-hot, so the slot start of the
  // reference beam only passes an AND-OR on its way into L.
  always_ff @(posedge clock) begin
    reference_select <= 16'd1 << reference_beam;
  end

  always_comb begin
    reference_seen = 1'b0;
    reference_seen_sequence = 16'd0;
    for (int b = 0; b < 16; b++) begin
      reference_seen |= beam_slot_seen[b] & reference_select[b];
      reference_seen_sequence |= beam_slot_seq[16*b +: 16] & {16{reference_select[b]}};
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      reference_valid <= 1'b0;
    end else if (reference_seen) begin
      reference_valid <= 1'b1;
    end
  end

  always_ff @(posedge clock) begin
    if (reference_seen) begin
      reference_sequence <= reference_seen_sequence;
    end
  end

  // slot sequence candidates
  // Until a boundary has taken the reference after reset, any reference slot start
  // is taken as it is, because the count it is compared with is still arbitrary.
  assign blocks_step = (blocks_per_slot == 12'd0) ? 16'd1 : {4'd0, blocks_per_slot};
  assign reference_distance = reference_sequence - sequence_previous;
  assign reference_ahead = (reference_distance != 16'd0) & ~reference_distance[15];

  always_ff @(posedge clock) begin
    take_reference <= reference_valid & (~locked | reference_ahead);
    reference_candidate <= reference_sequence;
    late_candidate <= sequence_previous + blocks_step;
  end

  assign slot_late = ~take_reference;
  assign slot_sequence = take_reference ? reference_candidate : late_candidate;

  always_ff @(posedge clock) begin
    if (reset) begin
      locked <= 1'b0;
    end else if (slot_event & ~slot_late) begin
      locked <= 1'b1;
    end
  end

  // offsets of the next slot's beams
  for (genvar p = 0; p < 4; p++) begin : offset_select
    always_ff @(posedge clock) begin
      next_offset[p] <= beam_offset[9*entry_beam[4*p +: 4] +: 9];
    end
  end

  // tod check
  assign mismatch = (slot_event_slot != {1'b0, fetch_slot}) | (slot_event_frame != fetch_first);
  assign idle = ~synced | mismatch;
  assign new_slot = idle ? slot_event_slot[6:0] : fetch_slot;
  assign frame_start = idle ? (slot_event_slot[6:0] == 7'd0) : fetch_first;
  assign frame_count_next = frame_start ? frame_count + 16'd1 : frame_count;

  // boundary
  always_ff @(posedge clock) begin
    if (reset) begin
      synced <= 1'b0;
      slot <= 7'd0;
      frame_count <= 16'd0;
      sequence_previous <= 16'd0;
      hop_boundary <= 1'b0;
      command_enable <= 4'd0;
      command_tag <= 1'b0;
    end else if (slot_event) begin
      synced <= 1'b1;
      slot <= new_slot;
      frame_count <= frame_count_next;
      sequence_previous <= slot_sequence;
      hop_boundary <= 1'b1;
      command_enable <= idle ? 4'd0 : next_enable;
      command_tag <= ~command_tag;
    end else begin
      hop_boundary <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (slot_event) begin
      command_beam <= entry_beam;
      command_length <= entry[35:20];
      command_guard <= entry[51:36];
    end
  end

  for (genvar p = 0; p < 4; p++) begin : position
    always_ff @(posedge clock) begin
      if (slot_event) begin
        command_position[22*p +: 22] <= {slot_sequence + {13'd0, next_offset[p][8:6]}, next_offset[p][5:0]};
      end
    end
  end

  assign current_slot = {1'b0, slot};

  // error counters
  // The tod mismatch is registered first to keep the compare off the counter's carry.
  always_ff @(posedge clock) begin
    if (reset) begin
      tod_mismatch <= 1'b0;
    end else begin
      tod_mismatch <= slot_event & synced & mismatch;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      tod_errors <= 16'd0;
    end else if (tod_mismatch & (tod_errors != 16'hFFFF)) begin
      tod_errors <= tod_errors + 16'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      late_reference <= 16'd0;
    end else if (slot_event & slot_late & (late_reference != 16'hFFFF)) begin
      late_reference <= late_reference + 16'd1;
    end
  end

  // plan swap
  always_ff @(posedge clock) begin
    if (reset) begin
      active_copy <= 1'b0;
      swap_done <= 1'b0;
      swap_frame <= 16'd0;
    end else if (slot_event & swap_fetched) begin
      active_copy <= ~active_copy;
      swap_done <= 1'b1;
      swap_frame <= frame_count_next;
    end else if (~arm_request) begin
      swap_done <= 1'b0;
    end
  end

  // next entry fetch
  assign last_slot = slot >= frame_length_minus_one;
  assign following_slot = last_slot ? 7'd0 : slot + 7'd1;
  assign swap_fetch = last_slot & arm_request & ~swap_done;

  always_ff @(posedge clock) begin
    if (reset) begin
      fetch_start <= 1'b0;
      read_pending <= 1'b0;
      plan_read_enable <= 2'b00;
      swap_fetched <= 1'b0;
    end else begin
      fetch_start <= slot_event;
      read_pending <= plan_read_enable != 2'b00;
      if (fetch_start) begin
        plan_read_enable <= swap_fetch ^ active_copy ? 2'b10 : 2'b01;
        swap_fetched <= swap_fetch;
      end else begin
        plan_read_enable <= 2'b00;
        if (slot_event) begin
          swap_fetched <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (fetch_start) begin
      plan_read_address <= following_slot;
      fetch_slot <= following_slot;
      fetch_first <= last_slot;
      fetch_copy <= swap_fetch ^ active_copy;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      entry <= 52'd0;
    end else if (read_pending) begin
      entry <= fetch_copy ? plan_read_data[115:64] : plan_read_data[51:0];
    end
  end

  // gate enables, this slot and the next
  always_comb begin
    now_pairs = 4'd0;
    next_pairs = 4'd0;
    for (int p = 0; p < 4; p++) begin
      now_pairs[command_beam[4*p + 2 +: 2]] |= command_enable[p];
      next_pairs[entry_beam[4*p + 2 +: 2]] |= next_enable[p];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pair_read_next <= 4'd0;
      port_active_next <= 4'd0;
    end else begin
      pair_read_next <= now_pairs | next_pairs;
      port_active_next <= command_enable | next_enable;
    end
  end

endmodule
