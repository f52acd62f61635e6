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

# buffers at both ends of a channel for the nets that cross it (channel_buffers.tcl),
# ahead of the timing repair. ahead of the design repair, in a window of its own, the design
# repair then stopped on an inconsistent parasitics state (EST-0104) on the trial.
source flow/euphonium/channel_buffers.tcl
lassign [geometry::partition_size] width
set channel_xs {}
foreach column {0 1 2} {
  lassign [geometry::origin $column south] channel_west
  lappend channel_xs [expr {$channel_west + $width + $geometry::channel / 2.0}]
}
# the incremental passes from here on let what overflow is left stand and leave it to detailed
# routing. with a quarter of the tracks in reserve, the foot of the middle channel, where the AXI
# ports, the scan ports and the channel runs meet, kept an overflow of one or two tracks in some
# 190 gcells once the design repair buffered the partitions' inputs (euphonium-route-12), and
# the next incremental pass stopped (GRT-0232) in four global-route stages; detailed routing
# then routed that overflow to no violation. with 15% in reserve (pre_grt.tcl), one congested
# gcell was left in a scratch global-route stage.
# repair buffers in a margin that serve no cell of the margin come out first. the design repair
# places a buffer on a net's shortest path, which between two cells of the spine can run over a
# partition, and detailed placement then moves it to the nearest row, in a margin: in
# euphonium-route-13's first global-route stage the net from u_axi_slave/_424_ to
# u_link_hub/_5140_, both in the spine, ran through three such buffers in the south margin, so the
# channel step sent it down the west channel and up again, 140.3 ps short of setup at
# u_link_hub/down_valid[3]. a buffer comes out when neither the driver of its input nor any load
# of its output is a cell of the margin other than such a buffer; its loads go back onto its
# input's net, and the rounds of design repair below buffer the net again along the spine.
proc margin_buffers_out {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [geometry::partition_size] width height
  lassign [geometry::spine_span] spine_south spine_north
  set north_row_top [expr {$spine_north + $height}]
  set removed 0
  while {1} {
    set margin_cells [dict create]
    set candidates {}
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      if {$y >= $geometry::south && $y <= $north_row_top} {
        continue
      }
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      if {[string match "BUF*" [[$inst getMaster] getName]] && ![$inst isDoNotTouch]
          && ![string match "spare_*" [$inst getName]] && $input ne "NULL" && $output ne "NULL"
          && [$input getNet] ne "NULL" && [$output getNet] ne "NULL"
          && [[$input getNet] getSigType] eq "SIGNAL" && [[$output getNet] getSigType] eq "SIGNAL"
          && [llength [[$input getNet] getBTerms]] == 0 && [llength [[$output getNet] getBTerms]] == 0} {
        lappend candidates $inst
      } else {
        dict set margin_cells [$inst getName] 1
      }
    }
    set out {}
    foreach inst $candidates {
      set serves 0
      foreach iterm [concat [[[$inst findITerm A] getNet] getITerms] [[[$inst findITerm Y] getNet] getITerms]] {
        if {[dict exists $margin_cells [[$iterm getInst] getName]]} {
          set serves 1
          break
        }
      }
      if {!$serves} {
        lappend out $inst
      }
    }
    if {[llength $out] == 0} {
      return $removed
    }
    foreach inst $out {
      set input_net [[$inst findITerm A] getNet]
      set output_net [[$inst findITerm Y] getNet]
      foreach iterm [$output_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed
    }
  }
}

global_route -start_incremental
puts "post_grt: [margin_buffers_out] repair buffers in the margins that served no cell there taken out"
set crossing [channel_buffers::run $channel_xs [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]]
# the runs along the channels take the clock nets' layers, M5 to M7, for global routing, which
# gives a layer range to clock nets alone; they are signal nets again before the guides are
# written, and detailed routing follows the guides. on M3 the far ends of the 141 um runs had up
# to 0.369 ns of slew at sign-off's slow corner in euphonium-route-11 (320 ps allowed), and the
# estimate read the runs at up to 0.43 times what the flow's extraction of the routed trial
# euphonium-route-12 gave, as the runs lie side by side in the channel. the channels carry no
# rows, so a buffer cannot halve a run. in a scratch global-route stage the runs took M5 to M7,
# and the worst far end came to 172.5 ps on the estimate, against 229.5 ps on M3.
foreach net $channel_buffers::runs {
  $net setSigType CLOCK
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_channel_buffers.rpt
puts "post_grt: $crossing nets across the channels, $channel_buffers::count buffers at their ends, $channel_buffers::port_ends ends at a port's buffer"

# the design repair again, on the routes as they now stand, each round routed before the next
# is estimated, until a round adds no buffer. on euphonium-route-12 the routes that the incremental
# passes made after the first repair left nets that nothing repaired: the net to
# u_link_hub/down_valid[3] had 737.8 ps of slew on this stage's estimate and 580.5 ps at
# sign-off's slow corner, and a plain design repair on that stage's result, in a scratch session,
# mended it (213.3 ps). the estimate reads routed slew well there: over the 7,324 pins that it
# put above 150 ps, the flow's extraction of the routed trial gave a median of 0.99 times the
# estimate and 1.16 times at the 95th percentile, so the repair's margin of 20% stands. the
# exception is the channel runs, up to 2.3 times.
proc closing_repair {label rounds} {
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    set slew_violations [sta::max_slew_violation_count]
    set before [llength [[ord::get_db_block] getInsts]]
    repair_design_helper
    set added [expr {[llength [[ord::get_db_block] getInsts]] - $before}]
    puts "post_grt: $label, round $round: $slew_violations slew violations on the estimate, $added buffers added"
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -allow_congestion \
      -congestion_report_file $::env(REPORTS_DIR)/congestion_${label}_$round.rpt
    if {$added == 0} {
      return
    }
  }
}
closing_repair after_channel_step 3

estimate_parasitics -global_routing
# no gate cloning (it copied 14 gates here in euphonium-route-3): the clock gates that lost their
# clock in that pass were copied by the tree builder (post_cts.tcl), and after the tree no repair
# copies a gate any more
repair_timing_helper -max_iterations 400 -skip_gate_cloning
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

# the drivers of long nets one size up, while the estimate reads their slew over 60% of the
# libraries' 320 ps. the estimate takes each layer's average capacitance, and a wire among many
# parallel neighbours has more: in euphonium-route-13, over the 361 nets of 120 to 160 um that
# neither a channel run nor a partition drives, the flow's extraction of the routed top gave a
# median of 1.20 times the estimate's worst slew and 1.61 times at the 90th percentile (320 ps
# over 1.61 is 199 ps), and the three worst spine nets, 117 to 161 um on M4 from a BUFx3 or an
# INVx2, came to 1.32 to 1.52 times (u_link_hub/place12519/A: 214.9 ps estimated, 327.0 ps
# extracted, over the limit at sign-off's slow corner). on that stage's estimate 97 nets over
# 100 um were above 192 ps. the design repair's margin of 20% is kept for all other nets. the
# channel runs, up to 2.3 times, are left as they are: their drivers are the channel step's.
proc next_size {master} {
  if {![regexp {^(BUF|INV)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} [$master getName] -> kind drive fast vt]} {
    return "NULL"
  }
  # the next size on the ladder above the cell's drive
  set ladder {BUF {2 3 4f 6f 8 12f 16f} INV {2 3 4 5 6 8 11 13}}
  foreach step [dict get $ladder $kind] {
    if {[string trimright $step f] > $drive} {
      return [[ord::get_db] findMaster "${kind}x${step}_ASAP7_75t_$vt"]
    }
  }
  return "NULL"
}
proc long_net_drivers {min_length bound} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set runs [dict create]
  foreach net $channel_buffers::runs {
    dict set runs [$net getName] 1
  }
  set up 0
  set left 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [dict exists $runs [$net getName]]} {
      continue
    }
    set box [$net getTermBBox]
    if {[$box xMax] - [$box xMin] + [$box yMax] - [$box yMin] < $min_length * $dbu} {
      continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [[$driver getMaster] isBlock] || [$driver isDoNotTouch]} {
      continue
    }
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
      set slew [get_property $pin slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
    if {$worst <= $bound} {
      continue
    }
    set bigger [next_size [$driver getMaster]]
    if {$bigger eq "NULL"} {
      incr left
      continue
    }
    $driver swapMaster $bigger
    incr up
  }
  return [list $up $left]
}
global_route -start_incremental
set long_up 0
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -global_routing
  lassign [long_net_drivers 100.0 192.0] up left
  puts "post_grt: long nets, round $round: $up drivers one size up, $left over 192 ps with no larger size"
  incr long_up $up
  # an estimate from placement takes the swapped cells' nets into the estimator's state again:
  # without it the next design repair stops on EST-0104 (inconsistent parasitics state), as the
  # first global-route stage with this step did, and a scratch session on euphonium-route-13's
  # global-route result repeated it with one swap
  estimate_parasitics -placement
  if {$up == 0} {
    break
  }
}
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_long_nets.rpt
puts "post_grt: $long_up sizes up on long nets' drivers"
closing_repair after_timing_repair 3

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
# slew and capacitance misses left on the estimate, for the run's record
report_check_types -max_slew -max_capacitance -violators
set worst_run 0.0
set worst_run_pin ""
foreach net $channel_buffers::runs {
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet [$net getName]] -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_run} {
      set worst_run $slew
      set worst_run_pin [get_full_name $pin]
    }
  }
}
puts [format "post_grt: worst slew at the far end of a channel run %.1f ps at %s" $worst_run $worst_run_pin]
set layers [dict create]
# a run with a guide of 10 um or more below M5 is on the layers that the channels do not give it
# (pre_grt.tcl); it is named here for the run's record
set low_runs {}
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach net $channel_buffers::runs {
  foreach guide [$net getGuides] {
    set layer [[$guide getLayer] getName]
    dict incr layers $layer
    set box [$guide getBox]
    if {[lsearch {M2 M3 M4} $layer] >= 0 && max([$box dx], [$box dy]) >= 10 * $dbu
        && [lsearch $low_runs [$net getName]] < 0} {
      lappend low_runs [$net getName]
    }
  }
  $net setSigType SIGNAL
}
puts "post_grt: channel runs' route guides by layer: $layers"
puts "post_grt: [llength $low_runs] channel runs with a guide of 10 um or more on M2 to M4: $low_runs"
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
