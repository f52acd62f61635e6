kind = "block"
kit = "asap7"

# twice the planned 12,000 cells of the top
cells = 24000

[limits]
# 3% in all, 1.5% for the top and 1.5% for each partition
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "s_axi_aclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "call_*"
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# eight partitions at 54% utilization, channels of at most 12 um, the spine and margins:
# 784.2 um by 330.0 um
[[goal]]
figure = "die_area_um2"
max = 258800

[[goal]]
figure = "bench_subtile_cycles"
max = 21500
