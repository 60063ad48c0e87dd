# Top level: crossbar, APB register block and clock root
kind = "block"
kit = "asap7"
cells = 34000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Core clock, functional and scan shift
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# APB clock
[[timing.clock]]
name = ["pclk"]
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Root ports
[[timing.port]]
name = ["rp*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.555]

# Fabric channels
[[timing.port]]
name = ["fab*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.555]

# APB
[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan and every port in shift
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Sustained inbound rate of four slices
[[goal]]
figure = "bench_throughput_gbps"
min = 230.0
