# the 128 MHz speed grade: release 1.2's function on a layout of its own, same pads, outline and port budgets
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[timing]
max_delay_ns = 7.8125

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "vid_clk"
modes = ["func", "bist"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "bist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["rpt_*"]
modes = ["func", "bist"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["vid_d*", "vid_valid", "vid_sweep"]
modes = ["func", "bist"]
input_ns = [2.0, 14.0]
against = "pin"

[[timing.port]]
name = ["rpt_d*", "rpt_valid"]
modes = ["func", "bist"]
output_ns = [-1.0, 8.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 18.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func", "bist"]
output_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_assoc_cycles"
max = 1000

# the outline of release 1.1: 52% of the core less the keep-out at RTL freeze, die 2,808.96 x 2,808.54 um
[[goal]]
figure = "die_area_um2"
max = 7889100
