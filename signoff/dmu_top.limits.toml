# dmu_top: six slices about the spine, with the AXI master, distributor, timing generator and ring head
kind = "block"
kit  = "asap7"
cells = 28000                     # twice the planned 14,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                 # the top's share of the 3% rail budget

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Clocks in functional mode
[[timing.clock]]
name           = "clk_pix"
modes          = ["func"]
period_ns      = 1.1574
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name           = "clk_axi"
modes          = ["func"]
period_ns      = 1.25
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

# Drivers and loads at every port
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Port budgets in functional mode
[[timing.port]]
name      = ["pix_in_*"]
modes     = ["func"]
input_ns  = [0.0, 0.46]
output_ns = [0.0, 0.46]

[[timing.port]]
name      = ["pix_out_*"]
modes     = ["func"]
input_ns  = [0.0, 0.58]
output_ns = [0.0, 0.58]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.56]
output_ns = [0.0, 0.56]

[[timing.port]]
name      = ["ring_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["func"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Port budgets in scan shift
[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Six pixels a cycle, one fixed latency in every run
[[goal]]
figure = "bench_gpixel_per_s"
min    = 5.18

[[goal]]
figure = "bench_max_latency_cycles"
max    = 16

[[goal]]
figure = "latency_spread_cycles"
value  = "bench_max_latency_cycles - bench_min_latency_cycles"
max    = 0

# Outline at RTL freeze: three slice dies a row, 12 um channels and strips, the spine
[[goal]]
figure = "die_area_um2"
max    = 160388.5
