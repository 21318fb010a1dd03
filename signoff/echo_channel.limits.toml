# echo_channel: one channel partition, hardened and placed six times
kind = "block"
kit = "asap7"
# planned size at NOISE_GROUPS = 16: about 75,000 cells, with a dedicated multiplier for every product
cells = 150000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 3.5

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

[[goal]]
figure = "bench_cycles_per_bin"
max = 4.0

# outline fixed at RTL freeze from the 53% starting utilization: 201.960 x 196.560 um
[[goal]]
figure = "die_area_um2"
max = 39697.3
