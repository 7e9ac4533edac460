# Sarnen-CPR top level: targets from the specification

kind = "block"
kit = "asap7"

# twice the top's own estimate of 12,000 cells
cells = 24000

[limits]
# 2% per rail, shared with the partitions' 0.5%
ir_drop_pct = 1.5

[timing]
# asynchronous reset input, one core period
max_delay_ns = 1.111

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# held to the core clock wherever shift mode defines it too
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]
optional = true

# subcarrier links, equalizer side (ready takes the demapper's output budget)
[[timing.port]]
name = "eq*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

# subcarrier links, demapper side
[[timing.port]]
name = "dm*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.560]

# configuration links and block ID strap
[[timing.port]]
name = "cfg*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 2.0

[power]
macro_mw.fakeregfile_128x64 = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# sustained workload with every input valid and every output ready
[[goal]]
figure = "bench_symbols_per_cycle"
min = 8.0

# outline at RTL freeze: 238.776 x 280.8 um from 52% starting utilization of the partitions
[[goal]]
figure = "die_area_um2"
max = 67049.0
