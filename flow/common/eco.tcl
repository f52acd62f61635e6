# last violations on the routed database, timed on its extracted wires. cells on failing paths
# change threshold voltage only: faster (SLVT) on setup paths, slower (RVT) on hold paths. the
# flavours share footprint and pins, so no wire moves and the routing stands as it is. an
# incremental reroute of added buffers at the top put over a million violations into the first
# detailed-routing pass (trial on euphonium-route-6), and was dropped.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# each corner reads the extracted wires in its own right: read once, the fast corner's hold
# came about 6 ps off sign-off's
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/5_4_eco.spef
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc report_state {when} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  puts [format "eco: %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" $when $setup $hold \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
  return [list $setup $hold]
}

# the same cell in another flavour, or NULL
proc flavour {master to} {
  set name [$master getName]
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem from] || $from eq $to} {
    return "NULL"
  }
  set other [[ord::get_db] findMaster $stem$to]
  if {$other eq "NULL" || [$other getWidth] != [$master getWidth] || [$other getHeight] != [$master getHeight]} {
    return "NULL"
  }
  return $other
}

# the standard cells along the worst paths to each failing endpoint
proc path_cells {min_max count} {
  set cells [dict create]
  foreach path_end [find_timing_paths -path_delay $min_max -group_path_count $count -endpoint_path_count 1 \
    -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "" || $iterm eq "NULL"} {
        continue
      }
      set inst [$iterm getInst]
      if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch]} {
        dict set cells $inst 1
      }
    }
  }
  return [dict keys $cells]
}

lassign [report_state before] setup hold
set swaps 0
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# setup: faster flavours along the failing paths, while hold stays met
for {set round 0} {$round < 10 && $setup < 0} {incr round} {
  set changed 0
  foreach inst [path_cells max 200] {
    set master [$inst getMaster]
    set faster [flavour $master SL]
    if {$faster eq "NULL"} {
      continue
    }
    $inst swapMaster $faster
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < min(0.0, $hold)} {
      $inst swapMaster $master
      continue
    }
    incr changed
  }
  incr swaps $changed
  lassign [report_state "setup round $round, $changed cells to SLVT"] setup hold
  if {$changed == 0} {
    break
  }
}

# hold: slower flavours along the failing paths, while setup stays where it is
for {set round 0} {$round < 10 && $hold < 0} {incr round} {
  set changed 0
  foreach inst [path_cells min 200] {
    set master [$inst getMaster]
    regexp {_(SL|L|R)$} [$master getName] -> from
    set slower [flavour $master [dict get {SL L L R R R} $from]]
    if {$slower eq "NULL"} {
      continue
    }
    $inst swapMaster $slower
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < min(0.0, $setup)} {
      $inst swapMaster $master
      continue
    }
    incr changed
  }
  incr swaps $changed
  lassign [report_state "hold round $round, $changed cells slower"] setup hold
  if {$changed == 0} {
    break
  }
}

if {$swaps == 0} {
  file copy -force $::env(RESULTS_DIR)/5_3_fillcell.odb $::env(RESULTS_DIR)/5_route.odb
  puts "eco: nothing changed, the routed database stands"
  exit
}
report_state after

# the swaps go onto a fresh copy of the routed database. extraction rewrites the wires of the
# database it runs on, and written from this session, euphonium-route-9 had 23,090 minimum-area
# violations on M2 and ten wires missing from its GDS at sign-off
set swapped {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
    lappend swapped [$inst getName] [[$inst getMaster] getName]
  }
}
set fresh [odb::dbDatabase_create]
odb::read_db $fresh $::env(RESULTS_DIR)/5_3_fillcell.odb
set fresh_block [[$fresh getChip] getBlock]
foreach {name master} $swapped {
  [$fresh_block findInst $name] swapMaster [$fresh findMaster $master]
}
odb::write_db $fresh $::env(RESULTS_DIR)/5_route.odb
puts "eco: [expr {[llength $swapped] / 2}] cells changed flavour, no wire moved"
