# cmc_chip: chip top with pad ring, spine logic and four band partitions

kind = "block"
kit = "ihp-sg13g2"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 7.519
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["core_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["adc*_clk"]
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["spi_sck"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["adc*_i", "adc*_q"]
modes = ["func"]
input_ns = [2.0, 11.0]
against = "pin"

[[timing.port]]
name = ["spi_mosi"]
modes = ["func"]
input_ns = [2.0, 16.0]
against = "pin"

[[timing.port]]
name = ["spi_miso"]
modes = ["func"]
output_ns = [0.0, 8.0]
load_ff = 10000
against = "pin"

[[goal]]
figure = "die_area_um2"
max = 15627800
