# signal nets that cross the middle channel between the south margin and the spine get a buffer at
# each end of the channel. the AXI, reset and scan logic stands in the south margin beside its
# pins, under u_caller1 and u_caller2, and its wires to the spine and the partitions' pins run up
# the channel. placement and the repair before global routing estimate such a wire as the
# shortest path, across a partition, and left it unbuffered: in euphonium-route-5 the wires from
# scan_in to u_caller0 had 315 ps of wire delay and a slew of 950 ps there, and the repair after
# global routing, which places its buffers on that shortest path, did not mend them. with a
# buffer at each end, the run along the channel is driven, and what lies beyond either end is
# again a wire that the estimate sees as routed.
# a port's buffer, beside its pin at the channel's foot, serves as the buffer at the foot: an
# input's buffer takes the channel buffers' master and drives the run itself, and an output's
# buffer is the run's load. with the AXI slave in the spine (euphonium-route-10), a second buffer
# at the foot for each of its port nets overfilled the margin's tracks beside the middle channel,
# and global routing stopped on congestion (GRT-0232).
source flow/euphonium/geometry.tcl

namespace eval channel_buffers {
  variable block
  variable dbu
  variable count 0
  variable port_ends 0
  # the nets that run along a channel, from the buffer at one end to the buffer at the other
  variable runs {}

  proc location {iterm} {
    variable dbu
    set bterm_box ""
    set box [[$iterm getInst] getBBox]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      # a partition's pin: its own shape, on the partition's edge
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
      }
    }
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }

  proc buffer {net x y master} {
    variable block
    variable dbu
    variable count
    set inst [odb::dbInst_create $block $master "channel_buffer_$count"]
    set output [odb::dbNet_create $block "channel_buffer_${count}_out"]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr count
    return $output
  }

  # a buffer between a port and the logic: its other pin's net has the port
  proc port_buffer {inst pin} {
    if {![string match "BUF*" [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm $pin] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
  }

  # every channel: a net whose margin end (its driver, or each group of its loads) lies nearest
  # to a channel crosses through that one
  proc run {channel_xs master} {
    variable block
    variable dbu
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [geometry::spine_span] spine_south spine_north
    set foot_y [expr {$geometry::south / 2.0}]
    set mouth_y [expr {$spine_south + 1.0}]
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch] || [llength [$net getBTerms]] > 0} {
        continue
      }
      set driver ""
      set driver_side ""
      set margin_loads [dict create]
      set spine_loads {}
      foreach iterm [$net getITerms] {
        lassign [location $iterm] x y
        set nearest 0
        foreach k [lsearch -all $channel_xs *] {
          if {abs($x - [lindex $channel_xs $k]) < abs($x - [lindex $channel_xs $nearest])} {
            set nearest $k
          }
        }
        set side [expr {$y < $geometry::south ? "margin" : ($y >= $spine_south - 1.0 && $y <= $spine_north + 1.0 ? "spine" : "other")}]
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          set driver_side $side
          set driver_channel $nearest
        } elseif {[$iterm isInputSignal]} {
          if {$side eq "margin"} {
            dict lappend margin_loads $nearest $iterm
          } elseif {$side eq "spine"} {
            lappend spine_loads $iterm
          }
        }
      }
      if {$driver eq ""} {
        continue
      }
      if {$driver_side eq "margin" && [llength $spine_loads] > 0} {
        set x [lindex $channel_xs $driver_channel]
        set inst [$driver getInst]
        if {[port_buffer $inst A]} {
          if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
          }
          set far [buffer $net $x $mouth_y $master]
          lappend ::channel_buffers::runs $net
          incr ::channel_buffers::port_ends
        } else {
          set run [buffer $net $x $foot_y $master]
          set far [buffer $run $x $mouth_y $master]
          lappend ::channel_buffers::runs $run
        }
        foreach iterm $spine_loads {
          $iterm connect $far
        }
        incr nets
      } elseif {$driver_side eq "spine" && [dict size $margin_loads] > 0} {
        dict for {channel loads} $margin_loads {
          set x [lindex $channel_xs $channel]
          set ports 1
          foreach iterm $loads {
            if {![port_buffer [$iterm getInst] Y]} {
              set ports 0
            }
          }
          if {$ports} {
            set far [buffer $net $x $mouth_y $master]
            lappend ::channel_buffers::runs $far
            incr ::channel_buffers::port_ends
          } else {
            set run [buffer $net $x $mouth_y $master]
            set far [buffer $run $x $foot_y $master]
            lappend ::channel_buffers::runs $run
          }
          foreach iterm $loads {
            $iterm connect $far
          }
        }
        incr nets
      }
    }
    return $nets
  }
}
