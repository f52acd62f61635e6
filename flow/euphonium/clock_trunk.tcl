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

proc trunk_buffer {input x y {prefix clk_trunk}} {
  if {$prefix eq "clk_trunk"} {
    set name "clk_trunk_$::trunk_count"
    incr ::trunk_count
  } else {
    dict incr ::other_trunk_counts $prefix
    set name "${prefix}_[dict get $::other_trunk_counts $prefix]"
  }
  set inst [odb::dbInst_create $::block $::trunk_master $name]
  set output [odb::dbNet_create $::block "${name}_out"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $output
}
set ::other_trunk_counts [dict create]

# double spacing on the layers that the top's clock nets use
if {[$::block findNonDefaultRule CLK2S] eq "NULL"} {
  create_ndr -name CLK2S -spacing {M1:M4 *1 M5:M7 *2} -width {M1:M7 *1}
}

# repeaters from (x0 y0) to (x1 y1), one every step um, the last at the end
proc trunk_run {input x0 y0 x1 y1 step {prefix clk_trunk}} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $step)))}]
  set net $input
  for {set i 1} {$i <= $count} {incr i} {
    set fraction [expr {double($i) / $count}]
    set net [trunk_buffer $net [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}] $prefix]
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
# the sinks in the west margin lie along the trunk's first run, up to 160 um of wire from the
# spine: they get a root of their own at the trunk's first buffer, whose tree is delayed to the
# others' (post_cts.tcl). from the first column's outer root they were the only registers later
# than 562 ps, up to 632 ps (trial on the placed top, slow corner, estimated wires).
set root [odb::dbInst_create $block $root_master clk_register_root_west]
set west_root_net [odb::dbNet_create $block clk_register_root_west_out]
$west_root_net setSigType CLOCK
[$root findITerm A] connect $west_net
[$root findITerm Y] connect $west_root_net
$root setLocation [expr {round($west_x * $dbu)}] [expr {round(($spine_middle - 4.0) * $dbu)}]
$root setPlacementStatus PLACED
lappend ::register_root_nets $west_root_net

# the sinks in the south and north margins get roots of their own at the channels' ends. the
# tree builder and the delay steps after it estimate a wire as the shortest path, which from a
# root in the spine to a sink in a margin runs across a partition, while the routed wire goes
# round it through a channel: in euphonium-route-5 the margin leaves under the three outer roots
# came 130 to 230 ps after the spine's on global-route parasitics (slow corner). each channel
# gets, at need, a buffer at its mouth in the spine, fed from the trunk's net at that point (the
# half nets at the outer channels, the centre net at the middle one), a straight run along the
# channel, and a root at its end in the margin, from which the tree runs along the margin alone.
set channel_xs {}
foreach column {0 1 2} {
  lassign [geometry::origin $column south] x y
  lappend channel_xs [expr {$x + $width + $geometry::channel / 2.0}]
}
set channel_feeds [list [lindex $half_nets 0] $::trunk_centre [lindex $half_nets 2]]
set north_row_top [expr {$spine_north + $height}]
set margin_roots [dict create]
set ::early_root_nets [list $west_root_net]
proc margin_root {side channel} {
  upvar 1 margin_roots margin_roots channel_xs channel_xs channel_feeds channel_feeds \
    spine_south spine_south spine_north spine_north north_row_top north_row_top root_master root_master
  if {[dict exists $margin_roots $side $channel]} {
    return [dict get $margin_roots $side $channel]
  }
  set x [lindex $channel_xs $channel]
  if {$side eq "south"} {
    set mouth_y [expr {$spine_south + 1.0}]
    set end_y [expr {$geometry::south / 2.0}]
  } else {
    set mouth_y [expr {$spine_north - 1.0}]
    set end_y [expr {$north_row_top + $geometry::north / 2.0}]
  }
  set run [trunk_buffer [lindex $channel_feeds $channel] $x $mouth_y clk_trunk_${side}_$channel]
  set root [odb::dbInst_create $::block $root_master clk_register_root_${side}_$channel]
  set root_net [odb::dbNet_create $::block clk_register_root_${side}_${channel}_out]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $run
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {round($x * $::dbu)}] [expr {round($end_y * $::dbu)}]
  $root setPlacementStatus PLACED
  dict set margin_roots $side $channel $root_net
  lappend ::register_root_nets $root_net
  lappend ::early_root_nets $root_net
  return $root_net
}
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
  if {$side eq "outer" && $x < $geometry::west} {
    $iterm connect $west_root_net
    incr moved
    continue
  }
  if {$y < $geometry::south || $y > $north_row_top} {
    set channel 0
    foreach k {1 2} {
      if {abs($x - [lindex $channel_xs $k]) < abs($x - [lindex $channel_xs $channel])} {
        set channel $k
      }
    }
    $iterm connect [margin_root [expr {$y < $geometry::south ? "south" : "north"}] $channel]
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
set early {}
foreach net $::early_root_nets {
  if {[lsearch -exact $used $net] >= 0} {
    lappend early $net
  }
}
set ::early_root_nets $early

# aclk: a trunk of its own along the south margin, from its pin beside clk's to the foot of the
# middle channel, where the AXI slave stands beside its pins. a root there takes the aclk sinks
# in the margin, and a run up the channel feeds a root at its mouth for those in the spine (the
# configuration registers that drive the partitions' iteration counts). in euphonium-route-5 the
# tree builder reached those from the margin by wires that it estimated across u_caller1: on
# global-route parasitics they came 300 to 400 ps after the margin's aclk registers.
set aclk_port [$block findBTerm s_axi_aclk]
set aclk_port_net [$aclk_port getNet]
set aclk_box [$aclk_port getBBox]
set aclk_x [expr {([$aclk_box xMin] + [$aclk_box xMax]) / 2.0 / $dbu}]
set middle_x [lindex $channel_xs 1]
set foot_y [expr {$geometry::south / 2.0}]
set aclk_sinks {}
foreach iterm [$aclk_port_net getITerms] {
  if {[$iterm isInputSignal]} {
    lappend aclk_sinks $iterm
  }
}
set aclk_net [trunk_run $aclk_port_net $aclk_x $foot_y $middle_x $foot_y $step aclk_trunk]
set aclk_up [trunk_buffer $aclk_net [expr {$middle_x - 3.0}] $foot_y aclk_trunk]
set ::aclk_root_nets {}
set aclk_roots [dict create]
foreach {side input x y} [list margin $aclk_net [expr {$middle_x + 3.0}] $foot_y spine $aclk_up $middle_x [expr {$spine_south + 1.0}]] {
  set root [odb::dbInst_create $block $root_master aclk_register_root_$side]
  set root_net [odb::dbNet_create $block aclk_register_root_${side}_out]
  $root_net setSigType CLOCK
  [$root findITerm A] connect $input
  [$root findITerm Y] connect $root_net
  $root setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $root setPlacementStatus PLACED
  dict set aclk_roots $side $root_net
}
foreach iterm $aclk_sinks {
  set box [[$iterm getInst] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  $iterm connect [dict get $aclk_roots [expr {$y < $spine_south - 1.0 ? "margin" : "spine"}]]
}
dict for {side root_net} $aclk_roots {
  if {[llength [$root_net getITerms]] > 1} {
    lappend ::aclk_root_nets $root_net
    continue
  }
  odb::dbInst_destroy [[lindex [$root_net getITerms] 0] getInst]
  odb::dbNet_destroy $root_net
}
# the double-spacing rule covers the trunk's runs between its buffers, not the clock pin's net nor
# the column nets that end on the partitions' pins: at a pin there is no room for it. with the
# rule on those and on every clock net above the leaves, global routing overflowed (a demand of
# 200 tracks on one edge) and kept dropping the rule net by net.
set rule [$block findNonDefaultRule CLK2S]
foreach net [$block getNets] {
  if {![string match "clk_trunk_*" [$net getName]] && ![string match "aclk_trunk_*" [$net getName]]} {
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
  if {[regexp {^a?clk_(trunk|register_root)_} [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
puts "pre_cts: clock trunk of $::trunk_count buffers to [llength $::partition_clock_pins] partitions and [llength $::register_root_nets] register roots ([llength $::early_root_nets] in the margins), $moved clock pins on the roots"
puts "pre_cts: aclk trunk of [dict get $::other_trunk_counts aclk_trunk] buffers to [llength $::aclk_root_nets] roots, [llength $aclk_sinks] clock pins on them"
