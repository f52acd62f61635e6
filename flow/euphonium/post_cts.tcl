# after the clock tree: the top's registers and the partitions' registers are brought to one
# arrival, at the slow corner with estimated wires.
# 1. clock gates. the tree builder hangs the clock gates on a shallow tree of their own beside the
#    ungated registers' tree, so a gate's registers come early. each gate's clock input gets a
#    chain of buffers until its registers' mean arrival reaches that of the ungated registers
#    under the same root.
# 2. leaves. the top's leaves are brought to the partitions' registers, which the trunk
#    (clock_trunk.tcl) clocks at their pins' arrival plus their own mean latency, from their views:
#    late leaves move up to their roots, early ones get delay buffers.
# 3. the partitions' pins are delayed if the top's leaves are later.
# 4. the aclk tree is delayed at its pin to the target, and its leaves balanced as in 2.
# hooks are sourced inside a procedure, so what the procedures below share is global
set ::block [ord::get_db_block]
set ::delay_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::gate_delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
source flow/common/clock_arrival.tcl

proc post_cts_root_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  utl::error FLW 9143 "root net [$net getName] has no driver"
}

# the tree builder's repair of long wires puts buffers on the trunk's nets too (9 on the first
# trial), which the trunk's spacing already serves: they come out again, and once the delays
# below are in, the trunk's cells and nets are kept from any later repair
set removed 0
foreach {port prefix} {clk clk s_axi_aclk aclk} {
  set nets [list [[$::block findBTerm $port] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[string match "${prefix}_trunk_*" $name]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match "BUF*" [[$inst getMaster] getName]] && ![string match "${prefix}_register_root_*" $name]} {
        # a repair buffer: its loads return to the trunk's net
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
          if {[$load isInputSignal]} {
            $load connect $net
          }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        lappend nets $net
      }
    }
  }
}
puts "post_cts: $removed repair buffers taken off the trunks"

# the tree builder copies a clock gate whose registers lie far apart and gives the copy part of
# them, and with its roots given by -clk_nets it leaves the copy's clock input on no net: in
# euphonium-route-3 and euphonium-route-4 two gates of the solver's lane 1 were copied so, and
# their 50 registers had no clock. each copy's CLK joins the net of the register root nearest to
# it, and the gate step below then delays it to the ungated registers under that root. joined to
# its original's clock net instead (euphonium-route-5), a copy 180 um from its original got its
# clock over that distance, and its registers came 90 to 140 ps after the spine's on global-route
# parasitics.
set joined 0
foreach inst [$::block getInsts] {
  if {![regexp {^clone_[0-9]+_(.*)$} [$inst getName] -> original_name]} {
    continue
  }
  set clock_in [$inst findITerm CLK]
  if {$clock_in eq "NULL" || [$clock_in getNet] ne "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest "NULL"
  set best 0
  foreach root_net $::register_root_nets {
    set root [post_cts_root_driver $root_net]
    lassign [$root getLocation] root_x root_y
    set distance [expr {abs($root_x - $x) + abs($root_y - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $root_net
      set best $distance
    }
  }
  if {$nearest eq "NULL"} {
    utl::error FLW 9142 "no register root for the clock gate copy [$inst getName]"
  }
  $clock_in connect $nearest
  incr joined
}
puts "post_cts: $joined copied clock gates joined to their nearest register roots"

# timing on the built trees
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set latency_file $::env(CALLER_RESULTS)/caller_latency_slow.txt
if {![file exists $latency_file]} {
  utl::error FLW 9141 "no partition latency in $latency_file"
}
set stream [open $latency_file]
set partition_latency [expr {[lindex [gets $stream] 0] * 1e-12}]
close $stream

# the timer's pin for each register and gate clock pin of the database
set ::sta_pins [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  dict set ::sta_pins [sta::sta_to_db_pin $pin] $pin
}

# a tree below each copied clock gate. the copies drive their registers directly, since the tree
# builder never saw their outputs: in euphonium-route-6 two copies in lane 1's reciprocal drove 24
# and 26 registers at 203 ps of clock slew (typical corner). each copy gets a buffer for every
# group of up to eight of its registers, at the group's centre, with the groups taken west to east.
set copy_master [lindex $::env(CTS_BUF_LIST) end]
set copy_buffers 0
foreach inst [$::block getInsts] {
  if {![string match "clone_*" [$inst getName]] || ![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [dict exists $::sta_pins $iterm]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  if {$groups < 2} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set size [expr {int(ceil(double([llength $loads]) / $groups))}]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $group {
      lassign $load x y iterm
      incr sum_x $x
      incr sum_y $y
      lappend pins [dict get $::sta_pins $iterm]
    }
    set dbu [$::block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $copy_master -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins \
      -location [list [expr {double($sum_x) / [llength $group] / $dbu}] [expr {double($sum_y) / [llength $group] / $dbu}]] \
      -buffer_name clk_copy_tree_$copy_buffers -net_name clk_copy_tree_${copy_buffers}_out
    [[lindex $group 0 2] getNet] setSigType CLOCK
    incr copy_buffers
  }
}
if {$copy_buffers > 0} {
  detailed_placement
  estimate_parasitics -placement
}
puts "post_cts: $copy_buffers buffers below the copied clock gates"

proc tree_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match "BUF*" $master] || [string match "INV*" $master] || [string match "CKINV*" $master]}]
}

# long clock nets. a clock net whose estimated slew at a register or gate clock pin exceeds 35 ps
# at the slow corner is split: its loads are cut into groups of at most 40 um of half perimeter,
# taken west to east, the group nearest the driver stays on the net if its centre lies within
# 20 um of the driver, and every other group gets a buffer of its own at its centre, driven from
# the net. a net still too slow after that is cut again into groups of 20 um, and then has its
# loads halved by count the same way, once. in euphonium-route-11 two leaves failed sign-off's
# clock slew at the typical corner (72.9 and 63.2 ps): one whose seven registers lay 45 um from
# its driver, all in the group that stayed on the net (48.2 ps estimated after the split), and
# one estimated under the bound of 40 ps then in force. in euphonium-route-9 ten nets, each below one gate
# or at a root with its registers spread over 60 to 190 um, failed sign-off's clock slew limit of
# 60 ps at the typical corner (63 to 186 ps). their estimates at the slow corner here were 60 to
# 126 ps, and of all nets routed the worst came out 1.6 times its estimate.
# this runs after the balancing below, since moving a late leaf onto its root loads the root's
# net. run before the balancing as well, on a trial, it made each split's far half a late leaf,
# which then moved onto its root: 50 leaves moved (20 without it) and the latest leaf came at
# 923.0 ps against 709.8 ps. halving each slow net's loads by distance, in up to eight rounds,
# stacked buffers on the margins' spare flops, whose leaves run along the margins, and brought
# them to 1.08 ns (euphonium-route-10's first tree stage).
set ::split_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 1]]
set ::split_buffers 0

# the slow clock nets: {net driver loads}, with the worst estimated slew at a clock pin
proc slow_clock_nets {bound} {
  set slow {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver "NULL"
    set loads {}
    set worst 0.0
    set skip 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        if {[[[$iterm getInst] getMaster] isBlock]} {
          set skip 1
        }
        lappend loads $iterm
        if {[dict exists $::sta_pins $iterm]} {
          set slew [get_property [dict get $::sta_pins $iterm] slew_max]
          if {$slew ne "" && $slew * 1e-12 > $worst} {
            set worst [expr {$slew * 1e-12}]
          }
        }
      }
    }
    if {$skip || $driver eq "NULL" || [llength $loads] < 2 || $worst <= $bound} {
      continue
    }
    if {[regexp {^a?clk_trunk_} [$driver getName]]} {
      continue
    }
    if {![tree_buffer $driver] && ![string match "ICG*" [[$driver getMaster] getName]]} {
      continue
    }
    lappend slow [list $net $driver $loads]
  }
  return $slow
}

# groups of loads: {x y iterm} lists, west to east, each within the given half perimeter, or the
# loads halved by count when the span is 0
proc clock_load_groups {loads span} {
  set items {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend items [list $x $y $iterm]
  }
  set items [lsort -integer -index 0 $items]
  if {$span == 0} {
    set half [expr {[llength $items] / 2}]
    return [list [lrange $items 0 [expr {$half - 1}]] [lrange $items $half end]]
  }
  set groups {}
  set group {}
  foreach item $items {
    lassign $item x y
    set candidate [concat $group [list $item]]
    set xs [lmap entry $candidate {lindex $entry 0}]
    set ys [lmap entry $candidate {lindex $entry 1}]
    if {[llength $group] > 0 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] > $span} {
      lappend groups $group
      set group [list $item]
    } else {
      set group $candidate
    }
  }
  lappend groups $group
  return $groups
}

proc split_slow_clock_nets {bound} {
  set split 0
  set dbu [$::block getDbUnitsPerMicron]
  foreach span [list [expr {round(40.0 * $dbu)}] [expr {round(20.0 * $dbu)}] 0] {
    set slow [slow_clock_nets $bound]
    foreach entry $slow {
      lassign $entry net driver loads
      set groups [clock_load_groups $loads $span]
      # the group whose centre lies nearest the driver keeps the net
      lassign [$driver getLocation] driver_x driver_y
      set centres {}
      set nearest 0
      set nearest_distance ""
      foreach group $groups {
        set sum_x 0
        set sum_y 0
        foreach item $group {
          incr sum_x [lindex $item 0]
          incr sum_y [lindex $item 1]
        }
        set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
        set distance [expr {abs([lindex $centre 0] - $driver_x) + abs([lindex $centre 1] - $driver_y)}]
        if {$nearest_distance eq "" || $distance < $nearest_distance} {
          set nearest [llength $centres]
          set nearest_distance $distance
        }
        lappend centres $centre
      }
      # one group beside its driver is left as it is; one group far from it gets a buffer
      if {[llength $groups] < 2 && $nearest_distance <= 20.0 * $dbu} {
        continue
      }
      foreach group $groups centre $centres k [lsearch -all $groups *] {
        if {$k == $nearest && $nearest_distance <= 20.0 * $dbu} {
          continue
        }
        set name "clk_split_$::split_buffers"
        set inst [odb::dbInst_create $::block $::split_master $name]
        set output [odb::dbNet_create $::block "${name}_out"]
        $output setSigType CLOCK
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $output
        foreach item $group {
          [lindex $item 2] connect $output
        }
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
        incr ::split_buffers
      }
      incr split
    }
    estimate_parasitics -placement
  }
  set worst 0.0
  set worst_pin ""
  dict for {iterm pin} $::sta_pins {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
      set worst_pin "[get_full_name $pin] on [[$iterm getNet] getName]"
    }
  }
  return [list $split $::split_buffers $worst $worst_pin]
}

# the sinks below a net, through buffers and inverters: {registers gates}, as database pins
proc tree_sinks {net} {
  set registers {}
  set gates {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match "ICG*" [[$inst getMaster] getName]]} {
        lappend gates $inst
      } elseif {[dict exists $::sta_pins $iterm]} {
        lappend registers $iterm
      }
    }
  }
  return [list $registers $gates]
}

proc sta_pins_of {iterms} {
  set pins {}
  foreach iterm $iterms {
    lappend pins [dict get $::sta_pins $iterm]
  }
  return $pins
}

# a clock gate in the south or north margin whose tree starts at a root in the spine takes the
# margin's root at the nearest channel's end instead. the tree builder copies a gate for a
# register far from the gate's other registers: in euphonium-route-12 the copy of lane 1's
# g_result[5] gate for the scan chain's lock-up latch scan_lockup_0_0, at the middle channel's
# foot, stood in the south margin on a leaf of the spine's root 144 um north, across u_caller1,
# and the routed wire round through the channel gave 365.6 ps of slew at the delay buffer in
# front of it at sign-off's slow corner (320 ps allowed).
lassign [geometry::partition_size] partition_width partition_height
lassign [geometry::spine_span] spine_south spine_north
set north_row_top [expr {$spine_north + $partition_height}]
set channel_xs {}
foreach column {0 1 2} {
  lassign [geometry::origin $column south] channel_west
  lappend channel_xs [expr {$channel_west + $partition_width + $geometry::channel / 2.0}]
}
set dbu [$::block getDbUnitsPerMicron]
set margin_gates 0
foreach inst [$::block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y >= $geometry::south && $y <= $north_row_top} {
    continue
  }
  set side [expr {$y < $geometry::south ? "south" : "north"}]
  # the root above the gate, through the tree's buffers
  set net [[$inst findITerm CLK] getNet]
  set root ""
  while {$net ne "NULL"} {
    if {[lsearch -exact $::register_root_nets $net] >= 0} {
      set root $net
      break
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![tree_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$root eq "" || [string match "clk_register_root_${side}_*" [$root getName]]} {
    continue
  }
  set channel 0
  foreach k {1 2} {
    if {abs($x - [lindex $channel_xs $k]) < abs($x - [lindex $channel_xs $channel])} {
      set channel $k
    }
  }
  set margin_root [$::block findNet clk_register_root_${side}_${channel}_out]
  if {$margin_root eq "NULL"} {
    utl::error FLW 9148 "clock gate [$inst getName] in the $side margin, and no root there at channel $channel"
  }
  [$inst findITerm CLK] connect $margin_root
  incr margin_gates
}
puts "post_cts: $margin_gates clock gates in the margins moved from the spine's roots onto the margins'"
if {$margin_gates > 0} {
  estimate_parasitics -placement
}

# 1. clock gates
set gate_rounds 0
set gate_buffers 0
set root_info {}
foreach root_net $::register_root_nets {
  lassign [tree_sinks $root_net] registers gates
  set gated {}
  foreach gate $gates {
    lappend gated [list $gate [sta_pins_of [lindex [tree_sinks [[$gate findITerm GCLK] getNet]] 0]]]
  }
  lappend root_info [list $root_net [sta_pins_of $registers] $gated]
}
# a gate whose registers come more than 15 ps after the ungated registers under its root moves
# up onto the root's net, once: the tree builder hangs a gate at a leaf of the ungated tree and
# builds the gate's own tree below it, so a gate with registers spread wide comes several levels
# late (lane 0's reciprocal gates, with registers over 150 um, up to 775 ps against a target of
# 607 ps on a trial of the tree stage). moving a leaf below a gate never passes the gate.
set raised 0
foreach entry $root_info {
  lassign $entry root_net ungated gated
  lassign [clock_arrival::summary $ungated slow] count target low high
  foreach pair $gated {
    lassign $pair gate pins
    lassign [clock_arrival::summary $pins slow] count mean low high
    set clock_pin [$gate findITerm CLK]
    if {$count > 0 && $mean > $target + 15e-12 && [$clock_pin getNet] ne $root_net} {
      $clock_pin connect $root_net
      incr raised
    }
  }
}
if {$raised > 0} {
  estimate_parasitics -placement
}
for {set round 0} {$round < 30} {incr round} {
  # every arrival first, then the changes: a change makes the next arrival a new timing
  set short {}
  foreach entry $root_info {
    lassign $entry root_net ungated gated
    lassign [clock_arrival::summary $ungated slow] count target low high
    foreach pair $gated {
      lassign $pair gate pins
      lassign [clock_arrival::summary $pins slow] count mean low high
      if {$count > 0 && $mean < $target - 10e-12} {
        lappend short $gate
      }
    }
  }
  set added 0
  foreach gate $short {
    # one more buffer between the gate's clock net and its clock pin, beside the gate
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set name "clk_gate_delay_${gate_buffers}"
    set inst [odb::dbInst_create $::block $::gate_delay_master $name]
    set output [odb::dbNet_create $::block "${name}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $clock_pin connect $output
    set box [$gate getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    incr gate_buffers
    incr added
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
  incr gate_rounds
}
set worst 0.0
foreach entry $root_info {
  lassign $entry root_net ungated gated
  lassign [clock_arrival::summary $ungated slow] count target low high
  foreach pair $gated {
    lassign $pair gate pins
    lassign [clock_arrival::summary $pins slow] count mean low high
    if {$count > 0 && abs($mean - $target) > $worst} {
      set worst [expr {abs($mean - $target)}]
    }
  }
}
puts [format "post_cts: %d late clock gates moved onto their roots, %d delay buffers before the clock gates in %d rounds, worst gate %.1f ps off its root's ungated registers" \
  $raised $gate_buffers $gate_rounds [expr {$worst * 1e12}]]

# a chain of buffers between a net and those of its loads whose instance names match, until the
# mean arrival at the given pins plus an offset reaches the target
proc delay_loads {net pattern pins offset target name} {
  set block $::block
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  set box [[[lindex $loads 0] getInst] getBBox]
  set added 0
  for {set i 0} {$i < 60} {incr i} {
    lassign [clock_arrival::summary $pins slow] count before low high
    if {$before + $offset >= $target - 8e-12} {
      break
    }
    set inst [odb::dbInst_create $block $::delay_master "${name}_$i"]
    set output [odb::dbNet_create $block "${name}_${i}_out"]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    foreach iterm $loads {
      $iterm connect $output
    }
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    estimate_parasitics -placement

    # a buffer that overshoots by more than the shortfall it closes comes out again
    lassign [clock_arrival::summary $pins slow] count after low high
    if {$after + $offset - $target > $target - $before - $offset} {
      foreach iterm $loads {
        $iterm connect $net
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
      estimate_parasitics -placement
      break
    }
    set net $output
    incr added
  }
  lassign [clock_arrival::summary $pins slow] count mean low high
  puts [format "post_cts: %d delay buffers as %s, arrival %.1f ps plus %.1f ps (target %.1f ps, %.1f to %.1f ps)" \
    $added $name [expr {$mean * 1e12}] [expr {$offset * 1e12}] [expr {$target * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]]
  return [expr {$mean + $offset}]
}

# 2. leaves. every register's clock net is driven by a leaf: a tree buffer or a clock gate. the
#    target is the partitions' registers' mean arrival, or the top's leaves' median if that is
#    later. a buffer leaf more than 15 ps late is first moved, with the repeaters that feed it
#    alone, onto its root's net, once; then a leaf whose registers come more than 10 ps early gets
#    a buffer before its input, one a round. moving late leaves up by one level a round, tried on
#    an early trial, loaded the upper nets until every leaf came later.
set partition_pins [get_pins -of_objects [get_cells -filter "ref_name == caller"] -filter "name == clk"]
lassign [clock_arrival::summary $partition_pins slow] count partition_pin low high
set partition_mean [expr {$partition_pin + $partition_latency}]

proc post_cts_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  set input [$inst findITerm A]
  if {$input eq "NULL"} {
    set input [$inst findITerm CLK]
  }
  return $input
}

# the trunk, the roots and the delay chains at the roots are no leaves
proc fixed_driver {inst} {
  if {$inst eq "NULL"} {
    return 1
  }
  foreach pattern {clk_register_root_* clk_trunk_* aclk_register_root_* aclk_trunk_* aclk_delay_* clk_root_delay_*} {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# the leaves below each root net: a dict from the leaf to {root net, the timer's register pins}.
# a root net is the net below the root's fixed cells.
proc leaf_groups {root_nets} {
  set groups [dict create]
  set nets {}
  foreach net $root_nets {
    lappend nets [list $net $net]
  }
  while {[llength $nets] > 0} {
    set nets [lassign $nets entry]
    lassign $entry net root
    set driver [post_cts_driver $net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[tree_buffer $inst]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match "ICG*" [[$inst getMaster] getName]]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        set output "NULL"
        if {[dict exists $::sta_pins $iterm]} {
          if {![dict exists $groups $driver]} {
            dict set groups $driver [list $root {}]
          }
          dict set groups $driver [list $root [concat [lindex [dict get $groups $driver] 1] [list [dict get $::sta_pins $iterm]]]]
        }
      }
      # the tree builder's dummy loads drive nothing. below a clock gate, the gate's output is
      # the root: a late leaf there moves up onto it, never past the gate. moved onto the
      # register root above the gate, in euphonium-route-4 and -5, 54 registers of lane 0's
      # reciprocal unit lost their gate, and the gate-level benches failed
      if {$output ne "NULL"} {
        set below [expr {[fixed_driver $inst] || [string match "ICG*" [[$inst getMaster] getName]] ? $output : $root}]
        lappend nets [list $output $below]
      }
    }
  }
  return $groups
}

proc leaf_means {groups} {
  set means {}
  dict for {driver entry} $groups {
    lappend means $driver [clock_arrival::summary [lindex $entry 1] slow]
  }
  return $means
}

# late leaves onto their root's net, then delay buffers before early leaves, until every leaf is
# within 10 ps below the target or later
proc balance_leaves {root_nets target name} {
  set groups [leaf_groups $root_nets]
  set moved 0
  foreach {driver summary} [leaf_means $groups] {
    lassign $summary count mean low high
    if {$count == 0 || [fixed_driver $driver] || ![tree_buffer $driver] || $mean <= $target + 15e-12} {
      continue
    }
    set root [lindex [dict get $groups $driver] 0]
    set unit $driver
    set above [post_cts_driver [[clock_input $unit] getNet]]
    while {![fixed_driver $above] && [tree_buffer $above] && [llength [[[$above findITerm Y] getNet] getITerms]] == 2} {
      set unit $above
      set above [post_cts_driver [[clock_input $unit] getNet]]
    }
    if {[[clock_input $unit] getNet] ne $root} {
      [clock_input $unit] connect $root
      incr moved
    }
  }
  if {$moved > 0} {
    estimate_parasitics -placement
  }
  set added 0
  for {set round 0} {$round < 30} {incr round} {
    # every leaf's arrival first, then the changes: a change makes the next arrival a new timing
    set changed 0
    foreach {driver summary} [leaf_means $groups] {
      lassign $summary count mean low high
      if {$count == 0 || [fixed_driver $driver] || $mean >= $target - 10e-12} {
        continue
      }
      set input [clock_input $driver]
      set net [$input getNet]
      set inst [odb::dbInst_create $::block $::gate_delay_master "${name}_$::leaf_buffers"]
      set output [odb::dbNet_create $::block "${name}_${::leaf_buffers}_out"]
      $output setSigType CLOCK
      [$inst findITerm A] connect $net
      [$inst findITerm Y] connect $output
      $input connect $output
      set box [$driver getBBox]
      $inst setLocation [$box xMin] [$box yMin]
      $inst setPlacementStatus PLACED
      incr ::leaf_buffers
      incr added
      incr changed
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  set means {}
  foreach {driver summary} [leaf_means $groups] {
    lappend means [lindex $summary 1]
  }
  set means [lsort -real $means]
  puts [format "post_cts: %s: %d late leaves moved onto their roots, %d delay buffers before leaves in %d rounds, leaves from %.1f to %.1f ps (target %.1f ps)" \
    $name $moved $added $round [expr {[lindex $means 0] * 1e12}] [expr {[lindex $means end] * 1e12}] [expr {$target * 1e12}]]
}

set means {}
foreach {driver summary} [leaf_means [leaf_groups $::register_root_nets]] {
  lappend means [lindex $summary 1]
}
set means [lsort -real $means]
set leaf_median [lindex $means [expr {[llength $means] / 2}]]
set target [expr {max($partition_mean, $leaf_median)}]
puts [format "post_cts: partition pins at %.1f ps, partition latency %.1f ps, %d leaves with a median of %.1f ps (%.1f to %.1f ps), target %.1f ps" \
  [expr {$partition_pin * 1e12}] [expr {$partition_latency * 1e12}] [llength $means] [expr {$leaf_median * 1e12}] \
  [expr {[lindex $means 0] * 1e12}] [expr {[lindex $means end] * 1e12}] [expr {$target * 1e12}]]
set ::leaf_buffers 0
# the top's leaves aim 12 ps below the partitions' mean: their registers spread about 30 ps
# either side of their leaves' means, the partitions' from 18 ps below their mean to 16 ps above,
# and the latest register of either level sets the insertion delay (on the trial with the same
# target for both, the top's latest came 18 ps after the partitions' latest)
set leaf_target [expr {$target - 12e-12}]
# the west root's tree starts at the trunk's first buffer, and the margin roots' trees at the
# channels' ends: each is delayed as a whole first, if it comes early
foreach root_net $::early_root_nets {
  delay_loads $root_net * [sta_pins_of [lindex [tree_sinks $root_net] 0]] 0.0 [expr {$leaf_target - 25e-12}] \
    clk_root_delay_[string map {clk_register_root_ "" _out ""} [$root_net getName]]
}
balance_leaves $::register_root_nets $leaf_target clk_leaf_delay

# 3. the partitions' pins, if the target is later than their registers
foreach column {0 1 2 3} column_net $::column_nets {
  set pins {}
  foreach pin $partition_pins {
    if {[[sta::sta_to_db_pin $pin] getNet] eq $column_net} {
      lappend pins $pin
    }
  }
  delay_loads $column_net u_caller* $pins $partition_latency $target clk_partition_delay_$column
}
set clk_pins [clock_arrival::register_pins clk]
lassign [clock_arrival::summary $clk_pins slow] count clk_mean low high
puts [format "post_cts: %d clk registers of the top at %.1f ps (%.1f to %.1f ps), target %.1f ps" $count \
  [expr {$clk_mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] [expr {$target * 1e12}]]

# 4. aclk: its whole tree is delayed at its pin to 25 ps before the leaves' target, and its
#    leaves are then balanced as the clk leaves are
set aclk_net [[$::block findBTerm s_axi_aclk] getNet]
delay_loads $aclk_net * [clock_arrival::register_pins aclk] 0.0 [expr {$leaf_target - 25e-12}] aclk_delay
balance_leaves [list $aclk_net] $leaf_target aclk_leaf_delay

lassign [split_slow_clock_nets 35e-12] split buffers worst worst_pin
puts [format "post_cts: %d long clock nets split by %d buffers, worst clock pin slew %.1f ps at %s" $split $buffers $worst $worst_pin]
set clk_pins [clock_arrival::register_pins clk]
lassign [clock_arrival::summary $clk_pins slow] count clk_mean low high
puts [format "post_cts: after the splits, %d clk registers of the top at %.1f ps (%.1f to %.1f ps)" $count \
  [expr {$clk_mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]]

# the trunk from here on
foreach net [$::block getNets] {
  if {[regexp {^a?clk_trunk_} [$net getName]]} {
    $net setDoNotTouch 1
  }
}
[[$::block findBTerm clk] getNet] setDoNotTouch 1
[[$::block findBTerm s_axi_aclk] getNet] setDoNotTouch 1
foreach inst [$::block getInsts] {
  if {[regexp {^a?clk_(trunk|register_root)_} [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}

source flow/common/post_cts.tcl

# every register under the same clock gate as before the tree, with the same sense
set differences [gating::compare $::gating_before [gating::map $::block]]
if {[llength $differences] > 0} {
  foreach difference [lrange $differences 0 19] {
    puts "post_cts: $difference"
  }
  utl::error FLW 9144 "[llength $differences] registers changed clock gate or sense in the clock tree steps"
}
puts "post_cts: [dict size $::gating_before] registers under the same clock gates as before the tree"
