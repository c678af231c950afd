# Jubail-EMT lookup partition: the specification's limits.
# One hardened partition, placed eight times in the pool.
kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "capture"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "shift_clk"
modes = ["shift"]
period_ns = 7.273
uncertainty_ns = [0.008, 0.027]

[power]
macro_mw.fakeram_256x128 = 4.0

# Outline of the frozen design at the specification's 53% utilization
[[goal]]
figure = "die_area_um2"
max = 22600
