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
puts [format "reset_register: %s at %.3f %.3f" [$register getName] [expr {double($x) / $dbu}] \
  [expr {double([$row_box yMin]) / $dbu}]]
