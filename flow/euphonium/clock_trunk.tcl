source flow/euphonium/geometry.tcl

# hooks are sourced inside a procedure, so what the procedures below share is global
set ::block [ord::get_db_block]
set ::dbu [$::block getDbUnitsPerMicron]
# the trunk's buffers are SLVT, which takes about a third off their delay at the slow corner. on
# the placed top, at the slow corner, that took the partitions' pins from 482 ps (LVT, 120 um
# apart, M5 wires) to 279 ps (SLVT, 220 um apart). its long runs are routed at double spacing and
# the default width (non-default rule CLK2S, on M5 to M7). a double width is no legal M6 or M7
# wire (their width tables allow 0.032 um and then 0.16 um and up), and on M5 it left notches
# where the trunk's short runs meet their vias, which the rectangle-only rule forbids: detailed
# routing still had 51 of them at its 20th iteration (euphonium-route-2).
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set ::trunk_count 0
set block $::block
set dbu $::dbu

proc trunk_buffer {input x y} {
  set inst [odb::dbInst_create $::block $::trunk_master "clk_trunk_$::trunk_count"]
  set output [odb::dbNet_create $::block "clk_trunk_${::trunk_count}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  incr ::trunk_count
  return $output
}

# double spacing on the layers that the top's clock nets use
if {[$::block findNonDefaultRule CLK2S] eq "NULL"} {
  create_ndr -name CLK2S -spacing {M1:M4 *1 M5:M7 *2} -width {M1:M7 *1}
}

# repeaters from (x0 y0) to (x1 y1), one every step um, the last at the end
proc trunk_run {input x0 y0 x1 y1 step} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set net [trunk_buffer $net [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
  }
  return $net
}

# trunk
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
lassign [geometry::spine_span] spine_south spine_north
set spine_middle [expr {($spine_south + $spine_north) / 2.0}]
lassign [geometry::partition_size] width height
set columns {}
foreach column {0 1 2 3} {
  lassign [geometry::origin $column south] x y
  lappend columns [expr {$x + $width / 2.0}]
}
set west_x [expr {$geometry::west / 2.0}]
set centre_x [expr {([lindex $columns 1] + [lindex $columns 2]) / 2.0}]
set port_box [$clock_port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set step 220.0

set net [trunk_run $port_net $port_x 3.0 $west_x $spine_middle $step]
set west_net $net
set net [trunk_run $net $west_x $spine_middle $centre_x $spine_middle $step]
set ::trunk_centre $net

# H-tree: halves, quarters, then each column's pair of partitions and the root of the top's own
# registers in that column's stretch of the spine
set pins [dict create]
foreach iterm $::partition_clock_pins {
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set nearest 0
  foreach column {0 1 2 3} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  dict lappend pins $nearest $iterm
}
set ::column_nets {}
set half_nets {}
set roots [dict create]
foreach half {{0 1} {2 3}} {
  set half_x [expr {([lindex $columns [lindex $half 0]] + [lindex $columns [lindex $half 1]]) / 2.0}]
  set half_net [trunk_run $net $centre_x $spine_middle $half_x $spine_middle $step]
  foreach column $half {
    set column_net [trunk_run $half_net $half_x $spine_middle [lindex $columns $column] $spine_middle $step]
    foreach iterm [dict get $pins $column] {
      $iterm connect $column_net
    }
    lappend ::column_nets $column_net
    lappend half_nets $half_net
  }
}

# the top's own registers and clock gates hang on eight roots, two beside each column's tap: one
# for the sinks in that column's stretch of the spine, one for those outside the spine (in the
# channels and margins, mostly spare flops). the tree builder then spans about 200 by 40 um of
# the spine from each spine root, and the few far sinks do not deepen its tree. a root is driven
# from the half net, beside the column's trunk buffer rather than after it, so that the top's
# registers come about one stage earlier than the partitions' pins and are then delayed to the
# partitions' registers (post_cts.tcl).
# the roots are smaller than the trunk's buffers, since four of them load each half net
set root_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set ::register_root_nets {}
foreach column {0 1 2 3} {
  foreach side {spine outer} {
    set root [odb::dbInst_create $block $root_master clk_register_root_${column}_$side]
    set root_net [odb::dbNet_create $block clk_register_root_${column}_${side}_out]
    $root_net setSigType CLOCK
    [$root findITerm A] connect [lindex $half_nets $column]
    [$root findITerm Y] connect $root_net
    set offset [expr {$side eq "spine" ? 2.0 : -2.0}]
    $root setLocation [expr {round([lindex $columns $column] * $dbu)}] [expr {round(($spine_middle + $offset) * $dbu)}]
    $root setPlacementStatus PLACED
    dict set roots $column $side $root_net
    lappend ::register_root_nets $root_net
  }
}
# the sinks in the west margin and in the south margin below the first column lie along the
# trunk's first run, up to 250 um of wire from the spine: they get a root of their own at the
# trunk's first buffer, whose tree is delayed to the others' (post_cts.tcl). from the first
# column's outer root they were the only registers later than 562 ps, up to 632 ps (trial on
# the placed top, slow corner, estimated wires).
set root [odb::dbInst_create $block $root_master clk_register_root_west]
set west_root_net [odb::dbNet_create $block clk_register_root_west_out]
$west_root_net setSigType CLOCK
[$root findITerm A] connect $west_net
[$root findITerm Y] connect $west_root_net
$root setLocation [expr {round($west_x * $dbu)}] [expr {round(($spine_middle - 4.0) * $dbu)}]
$root setPlacementStatus PLACED
lappend ::register_root_nets $west_root_net
lassign [geometry::origin 1 south] column_1_x column_1_y
set moved 0
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal] || [[$iterm getInst] getName] eq "clk_trunk_0"} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set nearest 0
  foreach column {0 1 2 3} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  set side [expr {$y >= $spine_south - 1.0 && $y <= $spine_north + 1.0 ? "spine" : "outer"}]
  if {$side eq "outer" && ($x < $geometry::west || ($y < $geometry::south && $x < $column_1_x))} {
    $iterm connect $west_root_net
    incr moved
    continue
  }
  $iterm connect [dict get $roots $nearest $side]
  incr moved
}
# a root without sinks comes out again
set used {}
foreach root_net $::register_root_nets {
  if {[llength [$root_net getITerms]] > 1} {
    lappend used $root_net
    continue
  }
  set root [[lindex [$root_net getITerms] 0] getInst]
  odb::dbInst_destroy $root
  odb::dbNet_destroy $root_net
}
set ::register_root_nets $used
# the double-spacing rule covers the trunk's runs between its buffers, not the clock pin's net nor
# the column nets that end on the partitions' pins: at a pin there is no room for it. with the
# rule on those and on every clock net above the leaves, global routing overflowed (a demand of
# 200 tracks on one edge) and kept dropping the rule net by net.
set rule [$block findNonDefaultRule CLK2S]
foreach net [$block getNets] {
  if {![string match "clk_trunk_*" [$net getName]]} {
    continue
  }
  set partition_load 0
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "caller"} {
      set partition_load 1
    }
  }
  if {!$partition_load} {
    $net setNonDefaultRule $rule
  }
}
# the trunk's buffers and the roots are legalized where they stand and then kept there: on the
# first trials the roots of the outer sinks ended up 160 um south of the spine, on the far end of
# a wire that loaded the half nets, and every partition pin came 20 to 30 ps later
detailed_placement
foreach inst [$block getInsts] {
  if {[string match "clk_trunk_*" [$inst getName]] || [string match "clk_register_root_*" [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "pre_cts: clock trunk of $::trunk_count buffers to [llength $::partition_clock_pins] partitions and [llength $::register_root_nets] register roots, $moved clock pins on the roots"
