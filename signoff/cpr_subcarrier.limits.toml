# Sarnen-CPR subcarrier partition: targets from the specification

kind = "block"
kit = "asap7"

# twice the partition's estimate of 29,000 cells
cells = 58000

[limits]
# 2% per rail, shared with the top's 1.5%
ir_drop_pct = 0.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# the partition's clock port carries the scan clock in shift mode
[[timing.clock]]
name = ["scan_clk", "clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[power]
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# outline at RTL freeze: 109.08 x 108.0 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 11781.0
