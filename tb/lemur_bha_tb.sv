// Self-checking top-level testbench of lemur_bha
module lemur_bha_tb;
  import bha_tb_pkg::*;

  timeunit 1ns;
  timeprecision 1ps;

  // Figures of the interface specification
  localparam int BOUNDARY_EDGES = 4;
  localparam int SEEN_EDGES = 6;
  localparam int WRITE_EARLY = 2;
  localparam int WRITE_LATE = 7;
  localparam int STALL_EARLY = 1024;
  localparam int STALL_LATE = 1032;
  localparam int LATENCY_UNCONTESTED = 6;
  localparam int LATENCY_LIMIT = 9;
  localparam int LEAD_LIMIT = 510;
  localparam real CROSSING_NS = 160.0;
  localparam real ARM_RETURN_NS = 480.0;
  localparam real NOMINAL_RATE = 491.52 / 1062.5;
  localparam real FULL_RATE = 0.5;

  // A word plays at least 3 and at most this many edges after the read that fetched it
  localparam int READ_TO_PLAY_MIN = 3;
  localparam int READ_TO_PLAY_MAX = 40;
  localparam int ERROR_PRINT_LIMIT = 100;

  // A port that waits on a word asks for it again; it must have it this many
  // cycles after the word is in the buffer (plus 4 per other port on the bank)
  localparam int LIVENESS_CYCLES = 24;

  // Ports of the design
  logic         core_clk;
  logic         core_rst_n;
  logic [15:0]  beam_valid;
  logic [511:0] beam_iq;
  logic [15:0]  beam_slot_start;
  logic [255:0] beam_seq;
  logic [15:0]  beam_ready;
  logic [3:0]   hop_valid;
  logic [127:0] hop_iq;
  logic [3:0]   hop_slot_start;
  logic         tod_clk;
  logic         tod_rst_n;
  logic         tod_frame;
  logic [7:0]   tod_slot;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         ring_in_valid;
  logic [1:0]   ring_in_kind;
  logic [3:0]   ring_in_hops;
  logic [11:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_kind;
  logic [3:0]   ring_out_hops;
  logic [11:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [17:0]  scan_in;
  logic [17:0]  scan_out;

  lemur_bha dut (.*);

  // ---------------------------------------------------------------------------
  // Verdict

  string  test_name = "";
  int     errors = 0;
  longint cycle = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_PRINT_LIMIT)
      $display("BENCH ERROR cycle %0d: %s", cycle, message);
    else if (errors == ERROR_PRINT_LIMIT + 1)
      $display("BENCH ERROR further errors not printed");
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  //
  // Every half period is an even number of picoseconds and the tod and ring clocks
  // start on odd ones, so no edge of an asynchronous clock ever meets a core edge
  // and the boundary edge that the bench predicts is exact.

  real core_period_ns = 0.941176;
  int  core_half_ps = 470;
  int  tod_half_ps = 4068;
  int  ring_half_ps = 5000;

  initial begin
    core_clk = 1'b0;
    if ($value$plusargs("period_ns=%f", core_period_ns))
      core_half_ps = 2 * int'(core_period_ns * 250.0);
    forever begin
      #(real'(core_half_ps) / 1000.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    tod_clk = 1'b0;
    #1.001;
    forever begin
      #(real'(tod_half_ps) / 1000.0);
      tod_clk = ~tod_clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.003;
    forever begin
      #(real'(ring_half_ps) / 1000.0);
      ring_clk = ~ring_clk;
    end
  end

  // ---------------------------------------------------------------------------
  // Edge counters and the boundary prediction
  //
  // tod_slot changes after tod edge j, so T0 = j + 1 captures it and T1 = j + 2
  // forms the event. H is the fourth core edge after T1.

  longint tod_cycle = 0;
  longint ring_cycle = 0;

  typedef struct {
    longint  t1_edge;
    realtime t1_time;
    int      slot;
    bit      frame;
  } tod_event_t;

  typedef struct {
    longint  at_edge;
    realtime time_ns;
    int      slot;
    bit      frame;
  } boundary_t;

  tod_event_t tod_pending[$];
  tod_event_t tod_formed[$];
  boundary_t  boundary_due[$];

  // A change captured at T0 gives no event when T0 is from d1 + 1 to r1, that is
  // when the edge before T0 sampled the reset pin low.
  bit tod_high_before = 1'b0;

  always @(posedge tod_clk) begin
    tod_cycle = tod_cycle + 1;
    if (!tod_rst_n && !tod_in_reset) begin
      tod_in_reset = 1'b1;
    end else if (tod_rst_n && tod_in_reset) begin
      tod_r1 = tod_cycle;
      tod_in_reset = 1'b0;
    end
    for (int i = 0; i < tod_pending.size(); i++)
      if (tod_pending[i].t1_edge == tod_cycle + 1 && !tod_high_before)
        tod_pending[i].t1_edge = -1;
    tod_high_before = tod_rst_n;
    while (tod_pending.size() > 0 && tod_pending[0].t1_edge <= tod_cycle) begin
      tod_event_t formed;
      formed = tod_pending.pop_front();
      if (formed.t1_edge == tod_cycle) begin
        formed.t1_time = $realtime;
        tod_formed.push_back(formed);
      end
    end
  end

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (!core_rst_n && !core_in_reset) begin
      core_d1 = cycle;
      core_in_reset = 1'b1;
    end else if (core_rst_n && core_in_reset) begin
      core_r1 = cycle;
      core_r1_time = $realtime;
      core_in_reset = 1'b0;
    end
    while (tod_formed.size() > 0 && tod_formed[0].t1_time < $realtime) begin
      tod_event_t formed;
      boundary_t due;
      formed = tod_formed.pop_front();
      due.at_edge = cycle + BOUNDARY_EDGES - 1;
      due.time_ns = $realtime + real'(BOUNDARY_EDGES - 1) * real'(2 * core_half_ps) / 1000.0;
      due.slot = formed.slot;
      due.frame = formed.frame;
      boundary_due.push_back(due);
    end
  end

  // Outputs change only at rising edges: what the falling edge saw still stands
  logic [15:0]  beam_ready_fall = '0;
  logic [3:0]   hop_valid_fall = '0;
  logic [127:0] hop_iq_fall = '0;
  logic [3:0]   hop_slot_start_fall = '0;
  logic [50:0]  ring_out_fall = '0;
  bit           core_fall_seen = 1'b0;
  bit           ring_fall_seen = 1'b0;

  always @(negedge core_clk) begin
    beam_ready_fall = beam_ready;
    hop_valid_fall = hop_valid;
    hop_iq_fall = hop_iq;
    hop_slot_start_fall = hop_slot_start;
    core_fall_seen = 1'b1;
  end

  always @(posedge core_clk)
    if (core_fall_seen && cycle > 3 && (beam_ready != beam_ready_fall || hop_valid != hop_valid_fall || hop_iq != hop_iq_fall ||
                           hop_slot_start != hop_slot_start_fall))
      fail("core outputs changed between a falling and the next rising edge of core_clk");

  always @(negedge ring_clk) begin
    ring_out_fall = {ring_out_valid, ring_out_kind, ring_out_hops, ring_out_addr, ring_out_data};
    ring_fall_seen = 1'b1;
  end

  always @(posedge ring_clk)
    if (ring_fall_seen && ring_cycle > 3 && {ring_out_valid, ring_out_kind, ring_out_hops, ring_out_addr, ring_out_data} != ring_out_fall)
      fail("ring outputs changed between a falling and the next rising edge of ring_clk");

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n && !ring_in_reset) begin
      ring_d1 = ring_cycle;
      ring_in_reset = 1'b1;
      ring_model_reset();
    end else if (ring_rst_n && ring_in_reset) begin
      ring_r1 = ring_cycle;
      ring_r1_time = $realtime;
      ring_in_reset = 1'b0;
      config_written = $realtime;
    end
  end

  // ---------------------------------------------------------------------------
  // Resets
  //
  // d1 is the first edge of the domain's clock that samples its pin low and r1 the
  // first that samples it high again.

  longint core_d1 = -1000;
  longint core_r1 = -1000;
  bit     core_in_reset = 1'b0;
  longint tod_r1 = -1000;
  bit     tod_in_reset = 1'b0;
  longint ring_d1 = -1000;
  longint ring_r1 = -1000;
  bit     ring_in_reset = 1'b0;
  realtime ring_r1_time = 0;
  realtime core_r1_time = 0;
  bit     hop_quiet = 1'b0;
  longint hop_quiet_edge = 0;

  // ---------------------------------------------------------------------------
  // Beam sources
  //
  // Each beam sends block orders. A stream generator keeps two blocks queued for a
  // beam that streams, numbering its blocks so that the first block of slot k of
  // the schedule is stream_base + k * blocks_per_slot.

  BlockOrder   orders [BEAMS][$];
  BlockOrder   sending [BEAMS];
  int          sent [BEAMS];
  bit          ready_seen [BEAMS];
  bit          stream_on [BEAMS];
  real         stream_rate [BEAMS];
  real         stream_offer [BEAMS];
  logic [15:0] stream_seq [BEAMS];
  int          stream_phase [BEAMS];
  longint      disturbed [BEAMS];
  int          blocks_per_slot_stream = 3;

  // handshake checks and the beam figure
  longint valid_since [BEAMS];
  longint last_transfer [BEAMS];
  longint first_after_reset [BEAMS];
  bit     valid_prev [BEAMS];
  longint stretch_first [BEAMS];
  longint stretch_last [BEAMS];
  longint stretch_samples [BEAMS];
  longint rate_samples [BEAMS];
  longint rate_cycles [BEAMS];
  bit     rate_measure = 1'b0;

  initial begin
    beam_valid = '0;
    beam_iq = '0;
    beam_slot_start = '0;
    beam_seq = '0;
    for (int b = 0; b < BEAMS; b++) begin
      sending[b] = null;
      sent[b] = 0;
      ready_seen[b] = 1'b0;
      stream_on[b] = 1'b0;
      stream_rate[b] = FULL_RATE;
      stream_offer[b] = 0.0;
      stream_seq[b] = '0;
      stream_phase[b] = 0;
      stream_slot[b] = 0;
      stream_gap[b] = 0;
      disturbed[b] = 0;
      valid_since[b] = -1;
      last_transfer[b] = -1000;
      first_after_reset[b] = -1;
      valid_prev[b] = 1'b0;
      stretch_first[b] = -1;
      stretch_last[b] = -1;
      stretch_samples[b] = 0;
      rate_samples[b] = 0;
      rate_cycles[b] = 0;
    end
  end

  // Changes to a stream, applied to the block at position phase of slot slot
  typedef enum int {
    EDIT_SHORT,       // the block has value samples
    EDIT_SLOT_AT,     // slot start on sample value
    EDIT_REPEAT,      // the block again, value samples of it
    EDIT_BACK,        // then value samples of the block extra blocks back
    EDIT_SKIP,        // the block is not sent
    EDIT_RENUMBER,    // value is added to this and every later number
    EDIT_PAUSE,       // this and every later block come value cycles later
    EDIT_GAP,         // this block and value - 1 more are not sent, the source stays in step
    EDIT_STOP,        // the stream ends before this block
    EDIT_OFFER_AT     // the block is offered from the slot's boundary edge plus value
  } edit_kind_t;

  typedef struct {
    int         slot;
    int         phase;
    edit_kind_t kind;
    int         value;
    int         extra;
  } stream_edit_t;

  stream_edit_t stream_edits [BEAMS][$];
  int           stream_slot [BEAMS];
  int           stream_gap [BEAMS];

  function automatic void stream_edit(int b, int slot, int phase, edit_kind_t kind, int value, int extra = 0);
    stream_edit_t edit;
    if (stream_on[b] && (stream_slot[b] > slot || stream_slot[b] == slot && stream_phase[b] > phase))
      fail($sformatf("bench: edit of beam %0d for slot %0d comes after its block was queued", b, slot));
    edit.slot = slot;
    edit.phase = phase;
    edit.kind = kind;
    edit.value = value;
    edit.extra = extra;
    stream_edits[b].push_back(edit);
  endfunction

  // Start beam b streaming: block first_seq, at position phase of slot first_slot, from edge offer_edge
  function automatic void stream_start(int b, logic [15:0] first_seq, real offer_edge, real rate, int phase, int first_slot);
    stream_on[b] = 1'b1;
    stream_seq[b] = first_seq;
    stream_offer[b] = offer_edge;
    stream_rate[b] = rate;
    stream_phase[b] = phase;
    stream_slot[b] = first_slot;
  endfunction

  function automatic void stream_generate(int b);
    while (stream_on[b] && orders[b].size() < 2) begin
      BlockOrder order;
      BlockOrder extra_order;
      int length;
      int slot_index;
      bit skip;
      real offer;
      length = BLOCK;
      slot_index = (stream_phase[b] == 0) ? 0 : -1;
      skip = 1'b0;
      extra_order = null;
      offer = stream_offer[b];
      for (int i = 0; i < stream_edits[b].size(); i++) begin
        stream_edit_t edit;
        edit = stream_edits[b][i];
        if (edit.slot != stream_slot[b] || edit.phase != stream_phase[b])
          continue;
        case (edit.kind)
          EDIT_SHORT: length = edit.value;
          EDIT_SLOT_AT: slot_index = edit.value;
          EDIT_REPEAT: extra_order = new(stream_seq[b], edit.value, -1, 0.0, stream_rate[b]);
          EDIT_BACK: extra_order = new(stream_seq[b] - 16'(edit.extra), edit.value, -1, 0.0, stream_rate[b]);
          EDIT_SKIP: skip = 1'b1;
          EDIT_RENUMBER: stream_seq[b] = stream_seq[b] + 16'(edit.value);
          EDIT_PAUSE: begin
            stream_offer[b] = stream_offer[b] + real'(edit.value);
            offer = stream_offer[b];
          end
          EDIT_STOP: stream_on[b] = 1'b0;
          EDIT_GAP: begin
            stream_gap[b] = edit.value;
            offer = offer + real'(edit.value * BLOCK) / stream_rate[b];
          end
          EDIT_OFFER_AT: offer = real'(slot_boundary(stream_slot[b]) + edit.value);
          default: ;
        endcase
        if (offer + 2.0 * real'(BLOCK) / stream_rate[b] > real'(disturbed[b]))
          disturbed[b] = longint'(offer + 2.0 * real'(BLOCK) / stream_rate[b]);
      end
      if (!stream_on[b])
        break;
      if (stream_gap[b] > 0) begin
        stream_gap[b]--;
        skip = 1'b1;
      end
      if (!skip) begin
        order = new(stream_seq[b], length, slot_index, offer, stream_rate[b]);
        orders[b].push_back(order);
        if (extra_order != null) begin
          extra_order.offer = offer + real'(length) / stream_rate[b];
          orders[b].push_back(extra_order);
        end
      end
      stream_offer[b] = stream_offer[b] + real'(BLOCK) / stream_rate[b];
      stream_seq[b] = stream_seq[b] + 16'd1;
      stream_phase[b] = stream_phase[b] + 1;
      if (stream_phase[b] == blocks_per_slot_stream) begin
        stream_phase[b] = 0;
        stream_slot[b]++;
      end
    end
  endfunction

  function automatic void beam_figure_close(int b);
    if (stretch_first[b] >= 0 && stretch_samples[b] >= 8 && rate_measure) begin
      rate_samples[b] += stretch_samples[b];
      rate_cycles[b] += stretch_last[b] - stretch_first[b] + 2;
    end
    stretch_first[b] = -1;
    stretch_samples[b] = 0;
  endfunction

  // One core edge n = cycle: transfers at n, checks of beam_ready, then the next offer
  function automatic void beam_step();
    longint n;
    bit checking;
    n = cycle;
    checking = !core_in_reset && core_d1 < n && n > core_r1 + 8;
    for (int b = 0; b < BEAMS; b++) begin
      bit transfer;
      bit ready_now;
      transfer = beam_valid[b] && ready_seen[b];
      ready_now = beam_ready[b];

      // no transfer while the logic behind the beam is in reset
      if (transfer && n >= core_d1 + 3 && (core_in_reset || n <= core_r1 + 2))
        fail($sformatf("beam %0d took a sample at edge %0d during core reset", b, n));

      if (transfer) begin
        logic [15:0] seq;
        int index;
        seq = sending[b].seq;
        index = sending[b].first_index + sent[b];
        if (checking && valid_prev[b] && last_transfer[b] >= valid_since[b] && n - last_transfer[b] != 2)
          fail($sformatf("beam %0d: %0d cycles between transfers with valid held", b, n - last_transfer[b]));
        if (checking && last_transfer[b] < valid_since[b] && n - valid_since[b] > 3)
          fail($sformatf("beam %0d: first transfer %0d edges after valid rose", b, n - valid_since[b]));
        if (n > core_r1 + 2 || core_r1 < 0)
          beam_model_take(b, seq, index, beam_slot_start[b], n);
        if (b == debug_beam && n >= debug_from && n <= debug_to)
          $display("debug %0d beam %0d takes block %04h sample %0d", n, b, seq, index);
        last_transfer[b] = n;
        if (first_after_reset[b] < 0 && !core_in_reset && n > core_r1)
          first_after_reset[b] = n;
        if (stretch_first[b] < 0)
          stretch_first[b] = n;
        stretch_last[b] = n;
        stretch_samples[b]++;
        sent[b]++;
        if (sent[b] == sending[b].count)
          sending[b] = null;
      end
      if (checking && transfer && ready_now)
        fail($sformatf("beam %0d: beam_ready is 1 in the cycle after a transfer", b));
      if (beam_valid[b] && !ready_seen[b] && checking && n - valid_since[b] >= 3 && last_transfer[b] < valid_since[b])
        fail($sformatf("beam %0d: no transfer by edge v + 3", b));
      ready_seen[b] = ready_now;

      // next offer
      if (!beam_valid[b] || transfer) begin
        bit offer;
        offer = 1'b0;
        stream_generate(b);
        if (sending[b] == null && orders[b].size() > 0 && orders[b][0].offer_edge(0) <= n + 2) begin
          sending[b] = orders[b].pop_front();
          sent[b] = 0;
          stream_generate(b);
        end
        if (sending[b] != null && sending[b].offer_edge(sent[b]) <= n + 2)
          offer = 1'b1;
        if (offer) begin
          int index;
          index = sending[b].first_index + sent[b];
          beam_iq[32*b +: 32] = sample_value(b, sending[b].seq, index);
          beam_seq[16*b +: 16] = sending[b].seq;
          beam_slot_start[b] = (index == sending[b].slot_start_index);
          if (!beam_valid[b])
            valid_since[b] = n + 1;
          beam_valid[b] = 1'b1;
        end else begin
          if (beam_valid[b])
            beam_figure_close(b);
          beam_valid[b] = 1'b0;
          beam_slot_start[b] = 1'b0;
        end
      end
      valid_prev[b] = beam_valid[b];
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Reference model of the beam inputs and their buffers

  BlockRecord  records [BEAMS][$];
  BlockRecord  filling [BEAMS];
  bit          model_synced [BEAMS];
  bit          model_skipping [BEAMS];
  bit          model_have_last [BEAMS];
  logic [15:0] model_last_seq [BEAMS];
  int          model_fill [BEAMS];
  bit          model_have_take [BEAMS];
  longint      model_last_take [BEAMS];
  int          model_cut_count [BEAMS];
  int          model_missing_count [BEAMS];
  logic [21:0] model_last_position [BEAMS];
  longint      model_count_changed [BEAMS];

  // stall and reset intervals in which every read answers missing
  longint blind_from_early [BEAMS][$];
  longint blind_from_late [BEAMS][$];
  longint blind_until_early [BEAMS][$];
  longint blind_until_late [BEAMS][$];
  bit     blind_open [BEAMS];

  // slot starts reported to the sequencer
  longint      slot_start_edge [BEAMS][$];
  logic [15:0] slot_start_number [BEAMS][$];

  function automatic void beam_model_reset_beam(int b, longint at_edge);
    foreach (records[b][i])
      records[b][i].kill_all(at_edge, at_edge);
    filling[b] = null;
    model_synced[b] = 1'b0;
    model_skipping[b] = 1'b0;
    model_have_last[b] = 1'b0;
    model_last_seq[b] = '0;
    model_fill[b] = 0;
    model_have_take[b] = 1'b0;
    model_last_take[b] = at_edge;
    model_cut_count[b] = 0;
    model_missing_count[b] = 0;
    model_count_changed[b] = at_edge;
    model_last_position[b] = '0;
    slot_start_edge[b].delete();
    slot_start_number[b].delete();
    if (blind_open[b]) begin
      blind_until_early[b][$] = at_edge;
      blind_until_late[b][$] = at_edge;
    end
    blind_from_early[b].push_back(at_edge);
    blind_from_late[b].push_back(at_edge);
    blind_until_early[b].push_back(NEVER);
    blind_until_late[b].push_back(NEVER);
    blind_open[b] = 1'b1;
    disturbed[b] = at_edge;
  endfunction

  function automatic void beam_model_reset(longint at_edge);
    for (int b = 0; b < BEAMS; b++)
      beam_model_reset_beam(b, at_edge);
  endfunction

  initial begin
    for (int b = 0; b < BEAMS; b++) begin
      blind_open[b] = 1'b0;
      beam_model_reset_beam(b, 0);
    end
  end

  function automatic void count_cut(int b, longint at_edge);
    if (model_cut_count[b] < 255)
      model_cut_count[b]++;
    model_count_changed[b] = at_edge;
  endfunction

  function automatic void count_missing(int b, int blocks, longint at_edge);
    model_missing_count[b] = (model_missing_count[b] + blocks > 255) ? 255 : model_missing_count[b] + blocks;
    model_count_changed[b] = at_edge;
  endfunction

  // Latest block with this number that started by edge before
  function automatic BlockRecord find_record(int b, logic [15:0] seq, longint started_by = NEVER);
    for (int i = records[b].size() - 1; i >= 0; i--)
      if (records[b][i].seq == seq && records[b][i].start <= started_by)
        return records[b][i];
    return null;
  endfunction

  // Block C is cut at edge n: every read from n + 1 on answers missing, and the
  // writer moves to C + 1, which leaves block C - 8 nine behind it.
  function automatic void cut_block(int b, longint n);
    BlockRecord old;
    if (filling[b] == null)
      return;
    filling[b].cut = 1'b1;
    filling[b].kill_all(n + 1, n + 1);
    old = find_record(b, filling[b].seq - 16'd8);
    if (old != null)
      old.kill_all(n + 1, n + 1);
    filling[b] = null;
  endfunction

  // A word of record at index w completed with its fourth sample at edge n
  function automatic void word_complete(int b, BlockRecord record, int w, longint n);
    longint early;
    longint late;
    BlockRecord old;
    early = n + WRITE_EARLY + 1;
    late = n + WRITE_LATE + 1;
    record.word_done[w] = n;
    if (w == 0) begin
      if (record.reference || blind_open[b]) begin
        foreach (records[b][i])
          if (records[b][i] != record)
            records[b][i].kill_all(early, late);
        if (blind_open[b]) begin
          blind_until_early[b][$] = early;
          blind_until_late[b][$] = late;
          blind_open[b] = 1'b0;
        end
      end
      foreach (records[b][i]) begin
        logic [15:0] distance;
        distance = record.seq - records[b][i].seq;
        if (records[b][i] == record)
          continue;
        if (distance >= 16'd9 && distance <= 16'h8000)
          records[b][i].kill_all(early, late);
        else if (distance == 16'd8 && !records[b][i].whole())
          records[b][i].kill_all(early, late);
      end
    end
    old = find_record(b, record.seq - 16'd8);
    if (old != null && old != record && old.whole())
      old.kill_word(w, early, late);
  endfunction

  function automatic void beam_model_take(int b, logic [15:0] seq, int index, bit slot_start, longint n);
    logic [15:0] step;
    bit same;
    bit ahead;
    bit begin_block;
    bit reference;
    bit append;
    bit error;
    bit cut;
    bit skip;
    bit lose;
    bit missing;

    // stall before this transfer
    if (model_have_take[b] || blind_open[b]) begin
      longint gap;
      gap = n - model_last_take[b];
      if (gap > STALL_LATE) begin
        if (!blind_open[b]) begin
          foreach (records[b][i])
            records[b][i].kill_all(model_last_take[b] + STALL_EARLY, model_last_take[b] + STALL_LATE);
          blind_from_early[b].push_back(model_last_take[b] + STALL_EARLY);
          blind_from_late[b].push_back(model_last_take[b] + STALL_LATE);
          blind_until_early[b].push_back(NEVER);
          blind_until_late[b].push_back(NEVER);
          blind_open[b] = 1'b1;
        end
        // a beam back from a stall may be in mid-block: only a slot start begins a block
        model_synced[b] = 1'b0;
        model_have_last[b] = 1'b0;
        filling[b] = null;
      end else if (gap >= STALL_EARLY && model_have_take[b]) begin
        fail($sformatf("bench: beam %0d gap of %0d cycles leaves the stall undecided", b, gap));
      end
    end
    model_have_take[b] = 1'b1;
    model_last_take[b] = n;
    model_last_position[b] = {seq, 6'(index)};

    step = seq - model_last_seq[b];
    same = (step == 16'd0);
    ahead = (step != 16'd0) && (step < 16'h8000);
    begin_block = 1'b0;
    reference = 1'b0;
    append = 1'b0;
    error = 1'b0;
    cut = 1'b0;
    skip = 1'b0;
    lose = 1'b0;
    missing = 1'b0;

    if (!model_synced[b]) begin
      begin_block = slot_start || (model_have_last[b] && !same);
      reference = begin_block;
      lose = !begin_block;
    end else if (model_skipping[b]) begin
      begin_block = ahead;
      missing = ahead;
      error = !same && !ahead;
      lose = error;
    end else if (same && !slot_start && model_fill[b] < BLOCK) begin
      append = 1'b1;
    end else begin
      error = !(ahead && model_fill[b] == BLOCK);
      cut = (model_fill[b] < BLOCK);
      begin_block = ahead;
      missing = ahead;
      skip = same;
      lose = !same && !ahead;
    end

    if (error)
      count_cut(b, n);
    if (missing && step > 16'd1)
      count_missing(b, int'(step) - 1, n);
    if (cut)
      cut_block(b, n);
    if (skip || lose)
      filling[b] = null;

    model_last_seq[b] = seq;
    model_have_last[b] = 1'b1;

    if (begin_block) begin
      BlockRecord record;
      model_synced[b] = 1'b1;
      model_skipping[b] = 1'b0;
      model_fill[b] = 1;
      record = new(seq, n, reference);
      record.count = 1;
      records[b].push_back(record);
      while (records[b].size() > 40)
        void'(records[b].pop_front());
      filling[b] = record;
      if (slot_start) begin
        slot_start_edge[b].push_back(n);
        slot_start_number[b].push_back(seq);
        while (slot_start_edge[b].size() > 8) begin
          void'(slot_start_edge[b].pop_front());
          void'(slot_start_number[b].pop_front());
        end
      end
    end else if (append) begin
      model_fill[b]++;
      if (filling[b] != null) begin
        filling[b].count = model_fill[b];
        if (model_fill[b] % 4 == 0)
          word_complete(b, filling[b], model_fill[b] / 4 - 1, n);
      end
    end
    if (lose)
      model_synced[b] = 1'b0;
    if (skip)
      model_skipping[b] = 1'b1;
  endfunction

  // ---------------------------------------------------------------------------
  // Expected value of one dwell sample
  //
  // The read that fetched the word reached the buffer at an edge in [read_low,
  // read_high]. A read at edge r sees a word written at an earlier edge, and a
  // word's fate is known only to within the write delay, so a sample can be data,
  // zero, either, or too early (the port should still be waiting for it).

  typedef enum int {EXPECT_DATA, EXPECT_ZERO, EXPECT_EITHER, EXPECT_EARLY} expect_t;

  function automatic expect_t classify(int b, logic [21:0] position, longint read_low, longint read_high);
    logic [15:0] seq;
    int w;
    bit blind_certain;
    bit blind_possible;
    bit data_possible;
    bit zero_possible;
    BlockRecord record;
    seq = position[21:6];
    w = int'(position[5:2]);

    blind_certain = 1'b0;
    blind_possible = 1'b0;
    foreach (blind_from_early[b][i]) begin
      if (blind_from_late[b][i] <= read_low && blind_until_early[b][i] > read_high)
        blind_certain = 1'b1;
      if (blind_from_early[b][i] <= read_high && blind_until_late[b][i] > read_low)
        blind_possible = 1'b1;
    end
    if (!blind_open[b] && model_have_take[b]) begin
      if (model_last_take[b] + STALL_LATE <= read_low)
        blind_certain = 1'b1;
      if (model_last_take[b] + STALL_EARLY <= read_high)
        blind_possible = 1'b1;
    end
    if (blind_certain)
      return EXPECT_ZERO;

    data_possible = 1'b0;
    zero_possible = blind_possible;
    record = find_record(b, seq, read_high);

    // a block ahead of the writer's block is not yet there, whatever its slot holds
    if (record != null && !blind_possible)
      if (!record.cut && block_ahead_of_writer(b, seq, read_low, read_high))
        return EXPECT_EARLY;
    if (record != null) begin
      if (record.word_done[w] >= 0) begin
        longint low;
        longint high;
        low = record.word_done[w] + WRITE_EARLY + 1;
        if (low < read_low)
          low = read_low;
        high = record.death_late[w] - 1;
        if (high > read_high)
          high = read_high;
        data_possible = (low <= high);
      end
      if (record.death_early[w] <= read_high)
        zero_possible = 1'b1;
    end else begin
      // never taken: missing once the writer has moved past it
      for (int i = records[b].size() - 1; i >= 0; i--)
        if (records[b][i].word_done[0] >= 0 && records[b][i].word_done[0] + WRITE_EARLY + 1 <= read_high) begin
          if (seq_ahead(records[b][i].seq, seq))
            zero_possible = 1'b1;
          break;
        end
    end
    if (data_possible && zero_possible)
      return EXPECT_EITHER;
    if (data_possible)
      return EXPECT_DATA;
    if (zero_possible)
      return EXPECT_ZERO;
    return EXPECT_EARLY;
  endfunction

  // Block seq is 1 to 32,767 ahead of the writer's block at every read from
  // read_low to read_high. The writer's block is that of the latest first word
  // written, which is known to within the write delay.
  function automatic bit block_ahead_of_writer(int b, logic [15:0] seq, longint read_low, longint read_high);
    for (int i = records[b].size() - 1; i >= 0; i--) begin
      longint first_word;
      first_word = records[b][i].word_done[0];
      if (first_word < 0 || first_word + WRITE_EARLY + 1 > read_high)
        continue;
      if (!seq_ahead(seq, records[b][i].seq))
        return 1'b0;
      if (first_word + WRITE_LATE + 1 <= read_low)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // Writer's block as of edge at, for messages
  function automatic logic [15:0] writer_block(int b, longint at);
    for (int i = records[b].size() - 1; i >= 0; i--)
      if (records[b][i].word_done[0] >= 0 && records[b][i].word_done[0] + WRITE_LATE + 1 <= at)
        return records[b][i].seq;
    return '0;
  endfunction

  // Every read of beam b from read_low to read_high answers missing, because it is stalled
  function automatic bit blind_over(int b, longint read_low, longint read_high);
    foreach (blind_from_early[b][i])
      if (blind_from_late[b][i] <= read_low && blind_until_early[b][i] > read_high)
        return 1'b1;
    return model_have_take[b] && model_last_take[b] + STALL_LATE <= read_low && read_high <= cycle;
  endfunction

  // Word available (present or missing) for a read at edge r, whatever the write delay
  function automatic bit word_ready(int b, logic [21:0] position, longint r);
    expect_t kind;
    kind = classify(b, position, r, r);
    if (kind == EXPECT_ZERO)
      return 1'b1;
    if (kind == EXPECT_DATA) begin
      BlockRecord record;
      record = find_record(b, position[21:6], r);
      return record != null && record.word_done[position[5:2]] >= 0 &&
             record.word_done[position[5:2]] + WRITE_LATE + 1 <= r;
    end
    return 1'b0;
  endfunction

  // ---------------------------------------------------------------------------
  // Plan, configuration and sequencer model

  logic [63:0] plan [2][128];
  bit          plan_known [2][128];

  // configuration as written on the ring, and as the core uses it
  logic [6:0]  config_frame_minus_one = '0;
  logic [3:0]  config_reference = '0;
  logic [11:0] config_blocks = '0;
  logic [8:0]  config_offset [BEAMS];
  realtime     config_written = -1.0e9;

  logic [6:0]  core_frame_minus_one = '0;
  logic [3:0]  core_reference = '0;
  logic [11:0] core_blocks = '0;
  logic [8:0]  core_offset [BEAMS];

  bit          seq_first;
  bit          seq_locked;
  int          seq_count;
  int          seq_fetch_slot;
  int          seq_fetch_copy;
  bit          seq_fetch_swap;
  bit          seq_fetch_known;
  int          seq_frames;
  logic [15:0] seq_s;
  int          seq_active;
  int          seq_swap_frame;
  int          seq_tod_errors;
  int          seq_late;
  int          seq_boundaries;
  bit          seq_uncertain;
  longint      seq_last_boundary;
  realtime     seq_last_boundary_time;
  realtime     seq_status_changed;
  logic [15:0] seq_l;
  bit          seq_l_valid;
  int          seq_mismatches;

  // arm handshake as the bench knows it
  bit          arm_armed = 1'b0;
  realtime     arm_time = 0;
  bit          arm_pending_certain = 1'b0;
  realtime     swap_boundary_time = -1.0e9;
  int          swaps = 0;

  function automatic void sequencer_reset(longint at_edge);
    seq_first = 1'b1;
    seq_locked = 1'b0;
    seq_count = 0;
    seq_fetch_slot = 0;
    seq_fetch_copy = 0;
    seq_fetch_swap = 1'b0;
    seq_fetch_known = 1'b0;
    seq_frames = 0;
    seq_s = '0;
    seq_active = 0;
    seq_swap_frame = 0;
    seq_tod_errors = 0;
    seq_late = 0;
    seq_l = '0;
    seq_l_valid = 1'b0;
    seq_status_changed = $realtime;
  endfunction

  initial begin
    for (int c = 0; c < 2; c++)
      for (int e = 0; e < 128; e++) begin
        plan[c][e] = '0;
        plan_known[c][e] = 1'b0;
      end
    for (int b = 0; b < BEAMS; b++) begin
      config_offset[b] = '0;
      core_offset[b] = '0;
    end
    seq_boundaries = 0;
    seq_uncertain = 1'b1;
    seq_last_boundary = 0;
    seq_last_boundary_time = 0;
    seq_mismatches = 0;
    sequencer_reset(0);
  end

  // The core takes the ring's configuration within the crossing time of the write
  function automatic bit config_settled(realtime at);
    return at - config_written >= CROSSING_NS && at - core_r1_time >= CROSSING_NS + 40.0;
  endfunction

  function automatic void config_to_core();
    core_frame_minus_one = config_frame_minus_one;
    core_reference = config_reference;
    core_blocks = config_blocks;
    for (int b = 0; b < BEAMS; b++)
      core_offset[b] = config_offset[b];
  endfunction

  // ---------------------------------------------------------------------------
  // Hop ports
  //
  // A port's dwell is opened at its boundary and checked sample by sample. What
  // the delay window promises (no gaps, no missing words, the dwell plays whole)
  // is judged when the dwell closes, because it also depends on the beam after H.

  typedef enum int {PORT_IDLE, PORT_DWELL, PORT_ANY} port_state_t;

  port_state_t port_state [PORTS];
  int          dwell_beam [PORTS];
  logic [21:0] dwell_position [PORTS];
  int          dwell_length [PORTS];
  int          dwell_guard [PORTS];
  longint      dwell_boundary [PORTS];
  bit          dwell_started [PORTS];
  longint      dwell_first [PORTS];
  longint      dwell_last [PORTS];
  longint      dwell_last_data [PORTS];
  int          dwell_count [PORTS];
  int          dwell_gaps [PORTS];
  int          dwell_zeros [PORTS];
  int          dwell_either [PORTS];
  int          dwell_lead [PORTS];
  int          dwell_bank_ports [PORTS];
  bit          dwell_quiet [PORTS];
  bit          dwell_first_ready [PORTS];
  bit          dwell_waited [PORTS];
  int          dwell_latency [PORTS];
  longint      bank_busy_until [8];

  // figures
  longint port_samples [PORTS];
  longint port_cycles [PORTS];
  int     latency_max = -1;
  int     latency_count [16];
  int     dwells_checked = 0;
  int     dwells_strict = 0;
  int     dwells_cut = 0;
  int     samples_either = 0;
  int     samples_zero = 0;
  int     samples_data = 0;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      port_state[p] = PORT_ANY;
      dwell_started[p] = 1'b0;
      dwell_count[p] = 0;
      port_samples[p] = 0;
      port_cycles[p] = 0;
      dwell_beam[p] = 0;
      dwell_position[p] = '0;
      dwell_length[p] = 0;
      dwell_guard[p] = 0;
      dwell_boundary[p] = 0;
      dwell_first[p] = 0;
      dwell_last[p] = 0;
      dwell_last_data[p] = 0;
      dwell_gaps[p] = 0;
      dwell_zeros[p] = 0;
      dwell_either[p] = 0;
      dwell_lead[p] = 0;
      dwell_bank_ports[p] = 0;
      dwell_quiet[p] = 1'b0;
      dwell_first_ready[p] = 1'b0;
      dwell_waited[p] = 1'b0;
      dwell_latency[p] = 0;
    end
    for (int j = 0; j < 8; j++)
      bank_busy_until[j] = 0;
    for (int i = 0; i < 16; i++)
      latency_count[i] = 0;
  end

  function automatic int ceil_054(int length);
    return (54 * length + 99) / 100;
  endfunction

  // The delay-window promise for a dwell that has closed
  function automatic bit dwell_in_window(int p);
    int b;
    b = dwell_beam[p];
    if (dwell_bank_ports[p] > 3)
      return 1'b0;
    if (disturbed[b] > dwell_boundary[p] - 1100 || !stream_on[b])
      return 1'b0;
    if (stream_rate[b] < NOMINAL_RATE * 0.998)
      return 1'b0;
    // Gap-free dwells are promised at the nominal rate only, so three ports on a
    // bank whose beams run faster are not held to the window.
    if (dwell_bank_ports[p] == 3 && (stream_on[b & 14] && stream_rate[b & 14] > NOMINAL_RATE * 1.002 ||
                                     stream_on[b | 1] && stream_rate[b | 1] > NOMINAL_RATE * 1.002))
      return 1'b0;
    return dwell_lead[p] >= ceil_054(dwell_length[p]) + 6 && dwell_lead[p] <= LEAD_LIMIT;
  endfunction

  bit slot_in_window [PORTS];

  function automatic void dwell_close(int p, longint next_boundary);
    longint slot_length;
    bit strict;
    bit all_missing;
    // a slot that was not predicted, such as one from a plan copy never written,
    // may have read any bank up to its end
    if (port_state[p] == PORT_ANY)
      for (int j = 0; j < 8; j++)
        if (bank_busy_until[j] < next_boundary)
          bank_busy_until[j] = next_boundary;
    if (port_state[p] != PORT_DWELL)
      return;
    dwells_checked++;
    slot_length = next_boundary - dwell_boundary[p];
    strict = slot_in_window[p];
    // a dwell on a beam that is stalled throughout plays zeros at full rate
    all_missing = dwell_bank_ports[p] <= 3 && blind_over(dwell_beam[p], dwell_boundary[p] + 2,
                                                         dwell_boundary[p] + 14 + dwell_length[p]);
    if (window_trace)
      $display("dwell port %0d H=%0d beam %0d D=%0d lead %0d: %0d samples, latency %0d, gaps %0d, zeros %0d, either %0d%s",
               p, dwell_boundary[p], dwell_beam[p], dwell_length[p], dwell_lead[p], dwell_count[p],
               dwell_started[p] ? dwell_latency[p] : -1, dwell_gaps[p], dwell_zeros[p], dwell_either[p],
               strict ? ", inside the window" : "");
    if (dwell_started[p])
      bank_busy_until[dwell_beam[p] / 2] = dwell_last_data[p] > bank_busy_until[dwell_beam[p] / 2] ?
                                            dwell_last_data[p] : bank_busy_until[dwell_beam[p] / 2];
    else
      bank_busy_until[dwell_beam[p] / 2] = next_boundary;
    if (dwell_count[p] < dwell_length[p] + dwell_guard[p]) begin
      dwells_cut++;
      if (dwell_length[p] + dwell_guard[p] + 9 <= slot_length && (strict || all_missing))
        fail($sformatf("port %0d: dwell of H=%0d (beam %0d, D=%0d G=%0d) cut after %0d samples in a slot of %0d cycles",
                       p, dwell_boundary[p], dwell_beam[p], dwell_length[p], dwell_guard[p], dwell_count[p], slot_length));
    end
    if (all_missing && !strict && dwell_gaps[p] > 0)
      fail($sformatf("port %0d: dwell of H=%0d on stalled beam %0d has %0d gap cycles", p, dwell_boundary[p],
                     dwell_beam[p], dwell_gaps[p]));
    if (all_missing && !dwell_started[p] && dwell_length[p] + 9 <= slot_length)
      fail($sformatf("port %0d: dwell of H=%0d on stalled beam %0d never started", p, dwell_boundary[p], dwell_beam[p]));
    if (strict && dwell_started[p] && dwell_count[p] < dwell_length[p] + dwell_guard[p] &&
        dwell_count[p] < next_boundary - dwell_first[p])
      fail($sformatf("port %0d: dwell of H=%0d cut at H=%0d stopped after %0d samples, before the boundary", p,
                     dwell_boundary[p], next_boundary, dwell_count[p]));
    if (strict) begin
      dwells_strict++;
      if (dwell_gaps[p] > 0)
        fail($sformatf("port %0d: dwell of H=%0d (beam %0d, D=%0d, lead %0d) has %0d gap cycles inside the delay window",
                       p, dwell_boundary[p], dwell_beam[p], dwell_length[p], dwell_lead[p], dwell_gaps[p]));
      if (dwell_zeros[p] > 0)
        fail($sformatf("port %0d: dwell of H=%0d (beam %0d, D=%0d, lead %0d) played %0d missing samples inside the delay window",
                       p, dwell_boundary[p], dwell_beam[p], dwell_length[p], dwell_lead[p], dwell_zeros[p]));
      if (dwell_started[p] && dwell_count[p] == dwell_length[p] + dwell_guard[p]) begin
        port_samples[p] += dwell_count[p];
        port_cycles[p] += dwell_last[p] - dwell_first[p] + 1;
      end
    end
    if (!dwell_started[p] && strict && dwell_length[p] + 9 <= slot_length)
      fail($sformatf("port %0d: dwell of H=%0d (beam %0d) never started", p, dwell_boundary[p], dwell_beam[p]));
  endfunction

  longint debug_from = -1;
  longint debug_to = -1;
  int     debug_port = -1;
  int     debug_beam = -1;

  // Launch checks of one port at edge n
  function automatic void port_step(int p);
    bit v;
    bit s;
    logic [31:0] value;
    longint n;
    n = cycle;
    v = hop_valid[p];
    s = hop_slot_start[p];
    value = hop_iq[32*p +: 32];
    if (p == debug_port && n >= debug_from && n <= debug_to)
      $display("debug %0d port %0d valid %0d start %0d %s count %0d", n, p, v, s, sample_name(value), dwell_count[p]);

    // Nothing is promised at the ports before the first core reset.
    if (core_in_reset || core_d1 < 0 || n < core_d1 + 3)
      return;
    if (!v && (s || value != 0))
      fail($sformatf("port %0d: hop_iq %08h slot_start %0d while hop_valid is 0", p, value, s));
    if (n >= core_d1 + 3 && n <= core_r1 + 2 && v)
      fail($sformatf("port %0d: hop_valid during core reset", p));

    if (!sample_legal(value))
      fail($sformatf("port %0d: sample %08h is no beam sample", p, value));

    if (port_state[p] == PORT_ANY)
      return;

    if (port_state[p] == PORT_IDLE) begin
      if (v && n > seq_last_boundary)
        fail($sformatf("port %0d: %s played in an idle slot", p, sample_name(value)));
      return;
    end

    // a dwell is due
    if (s) begin
      if (dwell_started[p])
        fail($sformatf("port %0d: second slot start in the dwell of H=%0d", p, dwell_boundary[p]));
      else begin
        dwell_started[p] = 1'b1;
        dwell_first[p] = n;
        dwell_latency[p] = int'(n - dwell_boundary[p]);
      end
    end
    if (!dwell_started[p]) begin
      if (v)
        fail($sformatf("port %0d: %s before the slot start of the dwell of H=%0d", p, sample_name(value), dwell_boundary[p]));
      else if (dwell_bank_ports[p] <= 3 && !dwell_waited[p] && n > dwell_boundary[p] + 6 + 4 * dwell_bank_ports[p]) begin
        longint since;
        since = n - LIVENESS_CYCLES - 4 * dwell_bank_ports[p];
        if (since > dwell_boundary[p] + 2 && word_ready(dwell_beam[p], dwell_position[p], since) &&
            (int'(dwell_position[p][1:0]) + dwell_length[p] <= 4 ||
             word_ready(dwell_beam[p], dwell_position[p] + 22'd4, since))) begin
          fail($sformatf("port %0d: dwell of H=%0d (beam %0d) has not started although its first words were there by %0d",
                         p, dwell_boundary[p], dwell_beam[p], since));
          dwell_waited[p] = 1'b1;
        end
      end
      return;
    end

    if (!v) begin
      if (dwell_count[p] > 0 && dwell_count[p] < dwell_length[p] + dwell_guard[p]) begin
        dwell_gaps[p]++;
        if (dwell_count[p] >= dwell_length[p])
          fail($sformatf("port %0d: gap in the guard of the dwell of H=%0d", p, dwell_boundary[p]));
        else if (dwell_bank_ports[p] <= 3 && !dwell_waited[p]) begin
          logic [21:0] position;
          longint since;
          position = dwell_position[p] + 22'(dwell_count[p]);
          since = n - LIVENESS_CYCLES - 4 * dwell_bank_ports[p];
          if (since > dwell_boundary[p] + 2 && word_ready(dwell_beam[p], position, since)) begin
            fail($sformatf("port %0d: dwell of H=%0d (beam %0d) waits at sample %0d although its word was there by %0d",
                           p, dwell_boundary[p], dwell_beam[p], dwell_count[p], since));
            dwell_waited[p] = 1'b1;
          end
        end
      end
      return;
    end

    if (dwell_count[p] >= dwell_length[p] + dwell_guard[p]) begin
      fail($sformatf("port %0d: %s after the end of the dwell of H=%0d", p, sample_name(value), dwell_boundary[p]));
      return;
    end

    if (dwell_count[p] < dwell_length[p]) begin
      logic [21:0] position;
      logic [31:0] data;
      longint read_low;
      longint read_high;
      int word_in_dwell;
      expect_t kind;
      position = dwell_position[p] + 22'(dwell_count[p]);
      data = sample_value(dwell_beam[p], position[21:6], int'(position[5:0]));
      word_in_dwell = (int'(dwell_position[p][1:0]) + dwell_count[p]) / 4;
      read_high = n - READ_TO_PLAY_MIN;
      read_low = dwell_boundary[p] + 2;
      if (word_in_dwell >= 2 && n - READ_TO_PLAY_MAX > read_low)
        read_low = n - READ_TO_PLAY_MAX;
      kind = classify(dwell_beam[p], position, read_low, read_high);
      if (debug_samples && value == 0 && position[5:0] == 6'd0)
        $display("debug port %0d H=%0d sample %0d position %06h kind %0d reads %0d..%0d", p, dwell_boundary[p],
                 dwell_count[p], position, kind, read_low, read_high);
      if (value == 0) begin
        dwell_zeros[p]++;
        samples_zero++;
      end else
        samples_data++;
      case (kind)
        EXPECT_DATA:
          if (value != data)
            fail($sformatf("port %0d: dwell of H=%0d sample %0d is %s, expected %s", p, dwell_boundary[p],
                           dwell_count[p], sample_name(value), sample_name(data)));
        EXPECT_ZERO:
          if (value != 0)
            fail($sformatf("port %0d: dwell of H=%0d sample %0d is %s, expected zero (missing word)", p,
                           dwell_boundary[p], dwell_count[p], sample_name(value)));
        EXPECT_EITHER: begin
          samples_either++;
          dwell_either[p]++;
          if (value != 0 && value != data)
            fail($sformatf("port %0d: dwell of H=%0d sample %0d is %s, expected %s or zero", p, dwell_boundary[p],
                           dwell_count[p], sample_name(value), sample_name(data)));
        end
        default:
          if (value != 0 && block_ahead_of_writer(dwell_beam[p], position[21:6], read_low, read_high))
            fail($sformatf("port %0d: dwell of H=%0d sample %0d played %s, but block %04h is %0d blocks ahead of the writer's block %04h (beam buffer: X is 1 to 32,767 blocks ahead of C, not yet)",
                           p, dwell_boundary[p], dwell_count[p], sample_name(value), position[21:6],
                           int'(position[21:6] - writer_block(dwell_beam[p], read_low)), writer_block(dwell_beam[p], read_low)));
          else
            fail($sformatf("port %0d: dwell of H=%0d sample %0d (%s) played before its word could be read", p,
                           dwell_boundary[p], dwell_count[p], sample_name(value)));
      endcase
      dwell_last_data[p] = n;
    end else begin
      if (value != 0)
        fail($sformatf("port %0d: guard sample %0d of the dwell of H=%0d is %s", p,
                       dwell_count[p] - dwell_length[p], dwell_boundary[p], sample_name(value)));
      if (dwell_count[p] == dwell_length[p] && n != dwell_last[p] + 1)
        fail($sformatf("port %0d: guard of the dwell of H=%0d starts %0d cycles after its last data sample", p,
                       dwell_boundary[p], n - dwell_last[p]));
    end
    if (s != (dwell_count[p] == 0))
      fail($sformatf("port %0d: hop_slot_start %0d on sample %0d of the dwell of H=%0d", p, s, dwell_count[p], dwell_boundary[p]));
    dwell_last[p] = n;
    dwell_count[p]++;
  endfunction

  // Latency of a dwell, checked once its first sample is out
  function automatic void latency_check(int p);
    int lane;
    int low;
    if (port_state[p] != PORT_DWELL || !dwell_started[p] || dwell_first[p] != cycle)
      return;
    if (!dwell_first_ready[p])
      return;
    lane = int'(dwell_position[p][1:0]);
    low = (lane + dwell_length[p] <= 4) ? LATENCY_UNCONTESTED - 1 : LATENCY_UNCONTESTED;
    if (dwell_bank_ports[p] == 1) begin
      if (dwell_latency[p] < 16)
        latency_count[dwell_latency[p]]++;
      if (dwell_latency[p] > latency_max)
        latency_max = dwell_latency[p];
      if (dwell_latency[p] < low || dwell_latency[p] > low + 2 || dwell_latency[p] > LATENCY_LIMIT)
        fail($sformatf("port %0d: hop latency %0d without bank conflict (D=%0d lane %0d)", p, dwell_latency[p],
                       dwell_length[p], lane));
      else if (dwell_quiet[p] && dwell_latency[p] != low)
        fail($sformatf("port %0d: hop latency %0d with the bank idle before the boundary, expected %0d", p,
                       dwell_latency[p], low));
    end else if (dwell_latency[p] > 2 * dwell_bank_ports[p] + 6 && dwell_bank_ports[p] <= 3) begin
      fail($sformatf("port %0d: first sample at H + %0d with %0d ports on the bank", p, dwell_latency[p],
                     dwell_bank_ports[p]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Boundary: the sequencer model decides the slot, then every port's dwell

  // status as it stood before the last boundary, which a read may still show
  int          prev_frames = 0;
  int          prev_count = 0;
  int          prev_tod_errors = 0;
  int          prev_late = 0;
  int          prev_active = 0;
  int          prev_swap_frame = 0;

  function automatic void take_boundary(boundary_t due);
    bit mismatch;
    bit count_it;
    bit known;
    int expected_slot;
    int frame_length;
    int blocks;
    int bank_ports [8];
    logic [63:0] entry;
    logic [15:0] reference_seq;
    bit reference_valid;
    longint slot_length;
    bit settled;

    prev_frames = seq_frames;
    prev_count = seq_count;
    prev_tod_errors = seq_tod_errors;
    prev_late = seq_late;
    prev_active = seq_active;
    prev_swap_frame = seq_swap_frame;
    settled = config_settled(due.time_ns);
    if (settled)
      config_to_core();
    frame_length = int'(core_frame_minus_one) + 1;
    blocks = (core_blocks == 0) ? 1 : int'(core_blocks);

    // L: the reference beam's latest slot start taken at H - 6 or earlier
    for (int i = 0; i < slot_start_edge[core_reference].size(); i++)
      if (slot_start_edge[core_reference][i] <= due.at_edge - SEEN_EDGES && slot_start_edge[core_reference][i] > core_d1) begin
        seq_l = slot_start_number[core_reference][i];
        seq_l_valid = 1'b1;
      end

    // after a core reset S follows L as soon as L exists, until it once has
    if (seq_l_valid && (!seq_locked || seq_ahead(seq_l, seq_s))) begin
      seq_s = seq_l;
      seq_locked = 1'b1;
    end else begin
      seq_s = seq_s + 16'(blocks);
      seq_late++;
    end

    // slot check
    expected_slot = seq_fetch_slot;
    mismatch = seq_first || due.slot != expected_slot || due.frame != (expected_slot == 0);
    count_it = mismatch && !seq_first;
    if (count_it) begin
      seq_tod_errors++;
      seq_mismatches++;
    end
    seq_count = mismatch ? (due.slot % 128) : expected_slot;
    if (seq_count == 0)
      seq_frames++;
    known = seq_fetch_known && !seq_uncertain && settled;
    entry = plan[seq_fetch_copy][expected_slot];
    if (seq_fetch_swap) begin
      seq_active = seq_fetch_copy;
      seq_swap_frame = seq_frames;
      swap_boundary_time = due.time_ns;
      arm_armed = 1'b0;
      swaps++;
    end
    if (window_trace)
      $display("boundary H=%0d slot %0d frame %0d: %s S=%04h L=%04h late %0d tod errors %0d copy %0d%s", due.at_edge,
               due.slot, due.frame, mismatch ? "idle" : "plays", seq_s, seq_l, seq_late, seq_tod_errors,
               seq_fetch_copy, known ? "" : " (not predicted)");
    seq_first = 1'b0;
    seq_status_changed = due.time_ns;
    seq_boundaries++;
    slot_length = due.at_edge - seq_last_boundary;

    // ports: close the old dwells, then open the new ones
    begin
      bit slot_ok;
      slot_ok = 1'b1;
      for (int p = 0; p < PORTS; p++)
        if (port_state[p] == PORT_DWELL && !dwell_in_window(p))
          slot_ok = 1'b0;
      for (int p = 0; p < PORTS; p++)
        slot_in_window[p] = slot_ok && port_state[p] == PORT_DWELL;
    end
    for (int p = 0; p < PORTS; p++)
      dwell_close(p, due.at_edge);
    for (int j = 0; j < 8; j++)
      bank_ports[j] = 0;
    if (!mismatch && known && entry_length(entry) != 0)
      for (int p = 0; p < PORTS; p++)
        if (entry_enable(entry, p))
          bank_ports[entry_beam(entry, p) / 2]++;
    for (int p = 0; p < PORTS; p++) begin
      dwell_started[p] = 1'b0;
      dwell_count[p] = 0;
      dwell_gaps[p] = 0;
      dwell_zeros[p] = 0;
      dwell_either[p] = 0;
      dwell_waited[p] = 1'b0;
      dwell_boundary[p] = due.at_edge;
      if (!known)
        port_state[p] = PORT_ANY;
      else if (mismatch || entry_length(entry) == 0 || !entry_enable(entry, p))
        port_state[p] = PORT_IDLE;
      else begin
        int b;
        b = entry_beam(entry, p);
        port_state[p] = PORT_DWELL;
        dwell_beam[p] = b;
        dwell_position[p] = {seq_s, 6'b0} + 22'(core_offset[b]);
        dwell_length[p] = entry_length(entry);
        dwell_guard[p] = entry_guard(entry);
        dwell_bank_ports[p] = bank_ports[b / 2];
        dwell_lead[p] = int'($signed(model_last_position[b] - dwell_position[p] + 22'd1));
        dwell_quiet[p] = bank_busy_until[b / 2] <= due.at_edge - 8 &&
                         (last_transfer[b & 14] < due.at_edge - 16 || last_transfer[b | 1] < due.at_edge - 16);
        dwell_first_ready[p] = word_ready(b, dwell_position[p], due.at_edge + 2) &&
                               (int'(dwell_position[p][1:0]) + dwell_length[p] <= 4 ||
                                word_ready(b, dwell_position[p] + 22'd4, due.at_edge + 2));
      end
    end

    // the first boundary after a core reset is idle, so the hop outputs stay quiet
    if (!mismatch)
      for (int p = 0; p < PORTS; p++)
        if (port_state[p] != PORT_IDLE)
          hop_quiet = 1'b0;

    // the following fetch, at H + 1
    seq_fetch_slot = (seq_count >= frame_length - 1) ? 0 : seq_count + 1;
    seq_fetch_swap = 1'b0;
    seq_fetch_copy = seq_active;
    if (seq_count >= frame_length - 1 && arm_armed) begin
      if (due.time_ns - arm_time >= CROSSING_NS)
        seq_fetch_swap = 1'b1;
      else if (due.time_ns - arm_time > -1.0)
        fail("bench: ARM written too close to the last-slot boundary");
    end
    if (seq_fetch_swap)
      seq_fetch_copy = 1 - seq_active;
    seq_fetch_known = plan_known[seq_fetch_copy][seq_fetch_slot] && settled;
    seq_last_boundary = due.at_edge;
    seq_last_boundary_time = due.time_ns;
  endfunction

  // ---------------------------------------------------------------------------
  // Core-domain monitor, once per core edge

  always @(negedge core_clk) begin
    if (cycle == core_d1) begin
      for (int b = 0; b < BEAMS; b++)
        first_after_reset[b] = -1;
      beam_model_reset(core_d1);
      sequencer_reset(core_d1);
      for (int p = 0; p < PORTS; p++)
        port_state[p] = PORT_IDLE;
      hop_quiet = 1'b1;
      // After power-up a port's clock gate can start closed, and it opens only when
      // the reset reaches its enable, so the hop flops are cleared one edge later.
      hop_quiet_edge = core_d1 + (core_r1 < 0 ? 5 : 4);
    end
    for (int p = 0; p < PORTS; p++)
      port_step(p);
    for (int p = 0; p < PORTS; p++)
      latency_check(p);
    beam_step();
    while (boundary_due.size() > 0 && boundary_due[0].at_edge <= cycle) begin
      boundary_t due;
      due = boundary_due.pop_front();
      if (due.at_edge < cycle)
        fail("bench: boundary prediction fell behind");
      if (!core_in_reset && due.at_edge > core_r1 + 2)
        take_boundary(due);
    end
    reset_checks();
  end

  // Ports at the edges of a core reset
  //
  // A value at edge e is the one that e captures, which the falling edge before it
  // shows, so the checks at the falling edge after edge n are of edge n + 1. The
  // hop outputs stay 0 from d1 + 4, or d1 + 5 at power-up, until the first dwell
  // after the reset.

  function automatic void reset_checks();
    longint e;
    e = cycle + 1;
    if (e >= core_d1 + 3 && (core_in_reset || e <= core_r1 + 2) && beam_ready != 0)
      fail($sformatf("beam_ready %04h at edge d1 + %0d of the core reset", beam_ready, e - core_d1));
    if (hop_quiet && e >= hop_quiet_edge && (hop_valid != 0 || hop_slot_start != 0 || hop_iq != 0))
      fail($sformatf("hop outputs not 0 at edge d1 + %0d, before the first dwell after the core reset", e - core_d1));
    if (e > core_d1 + 4 && !core_in_reset) begin
      if ($isunknown(beam_ready) || $isunknown(hop_valid) || $isunknown(hop_slot_start))
        fail("unknown control output after reset");
    end
    if (core_d1 > 100 && (e >= core_d1 + 2 && e <= core_d1 + 4 || !core_in_reset && e >= core_r1 + 2 && e <= core_r1 + 4))
      $display("core reset edge %s + %0d: beam_ready %04h transfers %04h hop_valid %04b hop_slot_start %04b hop_iq nonzero %0d",
               core_in_reset ? "d1" : "r1", core_in_reset ? e - core_d1 : e - core_r1, beam_ready,
               beam_valid & beam_ready, hop_valid, hop_slot_start, hop_iq != 0);
  endfunction

  // ---------------------------------------------------------------------------
  // tod driver and the slot schedule
  //
  // Slot k starts at tod negedge slot_tod_origin + floor(k * slot_tod), where
  // tod_slot changes. The schedule can be paused, and single events can be sent.

  real    slot_tod = 44.0;
  longint slot_tod_origin = 0;
  int     slot_index = 0;
  int     schedule_frame_length = 4;
  bit     schedule_on = 1'b0;
  int     schedule_skip_slot = -1;
  int     schedule_bad_frame = -1;
  int     schedule_glitch_slot = -1;
  longint glitch_from = -1;
  int     glitch_slot = 0;

  initial begin
    tod_slot = '0;
    tod_frame = 1'b0;
  end

  function automatic longint slot_change_negedge(int k);
    return slot_tod_origin + longint'($floor(real'(k) * slot_tod + 1.0e-9));
  endfunction

  function automatic real tod_negedge_time(real index);
    return 1.001 + 2.0 * index * real'(tod_half_ps) / 1000.0;
  endfunction

  function automatic real core_cycle_at(real at);
    return at / (real'(2 * core_half_ps) / 1000.0) + 0.5;
  endfunction

  // Core edge count when slot k's change is driven, as a real and as an edge
  function automatic real slot_ideal(int k);
    return core_cycle_at(tod_negedge_time(real'(slot_tod_origin) + real'(k) * slot_tod));
  endfunction

  function automatic longint slot_edge(int k);
    return longint'($floor(core_cycle_at(tod_negedge_time(real'(slot_change_negedge(k))))));
  endfunction

  // Boundary of slot k: the fourth core edge after T1, two tod edges after the change
  function automatic longint slot_boundary(int k);
    real t1;
    t1 = 1.001 + real'(2 * (slot_change_negedge(k) + 2) - 1) * real'(tod_half_ps) / 1000.0;
    return longint'($floor(t1 / (real'(2 * core_half_ps) / 1000.0) + 0.5)) + BOUNDARY_EDGES;
  endfunction

  function automatic void tod_change(int slot, bit frame);
    if (tod_slot != 8'(slot)) begin
      tod_event_t pending;
      pending.t1_edge = tod_cycle + 2;
      pending.t1_time = 0;
      pending.slot = slot;
      pending.frame = frame;
      tod_pending.push_back(pending);
    end
    tod_slot = 8'(slot);
    tod_frame = frame;
  endfunction

  always @(negedge tod_clk) begin
    if (schedule_on && tod_cycle >= slot_change_negedge(slot_index)) begin
      int slot;
      bit frame;
      slot = slot_index % schedule_frame_length;
      frame = (slot == 0);
      if (slot_index == schedule_bad_frame)
        frame = !frame;
      if (slot_index == schedule_skip_slot)
        slot = (slot + 1) % schedule_frame_length;
      if (slot_index == schedule_glitch_slot) begin
        glitch_from = tod_cycle;
        glitch_slot = slot;
      end
      slot_index++;
      tod_change(slot, frame);
    end
  end

  // Two more changes of tod_slot while the event of a slot change crosses: to
  // another slot and back. The bench predicts no boundary for either, because
  // when the waiting event is sent depends on the handshake.
  always @(negedge tod_clk) begin
    if (glitch_from >= 0 && tod_cycle == glitch_from + 2)
      tod_slot = 8'((glitch_slot + 2) % schedule_frame_length);
    if (glitch_from >= 0 && tod_cycle == glitch_from + 4) begin
      tod_slot = 8'(glitch_slot);
      glitch_from = -1;
    end
  end

  // ---------------------------------------------------------------------------
  // Ring master
  //
  // A flit driven after ring edge j is captured at j + 1 and leaves from the flop
  // loaded at j + 2. Every flit in gives exactly one flit out, checked here.

  typedef struct {
    logic [1:0]  kind;
    logic [3:0]  hops;
    logic [11:0] addr;
    logic [31:0] data;
    int          id;
  } flit_t;

  typedef struct {
    longint      due;
    bit          valid;
    logic [1:0]  kind;
    logic [3:0]  hops;
    logic [11:0] addr;
    logic [31:0] data;
    bit          check_data;
    int          id;
  } flit_expect_t;

  flit_t        ring_queue [$];
  flit_expect_t ring_expect [$];
  int           ring_next_id = 1;
  logic [31:0]  ring_result [int];
  realtime      ring_done_time [int];

  initial begin
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hops = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  always @(negedge ring_clk) begin
    // what left at the last edge
    longint j;
    j = ring_cycle;
    if (ring_expect.size() > 0 && ring_expect[0].due == j) begin
      flit_expect_t want;
      longint capture;
      want = ring_expect.pop_front();
      capture = want.due - 1;
      // flits captured from d1 + 1 to r1 + 1 are dropped
      if (capture >= ring_d1 + 1 && (ring_in_reset || capture <= ring_r1 + 1 && ring_r1 > ring_d1)) begin
        want.valid = 1'b0;
        if (want.id > 0) begin
          ring_result[want.id] = 32'hdead_0000;
          ring_done_time[want.id] = $realtime;
        end
      end
      if (!want.valid) begin
        if (ring_out_valid)
          fail($sformatf("ring: flit out (kind %0d addr %03h) for a flit that was dropped", ring_out_kind, ring_out_addr));
      end else if (!ring_out_valid)
        fail($sformatf("ring: no flit out two edges after flit %0d came in (addr %03h)", want.id, want.addr));
      else begin
        if (ring_out_kind != want.kind || ring_out_hops != want.hops || ring_out_addr != want.addr)
          fail($sformatf("ring: flit out kind %0d hops %0d addr %03h, expected kind %0d hops %0d addr %03h",
                         ring_out_kind, ring_out_hops, ring_out_addr, want.kind, want.hops, want.addr));
        if (want.check_data && ring_out_data != want.data)
          fail($sformatf("ring: flit out data %08h, expected %08h", ring_out_data, want.data));
        if (want.id > 0) begin
          ring_result[want.id] = ring_out_data;
          ring_done_time[want.id] = $realtime;
        end
      end
    end else if (ring_out_valid && j > 3 && !(ring_in_reset && j >= ring_d1 + 2)) begin
      fail($sformatf("ring: unexpected flit out (kind %0d addr %03h)", ring_out_kind, ring_out_addr));
    end
    // ring_out_valid as edge j + 1 captures it: its flop is cleared from d1 + 2 to r1 + 2
    if (j + 1 >= ring_d1 + 3 && (ring_in_reset || j + 1 <= ring_r1 + 3) && ring_out_valid)
      fail($sformatf("ring: ring_out_valid at edge d1 + %0d of the ring reset", j + 1 - ring_d1));
    if (ring_d1 > 100 && (j + 1 >= ring_d1 + 1 && j + 1 <= ring_d1 + 3 || !ring_in_reset && j + 1 >= ring_r1 + 2 &&
                          j + 1 <= ring_r1 + 4))
      $display("ring reset edge %s + %0d: ring_out_valid %0d", ring_in_reset ? "d1" : "r1",
               ring_in_reset ? j + 1 - ring_d1 : j + 1 - ring_r1, ring_out_valid);

    // next flit
    if (ring_queue.size() > 0) begin
      flit_t flit;
      flit_expect_t want;
      longint capture;
      flit = ring_queue.pop_front();
      ring_in_valid = 1'b1;
      ring_in_kind = flit.kind;
      ring_in_hops = flit.hops;
      ring_in_addr = flit.addr;
      ring_in_data = flit.data;
      capture = j + 1;
      want.due = j + 2;
      want.id = flit.id;
      want.check_data = 1'b1;
      want.valid = 1'b1;
      want.addr = flit.addr;
      if (flit.kind >= 2) begin
        want.kind = flit.kind;
        want.hops = flit.hops;
        want.data = flit.data;
      end else if (flit.hops != 0) begin
        want.kind = flit.kind;
        want.hops = flit.hops - 4'd1;
        want.data = flit.data;
      end else begin
        want.kind = flit.kind + 2'd2;
        want.hops = '0;
        want.data = '0;
        want.check_data = 1'b0;
      end
      ring_expect.push_back(want);
    end else begin
      ring_in_valid = 1'b0;
      ring_in_kind = '0;
      ring_in_hops = '0;
      ring_in_addr = '0;
      ring_in_data = '0;
    end
  end

  function automatic int ring_post(logic [1:0] kind, logic [3:0] hops, logic [11:0] addr, logic [31:0] data);
    flit_t flit;
    flit.kind = kind;
    flit.hops = hops;
    flit.addr = addr;
    flit.data = data;
    flit.id = ring_next_id++;
    ring_queue.push_back(flit);
    return flit.id;
  endfunction

  task automatic ring_wait(int id, output logic [31:0] data);
    int limit;
    limit = 0;
    while (!ring_result.exists(id)) begin
      @(negedge ring_clk);
      limit++;
      if (limit > 200) begin
        fail($sformatf("ring: no response to flit %0d", id));
        data = '0;
        return;
      end
    end
    data = ring_result[id];
    ring_result.delete(id);
  endtask

  // ---------------------------------------------------------------------------
  // Register model on the ring side

  int  refused_model = 0;
  bit  status_valid_model = 1'b0;

  function automatic bit plan_address(logic [11:0] addr);
    return addr >= 12'h800 && addr <= 12'h8ff;
  endfunction

  function automatic bit writable(logic [11:0] addr);
    return addr == 12'h001 || addr == 12'h002 || (addr >= 12'h010 && addr <= 12'h01f) || plan_address(addr);
  endfunction

  function automatic void ring_model_reset();
    config_frame_minus_one = '0;
    config_reference = '0;
    config_blocks = '0;
    for (int b = 0; b < BEAMS; b++)
      config_offset[b] = '0;
    refused_model = 0;
    arm_armed = 1'b0;
    status_valid_model = 1'b0;
  endfunction

  // Shadow lock as far as the bench can be sure: 1 locked, 0 free, -1 unknown
  function automatic int shadow_locked(realtime at);
    if (!status_valid_model)
      return at - ring_r1_time > CROSSING_NS + 60.0 ? -1 : 1;
    if (arm_armed)
      return 1;
    if (at - swap_boundary_time < ARM_RETURN_NS + 20.0)
      return -1;
    return 0;
  endfunction

  task automatic reg_write(logic [11:0] addr, logic [31:0] data, int expect_refused = -1);
    int id;
    int locked;
    logic [31:0] response;
    locked = shadow_locked($realtime);
    id = ring_post(2'd0, 4'd0, addr, data);
    ring_wait(id, response);
    write_answered(id, addr, data, expect_refused, locked, response);
  endtask

  function automatic void write_answered(int id, logic [11:0] addr, logic [31:0] data, int expect_refused, int locked,
                                         logic [31:0] response);
    bit refused;
    realtime done_at;
    if (response == 32'hdead_0000)
      return;
    refused = response[0];
    if (response[31:1] != 0)
      fail($sformatf("ring: write response data %08h", response));
    if (!writable(addr) && !refused)
      fail($sformatf("ring: write to %03h was done, expected refused", addr));
    if ((addr == 12'h001 || (addr >= 12'h010 && addr <= 12'h01f)) && refused)
      fail($sformatf("ring: write to %03h refused", addr));
    if ((plan_address(addr) || addr == 12'h002) && locked >= 0 && refused != locked[0])
      fail($sformatf("ring: write to %03h %s while the shadow copy is %s", addr, refused ? "refused" : "done",
                     locked ? "locked" : "free"));
    if (expect_refused >= 0 && refused != expect_refused[0])
      fail($sformatf("ring: write to %03h %s", addr, refused ? "refused" : "done"));
    if (refused && plan_address(addr))
      refused_model = (refused_model < 16'hffff) ? refused_model + 1 : refused_model;
    done_at = ring_done_time.exists(id) ? ring_done_time[id] - real'(ring_half_ps) / 1000.0 : $realtime;
    if (ring_done_time.exists(id))
      ring_done_time.delete(id);
    if (refused)
      return;
    if (addr == 12'h001) begin
      config_frame_minus_one = data[6:0];
      config_reference = data[11:8];
      config_blocks = data[23:12];
      config_written = done_at;
    end else if (addr >= 12'h010 && addr <= 12'h01f) begin
      config_offset[addr[3:0]] = data[8:0];
      config_written = done_at;
    end else if (addr == 12'h002 && data[0]) begin
      arm_armed = 1'b1;
      arm_time = done_at;
    end else if (plan_address(addr)) begin
      int copy;
      int e;
      copy = 1 - seq_active;
      e = int'(addr[7:1]);
      if (addr[0])
        plan[copy][e][63:32] = data;
      else
        plan[copy][e][31:0] = data;
      plan_known[copy][e] = 1'b1;
    end
  endfunction

  realtime last_read_edge = 0;

  // The response leaves from the flop loaded at the read's edge R, half a ring cycle
  // before the bench sees it
  task automatic reg_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = ring_post(2'd1, 4'd0, addr, 32'h0);
    ring_wait(id, data);
    if (ring_done_time.exists(id)) begin
      last_read_edge = ring_done_time[id] - real'(ring_half_ps) / 1000.0;
      ring_done_time.delete(id);
    end
  endtask

  task automatic reg_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    reg_read(addr, data);
    compare_read(addr, mask, value, value, 1'b1, data, what);
  endtask

  function automatic void compare_read(logic [11:0] addr, logic [31:0] mask, logic [31:0] now_value,
                                       logic [31:0] old_value, bit fresh, logic [31:0] data, string what);
    if ((data & mask) != (now_value & mask) && (fresh || (data & mask) != (old_value & mask)))
      fail($sformatf("register %03h (%s) reads %08h, expected %08h under mask %08h", addr, what, data, now_value, mask));
  endfunction

  task automatic plan_write(int e, logic [63:0] entry, int expect_refused = -1);
    reg_write(12'h800 + 12'(2 * e), entry[31:0], expect_refused);
    reg_write(12'h800 + 12'(2 * e + 1), entry[63:32], expect_refused);
  endtask

  // Plan halves sent back to back, responses checked as they come
  task automatic plan_burst(logic [63:0] entries [$], int first);
    int ids [$];
    logic [31:0] response;
    int locked;
    locked = shadow_locked($realtime);
    for (int i = 0; i < entries.size(); i++) begin
      ids.push_back(ring_post(2'd0, 4'd0, 12'h800 + 12'(2 * (first + i)), entries[i][31:0]));
      ids.push_back(ring_post(2'd0, 4'd0, 12'h800 + 12'(2 * (first + i) + 1), entries[i][63:32]));
    end
    for (int i = 0; i < ids.size(); i++) begin
      ring_wait(ids[i], response);
      if (locked == 0 && response != 0)
        fail($sformatf("ring: plan write %0d refused with the shadow copy free", i));
      if (response[0] && refused_model < 16'hffff)
        refused_model++;
      if (!response[0]) begin
        int copy;
        int e;
        copy = 1 - seq_active;
        e = first + i / 2;
        if (i % 2)
          plan[copy][e][63:32] = entries[i / 2][63:32];
        else
          plan[copy][e][31:0] = entries[i / 2][31:0];
        plan_known[copy][e] = 1'b1;
      end
    end
    foreach (ids[i])
      if (ring_done_time.exists(ids[i]))
        ring_done_time.delete(ids[i]);
  endtask

  task automatic wait_status_valid();
    logic [31:0] data;
    for (int i = 0; i < 100; i++) begin
      reg_read(12'h003, data);
      if (data[2]) begin
        status_valid_model = 1'b1;
        return;
      end
    end
    fail("STATUS never showed status valid");
  endtask

  task automatic wait_arm_clear();
    logic [31:0] data;
    for (int i = 0; i < 400; i++) begin
      reg_read(12'h002, data);
      if (!data[0])
        return;
    end
    fail("ARM pending never returned to 0");
  endtask

  // ---------------------------------------------------------------------------
  // Waiting on the schedule

  task automatic wait_cycles(longint count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(longint at_edge);
    while (cycle < at_edge)
      @(negedge core_clk);
  endtask

  task automatic wait_slot(int k, int after = 0);
    wait_until(slot_edge(k) + after);
  endtask

  // Beam b streams with its slot-k block offered from edge slot_ideal(k) + lead
  function automatic void stream_aligned(int b, logic [15:0] base, int lead, real rate, int first_slot);
    real block_cycles;
    real offer;
    int blocks_before;
    int first_block;
    block_cycles = real'(BLOCK) / rate;
    offer = slot_ideal(first_slot) + real'(lead);
    blocks_before = 0;
    while (offer - real'(blocks_before) * block_cycles > real'(cycle + 4) + block_cycles)
      blocks_before++;
    while (offer - real'(blocks_before) * block_cycles < real'(cycle + 4))
      blocks_before--;
    first_block = first_slot * blocks_per_slot_stream - blocks_before;
    stream_start(b, base + 16'(first_block), offer - real'(blocks_before) * block_cycles, rate,
                 ((first_block % blocks_per_slot_stream) + blocks_per_slot_stream) % blocks_per_slot_stream,
                 (first_block >= 0) ? first_block / blocks_per_slot_stream : -((-first_block + blocks_per_slot_stream - 1) / blocks_per_slot_stream));
  endfunction

  // Streams at rate fill exactly blocks_per_slot blocks per slot of slot_tod tod cycles
  function automatic real rate_for_slot();
    return real'(BLOCK * blocks_per_slot_stream) /
           (slot_tod * real'(tod_half_ps) / real'(core_half_ps));
  endfunction

  // ---------------------------------------------------------------------------
  // Common start: resets, ring checks, configuration and the first swap

  logic [63:0] test_plan [$];
  int          lead_target [BEAMS];
  bit          window_trace = 1'b0;
  bit          debug_samples = 1'b0;
  logic [15:0] stream_base = 16'h1000;
  int          beam_lead [BEAMS];
  real         beam_rate [BEAMS];
  bit          beam_streams [BEAMS];

  initial begin
    core_rst_n = 1'b0;
    tod_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    for (int b = 0; b < BEAMS; b++) begin
      lead_target[b] = -100000;
      beam_lead[b] = -250;
      beam_rate[b] = FULL_RATE;
      beam_streams[b] = 1'b1;
    end
  end

  task automatic resets_release();
    wait_cycles(24);
    core_rst_n = 1'b1;
    while (tod_cycle < 20)
      @(negedge tod_clk);
    tod_rst_n = 1'b1;
    while (ring_cycle < 20)
      @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic ring_pass_checks();
    int ids [$];
    logic [31:0] data;
    // requests for later nodes and responses pass by, an idle cycle stays idle
    ids.push_back(ring_post(2'd1, 4'd3, 12'h004, 32'h1234_5678));
    ids.push_back(ring_post(2'd0, 4'd15, 12'h801, 32'hcafe_f00d));
    ids.push_back(ring_post(2'd3, 4'd0, 12'h001, 32'h0bad_cafe));
    ids.push_back(ring_post(2'd2, 4'd7, 12'hfff, 32'h0000_0001));
    foreach (ids[i])
      ring_wait(ids[i], data);
    reg_expect(12'h000, 32'hffff_ffff, 32'h4c42_0001, "ID");
    reg_expect(12'h009, 32'hffff_ffff, 32'h0, "unmapped");
    reg_expect(12'h800, 32'hffff_ffff, 32'h0, "PLAN reads 0");
    reg_expect(12'hfff, 32'hffff_ffff, 32'h0, "unmapped");
    reg_write(12'h000, 32'h1, 1);
    reg_write(12'h005, 32'h1, 1);
    reg_write(12'h030, 32'h1, 1);
    reg_write(12'h900, 32'h1, 1);
  endtask

  task automatic configure(int frame_length, int reference, int blocks, int offsets [BEAMS]);
    int ids [$];
    logic [31:0] data;
    reg_write(12'h001, {8'h0, 12'(blocks), 4'(reference), 1'b0, 7'(frame_length - 1)}, 0);
    for (int b = 0; b < BEAMS; b++)
      reg_write(12'h010 + 12'(b), 32'(offsets[b]), 0);
    reg_expect(12'h001, 32'hffff_ffff, {8'h0, 12'(blocks), 4'(reference), 1'b0, 7'(frame_length - 1)}, "CONTROL");
    reg_expect(12'h01f, 32'hffff_ffff, 32'(offsets[15]), "OFFSET[15]");
    schedule_frame_length = frame_length;
    blocks_per_slot_stream = blocks;
  endtask

  // Resets, configuration, plan into copy 1 and its swap at the end of frame 0
  int  bring_frame_length;
  int  bring_reference;
  int  bring_blocks;
  int  bring_offsets [BEAMS];
  bit  bring_both;
  bit  bring_request = 1'b0;

  task automatic bring_up(int frame_length, int reference, int blocks, int offsets [BEAMS], bit both_copies);
    bring_frame_length = frame_length;
    bring_reference = reference;
    bring_blocks = blocks;
    bring_offsets = offsets;
    bring_both = both_copies;
    bring_request = 1'b1;
    while (bring_request)
      @(negedge core_clk);
  endtask

  initial begin
    forever begin
      @(negedge core_clk);
      if (bring_request) begin
        bring_up_steps(bring_frame_length, bring_reference, bring_blocks, bring_offsets, bring_both);
        bring_request = 1'b0;
      end
    end
  end

  task automatic bring_up_steps(int frame_length, int reference, int blocks, int offsets [BEAMS], bit both_copies);
    resets_release();
    wait_status_valid();
    ring_pass_checks();
    configure(frame_length, reference, blocks, offsets);
    plan_burst(test_plan, 0);
    reg_write(12'h002, 32'h1, 0);
    reg_expect(12'h002, 32'h1, 32'h1, "ARM pending after the ARM write");
    plan_write(frame_length, 64'h0, 1);

    slot_tod_origin = tod_cycle + 80;
    slot_index = 0;
    for (int b = 0; b < BEAMS; b++)
      if (lead_target[b] > -100000)
        beam_lead[b] = lead_for(lead_target[b], offsets[b], beam_rate[b]);
    for (int b = 0; b < BEAMS; b++)
      if (beam_streams[b])
        stream_aligned(b, stream_base, beam_lead[b], beam_rate[b], 0);
    schedule_on = 1'b1;

    // frame 0 plays copy 0, which was never written
    seq_uncertain = 1'b0;
    wait_slot(frame_length, 40);
    wait_status_settled();
    reg_expect(12'h003, 32'h0000_0005, 32'h0000_0005, "STATUS after the swap");
    wait_arm_clear();
    reg_expect(12'h003, 32'hffff_0007, {16'(seq_swap_frame), 16'h0005}, "STATUS swap frame");
    if (both_copies) begin
      plan_burst(test_plan, 0);
    end
  endtask

  task automatic wait_status_settled();
    while ($realtime - seq_last_boundary_time < CROSSING_NS + 30.0)
      @(negedge ring_clk);
  endtask

  // A status read shows the core state of an edge up to the crossing time before it
  function automatic bit status_fresh();
    return last_read_edge - seq_status_changed >= CROSSING_NS + 1.0;
  endfunction

  task automatic status_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] now_value, logic [31:0] old_value,
                               string what);
    logic [31:0] data;
    reg_read(addr, data);
    compare_read(addr, mask, now_value, old_value, status_fresh(), data, what);
  endtask

  // Counters and flags against the model
  function automatic void status_compare(logic [11:0] addr, logic [31:0] data, string where);
    bit fresh;
    fresh = status_fresh();
    case (addr)
      12'h004: compare_read(addr, 32'h00ff_ffff, {8'h0, 8'(seq_count), 16'(seq_frames)},
                            {8'h0, 8'(prev_count), 16'(prev_frames)}, fresh, data, {where, ": FRAME"});
      12'h005: compare_read(addr, 32'hffff_ffff, 32'(seq_tod_errors), 32'(prev_tod_errors), fresh, data,
                            {where, ": TOD_ERRORS"});
      12'h006: compare_read(addr, 32'hffff_ffff, 32'(seq_late), 32'(prev_late), fresh, data, {where, ": LATE_REFERENCE"});
      12'h007: compare_read(addr, 32'hffff_ffff, 32'(refused_model), 32'(refused_model), 1'b1, data,
                            {where, ": REFUSED_WRITES"});
      12'h003: compare_read(addr, 32'hffff_0005, {16'(seq_swap_frame), 13'h0, 1'b1, 1'b0, 1'(seq_active)},
                            {16'(prev_swap_frame), 13'h0, 1'b1, 1'b0, 1'(prev_active)}, fresh, data, {where, ": STATUS"});
      12'h008: begin
        logic [15:0] stalled_known;
        logic [15:0] stalled_value;
        stalled_known = '0;
        stalled_value = '0;
        for (int b = 0; b < BEAMS; b++) begin
          longint idle;
          idle = cycle - model_last_take[b];
          if (idle < STALL_EARLY - 200) begin
            stalled_known[b] = 1'b1;
          end else if (idle > STALL_LATE + 200) begin
            stalled_known[b] = 1'b1;
            stalled_value[b] = 1'b1;
          end
        end
        if ((data[15:0] & stalled_known) != stalled_value || data[31:16] != 0)
          fail($sformatf("%s: BEAM_STALLED reads %04h, expected %04h under mask %04h", where, data[15:0], stalled_value,
                         stalled_known));
      end
      default: begin
        int b;
        b = int'(addr[3:0]);
        if (cycle - model_count_changed[b] > 400 &&
            (data[7:0] != 8'(model_cut_count[b]) || data[15:8] != 8'(model_missing_count[b]) || data[31:16] != 0))
          fail($sformatf("%s: BEAM_ERRORS[%0d] reads %08h, expected cut %0d missing %0d", where, b, data,
                         model_cut_count[b], model_missing_count[b]));
      end
    endcase
  endfunction

  string status_where = "";
  bit    status_request = 1'b0;

  task automatic check_status(string where);
    status_where = where;
    status_request = 1'b1;
    while (status_request)
      @(negedge ring_clk);
  endtask

  initial begin
    logic [11:0] addresses [$];
    logic [31:0] data;
    addresses = '{12'h004, 12'h005, 12'h006, 12'h007, 12'h003, 12'h008};
    for (int b = 0; b < BEAMS; b++)
      addresses.push_back(12'h020 + 12'(b));
    forever begin
      @(negedge ring_clk);
      if (status_request) begin
        foreach (addresses[i]) begin
          reg_read(addresses[i], data);
          status_compare(addresses[i], data, status_where);
        end
        status_request = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Tests

  real watchdog_us = 80.0;

  `include "tb/lemur_bha_tests.svh"

  // ---------------------------------------------------------------------------
  // Watchdog and verdict

  bit  finished = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    if ($test$plusargs("trace"))
      window_trace = 1'b1;
    if ($test$plusargs("debug"))
      debug_samples = 1'b1;
    void'($value$plusargs("debug_from=%d", debug_from));
    void'($value$plusargs("debug_to=%d", debug_to));
    void'($value$plusargs("debug_port=%d", debug_port));
    void'($value$plusargs("debug_beam=%d", debug_beam));
    run_test(test_name);
    finish_run();
  end

  // A test may raise the limit at its start
  initial begin
    #1000.0;
    while ($realtime < watchdog_us * 1000.0)
      #1000.0;
    fail($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("run %s: %0d cycles, %0d boundaries, %0d dwells checked (%0d in the delay window, %0d cut), samples data %0d zero %0d either %0d",
             test_name, cycle, seq_boundaries, dwells_checked, dwells_strict, dwells_cut, samples_data, samples_zero,
             samples_either);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    end
    $finish;
  endtask

endmodule
