# partition reset register
# the register that drives the eight partitions' rst_n stands in the middle of the spine, fixed
# before global placement, so that every partition sees its reset from one place. placed beside
# its pin in the south margin, it reached u_caller3 and u_caller7 about 60 ps late in the flat
# timing of euphonium-route-6.
source flow/euphonium/geometry.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 924 "nothing drives [$net getName]"
}
set reset_net [$block findNet partition_reset_n]
if {$reset_net eq "NULL"} {
  utl::error FLW 923 "no net partition_reset_n"
}
set inverter [net_driver $reset_net]
set register [net_driver [[$inverter findITerm A] getNet]]

lassign [geometry::partition_size] width
lassign [geometry::spine_span] spine_south spine_north
lassign [geometry::origin 1 south] x
set target_x [expr {round(($x + $width + $geometry::channel / 2) * $dbu)}]
set target_y [expr {round(($spine_south + $spine_north) / 2 * $dbu)}]
set spine_row "NULL"
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] <= $target_y && [$box yMax] > $target_y && [$box xMin] <= $target_x && [$box xMax] > $target_x} {
    set spine_row $row
  }
}
if {$spine_row eq "NULL"} {
  utl::error FLW 925 "no row at the middle of the spine"
}

# first free stretch of the row from the target east, clear of taps
set site_width [[$spine_row getSite] getWidth]
set row_box [$spine_row getBBox]
set register_width [[$register getMaster] getWidth]
set x [expr {[$row_box xMin] + ($target_x - [$row_box xMin]) / $site_width * $site_width}]
set taken {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isCore] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMin] < [$row_box yMax] && [$box yMax] > [$row_box yMin]} {
    lappend taken [list [$box xMin] [$box xMax]]
  }
}
for {set tries 0} {$tries < 100} {incr tries} {
  set clear 1
  foreach span $taken {
    lassign $span west east
    if {$west < $x + $register_width + $site_width && $east > $x - $site_width} {
      set clear 0
      set x [expr {[$row_box xMin] + int(ceil(double($east + $site_width - [$row_box xMin]) / $site_width)) * $site_width}]
    }
  }
  if {$clear} {
    break
  }
}
if {!$clear} {
  utl::error FLW 926 "no free site for [$register getName] in [$spine_row getName]"
}
$register setOrient [$spine_row getOrient]
$register setLocation $x [$row_box yMin]
$register setPlacementStatus FIRM
puts [format "pre_place: %s at %.3f %.3f" [$register getName] [expr {double($x) / $dbu}] \
  [expr {double([$row_box yMin]) / $dbu}]]

# AXI slave
# the AXI slave is kept in the south margin beside its pins, across the middle channel's foot.
# left free, the placer put about a tenth of its cells in the spine, and the read data path from
# u_window crossed the channel three times, each through a channel buffer with up to 357 ps of
# input slew (-44.6 ps at placement, -100.9 ps at global routing in euphonium-route-7's first pass)
set axi_cells {}
foreach inst [$block getInsts] {
  if {[string match "u_axi_slave/*" [$inst getName]]} {
    lappend axi_cells $inst
  }
}
if {![llength $axi_cells]} {
  utl::error FLW 927 "no cells of u_axi_slave"
}
set core [$block getCoreArea]
set half_width 150.0
set region [odb::dbRegion_create $block axi_slave]
odb::dbBox_create $region [expr {$target_x - round($half_width * $dbu)}] [$core yMin] \
  [expr {$target_x + round($half_width * $dbu)}] [expr {round($geometry::south * $dbu)}]
set group [odb::dbGroup_create $region axi_slave]
foreach inst $axi_cells {
  $group addInst $inst
}
puts [format "pre_place: %d cells of u_axi_slave in the south margin within %.0f um of the middle channel" \
  [llength $axi_cells] $half_width]
