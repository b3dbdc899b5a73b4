# rseq.limits.toml: the specification's limits for the resequencer block

kind = "block"
kit = "asap7"
cells = 100000                      # ceiling: twice the planned 50,000 instances

[limits]
ir_drop_pct = 2                     # static drop per rail

[routing]
top_layer = "M7"                    # M8 and M9 carry power from the top

[timing]
max_delay_ns = 0.7                  # held buses and every other crossing bound

# Clocks: periods by mode, then uncertainty for every clock in every mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.889

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift", "capture"]        # scan shift, and the stuck-at capture on scan_clk
period_ns = 10.0

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.010, 0.027]     # hold, setup

# Ports: budgets by interface and mode, then driver and load for all
[[timing.port]]
name = ["fab*"]                     # west edge, fabric planes
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["eg_ready"]                 # east edge, egress ready
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["eg_*"]                     # east edge, egress stream
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["apb_*"]                    # south edge, APB
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]    # north edge, scan chains
modes = ["func"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]                        # every port in scan shift and scan capture
modes = ["shift", "capture"]
input_pct = [0, 30]
output_pct = [0, 30]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 1.5
macro_mw.fakeram7_128x64 = 0.6
macro_mw.fakeram7_256x32 = 0.5

# Throughput: one cell out every two cycles
[[goal]]
figure = "bench_cycles_per_cell"
max = 2.0

# Outline: 56% utilization for die cost. The frozen design's cells and
# macros (27,287 um2 routed) at 56% and 1.3:1, with the core margin, give a
# die of 50,670 um2; the bound leaves 0.65% for the closure ECOs.
[[goal]]
figure = "die_area_um2"
max = 51000
