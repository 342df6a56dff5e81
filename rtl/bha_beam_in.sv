// One beam input: pin capture, sequence check, packing and the pending bank write.
// Samples are taken at most every other cycle and checked against the current
// block: constant sequence number for 64 samples, then a step forward. Four samples
// make a word, which waits in the pending register for its bank's write port. An
// error cuts the current block in the bank, and the first whole block after reset,
// a stall or a backward step restarts the beam's buffer.
module bha_beam_in (
  input  logic         clock,
  input  logic         free_clock,
  input  logic         reset,
  input  logic         reset_early,
  input  logic         beam_valid,
  input  logic [31:0]  beam_iq,
  input  logic         beam_slot_start,
  input  logic [15:0]  beam_seq,
  output logic         beam_ready,
  output logic         wake,
  output logic         busy,
  output logic         write_pending,
  output logic [127:0] write_data,
  output logic [15:0]  write_block,
  output logic [3:0]   write_word,
  output logic         write_restart,
  input  logic         write_grant,
  output logic         cut_valid,
  output logic [15:0]  cut_block,
  output logic         stalled,
  output logic         slot_seen,
  output logic [15:0]  slot_seq,
  output logic [7:0]   cut_count,
  output logic [7:0]   missing_count
);

  logic        sample_taken;
  logic [31:0] sample_iq;
  logic        sample_start;
  logic [15:0] sample_seq;
  logic        sample_same;
  logic [3:0]  sample_lower;
  logic [3:1]  sample_equal;
  logic        sample_sign;

  logic        synced;
  logic        skipping;
  logic        have_block;
  logic [15:0] block_seq;
  logic [6:0]  block_fill;
  logic        restart_next;

  logic [31:0] lane_data [4];
  logic [2:0]  lane_count;
  logic        pending_current;

  logic [9:0]  idle_count;

  logic        borrow;
  logic        behind;
  logic        count_pending;
  logic [15:0] missing_step;
  logic        same;
  logic        ahead;
  logic        in_sync;
  logic        block_done;
  logic        append;
  logic        begin_block;
  logic        begin_restart;
  logic        block_error;
  logic        cut_now;
  logic        lose_sync;
  logic        start_skipping;
  logic        count_missing;
  logic        word_complete;
  logic        move_word;
  logic        move_packer;
  logic        cancel_pending;
  logic        room;
  logic        ready_next;
  logic [7:0]  skipped;
  logic [8:0]  missing_sum;

  // pin capture
  // The compares with the current block are made at the pin in nibbles, so the
  // check starts from registers. The block number is final one edge after a
  // transfer, and transfers are at least two edges apart.
  always_ff @(posedge clock) begin
    sample_iq <= beam_iq;
    sample_start <= beam_slot_start;
    sample_seq <= beam_seq;
    sample_same <= beam_seq == block_seq;
    sample_sign <= beam_seq[15] ^ block_seq[15];
    sample_lower[3] <= beam_seq[14:12] < block_seq[14:12];
    sample_equal[3] <= beam_seq[14:12] == block_seq[14:12];
    for (int g = 0; g < 3; g++) begin
      sample_lower[g] <= beam_seq[4*g +: 4] < block_seq[4*g +: 4];
    end
    for (int g = 1; g < 3; g++) begin
      sample_equal[g] <= beam_seq[4*g +: 4] == block_seq[4*g +: 4];
    end
  end

  // Ready may only rise while the wake flop shows valid, which also holds the pair
  // gate open for the next edge, so a closing gate never leaves ready high.
  assign room = ~write_pending | ({1'b0, lane_count} + {3'd0, sample_taken | beam_ready} <= 4'd3);
  assign ready_next = wake & room & ~(beam_ready & beam_valid);

  // Ready falls on the edge where the region's reset stage rises, one cycle
  // ahead of the rest of the input, so no sample is taken while the input is
  // in reset.
  always_ff @(posedge clock) begin
    if (reset | reset_early) begin
      beam_ready <= 1'b0;
    end else begin
      beam_ready <= ready_next;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      sample_taken <= 1'b0;
    end else begin
      sample_taken <= beam_valid & beam_ready;
    end
  end

  // wake and stall on the ungated clock
  always_ff @(posedge free_clock) begin
    wake <= beam_valid;
  end

  always_ff @(posedge free_clock) begin
    if (reset | sample_taken) begin
      idle_count <= 10'd0;
      stalled <= 1'b0;
    end else if (idle_count == 10'd1023) begin
      stalled <= 1'b1;
    end else begin
      idle_count <= idle_count + 10'd1;
    end
  end

  // sequence check
  // The sign of the modular step is the top bit of the difference, and its borrow
  // from the lower 15 bits comes from the nibble compares.
  assign borrow = sample_lower[3]
                  | (sample_equal[3] & sample_lower[2])
                  | (sample_equal[3] & sample_equal[2] & sample_lower[1])
                  | (sample_equal[3] & sample_equal[2] & sample_equal[1] & sample_lower[0]);
  assign same = sample_same;
  assign behind = sample_sign ^ borrow;
  assign ahead = ~same & ~behind;
  assign in_sync = synced & ~stalled;
  assign block_done = block_fill[6];

  always_comb begin
    append = 1'b0;
    begin_block = 1'b0;
    begin_restart = 1'b0;
    block_error = 1'b0;
    cut_now = 1'b0;
    lose_sync = 1'b0;
    start_skipping = 1'b0;
    count_missing = 1'b0;
    if (sample_taken) begin
      if (~in_sync) begin
        // The first sample after a stall may sit anywhere in its block.
        begin_block = sample_start | (have_block & ~same & ~stalled);
        begin_restart = begin_block;
        lose_sync = ~begin_block;
      end else if (skipping) begin
        begin_block = ahead;
        count_missing = ahead;
        block_error = ~same & ~ahead;
        lose_sync = ~same & ~ahead;
      end else if (same & ~sample_start & ~block_done) begin
        append = 1'b1;
      end else begin
        block_error = ~(ahead & block_done);
        cut_now = ~block_done;
        begin_block = ahead;
        count_missing = ahead;
        start_skipping = same;
        lose_sync = ~same & ~ahead;
      end
    end
  end

  // A cut reaches the bank in the same edge, after any write that the arbiter grants
  // then, so a word of the cut block still pending is dropped instead.
  assign cut_valid = cut_now;
  assign cancel_pending = cut_now & pending_current;

  always_ff @(posedge clock) begin
    if (reset) begin
      synced <= 1'b0;
      skipping <= 1'b0;
      have_block <= 1'b0;
      block_fill <= 7'd0;
      restart_next <= 1'b0;
    end else begin
      if (sample_taken) begin
        have_block <= 1'b1;
      end
      if (begin_block) begin
        synced <= 1'b1;
        skipping <= 1'b0;
        block_fill <= 7'd1;
      end else if (append) begin
        block_fill <= block_fill + 7'd1;
      end
      if (lose_sync) begin
        synced <= 1'b0;
      end
      if (start_skipping) begin
        skipping <= 1'b1;
      end
      if (move_word) begin
        restart_next <= 1'b0;
      end
      if (begin_restart | (cancel_pending & write_restart)) begin
        restart_next <= 1'b1;
      end
    end
  end

  // packer
  assign word_complete = append & (lane_count == 3'd3);
  assign move_packer = (lane_count == 3'd4) & ~write_pending;
  assign move_word = (word_complete & ~write_pending) | move_packer;

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_count <= 3'd0;
    end else if (begin_block) begin
      lane_count <= 3'd1;
    end else if (move_word) begin
      lane_count <= 3'd0;
    end else if (append) begin
      lane_count <= lane_count + 3'd1;
    end
  end

  always_ff @(posedge clock) begin
    if (begin_block) begin
      lane_data[0] <= sample_iq;
    end else if (append) begin
      lane_data[lane_count[1:0]] <= sample_iq;
    end
  end

  // block number
  // The bank's copy is kept apart from the one for the compares, because both carry
  // a large load. Synthesis would otherwise merge the two.
  (* keep *)
  always_ff @(posedge clock) begin
    if (~reset & sample_taken) begin
      block_seq <= sample_seq;
    end
  end

  (* keep *)
  always_ff @(posedge clock) begin
    if (~reset & sample_taken) begin
      cut_block <= sample_seq;
    end
  end

  // pending write
  always_ff @(posedge clock) begin
    if (reset) begin
      write_pending <= 1'b0;
      pending_current <= 1'b0;
    end else begin
      if (write_grant | cancel_pending) begin
        write_pending <= 1'b0;
      end
      if (move_word) begin
        write_pending <= 1'b1;
        pending_current <= 1'b1;
      end else if (begin_block) begin
        pending_current <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (move_word) begin
      write_data <= {move_packer ? lane_data[3] : sample_iq, lane_data[2], lane_data[1], lane_data[0]};
      write_block <= block_seq;
      write_word <= move_packer ? block_fill[5:2] - 4'd1 : block_fill[5:2];
      write_restart <= restart_next;
    end
  end

  // slot starts for the sequencer
  always_ff @(posedge clock) begin
    if (reset) begin
      slot_seen <= 1'b0;
    end else begin
      slot_seen <= begin_block & sample_start;
    end
  end

  always_ff @(posedge clock) begin
    if (begin_block & sample_start) begin
      slot_seq <= sample_seq;
    end
  end

  // error counters
  // The missing count is added one edge late, from a registered step, because only
  // the status snapshot shows it.
  always_ff @(posedge clock) begin
    missing_step <= sample_seq - block_seq;
  end

  assign skipped = (missing_step[15:8] != 8'd0) ? 8'd255 : missing_step[7:0] - 8'd1;
  assign missing_sum = {1'b0, missing_count} + {1'b0, skipped};

  always_ff @(posedge clock) begin
    if (reset) begin
      cut_count <= 8'd0;
      missing_count <= 8'd0;
      count_pending <= 1'b0;
    end else begin
      count_pending <= count_missing;
      if (block_error & (cut_count != 8'hFF)) begin
        cut_count <= cut_count + 8'd1;
      end
      if (count_pending) begin
        missing_count <= missing_sum[8] ? 8'hFF : missing_sum[7:0];
      end
    end
  end

  assign busy = sample_taken | (lane_count == 3'd4) | write_pending;

endmodule
