// Beam bank: the buffer SRAM of two beams with their block tags and write positions.
// Each beam has eight block slots (sequence number mod 8) of sixteen words. A slot
// keeps the upper bits of its block's sequence number, whether the block is still
// good, and whether the block it replaced was the one eight earlier and good, so a
// word of that older block stays readable until the writer reaches it. Every read
// is answered one edge after the SRAM access with the word and its status.
module bha_bank (
  input  logic         clock,
  input  logic         reset,
  input  logic         sram_enable,
  input  logic         sram_write,
  input  logic [7:0]   sram_address,
  input  logic         write_select,
  input  logic [255:0] write_data,
  input  logic [31:0]  write_block,
  input  logic [7:0]   write_word,
  input  logic [1:0]   write_restart,
  input  logic [1:0]   cut_valid,
  input  logic [31:0]  cut_block,
  input  logic [1:0]   stalled,
  input  logic         query_beam,
  input  logic [15:0]  query_block,
  input  logic [3:0]   query_word,
  output logic [127:0] read_data,
  output logic [1:0]   read_status
);

  localparam logic [1:0] PRESENT = 2'd1;
  localparam logic [1:0] NOT_YET = 2'd2;
  localparam logic [1:0] MISSING = 2'd3;

  logic [12:0]  tag [2][8];
  logic [7:0]   tag_valid [2];
  logic [7:0]   tag_good [2];
  logic [7:0]   kept_good [2];
  logic [15:0]  writer_block [2];
  logic [3:0]   writer_word [2];
  logic [1:0]   writer_valid;

  logic [127:0] sram_read_data;

  // SRAM
  bha_sram_256x128 memory (
    .clock      (clock),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (write_select ? write_data[255:128] : write_data[127:0]),
    .read_data  (sram_read_data)
  );

  // tags and write position per beam
  for (genvar c = 0; c < 2; c++) begin : beam
    logic        written;
    logic [15:0] block;
    logic [3:0]  word;
    logic [15:0] next_block;
    logic [15:0] cut;
    logic        cut_written;
    logic        cut_waiting;
    logic        cut_taken;
    logic        cut_kept;
    logic        kept_next;

    assign written = sram_write & (write_select == c[0]);
    assign block = write_block[16*c +: 16];
    assign word = write_word[4*c +: 4];
    assign cut = cut_block[16*c +: 16];
    assign next_block = block + {15'd0, word == 4'd15};

    // Both cut compares work from registers, so only the grant and cut_valid are late.
    assign cut_written = next_block == cut;
    assign cut_waiting = writer_block[c] == cut;

    // shared slot compares
    // A cut and a take each touch one slot per beam, so each compares the one
    // slot it names instead of every slot.
    assign cut_taken = block[15:3] == cut[15:3];
    assign cut_kept = tag[c][cut[2:0]] == cut[15:3];
    assign kept_next = ~write_restart[c] & tag_valid[c][block[2:0]] & tag_good[c][block[2:0]]
                       & (tag[c][block[2:0]] == block[15:3] - 13'd1);

    for (genvar k = 0; k < 8; k++) begin : slot
      logic        take;
      logic        valid_after;
      logic        cut_here;

      assign take = written & (block[2:0] == k[2:0]) & (word == 4'd0);
      assign valid_after = take | (tag_valid[c][k] & ~(written & write_restart[c]));
      assign cut_here = cut_valid[c] & (cut[2:0] == k[2:0]) & valid_after & (take ? cut_taken : cut_kept);

      always_ff @(posedge clock) begin
        if (reset) begin
          tag_valid[c][k] <= 1'b0;
        end else begin
          tag_valid[c][k] <= valid_after;
        end
      end

      // A cut in the same edge as a write applies after it.
      always_ff @(posedge clock) begin
        if (take) begin
          tag[c][k] <= block[15:3];
          kept_good[c][k] <= kept_next;
        end
        if (cut_here) begin
          tag_good[c][k] <= 1'b0;
        end else if (take) begin
          tag_good[c][k] <= 1'b1;
        end
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        writer_valid[c] <= 1'b0;
      end else if (written & write_restart[c]) begin
        writer_valid[c] <= 1'b1;
      end else if (stalled[c]) begin
        writer_valid[c] <= 1'b0;
      end
    end

    // The writer leaves a cut block at once, so its other words read missing.
    always_ff @(posedge clock) begin
      if (cut_valid[c] & (written ? cut_written : cut_waiting)) begin
        writer_block[c] <= cut + 16'd1;
        writer_word[c] <= 4'd0;
      end else if (written) begin
        writer_block[c] <= next_block;
        writer_word[c] <= word + 4'd1;
      end
    end
  end

  // read status
  // Both beams' status is worked out from their own registers, and query_beam
  // picks one of the two results at the end, so the one-bit select drives no
  // tag compare.
  logic [2:0]  query_slot;
  logic [15:0] query_later;
  logic [1:0]  beam_status [2];
  logic [1:0]  status;

  assign query_slot = query_block[2:0];
  assign query_later = query_block + 16'd8;

  for (genvar c = 0; c < 2; c++) begin : lookup
    logic [15:0] distance;
    logic        tag_hit;
    logic        tag_later;
    logic        writer_here;
    logic        writer_ahead;
    logic        writer_past;
    logic        word_ahead;

    assign distance = query_block - writer_block[c];
    assign tag_hit = tag_valid[c][query_slot] & (tag[c][query_slot] == query_block[15:3]);
    assign tag_later = tag_valid[c][query_slot] & (tag[c][query_slot] == query_later[15:3]);
    assign word_ahead = query_word >= writer_word[c];
    assign writer_here = distance == 16'd0;
    assign writer_ahead = distance[15];

    // A writer nine or more blocks past the query has skipped the block that
    // would have taken its slot, so the slot's old tag no longer counts.
    assign writer_past = distance[15] & ~(&distance[15:3]);

    // A block ahead of the writer is not yet even on a tag hit, because a jump of
    // nearly 32,768 blocks can leave an older block of the same tag in its slot.
    always_comb begin
      if (stalled[c] | ~writer_valid[c]) begin
        beam_status[c] = MISSING;
      end else if (tag_hit) begin
        if (~tag_good[c][query_slot] | writer_past) begin
          beam_status[c] = MISSING;
        end else if (~writer_ahead & (~writer_here | word_ahead)) begin
          beam_status[c] = NOT_YET;
        end else begin
          beam_status[c] = PRESENT;
        end
      end else if (~writer_ahead) begin
        beam_status[c] = NOT_YET;
      end else if (tag_later & kept_good[c][query_slot] & (writer_block[c] == query_later) & word_ahead) begin
        beam_status[c] = PRESENT;
      end else begin
        beam_status[c] = MISSING;
      end
    end
  end

  assign status = beam_status[query_beam];

  // read register
  always_ff @(posedge clock) begin
    read_data <= sram_read_data;
    read_status <= status;
  end

endmodule
