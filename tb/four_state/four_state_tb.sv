// Four-state check that no control output of lemur_bha is unknown after reset
module four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Every reset is held for 20 cycles of the slowest clock (ring_clk).
  localparam real RESET_NS = 200.0;
  localparam int  RUN_CYCLES = 600;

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

  // Clocks
  // The asynchronous clocks start on odd picoseconds so that no edge meets a core edge.
  initial begin
    core_clk = 1'b0;
    forever #0.470 core_clk = ~core_clk;
  end

  initial begin
    tod_clk = 1'b0;
    #1.001;
    forever #4.069 tod_clk = ~tod_clk;
  end

  initial begin
    ring_clk = 1'b0;
    #3.003;
    forever #5.000 ring_clk = ~ring_clk;
  end

  // Outputs by domain, control outputs first
  localparam int PORTS = 10;
  localparam int CORE = 0;
  localparam int RING = 1;

  string   port_name [PORTS] = '{"beam_ready", "hop_valid", "hop_slot_start", "ring_out_valid", "ring_out_kind",
                                 "ring_out_hops", "ring_out_addr", "scan_out", "hop_iq", "ring_out_data"};
  int      port_width [PORTS] = '{16, 4, 4, 1, 2, 4, 12, 18, 128, 32};
  int      port_domain [PORTS] = '{CORE, CORE, CORE, RING, RING, RING, RING, CORE, CORE, RING};
  bit      port_control [PORTS] = '{1, 1, 1, 1, 1, 1, 1, 1, 0, 0};
  int      samples [PORTS];
  int      unknown_in_reset [PORTS];
  int      unknown_samples [PORTS];
  realtime first_unknown [PORTS];
  logic [127:0] first_value [PORTS];

  bit core_checking;
  bit ring_checking;
  int ring_flits;
  int ring_responses;

  function automatic logic [127:0] port_value(int index);
    case (index)
      0: return beam_ready;
      1: return hop_valid;
      2: return hop_slot_start;
      3: return ring_out_valid;
      4: return ring_out_kind;
      5: return ring_out_hops;
      6: return ring_out_addr;
      7: return scan_out;
      8: return hop_iq;
      default: return ring_out_data;
    endcase
  endfunction

  function automatic bit has_unknown(logic [127:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if (value[i] !== 1'b0 && value[i] !== 1'b1) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic sample(int domain, bit checking);
    logic [127:0] value;
    for (int index = 0; index < PORTS; index++) begin
      if (port_domain[index] == domain) begin
        value = port_value(index);
        if (!checking) begin
          unknown_in_reset[index] += has_unknown(value, port_width[index]);
        end else begin
          samples[index]++;
        end
        if (checking && has_unknown(value, port_width[index])) begin
          if (unknown_samples[index] == 0) begin
            first_unknown[index] = $realtime;
            first_value[index] = value;
          end
          unknown_samples[index]++;
        end
      end
    end
  endtask

  // Each domain's outputs are sampled between its own edges. They are judged
  // once its reset has ended, and before that only counted.
  always @(negedge core_clk) begin
    sample(CORE, core_checking);
  end

  always @(negedge ring_clk) begin
    sample(RING, ring_checking);
    if (ring_checking) begin
      ring_flits += ring_out_valid === 1'b1;
      ring_responses += ring_out_valid === 1'b1 && ring_out_kind[1] === 1'b1;
    end
  end

  // Idle inputs, one ring read of ID and a pass-through flit, tod slot steps
  task automatic send_flit(logic [1:0] kind, logic [3:0] hops, logic [11:0] address);
    @(posedge ring_clk);
    ring_in_valid <= 1'b1;
    ring_in_kind <= kind;
    ring_in_hops <= hops;
    ring_in_addr <= address;
    ring_in_data <= 32'd0;
    @(posedge ring_clk);
    ring_in_valid <= 1'b0;
  endtask

  initial begin
    core_rst_n = 1'b0;
    tod_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    beam_valid = '0;
    beam_iq = '0;
    beam_slot_start = '0;
    beam_seq = '0;
    tod_frame = 1'b0;
    tod_slot = 8'd0;
    ring_in_valid = 1'b0;
    ring_in_kind = 2'd0;
    ring_in_hops = 4'd0;
    ring_in_addr = 12'd0;
    ring_in_data = 32'd0;
    scan_en = 1'b0;
    scan_in = '0;

    #(RESET_NS);
    @(posedge core_clk);
    core_rst_n <= 1'b1;
    core_checking = 1'b1;
    @(posedge tod_clk);
    tod_rst_n <= 1'b1;
    @(posedge ring_clk);
    ring_rst_n <= 1'b1;
    ring_checking = 1'b1;

    fork
      begin
        repeat (4) @(posedge ring_clk);
        send_flit(2'd1, 4'd0, 12'h000);
        send_flit(2'd1, 4'd3, 12'h004);
      end
      begin
        for (int slot = 1; slot <= 3; slot++) begin
          repeat (16) @(posedge tod_clk);
          tod_slot <= slot[7:0];
        end
      end
    join_none

    repeat (RUN_CYCLES) @(posedge core_clk);
    report();
    $finish;
  end

  task automatic report();
    int failed = 0;
    $display("Output          width  kind     unknown in reset  samples after  unknown  first unknown");
    for (int index = 0; index < PORTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("%-15s %5d  %-7s  %16d  %13d  %7d  -", port_name[index], port_width[index],
                 port_control[index] ? "control" : "data", unknown_in_reset[index], samples[index],
                 unknown_samples[index]);
      end else begin
        $display("%-15s %5d  %-7s  %16d  %13d  %7d  %0.3f ns, value %0b", port_name[index], port_width[index],
                 port_control[index] ? "control" : "data", unknown_in_reset[index], samples[index],
                 unknown_samples[index], first_unknown[index],
                 first_value[index] & ((128'd1 << port_width[index]) - 1));
      end
      if (port_control[index] && (unknown_samples[index] > 0 || samples[index] == 0)) begin
        failed++;
      end
    end
    $display("Ring flits out: %0d, of them responses: %0d", ring_flits, ring_responses);
    if (failed > 0) begin
      $display("FOUR STATE FAIL: %0d control outputs unknown after reset", failed);
    end else begin
      $display("FOUR STATE PASS: no control output unknown in %0d core_clk cycles after reset", RUN_CYCLES);
    end
  endtask

endmodule
