# Bintulu-LDG chip: the specification's corners, limits and goals
kind = "block"
kit = "ihp-sg13g2"
# Planned size corrected after first synthesis to about 63,000 cells
# (NS_ORDER 5); the ceiling is twice that.
cells = 126000

# Corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Static drop: 2% at 1.25 times the peak workload's power is 1.6% at its own power.
[limits]
ir_drop_pct = 1.6

[power]
mode = "func"
corner = "slow_1p08V_125C"

# Layers. Signal wiring up to Metal5 is measured by the project, because
# every signal port of the padded chip is a bond pad on TopMetal2.
[routing]
top_supply_layer = "TopMetal2"

[decks]
density = true

# Clocks
[timing]
max_delay_ns = 8.138

[[timing.clock]]
name = "clk"
modes = ["func", "capture", "bist"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.2441]

[[timing.clock]]
name = "dac_clk_*"
modes = ["func", "bist"]
period_ns = 40.69
uncertainty_ns = [0.05, 1.2207]

[[timing.clock]]
name = "tdm_bclk"
modes = ["func", "bist"]
period_ns = 40.69
uncertainty_ns = [0.05, 1.2207]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# DAC codes against the forwarded clocks
[[timing.port]]
name = "dac*_d*"
modes = ["func", "bist"]
output_ns = [-4.0, 16.0]
load_ff = 10000
against = "pin"

# TDM serial input
[[timing.port]]
name = "tdm_fs"
modes = ["func", "bist"]
input_ns = [2.0, 18.0]
against = "pin"

[[timing.port]]
name = "tdm_sd"
modes = ["func", "bist"]
input_ns = [2.0, 18.0]
against = "pin"

# Register ring, 40% of its period
[[timing.port]]
name = "ring_sel"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_din"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "ring_dout"
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
load_ff = 10000
against = "pin"

# Throughput and adaptation delay
[[goal]]
figure = "bench_code_cycles"
max = 5

[[goal]]
figure = "bench_adapt_cycles"
max = 640

# Outline fixed at RTL freeze: 52% starting utilization gives a core of
# 1,686.72 x 1,689.66 um inside a 2,454 um die.
[[goal]]
figure = "die_area_um2"
max = 6023000
