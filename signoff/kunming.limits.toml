# kunming: the whole chip, signed off flat
kind = "block"
kit = "ihp-sg13g2"
# twice the planned 33,500 cells, as a ceiling
cells = 67000

# static drop on each core rail
[limits]
ir_drop_pct = 3.0

# signals on Metal1 to Metal5, power on TopMetal1 and TopMetal2
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# the chip is filled
[decks]
density = true

# a crossing or asynchronous input is bounded by one core clock period
[timing]
max_delay_ns = 8.333

# clocks: core 120 MHz, forwarded memory clock 40 MHz, spi 15 MHz, scan shift 25 MHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "mem_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 66.667
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# memory bus, at the pins, against the forwarded clock
[[timing.port]]
name = "mem_ad*"
modes = ["func"]
input_ns = [2.0, 16.0]
output_ns = [1.5, -1.5]
load_ff = 10000
against = "pin"

[[timing.port]]
name = ["mem_cs_n*", "mem_we_n", "mem_ale"]
modes = ["func"]
output_ns = [1.5, -1.5]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "mem_wait"
modes = ["func"]
input_ns = [2.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# spi register port, at the pins
[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [10.0, 46.667]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 8.333]
driver = "sg13g2_buf_4"
load_ff = 10000
against = "pin"

# board drive on every input-only pin
[[timing.port]]
name = ["clk", "rst_n", "upset_in", "mode_sel*", "scan_en", "test_mode", "spi_sck", "spi_mosi", "spi_cs_n", "mem_wait"]
driver = "sg13g2_buf_4"

# Board load on every pin. The bidirectional pins (mem_ad, gpio) get no driver model, because
# their windows are given at the pin and a driver would be loaded with their own 10 pF.
[[timing.port]]
name = "*"
load_ff = 10000

# retired instructions of distinct streams per 1,000 cycles on hits, 95% of three, two and one a cycle
[[goal]]
figure = "bench_retire_pkc_independent"
min = 2850

[[goal]]
figure = "bench_retire_pkc_dual"
min = 1900

[[goal]]
figure = "bench_retire_pkc_triple"
min = 950

# a 16-byte line read at the pins without wait states
[[goal]]
figure = "bench_fill_cycles"
max = 63

# the outline at RTL freeze: 50% utilization of cells and macros, square die with pads and seal ring
[[goal]]
figure = "die_area_um2"
max = 5712100
