# pins
# intensities enter beside the dispatcher and calls leave beside the call registers, at the
# spine's two ends. reset, scan and AXI pins face the channel between u_caller1 and u_caller2,
# except scan_in, whose only loads are u_caller0's scan pins: it faces the channel beside u_caller0.
source flow/common/pin_rows.tcl
source flow/euphonium/geometry.tcl

lassign [geometry::spine_span] spine_south spine_north
set spine_middle [expr {($spine_south + $spine_north) / 2}]
set pitch 6
set gap 12

set stream {{in_valid in_ready in_data in_last}}
pin_rows::place $stream west [expr {$spine_middle - [pin_rows::length $stream $pitch 0] / 2}] $pitch 0

set calls {}
foreach instance {0 1 2 3 4 5 6 7} {
  lappend calls [concat [list "call_valid\[$instance\]"] \
    [lmap bit {0 1 2 3 4 5 6 7} { format "call_data\[%d\]" [expr {8 * $instance + $bit}] }]]
}
pin_rows::place $calls east [expr {$spine_middle - [pin_rows::length $calls $pitch 0] / 2}] $pitch 0

# clocks, side by side at the southwest corner
pin_rows::place {{clk s_axi_aclk}} south 2.16 8 0

# control, on every fourth M5 track
set pitch 4
lassign [geometry::origin 1 south] channel_west
lassign [geometry::partition_size] width
set channel_middle [expr {$channel_west + $width + $geometry::channel / 2}]
set control {
  {rst_n}
  {scan_en scan_out}
  {s_axi_aresetn}
  {s_axi_awvalid s_axi_awready s_axi_awaddr}
  {s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb}
  {s_axi_bvalid s_axi_bready s_axi_bresp}
  {s_axi_arvalid s_axi_arready s_axi_araddr}
  {s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp}
}
pin_rows::place $control south [expr {$channel_middle - [pin_rows::length $control $pitch $gap] / 2}] $pitch $gap

lassign [geometry::origin 0 south] channel_west
set channel_middle [expr {$channel_west + $width + $geometry::channel / 2}]
set scan {{scan_in}}
pin_rows::place $scan south [expr {$channel_middle - [pin_rows::length $scan $pitch 0] / 2}] $pitch 0

pin_rows::check_all_placed
