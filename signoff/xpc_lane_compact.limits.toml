kind = "block"
kit = "ihp-sg13g2"
cells = 38000

[limits]
# share of 1.6% at full load with 1.0 at the top, which is 2% at 1.25 times full load
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[power]
workload = "test=full"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 6.25    # 160 MHz speed grade (the first grade, 140 MHz, is release 2.0)
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.2]

# compact outline: at least 15% below the standard outline's 1,200,208 um2
[[goal]]
figure = "die_area_um2"
max = 1020000
