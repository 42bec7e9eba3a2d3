kind = "block"
kit = "ihp-sg13g2"
cells = 22000

[limits]
# share of 1.6% at full load with 0.6 in each lane, which is 2% at 1.25 times full load
ir_drop_pct = 1.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[power]
workload = "test=full"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.25    # 160 MHz speed grade (the first grade, 140 MHz, is release 2.0)
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "pclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# the analysis banks and the switch are the same at either grade, so their budgets stay in ns
[[timing.port]]
name = "in*"
modes = ["func", "bist"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "out*"
modes = ["func", "bist"]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "apb_*"
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# four lanes at one sample per 6.25 ns cycle
[[goal]]
figure = "bench_throughput_msps"
min = 640.0

# compact outline: 1.5:1 and at least 15% below the standard outline's 8,697,190 um2
[[goal]]
figure = "die_area_um2"
max = 7392000
