# Top level of the deep derivative: specification limits
kind = "block"
kit = "asap7"

# planned size 12,500 cells of its own; ceiling at twice the estimate
cells = 25000

[limits]
# 3% per rail shared out: 2% in the top, 1% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.96
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "ahb_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.clock]]
name = "ahb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.029]

[[timing.port]]
name = "rx*"
modes = ["func"]
input_ns = [0.0, 0.43]

[[timing.port]]
name = "client_*"
modes = ["func"]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "ahb_h*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

[[timing.port]]
name = "mux_*"
modes = ["func"]
output_ns = [0.0, 0.385]

# sustained client throughput: 12.5 G blocks/s less the dropped OH blocks
[[goal]]
figure = "bench_client_gblocks_per_s"
min = 12.499

# latest member input port to client bus
[[goal]]
figure = "bench_latency_cycles"
max = 18

# member skew tolerated, 960 ns
[[goal]]
figure = "bench_deskew_cycles"
min = 1000
