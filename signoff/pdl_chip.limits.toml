# pdl_chip: the specification's limits for the whole chip, at the 125 MHz grade

kind = "block"
kit = "ihp-sg13g2"

# planned 32,000 cells; ceiling at twice that, since synthesis settings alone move the count by half
cells = 64000

[limits]
# 2% per rail at 1.25 times the workload power is 1.6% at the workload power, since static drop scales with current
ir_drop_pct = 1.6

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

[timing]
# crossings and asynchronous pins settle within one core period
max_delay_ns = 8.0

# clocks
[[timing.clock]]
name = "*"
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["report_div_clk", "report_clk"]
modes = ["func"]
period_ns = 16.0

[[timing.clock]]
name = ["report_div_clk", "report_clk"]
modes = ["shift"]
period_ns = 80.0
optional = true

[[timing.clock]]
name = "adc_clk"
modes = ["func", "shift"]
period_ns = 10.0

[[timing.clock]]
name = "spi_sclk"
modes = ["func", "shift"]
period_ns = 40.0

# board drivers and loads
[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000.0

# functional interfaces
[[timing.port]]
name = ["adc_a", "adc_b", "adc_c"]
modes = ["func"]
input_ns = [1.0, 5.0]
against = "pin"

[[timing.port]]
name = ["report_data", "report_valid"]
modes = ["func"]
output_ns = [0.0, 7.0]
against = "pin"

[[timing.port]]
name = ["spi_cs_n", "spi_mosi"]
modes = ["func"]
input_ns = [0.0, 20.0]
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 20.0]
against = "pin"

# scan shift at 25 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
against = "pin"

# throughput: one search takes 32,768 / lanes cycles plus an overhead of about 100
[[goal]]
figure = "search_overhead_cycles"
value = "bench_search_cycles - 32768 / bench_lanes"
max = 110

[[goal]]
figure = "bench_lanes"
min = 8
max = 16

[[goal]]
figure = "searches_per_second"
value = "125000000 / bench_search_cycles"

# outline frozen at RTL freeze: 634,020 um2 of cells at synthesis and 1,668,499 um2 of macros at 52%
# utilization of the L give a core width of 2,233.98 um and a square die of 2,906.40 um
[[goal]]
figure = "die_area_um2"
min = 8447000
max = 8447200
