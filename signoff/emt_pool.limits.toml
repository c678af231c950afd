# Jubail-EMT lookup pool, top level: the specification's limits.
# The eight partitions are hardened blocks with limits of their own.
kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.8

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks
[[timing.clock]]
name = "clk"
modes = ["func", "capture", "shift"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 7.273
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "capture", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.027]

# Lookup ports
[[timing.port]]
name = ["lkp0_*", "lkp1_*"]
modes = ["func", "capture"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Result ports
[[timing.port]]
name = ["res0_*", "res1_*"]
modes = ["func", "capture"]
output_ns = [0.0, 0.41]
load_ff = 4.0

# Register ring
[[timing.port]]
name = ["ring_in_*"]
modes = ["func", "capture"]
input_ns = [0.0, 2.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = ["ring_out_*"]
modes = ["func", "capture"]
output_ns = [0.0, 2.5]
load_ff = 4.0

[power]
macro_mw.fakeregfile_64x64 = 1.5

# Throughput of the sustained random-lookup workload, and latency without conflicts
[[goal]]
figure = "bench_lookups_per_kcycle"
min = 1800

[[goal]]
figure = "bench_latency_cycles"
max = 24

# Outline of the frozen design: the strip and the column of eight partitions
[[goal]]
figure = "die_area_um2"
max = 258200
