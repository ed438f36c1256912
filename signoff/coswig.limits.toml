# Coswig-DSP sign-off limits, from the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 66000                       # ceiling: twice the 33,000-cell estimate

# corners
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

[limits]
ir_drop_pct = 3                     # static drop per rail

[routing]
top_layer = "Metal5"                # signals on Metal1 to Metal5
top_supply_layer = "TopMetal2"      # grid on Metal5, TopMetal1 and TopMetal2

[decks]
density = true                      # filled chip

[timing]
max_delay_ns = 8.0                  # every crossing and asynchronous input

# core clock, functional and BIST
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.695
uncertainty_ns = [0.05, 0.3]

# core clock as the scan clock, tester limit
[[timing.clock]]
name = "clk"
modes = ["shift", "capture"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# ADC forwarded clock
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

# SPI clock
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# result clock, core clock divided by four
[[timing.clock]]
name = "res_clk*"
modes = ["func", "bist"]
period_ns = 34.78
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "res_clk*"
modes = ["shift", "capture"]
period_ns = 200.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.3]

# ADC data, both edges of adc_clk
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [0.8, 4.0]
both_edges = true
against = "pin"

# result data and frame, both edges of res_clk, into 10 pF
[[timing.port]]
name = ["res_data*", "res_frame"]
modes = ["func", "bist"]
output_ns = [0.0, 8.0]
both_edges = true
against = "pin"
load_ff = 10000

# SPI inputs
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

# SPI output
[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 25.0]
against = "pin"

# every other port: scan and status pins at 40% of their clock
[[timing.port]]
name = "*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sg13g2_buf_4"
load_ff = 10000

# throughput, latency and BIST length from the testbench
[[goal]]
figure = "bench_fft_cycles"
max = 5300

[[goal]]
figure = "bench_dropped_sweeps"
max = 0

[[goal]]
figure = "bench_latency_cycles"
max = 6500

[[goal]]
figure = "bench_latency_spread_cycles"
max = 1

[[goal]]
figure = "bench_bist_cycles"
max = 6000

# outline frozen with the RTL: the west pad row sets the height (3,046 um)
# and 53% utilization of the first routed layout the width (1,977 um)
[[goal]]
figure = "die_area_um2"
max = 6022000
