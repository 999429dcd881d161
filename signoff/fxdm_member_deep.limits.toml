# Member partition of the deep derivative: specification limits
kind = "block"
kit = "asap7"

# planned size 20,000 cells; ceiling at twice the estimate
cells = 40000

[limits]
# 3% per rail shared out: 1% in the partition, 2% in the top
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

# member skew tolerated, 960 ns
[[goal]]
figure = "bench_deskew_cycles"
min = 1000
