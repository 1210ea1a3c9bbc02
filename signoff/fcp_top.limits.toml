# Dongola-FCP top level: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 38000                  # twice the top's own estimate of 19,000

[limits]
ir_drop_pct = 2.0              # the top's share of 3% per rail; the partition holds the other 1.0%

[routing]
top_layer = "Metal5"           # signals and clocks on Metal1 to Metal5
top_supply_layer = "TopMetal2"

# Functional clocks
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.2143]

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 14.284
uncertainty_ns = [0.05, 0.4286]

[[timing.clock]]
name = "clk_adc"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = "clk_apb"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Test clock on all four pins
[[timing.clock]]
name = "*"
modes = ["shift", "capture"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Interface budgets, functional mode
[[timing.port]]
name = ["adc0_*", "adc1_*", "adc2_*", "adc3_*"]
modes = ["func"]
input_ns = [1.0, 22.0]
against = "pin"                # clk_adc is forwarded with the data by the ADC front end

[[timing.port]]
name = "coef_*"
modes = ["func"]
input_ns = [0.0, 6.4]
output_ns = [0.0, 6.4]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# Drivers and loads, every mode
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "*"
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_vector_cycles"  # clk_core cycles between output vectors, sustained workload
max = 140

[[goal]]
figure = "bench_loop_cycles"    # longest unwrap-to-prediction latency in clk_core cycles
max = 140

# Outline: a 4:1 strip holding four partitions at 54% in a row, the fit
# region, the north band and the south spine, about 4,914 x 1,228.5 um.
[[goal]]
figure = "die_area_um2"
max = 6100000
