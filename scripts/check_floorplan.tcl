set design $::env(DESIGN_NAME)
if {[info exists ::env(CHECK_FLOORPLAN_ODB)] && $::env(CHECK_FLOORPLAN_ODB) ne ""} {
  read_db $::env(CHECK_FLOORPLAN_ODB)
} else {
  read_db $::env(RESULTS_DIR)/3_place.odb
}

# a faulty case from tests/cases
if {[info exists ::env(CHECK_FLOORPLAN_CASE)] && $::env(CHECK_FLOORPLAN_CASE) ne ""} {
  source $::env(CHECK_FLOORPLAN_CASE)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc check {condition what} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc box_area {box} {
  return [expr {[um [expr {[$box xMax] - [$box xMin]}]] * [um [expr {[$box yMax] - [$box yMin]}]]}]
}

proc layer_level {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

proc is_physical {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}}]
}

# targets of the specification and the plan
set targets [dict create \
  caller [dict create utilization 54 top_layer M6 supply_layer M6] \
  euphonium [dict create top_layer M7 supply_layer M7 channel 12.0]]
set target [dict get $targets $design]

# utilization
# the start figure counts the cells and macros of the floorplan, where the flops are already
# scan flops as the core was sized, and the ceiling on the placed figure leaves room for the
# clock tree and hold repair
set placed_area 0.0
foreach inst [$block getInsts] {
  set placed_area [expr {$placed_area + [box_area [$inst getBBox]]}]
}
set placed [expr {100.0 * $placed_area / [box_area $core]}]
if {[dict exists $target utilization]} {
  set goal [dict get $target utilization]
  check {$::env(CORE_TARGET_UTILIZATION) == $goal} "CORE_TARGET_UTILIZATION is $goal"
  set synthesized [odb::dbDatabase_create]
  odb::read_db $synthesized $::env(RESULTS_DIR)/2_1_floorplan.odb
  set start_area 0.0
  foreach inst [[[$synthesized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    if {[is_physical $master]} {
      continue
    }
    set start_area [expr {$start_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set start [expr {100.0 * $start_area / [box_area $core]}]
  check {abs($start - $goal) <= 1.0} [format "start utilization %.1f%% within 1 point of %d%%" $start $goal]
  check {$placed <= 70.0} [format "placed utilization %.1f%% at most 70%%" $placed]
} else {
  puts [format "info  placed utilization %.1f%%" $placed]
}

# routing layers
set top_layer [dict get $target top_layer]
check {$::env(MAX_ROUTING_LAYER) eq $top_layer} "MAX_ROUTING_LAYER is $top_layer"
set high_pins {}
set supply_layers {}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$term getSigType] in {POWER GROUND}} {
        dict set supply_layers $layer 1
      } elseif {[layer_level $layer] > [layer_level $top_layer]} {
        lappend high_pins [$term getName]
      }
    }
  }
}
check {![llength $high_pins]} "signal pins at or below $top_layer [lrange $high_pins 0 4]"
set supply_layer [dict get $target supply_layer]
check {[dict keys $supply_layers] eq [list $supply_layer]} \
  "supply pins on $supply_layer only (found [dict keys $supply_layers])"
set high_wires 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [layer_level [[$box getTechLayer] getName]] > [layer_level $top_layer]} {
        incr high_wires
      }
    }
  }
}
check {$high_wires == 0} "supply wires at or below $top_layer"

# pin sides
proc pin_box {name} {
  set term [[ord::get_db_block] findBTerm $name]
  return [lindex [[lindex [$term getBPins] 0] getBoxes] 0]
}

proc side {name} {
  global die
  set box [pin_box $name]
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

proc center_x {name} {
  set box [pin_box $name]
  return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
}

proc ports {pattern} {
  set names {}
  foreach term [[ord::get_db_block] getBTerms] {
    if {[$term getSigType] ni {POWER GROUND} && [string match $pattern [$term getName]]} {
      lappend names [$term getName]
    }
  }
  return $names
}

# the ports of each pattern on one side
proc check_side {patterns wanted} {
  foreach pattern $patterns {
    set off {}
    foreach name [ports $pattern] {
      if {[side $name] ne $wanted} {
        lappend off $name
      }
    }
    check {[llength [ports $pattern]] && ![llength $off]} "$pattern on the $wanted edge [lrange $off 0 3]"
  }
}

# each group west of the next
proc check_order {groups} {
  set previous ""
  foreach group $groups {
    set xs {}
    foreach pattern $group {
      foreach name [ports $pattern] {
        lappend xs [center_x $name]
      }
    }
    if {$previous ne ""} {
      check {[tcl::mathfunc::max {*}$previous] < [tcl::mathfunc::min {*}$xs]} \
        "[lindex $group 0] east of the group before it"
    }
    set previous $xs
  }
}

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

if {$design eq "caller"} {
  check_side {in_* up_* down_* clk rst_n iter* call_* busy scan_*} south
  check_order {in_* down_* up_* clk {rst_n iter* scan_*} {call_* busy}}
  check {abs([center_x clk] - $middle) <= 1.0} [format "clk at the edge's middle (%.2f um off)" \
    [expr {[center_x clk] - $middle}]]

  # macro columns
  set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
  foreach inst $macros {
    set box [$inst getBBox]
    set west [expr {[$box xMax] <= $core_middle}]
    set wanted [expr {$west ? "MY" : "R0"}]
    check {[$inst getOrient] eq $wanted} "[$inst getName] is $wanted in the [expr {$west ? "west" : "east"}] column"
    set edge [expr {$west ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax]}]
    check {$edge} "[$inst getName] stands on the core's side edge"
  }
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne "fakeram7_64x256"} {
      continue
    }
    set mixture [$inst getBBox]
    foreach other $macros {
      set box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$mixture xMax] && [$mixture xMin] < [$box xMax]} {
        check {[$box yMax] <= [$mixture yMin]} "[$other getName] south of [$inst getName]"
      }
    }
  }
} else {
  check_side {in_*} west
  check_side {call_*} east
  check_side {clk rst_n s_axi_* scan_*} south

  # clk and s_axi_aclk side by side at the southwest corner
  set south [lsort -real -index 1 [lmap name [ports *] {
    if {[side $name] ne "south"} continue
    list $name [center_x $name]
  }]]
  set first_two [lsort [lmap pin [lrange $south 0 1] { lindex $pin 0 }]]
  check {$first_two eq {clk s_axi_aclk}} "clk and s_axi_aclk are the two westmost south pins"
  check {[center_x s_axi_aclk] - [um [$die xMin]] <= 20.0} "clk pins within 20 um of the southwest corner"

  # partitions
  set partitions [dict create]
  foreach inst $macros {
    dict set partitions [$inst getName] $inst
  }
  set rows [dict create south {u_caller0 u_caller1 u_caller2 u_caller3} north {u_caller4 u_caller5 u_caller6 u_caller7}]
  dict for {row names} $rows {
    set wanted [expr {$row eq "south" ? "MX" : "R0"}]
    set previous ""
    foreach name $names {
      check {[dict exists $partitions $name]} "$name is placed"
      if {![dict exists $partitions $name]} {
        continue
      }
      set inst [dict get $partitions $name]
      check {[$inst getOrient] eq $wanted} "$name is $wanted in the $row row"
      set box [$inst getBBox]
      if {$previous ne ""} {
        set gap [um [expr {[$box xMin] - [$previous xMax]}]]
        check {$gap >= 0 && $gap <= [dict get $target channel]} \
          [format "channel west of %s is %.2f um, at most %.1f" $name $gap [dict get $target channel]]
      }
      set previous $box
    }
  }
  set spine_south [[[dict get $partitions u_caller0] getBBox] yMax]
  set spine_north [[[dict get $partitions u_caller4] getBBox] yMin]
  check {$spine_south < $spine_north} [format "spine of %.2f um between the rows" [um [expr {$spine_north - $spine_south}]]]

  # AXI, scan and reset pins face the channel between u_caller1 and u_caller2, except scan_in,
  # whose only loads are u_caller0's scan pins: it faces the channel between u_caller0 and u_caller1
  proc astray {names west east} {
    global partitions
    set low [um [expr {([[[dict get $partitions $west] getBBox] xMin] + [[[dict get $partitions $west] getBBox] xMax]) / 2}]]
    set high [um [expr {([[[dict get $partitions $east] getBBox] xMin] + [[[dict get $partitions $east] getBBox] xMax]) / 2}]]
    return [lmap name $names {
      if {[center_x $name] >= $low && [center_x $name] <= $high} continue
      set name
    }]
  }
  set control [lmap name [concat [ports rst_n] [ports s_axi_*] [ports scan_*]] {
    if {$name eq "s_axi_aclk" || [string match scan_in* $name]} continue
    set name
  }]
  set wrong [astray $control u_caller1 u_caller2]
  check {![llength $wrong]} "AXI, scan and reset pins between u_caller1 and u_caller2 [join [lrange $wrong 0 3]]"
  set wrong [astray [ports scan_in*] u_caller0 u_caller1]
  check {[llength [ports scan_in*]] > 0 && ![llength $wrong]} "scan_in between u_caller0 and u_caller1 [join $wrong]"

  # plain channels between the partitions of a row
  set intruders 0
  dict for {row names} $rows {
    foreach west [lrange $names 0 end-1] east [lrange $names 1 end] {
      set a [[dict get $partitions $west] getBBox]
      set b [[dict get $partitions $east] getBBox]
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[is_physical [$inst getMaster]] || [[$inst getMaster] isBlock]} continue
        if {[$box xMin] < [$b xMin] && [$box xMax] > [$a xMax] && [$box yMin] < [$a yMax] && [$box yMax] > [$a yMin]} {
          incr intruders
        }
      }
    }
  }
  check {$intruders == 0} "no cells in the channels between partitions ($intruders found)"
}

# keep-outs around macros
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set inside 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo_x && [$box xMax] > [$keepout xMin] - $halo_x &&
        [$box yMin] < [$keepout yMax] + $halo_y && [$box yMax] > [$keepout yMin] - $halo_y} {
      incr inside
      if {$inside <= 5} {
        puts "      [$inst getName] inside the keep-out of [$macro getName]"
      }
    }
  }
}
check {$inside == 0} "no cells within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro ($inside found)"

if {$failures} {
  puts "check_floorplan: $design misses $failures targets"
  exit 1
}
puts "check_floorplan: $design meets its floorplan targets"
