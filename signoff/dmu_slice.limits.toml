# dmu_slice: one stripe partition, placed six times at the top
kind = "block"
kit  = "asap7"
cells = 50000                     # twice the planned 25,000

[limits]
ir_drop_pct = 1.0                 # the slice's share of the 3% rail budget

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 2.0
fakeram_256x64  = 1.2

# Clocks in functional mode
[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 1.1574
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_ring"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# Clocks in scan shift
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.035]

# One pixel a cycle, one fixed latency in every run
[[goal]]
figure = "bench_gpixel_per_s"
min    = 0.864

[[goal]]
figure = "bench_max_latency_cycles"
max    = 16

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline at RTL freeze: 52% utilization at PLANES = 4
[[goal]]
figure = "die_area_um2"
max    = 19588.1
