# FCE specification limits: IHP SG13G2, flat, functional and scan shift modes
kind = "block"
kit = "ihp-sg13g2"

# the specification's estimate is about 31,000 cells as placed; ceiling twice that
cells = 62000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.0

# functional clocks; setup uncertainty 3% of period, hold 50 ps
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "stb_clk*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "fab_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.60]

# scan shift: every clock port on the 25 MHz test clock
[[timing.clock]]
name = "test_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.20]

# drivers and loads, every mode
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

# north: lane data, centre-aligned on the forwarded strobe, timed at the pins
[[timing.port]]
name = "lane*"
modes = ["func"]
input_ns = [1.0, 9.0]
against = "pin"

# south: record stream to the DMA block
[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 3.7]
output_ns = [0.0, 3.7]

# west: AHB-Lite on fab_clk
[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 9.0]

# ports that no interface above names (scan, resets): 40% of their clock's period
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]

# scan shift: every port gets 40% of the test clock period in and out
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[goal]]
figure = "bench_records_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 20

# outline fixed at RTL freeze: 3,872.64 x 967.68 um, 53% utilization at 4:1
[[goal]]
figure = "die_area_um2"
min = 3747400
max = 3747550
