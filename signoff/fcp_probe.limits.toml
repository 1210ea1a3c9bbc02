# Dongola-FCP probe partition: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 28000                  # twice the partition's estimate of 14,000

[limits]
ir_drop_pct = 1.0              # the partition's share of 3% per rail; the top holds the other 2.0%

[routing]
top_layer = "Metal5"           # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal1"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Test clock on both pins
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Outline at 54% utilization after routing: 324,221 um2 of cells of the
# frozen RTL in about 600,400 um2 of free core, beside 226,000 um2 of SRAMs
# and halos, is a die of about 844,400 um2 (800.64 x 1,054.62 um).
[[goal]]
figure = "die_area_um2"
max = 850000
