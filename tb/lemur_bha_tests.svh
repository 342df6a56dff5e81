  // Test sequences of lemur_bha_tb, included inside the module

  int offsets_default [BEAMS];

  function automatic void offsets_spread();
    for (int b = 0; b < BEAMS; b++)
      offsets_default[b] = (b * 7) % 37;
  endfunction

  function automatic logic [15:0] four_beams(int b0, int b1, int b2, int b3);
    return {4'(b3), 4'(b2), 4'(b1), 4'(b0)};
  endfunction

  // Four slots, each port on its own bank, every beam once a frame
  function automatic void plan_rotating(int lengths [4], int guards [4]);
    test_plan.delete();
    for (int e = 0; e < 4; e++)
      test_plan.push_back(plan_entry(4'hf, four_beams(e, 4 + e, 8 + e, 12 + e), lengths[e], guards[e]));
  endfunction

  // Slots of 384 cycles, three blocks each at the interface rate
  function automatic void full_rate_slots();
    slot_tod = 384.0 * real'(core_half_ps) / real'(tod_half_ps);
    for (int b = 0; b < BEAMS; b++)
      beam_rate[b] = FULL_RATE;
  endfunction

  // Slots of a whole number of tod cycles, so every boundary sits at the same core phase
  function automatic void exact_slots(int tod_cycles, int blocks);
    real rate;
    slot_tod = real'(tod_cycles);
    rate = real'(BLOCK * blocks) / (slot_tod * real'(tod_half_ps) / real'(core_half_ps));
    for (int b = 0; b < BEAMS; b++)
      beam_rate[b] = rate;
  endfunction

  // Lead in cycles after slot_ideal(k) that gives a lead of samples samples at H for offset offset
  function automatic int lead_for(int samples, int offset, real rate);
    real boundary_after;
    boundary_after = 0.0;
    for (int k = 0; k < 8; k++)
      boundary_after += (real'(slot_boundary(k)) - slot_ideal(k)) / 8.0;
    return int'($floor(boundary_after - (real'(samples + offset) - 0.5) / rate + 0.5));
  endfunction

  // Status reads on the ring while traffic runs
  int ring_background_reads = 0;

  initial begin
    logic [31:0] data;
    forever begin
      @(negedge ring_clk);
      if (ring_background_reads > 0) begin
        reg_read(12'h004, data);
        reg_read(12'h020 + 12'(ring_background_reads % 16), data);
        repeat (4) @(negedge ring_clk);
        ring_background_reads--;
      end
    end
  end

  // Take over counters whose count was left open by an unsettled stretch
  task automatic rebaseline();
    logic [31:0] data;
    wait_status_settled();
    reg_read(12'h004, data);
    seq_frames = int'(data[15:0]);
    reg_read(12'h005, data);
    seq_tod_errors = int'(data[15:0]);
    reg_read(12'h006, data);
    seq_late = int'(data[15:0]);
    seq_status_changed = $realtime;
  endtask

  task automatic expect_strict(int minimum, string what);
    if (dwells_strict < minimum)
      fail($sformatf("%s: only %0d dwells were inside the delay window, expected at least %0d", what, dwells_strict, minimum));
  endtask

  task automatic print_figures();
    real hop_rate;
    real beam_rate_low;
    hop_rate = 1.0e9;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      if (port_cycles[p] == 0) begin
        fail($sformatf("port %0d played no dwell inside the delay window", p));
        rate = 0.0;
      end else
        rate = real'(port_samples[p]) / real'(port_cycles[p]);
      $display("port %0d: %0d samples in %0d cycles of dwells inside the delay window", p, port_samples[p], port_cycles[p]);
      if (rate < hop_rate)
        hop_rate = rate;
    end
    beam_rate_low = 1.0e9;
    for (int b = 0; b < BEAMS; b++) begin
      real rate;
      beam_figure_close(b);
      if (rate_cycles[b] == 0)
        continue;
      rate = real'(rate_samples[b]) / real'(rate_cycles[b]);
      if (rate < beam_rate_low)
        beam_rate_low = rate;
    end
    if (beam_rate_low > 1.0e8) begin
      fail("no beam streamed with valid held");
      beam_rate_low = 0.0;
    end
    $display("FIGURE hop_samples_per_cycle %0.4f", hop_rate);
    $display("FIGURE beam_samples_per_cycle %0.4f", beam_rate_low);
    $display("FIGURE hop_latency_cycles %0d", latency_max);
  endtask

  task automatic print_latencies();
    string line;
    line = "";
    for (int n = 0; n < 16; n++)
      if (latency_count[n] > 0)
        line = {line, $sformatf(" n=%0d: %0d", n, latency_count[n])};
    $display("latencies without bank conflict:%s", line);
  endtask

  // ---------------------------------------------------------------------------
  // workload: every beam and port busy, the figures and the power activity

  // A status read whose edge comes just after the crossing time of a boundary
  task automatic status_soon(string where);
    while ($realtime - seq_last_boundary_time < CROSSING_NS - 12.0)
      @(negedge ring_clk);
    status_expect(12'h004, 32'h00ff_ffff, {8'h0, 8'(seq_count), 16'(seq_frames)}, {8'h0, 8'(prev_count), 16'(prev_frames)},
                  {where, ": FRAME soon after a boundary"});
  endtask

  // Five slots of 192-sample dwells, so over a few frames every beam is read from
  // every block slot; each port on its own bank
  task automatic test_workload();
    int k;
    offsets_spread();
    test_plan.delete();
    test_plan.push_back(plan_entry(4'hf, four_beams(0, 4, 8, 12), 192, 16));
    test_plan.push_back(plan_entry(4'hf, four_beams(1, 5, 9, 13), 191, 3));
    test_plan.push_back(plan_entry(4'hf, four_beams(2, 6, 10, 14), 190, 0));
    test_plan.push_back(plan_entry(4'hf, four_beams(3, 7, 11, 15), 189, 9));
    test_plan.push_back(plan_entry(4'hf, four_beams(1, 6, 11, 12), 100, 40));
    full_rate_slots();
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -300 - 8 * (b % 5);
    bring_up(5, 0, 3, offsets_default, 1'b0);
    rate_measure = 1'b1;
    ring_background_reads = 20;

    // the reference moves to the next beam every second slot
    k = slot_index;
    for (int j = 0; j < 32; j++) begin
      wait_slot(k + j, 60);
      if (j % 2 == 1)
        reg_write(12'h001, {8'h0, 12'd3, 4'((j / 2 + 1) % 16), 1'b0, 7'd4}, 0);
      if (j % 4 == 2)
        status_soon("workload");
    end
    wait_slot(k + 32, 60);
    check_status("workload");
    expect_strict(100, "workload");
    print_latencies();
    print_figures();
    rate_measure = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // wrap: block numbers and positions wrap inside dwells

  task automatic test_wrap();
    int lengths [4] = '{128, 127, 126, 125};
    int guards [4] = '{16, 5, 0, 9};
    offsets_spread();
    offsets_default[3] = 300;
    offsets_default[7] = 500;
    offsets_default[10] = 511;
    plan_rotating(lengths, guards);
    full_rate_slots();
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -250 - 8 * (b % 5);
    beam_lead[3] = -760;
    beam_lead[7] = -1150;
    beam_lead[10] = -1168;
    stream_base = 16'hffe6;
    bring_up(4, 0, 3, offsets_default, 1'b0);
    wait_slot(slot_index + 14);
    check_status("wrap");
    expect_strict(50, "wrap");
  endtask

  // ---------------------------------------------------------------------------
  // plan_swap: swaps armed early and in the last slot, writes refused while armed,
  // slot events that disagree with the count, slot changes during a crossing, and
  // a core reset on the ring edge that takes a swap report

  task automatic test_plan_swap();
    int lengths [4] = '{96, 64, 128, 32};
    int guards [4] = '{4, 0, 20, 2};
    logic [63:0] plan_b [$];
    logic [63:0] plan_c [$];
    int k;
    int g;
    logic [31:0] data;
    offsets_spread();
    plan_rotating(lengths, guards);
    full_rate_slots();
    bring_up(4, 0, 3, offsets_default, 1'b1);

    plan_b.push_back(plan_entry(4'hf, four_beams(1, 5, 9, 13), 64, 32));
    plan_b.push_back(plan_entry(4'hf, four_beams(2, 6, 10, 14), 100, 0));
    plan_b.push_back(plan_entry(4'hf, four_beams(3, 7, 11, 15), 0, 0));
    plan_b.push_back(plan_entry(4'b0110, four_beams(0, 4, 8, 12), 80, 7));
    plan_c.push_back(plan_entry(4'b1001, four_beams(2, 6, 10, 14), 128, 0));
    plan_c.push_back(plan_entry(4'hf, four_beams(0, 5, 10, 15), 33, 12));
    plan_c.push_back(plan_entry(4'b0001, four_beams(7, 0, 0, 0), 65, 1));
    plan_c.push_back(plan_entry(4'hf, four_beams(3, 4, 9, 14), 3, 40));

    // armed early in frame 2: frame 3 plays plan B
    k = ((slot_index + 3) / 4) * 4;
    wait_slot(k, 60);
    plan_burst(plan_b, 0);
    reg_write(12'h002, 32'h1, 0);
    reg_expect(12'h002, 32'hffff_ffff, 32'h1, "ARM pending");
    plan_write(2, plan_entry(4'hf, four_beams(3, 7, 11, 15), 50, 5), 1);
    reg_write(12'h002, 32'h1, 1);
    reg_write(12'h002, 32'h0, 1);
    reg_expect(12'h003, 32'h0000_0006, 32'h0000_0006, "STATUS pending while armed");
    wait_slot(k + 4, 40);
    wait_arm_clear();
    reg_expect(12'h003, 32'hffff_0007, {16'(seq_swap_frame), 16'h0004}, "STATUS after the swap to copy 0");
    if (seq_active != 0)
      fail("plan_swap: the model did not swap to copy 0");

    // armed in the last slot of frame 4: the swap waits for the end of frame 5
    plan_burst(plan_c, 0);
    reg_write(12'h002, 32'h0, 0);
    wait_slot(k + 11, 80);
    reg_write(12'h002, 32'h1, 0);
    wait_slot(k + 13, 40);
    if (seq_active != 0)
      fail("plan_swap: the swap armed in the last slot came a frame early");
    plan_write(0, 64'h0, 1);
    wait_slot(k + 16, 40);
    wait_arm_clear();
    reg_expect(12'h003, 32'hffff_0007, {16'(seq_swap_frame), 16'h0005}, "STATUS after the swap to copy 1");
    if (seq_active != 1)
      fail("plan_swap: the model did not swap to copy 1");

    // slot events that disagree: slot 0 without its frame flag, a frame flag in
    // slot 2, and a slot number that skips one
    schedule_bad_frame = k + 20;
    wait_slot(k + 21, 40);
    schedule_bad_frame = k + 26;
    wait_slot(k + 27, 40);
    schedule_skip_slot = k + 29;
    wait_slot(k + 33, 60);
    if (seq_mismatches != 3)
      fail($sformatf("plan_swap: %0d mismatching slot events seen, expected 3", seq_mismatches));
    check_status("plan_swap");

    // tod_slot moves on, away and back while the slot's event crosses: the later
    // change replaces the waiting one, so the core sees the same slot again, a
    // mismatch, and then the next slot in step. blocks_per_slot 0 lets S follow
    // the reference again at that next slot.
    reg_write(12'h001, {8'h0, 12'd0, 4'd0, 1'b0, 7'd3}, 0);
    g = slot_index + 2;
    while (g % 4 != 1 && g % 4 != 2)
      g++;
    schedule_glitch_slot = g;
    wait_until(slot_boundary(g) + 1);
    for (int p = 0; p < PORTS; p++)
      port_state[p] = PORT_ANY;
    wait_until(slot_boundary(g) + 60);
    begin
      boundary_t repeated;
      repeated.at_edge = cycle;
      repeated.time_ns = $realtime;
      repeated.slot = g % 4;
      repeated.frame = 1'b0;
      take_boundary(repeated);
    end
    for (int p = 0; p < PORTS; p++)
      port_state[p] = PORT_ANY;
    wait_slot(g + 2, 60);
    reg_write(12'h001, {8'h0, 12'd3, 4'd0, 1'b0, 7'd3}, 0);
    wait_slot(g + 4, 60);
    if (seq_mismatches != 4)
      fail($sformatf("plan_swap: %0d mismatching slot events seen, expected 4", seq_mismatches));
    check_status("after a slot change during a crossing");
    reg_read(12'h002, data);

    // the first core reset of this run, so the status and configuration
    // transfers are still in step
    core_reset_at_report();
  endtask

  // ---------------------------------------------------------------------------
  // window: the edges of the delay window at the nominal rate

  task automatic test_window();
    logic [15:0] low_beams;
    int lead_on;
    int lead_early;
    int strict_before;
    int jump_slot;
    for (int b = 0; b < BEAMS; b++) begin
      offsets_default[b] = 0;
      beam_streams[b] = 1'b0;
    end
    blocks_per_slot_stream = 3;
    exact_slots(48, 3);
    slot_tod_origin = 0;

    // slot 0: D = 16, beam 2 on time, beam 5 one microsecond (491.5 samples) early
    // slot 1: D = 128, beam 8 on time, beam 11 one microsecond early, shifted by O = 64,
    //         and beam 5 as early as in slot 0, so its block eight behind the writer
    //         is read past the writer's word
    // slot 2: D = 128 outside the window, beam 13 too early and beam 14 too late
    test_plan.delete();
    test_plan.push_back(plan_entry(4'b0011, four_beams(2, 5, 0, 0), 16, 8));
    test_plan.push_back(plan_entry(4'b1101, four_beams(5, 0, 8, 11), 128, 8));
    test_plan.push_back(plan_entry(4'b0011, four_beams(13, 14, 0, 0), 128, 8));
    offsets_default[11] = 64;
    lead_on = 17;
    lead_early = lead_on + 491;
    beam_streams[0] = 1'b1;
    beam_streams[2] = 1'b1;
    beam_streams[5] = 1'b1;
    beam_streams[8] = 1'b1;
    beam_streams[11] = 1'b1;
    beam_streams[13] = 1'b1;
    beam_streams[14] = 1'b1;
    beam_lead[0] = -120;
    lead_target[2] = lead_on;
    lead_target[5] = lead_early;
    lead_target[8] = ceil_054(128) + 6 + 3;
    lead_target[11] = ceil_054(128) + 6 + 3 + 491 - 64;
    lead_target[13] = 530;
    lead_target[14] = 40;
    // Block numbers with their high bits set, so that a port that waits on beam 14
    // and asks again from a wrong block reads it as missing
    stream_base = 16'hff00;
    window_trace = 1'b1;
    bring_up(3, 0, 3, offsets_default, 1'b0);
    strict_before = dwells_strict;
    wait_slot(slot_index + 15);
    check_status("window");
    // slots 0 and 1 of five frames, two ports each
    expect_strict(strict_before + 18, "window");

    // Beam 5 jumps 32,767 blocks with the block six after the one that the next
    // slot 0 reads. That block is still in its buffer slot, but it is now 32,764
    // blocks ahead of the writer, so port 1 must wait through the slot.
    jump_slot = ((slot_index + 5) / 3) * 3;
    stream_edit(5, jump_slot + 2, 0, EDIT_RENUMBER, 32766);
    wait_slot(jump_slot + 1, 60);
  endtask

  // ---------------------------------------------------------------------------
  // Plan for the reset runs: pair 3 (beams 12 to 15) idle, port 3 idle in slots 0 and 1.
  // The dwells of slot 0 still play data when the core reset comes.

  function automatic void plan_reset();
    test_plan.delete();
    test_plan.push_back(plan_entry(4'b0111, four_beams(0, 4, 8, 0), 144, 10));
    test_plan.push_back(plan_entry(4'b0111, four_beams(1, 5, 9, 0), 64, 0));
    test_plan.push_back(plan_entry(4'b1111, four_beams(2, 6, 10, 13), 120, 4));
    test_plan.push_back(plan_entry(4'b1111, four_beams(3, 7, 11, 8), 77, 3));
  endfunction

  // Streams of pair 3 start at edge first_edge with the first block of slot k
  function automatic void start_pair3(int k, longint first_edge);
    for (int b = 12; b < 16; b++)
      stream_start(b, stream_base + 16'(k * blocks_per_slot_stream), real'(first_edge), beam_rate[b], 0, k);
  endfunction

  // ---------------------------------------------------------------------------
  // reset_core: core reset alone in mid-traffic, one pair and one port idle

  task automatic test_reset_core();
    int k;
    int swaps_before;
    longint release_edge;
    watchdog_us = 160.0;
    offsets_spread();
    plan_reset();
    full_rate_slots();
    for (int b = 12; b < 16; b++)
      beam_streams[b] = 1'b0;
    // beams 2, 6 and 10 are a quarter into the block that slot k + 2 reads when
    // the reset comes, so that block must read as missing afterwards
    beam_lead[2] = -668;
    beam_lead[6] = -668;
    beam_lead[10] = -668;
    bring_up(4, 0, 3, offsets_default, 1'b1);
    swaps_before = swaps;

    // reset in slot 0 of a frame, while ports 0 to 2 play; a swap armed just before
    // it is kept by the ring and taken at the first frame end after it
    k = ((slot_index + 3) / 4) * 4;

    // beam 8 sends nothing from just before the reset until the second block of
    // slot k + 3, which has no slot start and so must be dropped whole: port 3
    // reads it in slot k + 3, within 1,024 cycles of the reset
    stream_edit(8, k + 1, 0, EDIT_GAP, 7);

    wait_slot(k, 40);
    reg_write(12'h002, 32'h1, 0);
    wait_slot(k, 150);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (19) @(negedge core_clk);
    // pair 3 offers from r1, the first edge that samples the pin high
    start_pair3(k + 1, cycle + 3);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_edge = cycle + 1;
    wait_cycles(10);
    if (core_r1 != release_edge)
      fail("bench: core reset release edge");
    // every beam offers from edge r1 or before; the first transfer after the reset
    // comes within 3 edges of r1 + 3, the first edge that can see beam_ready
    begin
      longint first;
      first = NEVER;
      for (int b = 0; b < BEAMS; b++) begin
        if (b != 8 && (first_after_reset[b] < core_r1 + 3 || first_after_reset[b] > core_r1 + 6))
          fail($sformatf("reset_core: beam %0d, offering since edge r1 or before, first taken at r1 + %0d",
                         b, first_after_reset[b] - core_r1));
        if (b != 8 && first_after_reset[b] >= 0 && first_after_reset[b] < first)
          first = first_after_reset[b];
      end
      $display("reset_core: first transfer after the reset at edge r1 + %0d", first - core_r1);
    end
    // the port idle through the reset plays pair 3 in slot 2 of the next frames
    wait_slot(k + 12, 100);
    check_status("reset_core");
    if (swaps != swaps_before + 1 || seq_active != 1)
      fail("reset_core: the swap armed before the core reset was not taken after it");
    expect_strict(20, "reset_core");

    seq_uncertain = 1'b1;
    for (int i = 0; i < CORE_RESET_SWEEP; i++)
      core_reset_after_swap(i);
    core_reset_over_slots();
  endtask

  // Core resets 5 to 95 ns after the boundary at which a swap plays, around the
  // arrival of its report, each at another phase of the crossings. FRAME is read on every ring edge of the reset
  // and must show the core state of before it. Afterwards, with ARM pending 0 the
  // ring holds no arm, so copy 0 must play past the next frame end, and with
  // ARM pending 1 the arm must complete there.
  localparam int CORE_RESET_SWEEP = 20;

  task automatic core_reset_after_swap(int step);
    int k;
    longint delay_cycles;

    wait_arm_clear();
    k = ((slot_index + 3) / 4) * 4;
    wait_slot(k, 60);
    reg_write(12'h002, 32'h1, 0);

    delay_cycles = 5 * step + 5;
    wait_until(slot_boundary(k + 4) + delay_cycles);
    #(0.47 * real'(step % 2) + 0.1);
    core_reset_checked(k, 13 + step % 3);
  endtask

  // Status and configuration transfers each take 6 ring cycles while no reset comes
  localparam real TRANSFER_NS = 60.0;
  // The ring takes a status snapshot about 29 ns after the core loads it
  localparam real REPORT_LOAD_NS = 29.0;
  localparam real RELEASE_AHEAD_NS = 30.0;

  // Core reset on the ring edge that takes the swap report. From the ring's reset
  // release until the first core reset, the ring loads each configuration snapshot
  // on an edge that also takes a status snapshot, so the report's edge loads one
  // that still carries the arm, and the core must not take it after the reset.
  // We find the capture edges from FRAME read on every ring edge over a boundary,
  // pick a frame end that lies at least 5 ns from a snapshot's load, and drop
  // core_rst_n 1 ns after the predicted edge. A stale arm would last only until
  // the next snapshot, so the release comes 30 ns before the last slot's boundary,
  // whose fetch would then take it. This must run before any other core reset,
  // which moves the two transfers apart.
  task automatic core_reset_at_report();
    int k;
    int ids [$];
    logic [31:0] data;
    logic [31:0] last;
    realtime capture_edge;
    realtime report_edge;
    realtime margin;

    wait_arm_clear();
    k = ((slot_index + 3) / 4) * 4;
    wait_slot(k, 0);
    while (ring_queue.size() > 0 || ring_expect.size() > 0)
      @(negedge ring_clk);
    for (int i = 0; i < 12; i++)
      ids.push_back(ring_post(2'd1, 4'd0, 12'h004, 32'h0));
    capture_edge = -1.0;
    foreach (ids[i]) begin
      realtime read_edge;
      ring_wait(ids[i], data);
      read_edge = ring_done_time[ids[i]] - real'(ring_half_ps) / 1000.0;
      ring_done_time.delete(ids[i]);
      if (i > 0 && data != last && capture_edge < 0.0)
        capture_edge = read_edge - real'(2 * ring_half_ps) / 1000.0;
      last = data;
    end
    if (capture_edge < 0.0) begin
      fail($sformatf("%s: FRAME did not change within 12 ring cycles of a boundary", test_name));
      return;
    end

    // frame end whose report has a clear capture edge
    forever begin
      report_edge = capture_edge;
      while (report_edge - REPORT_LOAD_NS < slot_boundary_time(k + 4))
        report_edge += TRANSFER_NS;
      margin = report_edge - REPORT_LOAD_NS - slot_boundary_time(k + 4);
      if (margin >= 5.0 && margin <= TRANSFER_NS - 5.0)
        break;
      k += 4;
    end
    wait_slot(k, 200);
    reg_write(12'h002, 32'h1, 0);

    wait_until(slot_boundary(k + 4));
    while ($realtime < report_edge - 10.0)
      @(negedge ring_clk);
    #(report_edge + 1.0 - $realtime);
    core_reset_checked(k, 0, slot_boundary_time(k + 7) - RELEASE_AHEAD_NS);
  endtask

  // Core reset now, after the swap at the boundary of slot k + 4, for ring_cycles
  // ring cycles or until release_at
  task automatic core_reset_checked(int k, int ring_cycles, realtime release_at = 0.0);
    int ids [$];
    realtime reset_time;
    realtime release_time;
    logic [31:0] held [2];
    logic [31:0] data;
    bit pending;
    bit changed;

    changed = 1'b0;
    held[0] = {8'h0, 8'(seq_count), 16'(seq_frames)};
    held[1] = {8'h0, 8'(prev_count), 16'(prev_frames)};
    core_rst_n = 1'b0;
    reset_time = $realtime;
    for (int i = 0; i < 12; i++)
      ids.push_back(ring_post(2'd1, 4'd0, 12'h004, 32'h0));
    repeat (ring_cycles) @(negedge ring_clk);
    while ($realtime < release_at)
      @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    release_time = $realtime;
    foreach (ids[i]) begin
      realtime read_edge;
      ring_wait(ids[i], data);
      read_edge = ring_done_time[ids[i]] - real'(ring_half_ps) / 1000.0;
      ring_done_time.delete(ids[i]);
      if (read_edge > reset_time && read_edge < release_time && data != held[0] && data != held[1] && !changed) begin
        changed = 1'b1;
        fail($sformatf("%s: core reset %0.1f ns after the boundary at which a swap plays: FRAME reads %08h %0.1f ns into the reset, expected %08h or %08h from before it (resets, core: the ring keeps its last status until the core sends again)",
                       test_name, reset_time - slot_boundary_time(k + 4), data, read_edge - reset_time, held[0], held[1]));
      end
    end

    while ($realtime < release_time + CROSSING_NS + 100.0)
      @(negedge ring_clk);
    reg_read(12'h002, data);
    pending = data[0];
    wait_until(slot_boundary(k + 8));
    while ($realtime < slot_boundary_time(k + 8) + CROSSING_NS + 40.0)
      @(negedge ring_clk);
    reg_read(12'h003, data);
    $display("%s: core reset %0.1f ns after the boundary at which a swap plays: ARM pending %0d after it, STATUS %08h after the next frame end",
             test_name, reset_time - slot_boundary_time(k + 4), pending, data);
    if (!pending && data[0])
      fail($sformatf("%s: core reset %0.1f ns after the boundary at which a swap plays: ARM pending read 0 after it, yet copy 1 plays from the next frame end (STATUS %08h); resets, core: an arm still pending completes at the first frame end after the reset, otherwise copy 0 plays",
                     test_name, reset_time - slot_boundary_time(k + 4), data));
    if (pending && !data[0])
      fail($sformatf("%s: core reset %0.1f ns after the boundary at which a swap plays: ARM pending read 1 after it, yet copy 0 plays from the next frame end (STATUS %08h)",
                     test_name, reset_time - slot_boundary_time(k + 4), data));
  endtask

  function automatic realtime slot_boundary_time(int k);
    return real'(slot_boundary(k)) * real'(2 * core_half_ps) / 1000.0 - real'(core_half_ps) / 1000.0;
  endfunction

  // Core reset across three slot changes while the tod inputs run in step. After
  // it the core sees at most the latest event from before the release, as its
  // idle and uncounted first boundary, so TOD_ERRORS stays 0.
  task automatic core_reset_over_slots();
    int k;
    logic [31:0] data;
    wait_arm_clear();
    // The latest event of the reset is slot 3, so slot 0 follows it in step even
    // with the reset frame length that the core may still hold at that boundary
    k = ((slot_index + 4) / 4) * 4;
    wait_slot(k, 100);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_slot(k + 3, 150);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    // the mended first boundary may be the latest event from the reset, and then
    // the next slot plays
    @(negedge core_clk);
    hop_quiet = 1'b0;
    wait_slot(k + 6, 0);
    while ($realtime - seq_last_boundary_time < CROSSING_NS + 40.0)
      @(negedge ring_clk);
    reg_read(12'h005, data);
    if (data != 0)
      fail($sformatf("reset_core: TOD_ERRORS reads %0d after a core reset across three slot changes, with every slot event in step (tod slot events: at the core only the latest is seen; the first boundary after a core reset is not counted)",
                     data));
  endtask

  // ---------------------------------------------------------------------------
  // reset_tod_ring: tod reset alone, then ring reset alone, each in mid-traffic

  task automatic test_reset_tod_ring();
    int k;
    int ids [$];
    logic [31:0] responses [$];
    logic [31:0] data;
    logic [31:0] control;
    offsets_spread();
    plan_reset();
    full_rate_slots();
    for (int b = 12; b < 16; b++)
      beam_streams[b] = 1'b0;
    bring_up(4, 0, 3, offsets_default, 1'b1);

    // tod reset over the change of slot k: no event comes from that change or from
    // one captured at r1, and the change captured at r1 + 1 gives one, a mismatch
    k = slot_index + 2;
    while (tod_cycle < slot_change_negedge(k) - 8)
      @(negedge tod_clk);
    schedule_on = 1'b0;
    tod_rst_n = 1'b0;
    repeat (8) @(negedge tod_clk);
    tod_change(k % 4, (k % 4) == 0);
    repeat (12) @(negedge tod_clk);
    tod_rst_n = 1'b1;
    tod_change((k + 2) % 4, ((k + 2) % 4) == 0);
    @(negedge tod_clk);
    if (tod_r1 != tod_cycle)
      fail("bench: tod reset release edge");
    tod_change((k + 1) % 4, ((k + 1) % 4) == 0);
    slot_index = k + 2;
    schedule_on = 1'b1;
    wait_slot(k + 2, 60);
    if (seq_mismatches != 1)
      fail($sformatf("reset_tod_ring: %0d mismatches after the tod reset, expected 1", seq_mismatches));
    wait_slot(k + 5, 60);
    check_status("after the tod reset");

    // ring reset in mid-slot, with a swap armed that it must cancel; flits during
    // it and right after its end
    k = ((slot_index + 3) / 4) * 4;
    wait_slot(k, 40);
    reg_write(12'h002, 32'h1, 0);
    wait_slot(k, 120);
    seq_uncertain = 1'b1;

    // flits captured at d1, whose response leaves at d1 + 1, and at d1 + 1, which is dropped
    while (ring_queue.size() > 0 || ring_expect.size() > 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
    ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    repeat (2) @(negedge ring_clk);
    ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd2, 12'h001, 32'h0));
    ids.push_back(ring_post(2'd0, 4'd0, 12'h001, 32'h1));
    repeat (16) @(negedge ring_clk);
    // these flits are captured from r1 on, one per edge
    @(posedge ring_clk);
    ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h003, 32'h0));
    ids.push_back(ring_post(2'd0, 4'd0, 12'h800, 32'(plan_entry(4'hf, four_beams(3, 7, 11, 15), 100, 10))));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h003, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h001, 32'h0));
    ids.push_back(ring_post(2'd1, 4'd0, 12'h002, 32'h0));
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    foreach (ids[i]) begin
      ring_wait(ids[i], data);
      responses.push_back(data);
    end
    if (responses[0] != 32'h4c42_0001)
      fail($sformatf("reset_tod_ring: ID read captured at d1 gave %08h", responses[0]));
    for (int i = 1; i < 7; i++)
      if (responses[i] != 32'hdead_0000)
        fail($sformatf("reset_tod_ring: flit %0d, captured from d1 + 1 to r1 + 1, was answered", i));
    if (responses[7] != 32'h4c42_0001)
      fail($sformatf("reset_tod_ring: ID read captured at r1 + 2 gave %08h", responses[7]));
    if (!responses[8][2] && responses[8] != 32'h2)
      fail($sformatf("reset_tod_ring: STATUS reads %08h before the first status transfer", responses[8]));
    if (!responses[10][2] && !responses[9][0])
      fail("reset_tod_ring: plan write done before any status transfer arrived");
    if (responses[9][0] && refused_model < 16'hffff)
      refused_model++;
    if (responses[9] == 32'h0)
      plan[1 - seq_active][0][31:0] = 32'(plan_entry(4'hf, four_beams(3, 7, 11, 15), 100, 10));
    if (responses[11] != 32'h0)
      fail($sformatf("reset_tod_ring: CONTROL reads %08h after the ring reset", responses[11]));

    // refused until status valid, then done
    wait_status_valid();
    plan_write(127, 64'h0, 0);
    reg_expect(12'h007, 32'hffff_ffff, 32'(refused_model), "REFUSED_WRITES after the ring reset");
    control = {8'h0, 12'd3, 4'd0, 1'b0, 7'd3};
    reg_write(12'h001, control, 0);
    for (int b = 0; b < BEAMS; b++)
      reg_write(12'h010 + 12'(b), 32'(offsets_default[b]), 0);
    wait_cycles(400);
    k = slot_index;
    wait_slot(k + 1, 40);
    rebaseline();
    seq_uncertain = 1'b0;
    wait_slot(k + 8, 60);
    check_status("after the ring reset");
    if (swaps != 1)
      fail($sformatf("reset_tod_ring: %0d swaps, expected only the one at start-up", swaps));
    ring_reset_over_swap();
  endtask

  // Ring reset over the frame end at which the core takes a swap armed before it.
  // The core keeps its configuration through a ring reset, so the swap is taken
  // during the reset, and every snapshot from after the reset shows the new copy
  // and the new frame. Flits run back to back from r1 on.
  task automatic ring_reset_over_swap();
    int k;
    int ids [$];
    logic [31:0] responses [$];
    logic [11:0] addresses [$];
    logic [31:0] data;
    int old_copy;
    int old_frame;
    int valid_from;
    logic [6:0]  keep_frame_minus_one;
    logic [3:0]  keep_reference;
    logic [11:0] keep_blocks;
    logic [8:0]  keep_offset [BEAMS];

    wait_arm_clear();
    k = ((slot_index + 3) / 4) * 4;
    wait_slot(k, 40);
    reg_read(12'h003, data);
    old_copy = int'(data[0]);
    reg_read(12'h004, data);
    old_frame = int'(data[15:0]);
    reg_write(12'h002, 32'h1, 0);
    seq_uncertain = 1'b1;

    keep_frame_minus_one = config_frame_minus_one;
    keep_reference = config_reference;
    keep_blocks = config_blocks;
    keep_offset = config_offset;
    wait_slot(k + 2, 100);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    @(negedge ring_clk);
    // the core still holds the ring's configuration and the arm
    config_frame_minus_one = keep_frame_minus_one;
    config_reference = keep_reference;
    config_blocks = keep_blocks;
    config_offset = keep_offset;
    arm_armed = 1'b1;

    wait_until(slot_boundary(k + 4) + 100);
    while (ring_queue.size() > 0 || ring_expect.size() > 0)
      @(negedge ring_clk);
    @(posedge ring_clk);
    for (int i = 0; i < 2; i++) begin
      addresses.push_back(12'h000);
      ids.push_back(ring_post(2'd1, 4'd0, 12'h000, 32'h0));
    end
    for (int i = 0; i < 30; i++) begin
      logic [11:0] addr;
      addr = (i % 3 == 0) ? 12'h003 : (i % 3 == 1) ? 12'h004 : 12'h8fe;
      addresses.push_back(addr);
      ids.push_back(ring_post((i % 3 == 2) ? 2'd0 : 2'd1, 4'd0, addr, 32'h0));
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_model_reset();

    // flit i + 2 is captured at r1 + 2 + i
    foreach (ids[i]) begin
      ring_wait(ids[i], data);
      responses.push_back(data);
    end
    valid_from = -1;
    foreach (ids[i]) begin
      data = responses[i];
      if (i < 2 || data == 32'hdead_0000)
        continue;
      case (addresses[i])
        12'h003: begin
          if (data[2] && valid_from < 0)
            valid_from = i;
          if (data != 32'h0000_0002 && !(data[2] && data[0] == !old_copy[0]))
            fail($sformatf("reset_tod_ring: STATUS reads %08h at r1 + %0d, a snapshot from before the ring reset (copy %0d); status valid must stay 0 until a status transfer from after the ring reset arrives",
                           data, i, old_copy));
          if (valid_from >= 0 && !data[2])
            fail($sformatf("reset_tod_ring: STATUS reads %08h at r1 + %0d, status valid fell", data, i));
        end
        12'h004:
          if (data != 0 && int'(data[15:0]) <= old_frame)
            fail($sformatf("reset_tod_ring: FRAME reads %08h at r1 + %0d, frame %0d of before the ring reset; a status read must show the core state of no more than 160 ns before it",
                           data, i, data[15:0]));
        default: begin
          if (data[0] && refused_model < 16'hffff)
            refused_model++;
          // the STATUS read right after a done write shows the state that allowed it
          if (!data[0] && i + 1 < responses.size() && !responses[i + 1][2])
            fail($sformatf("reset_tod_ring: PLAN write at r1 + %0d done, but STATUS at r1 + %0d reads %08h; plan writes after a ring reset alone are refused until the first status transfer arrives",
                           i, i + 1, responses[i + 1]));
        end
      endcase
    end
    foreach (ids[i])
      if (ring_done_time.exists(ids[i]))
        ring_done_time.delete(ids[i]);

    wait_status_valid();
    reg_read(12'h003, data);
    if (data[0] != !old_copy[0])
      fail($sformatf("reset_tod_ring: STATUS reads %08h after the ring reset, the swap taken during it is not shown", data));
    wait_arm_clear();
    reg_write(12'h001, {8'h0, 12'd3, 4'd0, 1'b0, 7'd3}, 0);
    for (int b = 0; b < BEAMS; b++)
      reg_write(12'h010 + 12'(b), 32'(offsets_default[b]), 0);
    wait_cycles(400);
    k = slot_index;
    wait_slot(k + 1, 40);
    rebaseline();
    seq_uncertain = 1'b0;
    wait_slot(k + 6, 60);
    check_status("after the ring reset over a swap");
    if (swaps != 2)
      fail($sformatf("reset_tod_ring: %0d swaps, expected the one at start-up and the one during the ring reset", swaps));
  endtask

  // ---------------------------------------------------------------------------
  // conflict: three ports on each bank in turn at the nominal rate, four ports on
  // one bank, one beam on two ports, writes held back by four ports on their bank,
  // and the longest wait of a port for its next word

  task automatic test_conflict();
    int k;
    int strict_before;
    logic [63:0] last_served [$];
    offsets_spread();
    test_plan.delete();
    for (int j = 0; j < 8; j++) begin
      int beams [4];
      logic [15:0] field;
      beams[j % 4] = 2 * j;
      beams[(j + 1) % 4] = 2 * j + 1;
      beams[(j + 2) % 4] = 2 * j;
      beams[(j + 3) % 4] = (2 * j + 8) % 16;
      field = four_beams(beams[0], beams[1], beams[2], beams[3]);
      // slot 5 keeps bank 5 busy on every cycle ahead of its three-port slot
      if (j == 5)
        test_plan.push_back(plan_entry(4'hf, four_beams(10, 11, 10, 11), 330, 0));
      test_plan.push_back(plan_entry(4'hf, field, 128, 8));
    end
    test_plan.push_back(plan_entry(4'hf, four_beams(2, 3, 2, 3), 128, 8));
    test_plan.push_back(plan_entry(4'hf, four_beams(13, 12, 13, 12), 128, 8));
    test_plan.push_back(plan_entry(4'hf, four_beams(7, 6, 7, 6), 330, 0));
    test_plan.push_back(plan_entry(4'hf, four_beams(0, 10, 10, 4), 128, 8));
    // slot 13 does the same for bank 0 ahead of slot 0
    test_plan.push_back(plan_entry(4'hf, four_beams(1, 0, 1, 0), 330, 0));
    exact_slots(48, 3);
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -460;
    beam_lead[0] = -250;
    bring_up(14, 0, 3, offsets_default, 1'b0);
    k = ((slot_index + 13) / 14) * 14;

    // Writes while four ports keep the bank busy wait the longest, and beams 10
    // and 11 finish their words in the same cycles, so every word of beam 11
    // waits its full 4 cycles. In slot k + 5 beam 10 also steps back after the
    // block that slot k + 6 reads second: its next block becomes the reference,
    // and the two blocks before it must read as missing in slot k + 6.
    stream_edit(10, k + 6, 1, EDIT_BACK, 8, 3);

    // In slot k + 13 beam 1 has a slot start on the fifth sample of the block that
    // slot k + 14 reads second, while the write of its first word still waits
    stream_edit(1, k + 14, 1, EDIT_SLOT_AT, 4);

    // While four ports read bank 3 in slots k + 11, k + 25 and k + 39, beam 7 has
    // slot starts 4 to 6 samples into blocks that those slots read. The write of
    // the first word waits on the reads, so a cut can come in the very edge that
    // grants it, and the block must still read as missing.
    stream_edit(7, k + 12, 1, EDIT_SLOT_AT, 4);
    stream_edit(7, k + 26, 1, EDIT_SLOT_AT, 5);
    stream_edit(7, k + 26, 2, EDIT_SLOT_AT, 4);
    stream_edit(7, k + 40, 1, EDIT_SLOT_AT, 6);

    wait_slot(k + 28, 60);
    check_status("conflict");
    // the three-port slots and the shared beam, two frames
    expect_strict(70, "conflict");

    // From slot k + 42 a plan of its own: port 3 reads bank 5 alone, which leaves
    // the bank's pointer serving it last in the next slot. There two of ports 0 to
    // 2 read beam 10 (lane 1) and port 3 beam 11 (lane 3), so port 3 asks for each
    // word in the same cycle as one of them, and the other asks a cycle later.
    // When the writes of beams 10 and 11 are both urgent, port 3 waits two reads
    // and two writes for a word, one cycle more than a FIFO of 3 words covers.
    // Whether the urgent writes meet that wait depends on their phase against the
    // boundary, so both beams slip 4 cycles after the first frame of the plan.
    for (int i = 0; i < 7; i++) begin
      int beams [4];
      beams[0] = 10;
      beams[1] = 10;
      beams[2] = 10;
      beams[3] = 11;
      beams[2 - i % 3] = 2;
      last_served.push_back(plan_entry(4'b1000, four_beams(0, 0, 0, 10), 32, 0));
      last_served.push_back(plan_entry(4'hf, four_beams(beams[0], beams[1], beams[2], beams[3]), 128, 8));
    end
    stream_edit(10, k + 56, 0, EDIT_PAUSE, 4);
    stream_edit(11, k + 56, 0, EDIT_PAUSE, 4);
    plan_burst(last_served, 0);
    reg_write(12'h002, 32'h1, 0);
    wait_slot(k + 42, 60);
    strict_before = dwells_strict;
    wait_slot(k + 70, 60);
    // every dwell but those of the five slots around the slip
    expect_strict(strict_before + 59, "conflict with port 3 served last");
    check_status("conflict with port 3 served last");
  endtask

  // ---------------------------------------------------------------------------
  // lanes: offsets 1 to 3 modulo 4, lengths that are not whole words

  task automatic test_lanes();
    int offsets [BEAMS] = '{1, 2, 3, 5, 6, 7, 9, 130, 131, 257, 258, 259, 509, 510, 511, 0};
    int lengths [8] = '{1, 2, 3, 5, 61, 62, 63, 127};
    int guards [8] = '{0, 3, 1, 0, 2, 0, 5, 1};
    test_plan.delete();
    for (int e = 0; e < 8; e++) begin
      int r;
      r = (e < 4) ? 0 : 1;
      test_plan.push_back(plan_entry(4'hf, four_beams(4 * ((0 + r) % 4) + e % 4, 4 * ((1 + r) % 4) + e % 4,
                                                       4 * ((2 + r) % 4) + e % 4, 4 * ((3 + r) % 4) + e % 4),
                                     lengths[e], guards[e]));
    end
    full_rate_slots();
    for (int b = 0; b < BEAMS; b++) begin
      offsets_default[b] = offsets[b];
      beam_lead[b] = 16 - 2 * (offsets[b] + 90);
    end
    bring_up(8, 15, 3, offsets_default, 1'b0);
    wait_slot(slot_index + 16, 60);
    check_status("lanes");
    expect_strict(60, "lanes");
    print_latencies();
  endtask

  // ---------------------------------------------------------------------------
  // stall_late: stalled beams and far numbers, a late reference and one that is
  // just late at every boundary, and a stall longer than the block numbers take
  // to come round

  task automatic test_stall_late();
    int lengths [4] = '{128, 100, 96, 64};
    int guards [4] = '{8, 0, 4, 2};
    int k;
    int stopped;
    int resume;
    logic [31:0] data;
    offsets_spread();
    plan_rotating(lengths, guards);
    exact_slots(45, 3);
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -260;
    lead_target[15] = 1;
    bring_up(4, 0, 3, offsets_default, 1'b0);
    k = slot_index + 2;

    // beams 6 and 10 send nothing for 20 blocks (2600 cycles) and come back 20000
    // blocks ahead and behind; both later return to the common numbering
    stream_edit(6, k, 1, EDIT_GAP, 20);
    stream_edit(6, k + 6, 2, EDIT_RENUMBER, 20000);
    stream_edit(6, k + 10, 0, EDIT_RENUMBER, -20000);
    stream_edit(10, k, 0, EDIT_GAP, 20);
    stream_edit(10, k + 6, 2, EDIT_RENUMBER, -20000);
    stream_edit(10, k + 10, 0, EDIT_RENUMBER, 20000);

    // beam 5 stops after the second block of a slot and comes back in step with the
    // second block of a later slot, without a slot start: that block is dropped, and
    // the next one, whose number differs, is the new reference and plays
    resume = k + 1;
    while (resume % 4 != 2)
      resume++;
    stream_edit(5, resume, 2, EDIT_GAP, 20);

    // the reference sends no slot start for one slot: that boundary takes S from the previous one
    stream_edit(0, k + 14, 0, EDIT_SLOT_AT, -1);

    // beam 15, the reference from slot k + 18 to k + 24, offers its slot starts
    // from H - 1, too late for L (H - 6 is the last edge that counts)
    for (int j = k + 16; j < k + 28; j++)
      stream_edit(15, j, 0, EDIT_OFFER_AT, -1);

    // one beam stops for good; every other beam jumps so that eight slots later S
    // comes round to the stopped beam's old blocks, which must read as missing
    stopped = 8 + (k + 37) % 4;
    stream_edit(stopped, k + 30, 0, EDIT_STOP, 0);
    for (int j = k + 30; j < k + 38; j++)
      for (int b = 0; b < BEAMS; b++)
        if (b != stopped)
          stream_edit(b, j, 0, EDIT_RENUMBER, 8189);

    // each pair in turn sends nothing for 15 blocks while the ports keep reading
    // it: stalled, with its regional clock free to stop, it must answer missing at
    // full rate; pair 0 holds the reference, so S then advances by blocks_per_slot
    for (int j = 0; j < 4; j++)
      for (int b = 4 * j; b < 4 * j + 4; b++)
        if (b != stopped)
          stream_edit(b, k + 42 + 6 * j, 0, EDIT_GAP, 15);

    wait_slot(k + 5, 100);
    reg_read(12'h008, data);
    if (data[15:0] != 16'h0440)
      fail($sformatf("stall_late: BEAM_STALLED reads %04h during the stall, expected 0440", data[15:0]));
    // blocks_per_slot 0 counts as 1 at the boundary without a slot start
    wait_slot(k + 13, 60);
    reg_write(12'h001, {8'h0, 12'd0, 4'd0, 1'b0, 7'd3}, 0);
    wait_slot(k + 14, 60);
    reg_write(12'h001, {8'h0, 12'd3, 4'd0, 1'b0, 7'd3}, 0);
    check_status("after the stalls");
    wait_slot(k + 17, 60);
    check_status("after the missing slot start");
    wait_slot(k + 18, 100);
    reg_write(12'h001, {8'h0, 12'd3, 4'd15, 1'b0, 7'd3}, 0);
    wait_slot(k + 24, 60);
    check_status("with the reference just late");
    reg_write(12'h001, {8'h0, 12'd3, 4'd0, 1'b0, 7'd3}, 0);
    wait_slot(k + 40, 60);
    check_status("after the numbers came round");
    wait_slot(k + 68, 60);
    check_status("after the idle pairs");
  endtask

  // ---------------------------------------------------------------------------
  // overrun: dwells longer than their slot are cut at the boundary

  task automatic test_overrun();
    offsets_spread();
    test_plan.delete();
    test_plan.push_back(plan_entry(4'hf, four_beams(0, 4, 8, 12), 360, 40));
    test_plan.push_back(plan_entry(4'hf, four_beams(1, 5, 9, 13), 100, 400));
    test_plan.push_back(plan_entry(4'hf, four_beams(2, 6, 10, 14), 1000, 0));
    test_plan.push_back(plan_entry(4'hf, four_beams(3, 7, 11, 15), 128, 16));
    full_rate_slots();
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -460;
    beam_lead[0] = -250;
    bring_up(4, 0, 3, offsets_default, 1'b0);
    wait_slot(slot_index + 12, 60);
    check_status("overrun");
    if (dwells_cut < 24)
      fail($sformatf("overrun: only %0d dwells were cut", dwells_cut));
  endtask

  // ---------------------------------------------------------------------------
  // errors: every beam error on every beam but the reference, read after it came;
  // on beam 6 while a port reads the block, on beam 9 eight blocks later; a lost
  // block whose slot the block 8 later overwrites while a port reads it; a slot
  // event that disagrees; a backward step across a nibble of the block number;
  // cuts in every block slot of every beam

  task automatic test_errors();
    int k;
    int lengths [4] = '{128, 128, 128, 128};
    int wide_lengths [4] = '{256, 256, 256, 256};
    int guards [4] = '{8, 8, 8, 8};
    for (int b = 0; b < BEAMS; b++)
      offsets_default[b] = 0;
    plan_rotating(lengths, guards);
    full_rate_slots();
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -300;
    beam_lead[6] = -40;
    beam_lead[9] = -1060;
    beam_lead[12] = -250;
    bring_up(4, 12, 3, offsets_default, 1'b0);
    k = ((slot_index + 6) / 4) * 4;

    // beam b is read in slots k + 4f + b % 4
    for (int b = 0; b < BEAMS; b++) begin
      int e;
      e = b % 4;
      if (b == 12)
        continue;
      stream_edit(b, k + e, (b / 4) % 2, EDIT_SHORT, 20 + b);
      stream_edit(b, k + 4 + e, 1, EDIT_SLOT_AT, 10 + b);
      stream_edit(b, k + 8 + e, 0, EDIT_REPEAT, 8);
      stream_edit(b, k + 12 + e, 1, EDIT_BACK, 8, 2 + b % 4);
      if (b % 2 == 1) begin
        // a jump, then a backward step back into step
        stream_edit(b, k + 16 + e, 0, EDIT_RENUMBER, 5);
        stream_edit(b, k + 20 + e, 0, EDIT_RENUMBER, -5);
      end else begin
        // a backward step while the rest of a block is dropped, and a repeat
        // followed by a jump
        stream_edit(b, k + 16 + e, 1, EDIT_SLOT_AT, 20);
        stream_edit(b, k + 16 + e, 1, EDIT_BACK, 8, 3);
        stream_edit(b, k + 20 + e, 0, EDIT_REPEAT, 8);
        stream_edit(b, k + 20 + e, 1, EDIT_SKIP, 0);
      end
    end
    // beam 9, eight blocks early: a lost block read while the block 8 later overwrites its slot
    stream_edit(9, k + 25, 0, EDIT_SKIP, 0);
    stream_edit(9, k + 29, 1, EDIT_SKIP, 0);
    schedule_skip_slot = k + 26;

    // beam 9 again: a slot start on the third sample cuts the block that takes the
    // slot of the one read in slot k + 29 before its first word is written, so the
    // writer moves on to nine blocks ahead of that one, which must read as missing
    stream_edit(9, k + 31, 2, EDIT_SLOT_AT, 2);

    // beam 0 steps back two blocks from block 1040 (or 1041 where 1040 is in a
    // slot of its other edits), so the step crosses a boundary of the number's
    // second nibble
    begin
      int position;
      position = int'(16'h1040 - stream_base);
      if ((position / 3 - k) % 4 == 0)
        position = int'(16'h1041 - stream_base);
      stream_edit(0, position / 3, position % 3, EDIT_BACK, 8, 2);
    end

    // From k + 32 on every dwell reads four blocks, and every block that a dwell
    // reads is cut after its first words: in two frames each beam is cut in all
    // eight block slots of its buffer
    for (int b = 0; b < BEAMS; b++) begin
      if (b == 12)
        continue;
      for (int f = 8; f < 10; f++) begin
        int j;
        j = k + 4 * f + b % 4;
        stream_edit(b, j, 0, EDIT_SLOT_AT, 20 + b);
        stream_edit(b, j, 1, EDIT_SLOT_AT, 20 + b);
        stream_edit(b, j, 2, EDIT_SLOT_AT, 20 + b);
        stream_edit(b, j + 1, 0, EDIT_SLOT_AT, 20 + b);
      end
    end
    wait_slot(k + 28, 60);
    plan_rotating(wide_lengths, guards);
    plan_burst(test_plan, 0);
    reg_write(12'h002, 32'h1, 0);
    wait_slot(k + 40, 200);
    check_status("errors");
  endtask

  // ---------------------------------------------------------------------------
  // latency: 6 with the bank idle, 5 for a one-word dwell, at most 8 with writes
  // ahead after four ports kept the bank busy up to the boundary

  task automatic test_latency();
    offsets_spread();
    offsets_default[2] = 0;
    offsets_default[4] = 0;
    offsets_default[5] = 0;
    test_plan.delete();
    test_plan.push_back(plan_entry(4'b0011, four_beams(2, 10, 0, 0), 64, 0));
    test_plan.push_back(plan_entry(4'b0011, four_beams(2, 10, 0, 0), 3, 0));
    test_plan.push_back(plan_entry(4'b1111, four_beams(4, 5, 4, 5), 500, 0));
    test_plan.push_back(plan_entry(4'b1100, four_beams(0, 0, 4, 10), 64, 0));
    full_rate_slots();
    for (int b = 0; b < BEAMS; b++) begin
      beam_lead[b] = -300;
      beam_streams[b] = 1'b0;
    end
    beam_streams[0] = 1'b1;
    beam_streams[2] = 1'b1;
    beam_streams[4] = 1'b1;
    beam_streams[5] = 1'b1;
    beam_streams[10] = 1'b1;
    beam_lead[4] = -950;
    beam_lead[5] = -946;
    bring_up(4, 0, 3, offsets_default, 1'b0);
    wait_slot(slot_index + 28, 60);
    check_status("latency");
    print_latencies();
    if (latency_count[5] == 0 || latency_count[6] == 0)
      fail("latency: no dwell showed the uncontested latency");
    $display("FIGURE hop_latency_cycles %0d", latency_max);
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      "wrap": test_wrap();
      "plan_swap": test_plan_swap();
      "window": test_window();
      "reset_core": test_reset_core();
      "reset_tod_ring": test_reset_tod_ring();
      "conflict": test_conflict();
      "lanes": test_lanes();
      "stall_late": test_stall_late();
      "overrun": test_overrun();
      "errors": test_errors();
      "latency": test_latency();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask
