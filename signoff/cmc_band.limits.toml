# cmc_band: band partition, hardened once and placed four times

kind = "block"
kit = "ihp-sg13g2"
cells = 76000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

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
name = ["adc_clk"]
modes = ["func"]
period_ns = 24.437
uncertainty_ns = [0.05, 0.6]

[[goal]]
figure = "bench_channel_update_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 2126200
