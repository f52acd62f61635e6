# global routing's repair at the top, bounded. the flow's own repair after global routing
# (SKIP_INCREMENTAL_REPAIR = 1 here) ran the design repair, then repaired setup from -500.7 ps to
# -270.5 ps in 40 moves and stayed there for 800 more (euphonium-route-2), as it had for over an
# hour in euphonium-route-1. here the same steps run, with the timing repair stopped after
# 400 moves, and what is left goes on to detailed routing and the records.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# buffers at both ends of the middle channel for the nets that cross it (channel_buffers.tcl),
# ahead of the timing repair. ahead of the design repair, in a window of its own, the design
# repair then stopped on an inconsistent parasitics state (EST-0104) on the trial.
source flow/euphonium/channel_buffers.tcl
lassign [geometry::partition_size] width
set channel_xs {}
foreach column {0 1 2} {
  lassign [geometry::origin $column south] channel_west
  lappend channel_xs [expr {$channel_west + $width + $geometry::channel / 2.0}]
}
global_route -start_incremental
set crossing [channel_buffers::run $channel_xs [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]]
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_channel_buffers.rpt
puts "post_grt: $crossing nets across the channels, $channel_buffers::count buffers at their ends, $channel_buffers::port_ends ends at a port's buffer"

estimate_parasitics -global_routing
# no gate cloning (it copied 14 gates here in euphonium-route-3): the clock gates that lost their
# clock in that pass were copied by the tree builder (post_cts.tcl), and after the tree no repair
# copies a gate any more
repair_timing_helper -max_iterations 400 -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# slew and capacitance misses left on the estimate, for the run's record
report_check_types -max_slew -max_capacitance -violators
write_guides $::env(RESULTS_DIR)/route.guide

# the clock trunk's buffers and roots are dont_touch from the tree on, and global_connect skips
# dont_touch instances (ODB-0383), so their supply pins were on no net in euphonium-route-3
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "post_grt: supplies tied on [llength $held] dont_touch instances"
