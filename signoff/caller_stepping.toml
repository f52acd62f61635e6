include = "signoff/caller.limits.toml"
design = "designs/caller.json"

# judged from the patched copy of the tree that make writes (make stepping-signoff-caller), whose
# RTL, benches and vectors carry the accumulation floor. -D base=FOLDER names a copy of the base.
[vars]
stepping = "build/stepping/caller"
synth = "build/stepping/orfs/caller-synth/results/asap7/caller/base"
base = "build/caller/results/asap7/caller/base"

[files]
synth = "$synth/1_2_yosys.v"
odb = "$stepping/6_final.odb"
gds = "$stepping/6_final.gds"

# metal only: every cell, its place, the tree and the outline as in the base
[frozen]
start = "$base/6_final.odb"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"

[[mode]]
name = "func"
sdc = ["constraints/caller_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/caller_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[retimed]]
registers = ["u_datapath.u_normalizer.distance*"]
reason = "synthesis maps the exponential table to a ROM and moves its address register, distance, behind the table as the ROM's 17-bit read register"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the flow after placement; the RTL ties scan_out low"

# partition budgets: the top's spine keeps 60% of the period outside the partition
[[timing.port]]
name = "*"
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
