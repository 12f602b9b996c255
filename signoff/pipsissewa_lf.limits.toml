kind = "block"
kit = "ihp-sg13g2"
cells = 62000

[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6

[timing]
max_delay_ns = 7.5

# Large-field part, 133.3 MHz core clock, 66.7 Mshots/s
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["host_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["spi_sclk"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# Forwarded output clock at clk/2
[[timing.clock]]
name = ["dac_clk*"]
modes = ["func"]
period_ns = 15.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["dac_clk*"]
modes = ["shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.25]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = ["host_data*", "host_valid"]
modes = ["func"]
input_ns = [0.8, 4.5]

[[timing.port]]
name = ["host_ready"]
modes = ["func"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["spi_mosi", "spi_cs_n"]
modes = ["func"]
input_ns = [0.0, 20.0]

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["dac_x*", "dac_y*", "dac_dwell*", "dac_valid"]
modes = ["func"]
output_ns = [0.0, 7.5]
against = "pin"

[[timing.port]]
name = ["*"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]
load_ff = 10000.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# One shot every two clk cycles at 7.5 ns, fields of 2,048 shots
[[goal]]
figure = "bench_shot_rate_msps"
min = 66.6

# Peak-workload power: release 2.0's bound of 61.5 mW at 58.8 Mshots/s,
# kept per shot at 66.7 Mshots/s
[[goal]]
figure = "power_mw"
max = 69.7

# The pad-limited die of the 90-pad ring, the same as the standard part's
[[goal]]
figure = "die_area_um2"
max = 9290000
