kind = "block"
kit = "asap7"
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

# core clock, 805.664 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.2412
uncertainty_ns = [0.010, 0.040]

# order-entry clock, 644.531 MHz
[[timing.clock]]
name = "oe_clk"
modes = ["func"]
period_ns = 1.5515
uncertainty_ns = [0.010, 0.040]

# scan shift, both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.040]

# book builder
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.5]

# order entry
[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.7]

# sustained update rate at six lanes, ceil(72 / 6) + 4 cycles, in the
# workload and in back-to-back updates of 72 live paths
[[goal]]
figure = "bench_update_interval_cycles"
max = 16.0

[[goal]]
figure = "bench_dense_update_interval_cycles"
max = 16.0

# first implied quote of a one-hop path
[[goal]]
figure = "bench_one_hop_latency_cycles"
max = 15.0

# first implied quote of an update while the order-entry link is
# overloaded, out_ready high, at the nominal oe_clk and 200 ppm either way
[[goal]]
figure = "bench_egress_load_lead_latency_cycles"
max = 15.0

[[goal]]
figure = "bench_egress_load_lead_latency_cycles_oe_plus_200ppm"
max = 15.0

[[goal]]
figure = "bench_egress_load_lead_latency_cycles_oe_minus_200ppm"
max = 15.0

# the same, for updates whose improving one-hop paths all issue in
# issue cycle 1 (slots 6 and 7 at six lanes)
[[goal]]
figure = "bench_egress_load_cycle_1_lead_latency_cycles"
max = 15.0

[[goal]]
figure = "bench_egress_load_cycle_1_lead_latency_cycles_oe_plus_200ppm"
max = 15.0

[[goal]]
figure = "bench_egress_load_cycle_1_lead_latency_cycles_oe_minus_200ppm"
max = 15.0

# outline frozen with the derivative's RTL: die 265.842 x 178.740 um
# (core 261.522 x 174.420 um), 50% starting utilization, W = 1.5 H
[[goal]]
figure = "die_area_um2"
min = 47516.5
max = 47516.7
