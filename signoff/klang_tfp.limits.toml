kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

[power]
workload = "test=full_load"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# scan capture cycle at the shift clock
[[timing.clock]]
name = "clk"
modes = ["capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = "fe_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "fe_data*"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "fe_frame"
modes = ["func", "bist"]
input_ns = [1.0, 4.0]
both_edges = true
against = "pin"

[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 32.0]
against = "pin"

[[timing.port]]
name = "spi_csn"
modes = ["func", "bist"]
input_ns = [0.0, 32.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 28.0]
against = "pin"

[[timing.port]]
name = "fe_sym*"
modes = ["func", "bist"]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "fe_freq*"
modes = ["func", "bist"]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "fe_listen"
modes = ["func", "bist"]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 13.0]
against = "pin"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

[[goal]]
figure = "bench_capture_cycles"
max = 8192

# outline fixed at RTL freeze: 53% core utilization, 1.2:1, die 3,001.6 x 2,504.5 um
[[goal]]
figure = "die_area_um2"
max = 7520000
