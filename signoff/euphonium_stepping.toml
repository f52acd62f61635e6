include = "signoff/euphonium.limits.toml"
design = "designs/euphonium.json"

# aclk rises with every other rising edge of clk and comes from the same source, and the chip
# delivers the two edge-aligned at the pins: paths between them are timed as synchronous paths
related_clocks = [["aclk", "clk"]]

# judged from the patched copy of the tree that make writes (make stepping-signoff-euphonium),
# whose RTL, benches and vectors carry both changes. -D base=FOLDER names a copy of the base.
[vars]
stepping = "build/stepping/euphonium"
partition = "build/stepping/caller"
synth = "build/stepping/orfs/euphonium-synth/results/asap7/euphonium/base"
base = "build/euphonium/results/asap7/euphonium/base"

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
sdc = ["constraints/euphonium_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/euphonium_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
# the stepping partition's views, each written in a session with its corner alone
name = "caller"
lef = "$partition/caller.lef"
gds = "$partition/6_final.gds"
lib = { slow = "$partition/caller_slow.lib", typical = "$partition/caller_typical.lib", fast = "$partition/caller_fast.lib" }

# a top-level chain passes from aclk flops to clk flops, and the stitching puts a lockup latch,
# open while the earlier flop's clock is low, at each change of clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches between the aclk and clk flops of one chain"

# the slave answers OKAY (00) or SLVERR (10) only, so bit 0 of each response is always 0
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY or SLVERR only, whose bit 0 is 0"

# every register is a 32-bit word, so the two byte-address bits are not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "registers are 32-bit words on word addresses; the byte-address bits are not decoded"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL links the partitions' chains, and the flow adds the top's own flops between the last partition and scan_out after placement"

# the core reset comes from the chip's reset controller beside the south edge,
# registered on clk, so it gets half the period
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.5]

# the scan ports come from the chip's test controller, and get half the period in func mode,
# where they carry the chains through the partitions but no function
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# shift mode keeps the functional budgets' share of the longer period
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port is driven by a buffer of drive 4 and loaded by one repeater with its wire
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10
