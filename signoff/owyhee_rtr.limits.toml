# Owyhee-RTR chip, limits from the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[limits]
ir_drop_pct = 1.6

[power]
corner = "slow_1p08V_125C"

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# Functional clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["evt_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["res_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.3]

# Test clocks
[[timing.clock]]
name = ["scan_clk0", "scan_clk1", "scan_clk2", "scan_clk3"]
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# Event port
[[timing.port]]
name = ["evt_data*", "evt_valid"]
modes = ["func"]
input_ns = [0.0, 4.5]

# Result port and its forwarded clock
[[timing.port]]
name = ["res_data*", "res_valid", "res_clk"]
modes = ["func"]
output_ns = [0.0, 4.0]
load_ff = 10000.0

# SPI
[[timing.port]]
name = ["spi_mosi", "spi_csn"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]
load_ff = 10000.0

# Test modes: scan in and out, and every other data pin
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
load_ff = 10000.0

# Throughput, from the workload run
[[goal]]
figure = "bench_search_cycles"
max = 256

[[goal]]
figure = "bench_intake_events"
min = 16384

[[goal]]
figure = "intake_rate"
value = "bench_intake_events / bench_intake_cycles"
min = 1.0

# Outline, fixed at RTL freeze: 52% utilisation of a square core by cells
# and SRAMs, with the pad ring, bond pads and seal ring around it
[[goal]]
figure = "die_area_um2"
max = 9283000
