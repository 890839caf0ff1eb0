# Caracara-CSR chip: the specification's limits for the top level (flat, with pad ring)
kind = "block"
kit = "ihp-sg13g2"

# planned size, about 31,000 cells
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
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

# core clock from its pad, 118 MHz
[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 8.474
uncertainty_ns = [0.05, 0.25]

# scan shift at 25 MHz on the core clock pad
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# ADC forwarded clock, 59 MHz, asynchronous to clk
[[timing.clock]]
name = "adc_clk"
modes = ["func", "bist"]
period_ns = 16.949
uncertainty_ns = [0.05, 0.25]

# SPI clock, 20 MHz, asynchronous to clk
[[timing.clock]]
name = "spi_sck"
modes = ["func", "bist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# board driver and load on every pad
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10000

# ADC data and overrange, after the forwarded clock
[[timing.port]]
name = "adc_data*"
modes = ["func", "bist"]
input_ns = [2.0, 7.0]
against = "pin"

[[timing.port]]
name = "adc_ovr"
modes = ["func", "bist"]
input_ns = [2.0, 7.0]
against = "pin"

# SPI inputs and output
[[timing.port]]
name = "spi_mosi"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_cs_n"
modes = ["func", "bist"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func", "bist"]
output_ns = [0.0, 22.0]
against = "pin"

# front-end controls and interrupt: 12 ns clock-to-out as three-cycle paths, 3 x 8.474 - 12
[[timing.port]]
name = "fe_*"
modes = ["func", "bist"]
output_ns = [0.0, 13.42]
against = "pin"

[[timing.port]]
name = "irq"
modes = ["func", "bist"]
output_ns = [0.0, 13.42]
against = "pin"

# sustained workload: one ADC sample every two core cycles, no drops
[[goal]]
figure = "bench_cycles_per_sample"
max = 2.0

[[goal]]
figure = "bench_dropped_samples"
max = 0

# nine FFT passes under 2,600 cycles
[[goal]]
figure = "bench_fft_cycles"
max = 2599

# BIST of all nine macros under 20,000 cycles
[[goal]]
figure = "bench_bist_cycles"
max = 19999

# outline fixed at RTL freeze: 56% utilization in a square core,
# core 1,877.28 x 1,878.66 um, die 2,640 um square
[[goal]]
figure = "die_area_um2"
max = 6969600
