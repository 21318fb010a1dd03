# echo_tracker: the top level with six echo_channel partitions
kind = "block"
kit = "asap7"
# planned size of the top's own logic: about 20,600 cells
cells = 42000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "ref*"
modes = ["func"]
input_ns = [0.0, 0.50]

[[timing.port]]
name = "out*"
modes = ["func"]
output_ns = [0.0, 0.56]

[[timing.port]]
name = "ring_in*"
modes = ["func"]
input_ns = [0.0, 9.0]

[[timing.port]]
name = "ring_out*"
modes = ["func"]
output_ns = [0.0, 9.0]

[[goal]]
figure = "bench_cycles_per_bin"
max = 4.0

[[goal]]
figure = "bench_cancel_latency_cycles"
max = 12

# outline fixed at RTL freeze: 679.914 x 423.360 um
[[goal]]
figure = "die_area_um2"
max = 287848.4
