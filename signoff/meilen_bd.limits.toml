# meilen-bd, flat chip with pad ring, IHP SG13G2
kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 32,000 instances
cells = 64000

[limits]
# 2% per rail at 1.25 times the peak workload's power; static drop is linear in current,
# so the bar at the workload's own power is 2% / 1.25
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[decks]
density = true

# slow corner 1.08 V 125 C; hold at slow and fast
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 7.272
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
# forwarded report clock, core clock divided by two
name = ["rpt_*"]
modes = ["func", "mbist"]
period_ns = 14.545
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["smp_clk"]
modes = ["func", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = ["spi_clk"]
modes = ["func", "mbist"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
# scan shift at 25 MHz on the core clock pad
name = ["scan_clk"]
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
# report divider running on the scan clock, where shift mode defines it
name = ["rpt_*"]
modes = ["scan_shift"]
period_ns = 80.0
uncertainty_ns = [0.05, 0.2]
optional = true

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.2]

# ports
[[timing.port]]
# sample bus against its forwarded clock
name = ["smp_i*", "smp_q*", "smp_valid"]
modes = ["func", "mbist"]
input_ns = [1.0, 4.5]

[[timing.port]]
# report bus against its forwarded clock
name = ["rpt_data*", "rpt_valid"]
modes = ["func", "mbist"]
output_ns = [0.0, 6.5]

[[timing.port]]
# SPI, 40% of the SPI clock period each way
name = ["spi_mosi", "spi_cs_n", "spi_miso"]
modes = ["func", "mbist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
# scan inputs on the sample pins
name = ["smp_i*", "smp_q*", "smp_valid"]
modes = ["scan_shift"]
input_pct = [0.0, 25.0]

[[timing.port]]
# scan outputs on the report pins
name = ["rpt_data*", "rpt_valid"]
modes = ["scan_shift"]
output_pct = [0.0, 25.0]

[[timing.port]]
# board load on every output
name = ["*"]
load_ff = 5000.0

# throughput, from the sustained workload run
[[goal]]
figure = "bench_sample_overruns"
max = 0

[[goal]]
figure = "bench_report_cycles_per_descriptor"
max = 16

# outline fixed at RTL freeze: core 1,227.84 x 2,086.56 um (aspect 1.70) for 53% utilization,
# inside the pad ring and seal ring, die 1,948 x 2,812 um
[[goal]]
figure = "die_area_um2"
max = 5478000
