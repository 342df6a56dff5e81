  // Test sequences of lemur_bha_tb, included inside the module

  int offsets_default [BEAMS];

  function automatic void offsets_spread();
    for (int b = 0; b < BEAMS; b++)
      offsets_default[b] = (b * 7) % 37;
  endfunction

  // Four slots, each port on its own bank, every beam once a frame
  function automatic void plan_rotating(int lengths [4], int guards [4]);
    test_plan.delete();
    for (int e = 0; e < 4; e++) begin
      logic [15:0] beams;
      for (int p = 0; p < PORTS; p++)
        beams[4*p +: 4] = 4'(4 * p + e);
      test_plan.push_back(plan_entry(4'hf, beams, lengths[e], guards[e]));
    end
  endfunction

  // Status reads on the ring while traffic runs
  task automatic ring_background(int count);
    logic [31:0] data;
    for (int i = 0; i < count; i++) begin
      reg_read(12'h004, data);
      reg_read(12'h020 + 12'(i % 16), data);
      repeat (4) @(negedge ring_clk);
    end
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

  // Sustained traffic on every beam and port: the throughput figures and the power workload
  task automatic test_workload();
    int lengths [4] = '{128, 127, 126, 125};
    int guards [4] = '{16, 5, 0, 9};
    offsets_spread();
    plan_rotating(lengths, guards);
    for (int b = 0; b < BEAMS; b++)
      beam_lead[b] = -250 - 8 * (b % 5);
    slot_tod = 384.0 * real'(core_half_ps) / real'(tod_half_ps);
    bring_up(4, 0, 3, offsets_default, 1'b0);
    rate_measure = 1'b1;
    fork
      ring_background(40);
    join_none
    wait_slot(slot_index + 20);
    check_status("workload");
    print_figures();
    rate_measure = 1'b0;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload": test_workload();
      default: fail($sformatf("unknown test '%s'", name));
    endcase
  endtask
