# Bokhtar-VPU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 28000                   # twice the planned 14,000 cells of the spine

[limits]
ir_drop_pct = 2.0               # the top's share of the 3% static drop per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.176               # 850 MHz
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0                # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.035]

# Dispatch
[[timing.port]]
name = "op_*"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "stall"
modes = ["func"]
input_ns = [0.0, 0.640]

[[timing.port]]
name = "flush"
modes = ["func"]
input_ns = [0.0, 0.640]

# Vector memory
[[timing.port]]
name = "ld_*"
modes = ["func"]
input_ns = [0.0, 0.590]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.530]

# Scalar unit
[[timing.port]]
name = "status*"
modes = ["func"]
output_ns = [0.0, 0.470]

# Reset and the rest in functional mode
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.640]
output_ns = [0.0, 0.530]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# One vector operation per cycle, sustained
[[goal]]
figure = "bench_vector_ops_per_cycle"
min = 1.0

# Outline from RTL freeze: sixteen tiles at 62% utilization, the port column,
# the channels and the spine, with room for one repeater channel of at most
# 8 um between tile columns
[[goal]]
figure = "die_area_um2"
max = 76000
