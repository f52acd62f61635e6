# the top's last violations, after the common ECO stage (flow/common/eco.tcl) and on the wires
# that it extracted (5_4_eco.spef). cells change threshold voltage only, so no wire moves and
# that extraction stands:
# - data slew: the driver of each pin over its slew limit goes to the fastest flavour (SLVT), in
#   euphonium-route-10 44 pins at the slow corner, most at the far end of a channel run;
# - hold that the data path cannot mend: the common stage slows data cells, and leaves a path
#   whose cells are all at the slowest flavour already (rst_n to the first core reset stage,
#   -0.5 ps on this extraction and -1.8 ps at sign-off in euphonium-route-10). here the clock
#   buffers between the capturing register and its root go faster one at a time, from the leaf
#   up, each kept only if the worst hold improves and setup stays met.
# each swap is undone if it makes the worst setup or hold slack fail or worse than before.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
}

# the hold slack that this stage aims at, in ps: the flow's extraction read the failing reset
# path 1.3 ps more slowly than sign-off did in euphonium-route-10 (-0.5 against -1.8 ps)
set hold_target 2.0
# most clock buffers that the hold step may change
set clock_swaps_max 8

proc worst {min_max} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
}

proc report_top {when} {
  puts [format "eco_top: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $when \
    [worst max] [worst min] [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

# the fastest flavour of a standard cell with the same footprint, or NULL
proc fastest {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    return "NULL"
  }
  set other [[ord::get_db] findMaster ${stem}SL]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return "NULL"
  }
  return $other
}

# a swap that stands only while setup and hold stay met, or no worse than they were
proc try_swap {inst floor_setup floor_hold} {
  set master [$inst getMaster]
  set faster [fastest $inst]
  if {$faster eq "NULL"} {
    return 0
  }
  $inst swapMaster $faster
  if {[worst max] < $floor_setup || [worst min] < $floor_hold} {
    $inst swapMaster $master
    return 0
  }
  return 1
}

# the driving instance of the net on an instance pin, or NULL
proc driver_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

report_top before
set setup0 [worst max]
set hold0 [worst min]
set floor_setup [expr {min(0.0, $setup0)}]
set floor_hold [expr {min(0.0, $hold0)}]
set changed {}

# data slew: the violators as the timer lists them; every line of its list must be read
sta::redirect_string_begin
report_check_types -max_slew -violators
set listing [sta::redirect_string_end]
set violators {}
foreach line [split $listing \n] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)$} $line -> pin]} {
    utl::error ECO 20 "unread line in the slew violators: $line"
  }
  lappend violators $pin
}
if {[llength $violators] != [sta::max_slew_violation_count]} {
  utl::error ECO 21 "read [llength $violators] slew violators, the timer counts [sta::max_slew_violation_count]"
}
set drivers [dict create]
foreach pin [lsort -unique $violators] {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  if {$iterm eq "" || $iterm eq "NULL"} {
    continue
  }
  set inst [expr {[$iterm isOutputSignal] ? [$iterm getInst] : [driver_of $iterm]}]
  if {$inst ne "NULL"} {
    dict set drivers [$inst getName] $inst
  }
}
set slew_swaps 0
dict for {name inst} $drivers {
  if {[try_swap $inst $floor_setup $floor_hold]} {
    incr slew_swaps
    lappend changed $inst
  }
}
report_top "slew, [dict size $drivers] drivers, $slew_swaps to SLVT"

# hold: clock buffers above the capturing register of the worst failing path
set clock_swaps 0
set tried [dict create]
while {[worst min] < $hold_target && $clock_swaps < $clock_swaps_max} {
  set path_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1 -endpoint_path_count 1 \
    -slack_max $hold_target] 0]
  if {$path_end eq ""} {
    break
  }
  set register [[sta::sta_to_db_pin [[$path_end vertex] pin]] getInst]
  puts [format "eco_top: hold %.1f ps at %s" [sta::time_sta_ui [$path_end slack]] [$register getName]]
  set clock_pin [$register findITerm CLK]
  set kept 0
  while {$clock_pin ne "NULL" && !$kept} {
    set buffer [driver_of $clock_pin]
    if {$buffer eq "NULL" || ![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} {
      break
    }
    set before [worst min]
    set master [$buffer getMaster]
    if {![dict exists $tried [$buffer getName]]} {
      dict set tried [$buffer getName] 1
      if {[try_swap $buffer $floor_setup $floor_hold]} {
        if {[worst min] > $before} {
          set kept 1
          incr clock_swaps
          lappend changed $buffer
          puts "eco_top: [$buffer getName] to [[$buffer getMaster] getName], hold [format %.1f [worst min]] ps"
        } else {
          $buffer swapMaster $master
        }
      }
    }
    set clock_pin [$buffer findITerm A]
  }
  if {!$kept} {
    break
  }
}
report_top "hold, $clock_swaps clock buffers to SLVT"

# hold on the data paths, aimed above sign-off's reading: at the fast corner this extraction gave
# 6.1 to 6.2 ps more hold slack than sign-off on the five aclk paths that failed sign-off's hold in
# euphonium-route-13 (u_axi_slave/rdata[28] +1.5 ps here, -4.7 ps at sign-off; the other four
# +1.6 to +4.5 ps here, -4.5 to -1.7 ps there), after the common stage had taken hold to 0 here.
# along the worst path to each endpoint under the target, the cells go one flavour slower, one at
# a time, each kept only if that endpoint's hold gains, the worst hold gets no worse and setup
# keeps 5 ps, until the endpoint reaches the target.
set data_hold_target 8.0
proc slower {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]
      || ![regexp {^(.*_ASAP7_75t_)(SL|L)$} [$master getName] -> stem from]} {
    return "NULL"
  }
  set other [[ord::get_db] findMaster ${stem}[dict get {SL L L R} $from]]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return "NULL"
  }
  return $other
}
proc endpoint_hold {name} {
  set path_end [lindex [find_timing_paths -to [get_pins $name] -path_delay min] 0]
  return [sta::time_sta_ui [$path_end slack]]
}
# the endpoints and the cells of their worst paths are read before any swap, since a swap makes
# the timer's paths and vertices from before it invalid
set data_paths {}
foreach path_end [find_timing_paths -path_delay min -sort_by_slack -group_path_count 500 -endpoint_path_count 1 \
  -slack_max $data_hold_target] {
  set cells {}
  foreach pin [[$path_end path] pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "" && $iterm ne "NULL" && [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  lappend data_paths [get_full_name [[$path_end vertex] pin]] $cells
}
set data_swaps 0
# setup keeps at least 5 ps, or what it had if less
set data_setup_floor [expr {min([worst max], 5.0)}]
foreach {endpoint cells} $data_paths {
  foreach inst $cells {
    set before [endpoint_hold $endpoint]
    if {$before >= $data_hold_target} {
      break
    }
    set to [slower $inst]
    if {$to eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set worst_hold [worst min]
    $inst swapMaster $to
    if {[endpoint_hold $endpoint] <= $before || [worst min] < $worst_hold || [worst max] < $data_setup_floor} {
      $inst swapMaster $master
      continue
    }
    incr data_swaps
    lappend changed $inst
  }
}
set endpoints [expr {[llength $data_paths] / 2}]
report_top "data hold, $endpoints endpoints under $data_hold_target ps, $data_swaps cells slower"

write_db $::env(RESULTS_DIR)/5_route.odb
puts "eco_top: [llength $changed] cells changed flavour, no wire moved"
