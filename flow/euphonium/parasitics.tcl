source flow/common/parasitics.tcl

# the top's clock nets run on M5 to M7 (MIN_CLK_ROUTING_LAYER) and are estimated as M6 wires of
# the default width. the trunk's long runs are routed at that width with double spacing (rule
# CLK2S, clock_trunk.tcl), which leaves them a little less capacitance than estimated.
set_wire_rc -clock -layer M6
