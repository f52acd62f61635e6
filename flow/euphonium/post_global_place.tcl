# after global placement, ahead of the spares and the scan chains
# 1. the AXI slave moves from the south margin into the spine, beside u_window and u_registers,
#    whose data it reads. left where global placement puts it, about nine tenths of its cells
#    stood in the margin beside their pins and the rest in the spine, and the read data path
#    from u_window/state to u_axi_slave/rdata crossed the middle channel three times: -87.9 ps at
#    sign-off in euphonium-route-9, and the two channel buffers on it had 0.50 and 0.46 ns of input
#    slew. in the spine, only the port wires cross, once each, with a budget of half the aclk
#    period. a placement region that held the slave in the margin (euphonium-route-8) overfilled
#    the margin, which has 5.4 um of rows.
# 2. a scan chain ends on a flop that is clocked straight from its clock port, that is no spare,
#    and that stands within 200 um of the middle channel's mouth, through which scan_out runs to
#    its pin. the gated registers come late: the end of chain 3
#    (u_solver/g_lane[3].u_lane/u_reciprocal/remainder[20]) missed the port skew limit by 8.3 ps
#    at the slow corner in euphonium-route-9's sign-off. with the first of these rules alone, on
#    a trial, chain 3 ended on a spare flop in the north-west corner, 700 um from its pin.
source flow/euphonium/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# 1. the AXI slave
# the cells keep their order from west to east, spread over 80 um of the spine that ends above
# the middle channel, at heights taken in turn from a fixed stride over the spine's rows, and
# detailed placement then legalizes them
lassign [geometry::partition_size] width
lassign [geometry::spine_span] spine_south spine_north
lassign [geometry::origin 1 south] column_x
set east [expr {$column_x + $width + $geometry::channel / 2}]
set west [expr {$east - 80.0}]
set moved {}
foreach inst [$block getInsts] {
  if {![string match "u_axi_slave/*" [$inst getName]] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {$y < round($geometry::south * $dbu)} {
    lappend moved [list $inst $x]
  }
}
if {[llength $moved] == 0} {
  utl::error FLW 928 "no cell of u_axi_slave in the south margin after global placement"
}
set moved [lsort -integer -index 1 $moved]
set count [llength $moved]
set low [expr {$spine_south + 0.54}]
set span [expr {$spine_north - 1.62 - $low}]
for {set k 0} {$k < $count} {incr k} {
  set inst [lindex $moved $k 0]
  set x [expr {$west + ($east - $west) * $k / double($count)}]
  set y [expr {$low + $span * (($k * 37) % 101) / 100.0}]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}
puts [format "post_global_place: %d cells of u_axi_slave moved from the south margin into the spine, x %.1f to %.1f um" \
  $count $west $east]

# 2. scan chains
source flow/common/spares.tcl
source flow/common/scan_stitch.tcl

# a chain's last flop matches none of SCAN_NOT_LAST, is no spare, stands near the middle
# channel's mouth and is clocked straight from its clock port's net, not from a clock gate's output
set ::scan_end_x [expr {round($east * $dbu)}]
set ::scan_end_y [expr {round($spine_south * $dbu)}]
# within 300 um of it: with the partitions' inputs limited in their views (euphonium-route-12),
# global placement moved the last quarter's flops, and none of them lay within 200 um
set ::scan_end_reach [expr {round(300.0 * $dbu)}]
rename scan_stitch::not_last scan_stitch::not_last_by_name
proc scan_stitch::not_last {name} {
  if {[scan_stitch::not_last_by_name $name] || [string match "spare_*" $name]} {
    return 1
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 929 "no instance $name"
  }
  lassign [$inst getLocation] x y
  if {abs($x - $::scan_end_x) + abs($y - $::scan_end_y) > $::scan_end_reach} {
    return 1
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    utl::error FLW 930 "$name has no clock"
  }
  foreach iterm [$clock getITerms] {
    if {[$iterm isOutputSignal] && [string match "ICG*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

spares::run
scan_stitch::run
foreach k {0 1 2 3} {
  set net [[[ord::get_db_block] findBTerm "scan_out\[$k\]"] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      puts [format "post_global_place: scan_out\[%d\] from %s at %.1f %.1f um" $k [[$iterm getInst] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
  }
}
