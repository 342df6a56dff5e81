# Lemur-BHA beam-hopping time-plan aligner: the specification's limits for the
# block, built flat in ASAP7. Times in ns, loads in fF.

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 48,000 cells, since synthesis settings alone move
# the count by half. The planned size itself is tracked in the README.
cells = 96000

[limits]
ir_drop_pct = 3.0

[timing]
# One core_clk period, rounded down: every crossing and asynchronous input is
# bounded by it.
max_delay_ns = 0.94

# Clocks in the functional mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941176
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["tod_clk"]
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Scan shift runs every clock at 100 MHz

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# Port budgets in the functional mode

[[timing.port]]
name = ["beam_*"]
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = ["hop_*"]
modes = ["func"]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["tod_frame", "tod_slot"]
modes = ["func"]
input_ns = [0.0, 3.3]

[[timing.port]]
name = ["ring_in_*"]
modes = ["func"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_out_*"]
modes = ["func"]
output_ns = [0.0, 4.5]

# Tester budget in scan shift

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads in every mode

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeregfile_128x64 = 0.6 }

# Throughput and latency, from the bench's FIGURE lines

[[goal]]
figure = "bench_hop_samples_per_cycle"
min = 1.0

[[goal]]
figure = "bench_beam_samples_per_cycle"
min = 0.5

[[goal]]
figure = "bench_hop_latency_cycles"
max = 9

# Outline fixed at RTL freeze: the frozen RTL's synthesized, scan and tap
# area with the macros at 56% starting utilization gives a core of
# 214.65 x 204.12 um and a die of 218.97 x 208.44 um (45,642.1 um2).

[[goal]]
figure = "die_area_um2"
max = 45643
