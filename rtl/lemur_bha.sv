// Lemur-BHA beam-hopping time-plan aligner.
// Sixteen beams are written into eight two-beam banks, and four port readers play
// them out through the crossbar on four hop ports as the time plan orders. Each bank
// pair with its beam inputs, and each hop port, runs behind its own regional clock
// gate, while the sequencer, arbiters, readers and crossbar stay on core_clk.
module lemur_bha #(
  parameter int OUT_FIFO_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [15:0]  beam_valid,
  input  logic [511:0] beam_iq,
  input  logic [15:0]  beam_slot_start,
  input  logic [255:0] beam_seq,
  output logic [15:0]  beam_ready,
  output logic [3:0]   hop_valid,
  output logic [127:0] hop_iq,
  output logic [3:0]   hop_slot_start,
  input  logic         tod_clk,
  input  logic         tod_rst_n,
  input  logic         tod_frame,
  input  logic [7:0]   tod_slot,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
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
  input  logic         scan_en,
  input  logic [17:0]  scan_in,
  output logic [17:0]  scan_out
);

  // The scan chains are stitched in the flow, so scan_in stays unread here.
  assign scan_out = 18'd0;

  // core reset per region
  logic       core_reset;
  logic       central_reset;
  logic [3:0] pair_reset;
  logic [3:0] port_reset;

  bha_reset_sync core_reset_sync (
    .clock   (core_clk),
    .reset_n (core_rst_n),
    .reset   (core_reset)
  );

  // Every region gets its own stage, placed in that region. The stages are kept
  // because synthesis would otherwise merge flops that share one input.
  (* keep *)
  always_ff @(posedge core_clk) begin
    central_reset <= core_reset;
  end

  for (genvar j = 0; j < 4; j++) begin : pair_reset_stage
    (* keep *)
    always_ff @(posedge core_clk) begin
      pair_reset[j] <= core_reset;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : port_reset_stage
    (* keep *)
    always_ff @(posedge core_clk) begin
      port_reset[p] <= core_reset;
    end
  end

  // sequencer and its crossings
  logic         tod_reset;
  logic         ring_reset;
  logic         event_request;
  logic [8:0]   event_data;
  logic         event_acknowledge;
  logic         slot_event;
  logic [7:0]   slot_event_slot;
  logic         slot_event_frame;

  logic [1:0]   plan_write_enable;
  logic [6:0]   plan_write_address;
  logic [63:0]  plan_write_data;
  logic [63:0]  plan_write_mask;
  logic [1:0]   plan_read_enable;
  logic [6:0]   plan_read_address;
  logic [127:0] plan_read_data;

  logic         config_request;
  logic [167:0] config_data;
  logic         config_acknowledge;
  logic [6:0]   frame_length_minus_one;
  logic [3:0]   reference_beam;
  logic [11:0]  blocks_per_slot;
  logic [143:0] beam_offset;
  logic         arm_request;

  logic         status_request;
  logic [345:0] status_data;
  logic         status_acknowledge;
  logic         active_copy;
  logic         swap_done;
  logic [15:0]  swap_frame;
  logic [15:0]  frame_count;
  logic [7:0]   current_slot;
  logic [15:0]  tod_errors;
  logic [15:0]  late_reference;

  logic         hop_boundary;
  logic [3:0]   command_enable;
  logic [15:0]  command_beam;
  logic [87:0]  command_position;
  logic [15:0]  command_length;
  logic [15:0]  command_guard;
  logic         command_tag;
  logic [3:0]   pair_read_next;
  logic [3:0]   port_active_next;

  logic [15:0]  beam_slot_seen;
  logic [255:0] beam_slot_seq;
  logic [15:0]  beam_stalled;
  logic [255:0] beam_errors;

  bha_reset_sync tod_reset_sync (
    .clock   (tod_clk),
    .reset_n (tod_rst_n),
    .reset   (tod_reset)
  );

  bha_reset_sync ring_reset_sync (
    .clock   (ring_clk),
    .reset_n (ring_rst_n),
    .reset   (ring_reset)
  );

  bha_tod_rx tod_receiver (
    .clock             (tod_clk),
    .reset             (tod_reset),
    .tod_frame         (tod_frame),
    .tod_slot          (tod_slot),
    .event_request     (event_request),
    .event_data        (event_data),
    .event_acknowledge (event_acknowledge)
  );

  bha_event_rx event_receiver (
    .clock             (core_clk),
    .reset             (central_reset),
    .event_request     (event_request),
    .event_data        (event_data),
    .event_acknowledge (event_acknowledge),
    .slot_event        (slot_event),
    .slot_event_slot   (slot_event_slot),
    .slot_event_frame  (slot_event_frame)
  );

  bha_ring_node ring_node (
    .clock              (ring_clk),
    .reset              (ring_reset),
    .ring_in_valid      (ring_in_valid),
    .ring_in_kind       (ring_in_kind),
    .ring_in_hops       (ring_in_hops),
    .ring_in_addr       (ring_in_addr),
    .ring_in_data       (ring_in_data),
    .ring_out_valid     (ring_out_valid),
    .ring_out_kind      (ring_out_kind),
    .ring_out_hops      (ring_out_hops),
    .ring_out_addr      (ring_out_addr),
    .ring_out_data      (ring_out_data),
    .plan_write_enable  (plan_write_enable),
    .plan_write_address (plan_write_address),
    .plan_write_data    (plan_write_data),
    .plan_write_mask    (plan_write_mask),
    .config_request     (config_request),
    .config_data        (config_data),
    .config_acknowledge (config_acknowledge),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  bha_config_rx config_receiver (
    .clock                  (core_clk),
    .reset                  (central_reset),
    .config_request         (config_request),
    .config_data            (config_data),
    .config_acknowledge     (config_acknowledge),
    .frame_length_minus_one (frame_length_minus_one),
    .reference_beam         (reference_beam),
    .blocks_per_slot        (blocks_per_slot),
    .beam_offset            (beam_offset),
    .arm_request            (arm_request)
  );

  bha_status_tx status_sender (
    .clock              (core_clk),
    .reset              (central_reset),
    .active_copy        (active_copy),
    .swap_done          (swap_done),
    .swap_frame         (swap_frame),
    .frame_count        (frame_count),
    .current_slot       (current_slot),
    .tod_errors         (tod_errors),
    .late_reference     (late_reference),
    .beam_stalled       (beam_stalled),
    .beam_errors        (beam_errors),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge)
  );

  for (genvar c = 0; c < 2; c++) begin : plan_copy
    bha_plan_ram plan_ram (
      .write_clock   (ring_clk),
      .write_enable  (plan_write_enable[c]),
      .write_address (plan_write_address),
      .write_data    (plan_write_data),
      .write_mask    (plan_write_mask),
      .read_clock    (core_clk),
      .read_enable   (plan_read_enable[c]),
      .read_address  (plan_read_address),
      .read_data     (plan_read_data[64*c +: 64])
    );
  end

  bha_sequencer sequencer (
    .clock                  (core_clk),
    .reset                  (central_reset),
    .slot_event             (slot_event),
    .slot_event_slot        (slot_event_slot),
    .slot_event_frame       (slot_event_frame),
    .frame_length_minus_one (frame_length_minus_one),
    .reference_beam         (reference_beam),
    .blocks_per_slot        (blocks_per_slot),
    .beam_offset            (beam_offset),
    .arm_request            (arm_request),
    .beam_slot_seen         (beam_slot_seen),
    .beam_slot_seq          (beam_slot_seq),
    .plan_read_enable       (plan_read_enable),
    .plan_read_address      (plan_read_address),
    .plan_read_data         (plan_read_data),
    .hop_boundary           (hop_boundary),
    .command_enable         (command_enable),
    .command_beam           (command_beam),
    .command_position       (command_position),
    .command_length         (command_length),
    .command_guard          (command_guard),
    .command_tag            (command_tag),
    .pair_read_next         (pair_read_next),
    .port_active_next       (port_active_next),
    .active_copy            (active_copy),
    .swap_done              (swap_done),
    .swap_frame             (swap_frame),
    .frame_count            (frame_count),
    .current_slot           (current_slot),
    .tod_errors             (tod_errors),
    .late_reference         (late_reference)
  );

  // regional clock gates
  // Each enable is registered beside its gate on core_clk, because the gate's clock
  // arrives ahead of its registers' by the depth of the tree below it.
  logic [3:0]   pair_enable;
  logic [3:0]   pair_clock;
  logic [3:0]   pair_request;
  logic [3:0]   port_enable;
  logic [3:0]   port_clock;
  logic [3:0]   port_busy;
  logic [15:0]  beam_wake;
  logic [15:0]  beam_busy;
  logic [31:0]  request_bank;

  for (genvar j = 0; j < 4; j++) begin : pair_region
    assign pair_request[j] = |{request_bank[8*0 + 2*j +: 2], request_bank[8*1 + 2*j +: 2],
                               request_bank[8*2 + 2*j +: 2], request_bank[8*3 + 2*j +: 2]};

    always_ff @(posedge core_clk) begin
      pair_enable[j] <= pair_reset[j] | pair_read_next[j] | pair_request[j]
                        | (|beam_wake[4*j +: 4]) | (|beam_busy[4*j +: 4]);
    end

    bha_clock_gate pair_gate (
      .clock       (core_clk),
      .enable      (pair_enable[j]),
      .test_enable (scan_en),
      .gated_clock (pair_clock[j])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : port_region
    always_ff @(posedge core_clk) begin
      port_enable[p] <= port_reset[p] | port_active_next[p] | port_busy[p];
    end

    bha_clock_gate port_gate (
      .clock       (core_clk),
      .enable      (port_enable[p]),
      .test_enable (scan_en),
      .gated_clock (port_clock[p])
    );
  end

  // beam inputs
  logic [15:0]   write_pending;
  logic [2047:0] write_data;
  logic [255:0]  write_block;
  logic [63:0]   write_word;
  logic [15:0]   write_restart;
  logic [15:0]   write_grant;
  logic [15:0]   cut_valid;
  logic [255:0]  cut_block;

  for (genvar b = 0; b < 16; b++) begin : beam_input
    bha_beam_in beam_in (
      .clock           (pair_clock[b / 4]),
      .free_clock      (core_clk),
      .reset           (pair_reset[b / 4]),
      .reset_early     (core_reset),
      .beam_valid      (beam_valid[b]),
      .beam_iq         (beam_iq[32*b +: 32]),
      .beam_slot_start (beam_slot_start[b]),
      .beam_seq        (beam_seq[16*b +: 16]),
      .beam_ready      (beam_ready[b]),
      .wake            (beam_wake[b]),
      .busy            (beam_busy[b]),
      .write_pending   (write_pending[b]),
      .write_data      (write_data[128*b +: 128]),
      .write_block     (write_block[16*b +: 16]),
      .write_word      (write_word[4*b +: 4]),
      .write_restart   (write_restart[b]),
      .write_grant     (write_grant[b]),
      .cut_valid       (cut_valid[b]),
      .cut_block       (cut_block[16*b +: 16]),
      .stalled         (beam_stalled[b]),
      .slot_seen       (beam_slot_seen[b]),
      .slot_seq        (beam_slot_seq[16*b +: 16]),
      .cut_count       (beam_errors[16*b +: 8]),
      .missing_count   (beam_errors[16*b + 8 +: 8])
    );
  end

  // port readers
  logic [3:0]   reader_grant;
  logic [3:0]   request_beam;
  logic [79:0]  request_position;
  logic [11:0]  request_index;
  logic [3:0]   request_tag;
  logic [7:0]   credit_return;
  logic [3:0]   retry;
  logic [11:0]  retry_index;

  for (genvar p = 0; p < 4; p++) begin : reader
    bha_port_reader #(
      .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
    ) port_reader (
      .clock            (core_clk),
      .reset            (central_reset),
      .hop_boundary     (hop_boundary),
      .command_enable   (command_enable[p]),
      .command_beam     (command_beam[4*p +: 4]),
      .command_position (command_position[22*p +: 22]),
      .command_length   (command_length),
      .command_tag      (command_tag),
      .read_grant       (reader_grant[p]),
      .credit_return    (credit_return[2*p +: 2]),
      .retry            (retry[p]),
      .retry_index      (retry_index[3*p +: 3]),
      .request_bank     (request_bank[8*p +: 8]),
      .request_beam     (request_beam[p]),
      .request_position (request_position[20*p +: 20]),
      .request_index    (request_index[3*p +: 3]),
      .request_tag      (request_tag[p])
    );
  end

  // banks and arbiters
  logic [31:0]   read_grant;
  logic [1023:0] bank_data;
  logic [15:0]   bank_status;
  logic [287:0]  bank_select;
  logic [7:0]    bank_tag;
  logic [23:0]   bank_index;

  for (genvar j = 0; j < 8; j++) begin : bank_slice
    logic        sram_enable;
    logic        sram_write;
    logic [7:0]  sram_address;
    logic        write_select;
    logic        query_beam;
    logic [15:0] query_block;
    logic [3:0]  query_word;

    bha_bank_arbiter arbiter (
      .clock          (core_clk),
      .reset          (central_reset),
      .clock_on       (pair_enable[j / 2]),
      .read_request   ({request_bank[24 + j], request_bank[16 + j], request_bank[8 + j], request_bank[j]}),
      .read_beam      (request_beam),
      .read_position  (request_position),
      .read_index     (request_index),
      .read_tag       (request_tag),
      .write_pending  (write_pending[2*j +: 2]),
      .write_slot     ({write_block[32*j + 16 +: 3], write_block[32*j +: 3]}),
      .write_word     (write_word[8*j +: 8]),
      .read_grant     (read_grant[4*j +: 4]),
      .write_grant    (write_grant[2*j +: 2]),
      .sram_enable    (sram_enable),
      .sram_write     (sram_write),
      .sram_address   (sram_address),
      .write_select   (write_select),
      .query_beam     (query_beam),
      .query_block    (query_block),
      .query_word     (query_word),
      .response_select (bank_select[36*j +: 36]),
      .response_tag   (bank_tag[j]),
      .response_index (bank_index[3*j +: 3])
    );

    bha_bank bank (
      .clock         (pair_clock[j / 2]),
      .reset         (pair_reset[j / 2]),
      .sram_enable   (sram_enable),
      .sram_write    (sram_write),
      .sram_address  (sram_address),
      .write_select  (write_select),
      .write_data    (write_data[256*j +: 256]),
      .write_block   (write_block[32*j +: 32]),
      .write_word    (write_word[8*j +: 8]),
      .write_restart (write_restart[2*j +: 2]),
      .cut_valid     (cut_valid[2*j +: 2]),
      .cut_block     (cut_block[32*j +: 32]),
      .stalled       (beam_stalled[2*j +: 2]),
      .query_beam    (query_beam),
      .query_block   (query_block),
      .query_word    (query_word),
      .read_data     (bank_data[128*j +: 128]),
      .read_status   (bank_status[2*j +: 2])
    );
  end

  for (genvar p = 0; p < 4; p++) begin : grant_gather
    assign reader_grant[p] = |{read_grant[28 + p], read_grant[24 + p], read_grant[20 + p], read_grant[16 + p],
                               read_grant[12 + p], read_grant[8 + p], read_grant[4 + p], read_grant[p]};
  end

  // crossbar and hop ports
  logic [3:0]   response_valid;
  logic [511:0] response_data;
  logic [7:0]   response_status;
  logic [3:0]   response_tag;
  logic [11:0]  response_index;

  bha_crossbar crossbar (
    .bank_data   (bank_data),
    .bank_status (bank_status),
    .bank_select (bank_select),
    .bank_tag    (bank_tag),
    .bank_index  (bank_index),
    .port_valid  (response_valid),
    .port_data   (response_data),
    .port_status (response_status),
    .port_tag    (response_tag),
    .port_index  (response_index)
  );

  for (genvar p = 0; p < 4; p++) begin : hop_output
    bha_hop_port #(
      .OUT_FIFO_DEPTH (OUT_FIFO_DEPTH)
    ) hop_port (
      .clock           (port_clock[p]),
      .reset           (port_reset[p]),
      .hop_boundary    (hop_boundary),
      .command_enable  (command_enable[p]),
      .command_lane    (command_position[22*p +: 2]),
      .command_length  (command_length),
      .command_guard   (command_guard),
      .command_tag     (command_tag),
      .response_valid  (response_valid[p]),
      .response_data   (response_data[128*p +: 128]),
      .response_status (response_status[2*p +: 2]),
      .response_tag    (response_tag[p]),
      .response_index  (response_index[3*p +: 3]),
      .hop_valid       (hop_valid[p]),
      .hop_iq          (hop_iq[32*p +: 32]),
      .hop_slot_start  (hop_slot_start[p]),
      .credit_return   (credit_return[2*p +: 2]),
      .retry           (retry[p]),
      .retry_index     (retry_index[3*p +: 3]),
      .busy            (port_busy[p])
    );
  end

endmodule
