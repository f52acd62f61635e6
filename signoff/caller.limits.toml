kind = "block"
kit = "asap7"

# twice the planned 26,000 cells of one partition
cells = 52000

[limits]
# 3% in all, 1.5% for the partition and 1.5% for the top
ir_drop_pct = 1.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw = { fakeram_256x64 = 3.0, fakeram7_64x256 = 3.0 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# the outline at 54% utilization: 184.9 um by 140.9 um
[[goal]]
figure = "die_area_um2"
max = 26100
