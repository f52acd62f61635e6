# signal nets that cross the middle channel between the south margin and the spine get a buffer at
# each end of the channel. the AXI, reset and scan logic stands in the south margin beside its
# pins, under u_caller1 and u_caller2, and its wires to the spine and the partitions' pins run up
# the channel. placement and the repair before global routing estimate such a wire as the
# shortest path, across a partition, and left it unbuffered: in euphonium-route-5 the wires from
# scan_in to u_caller0 had 315 ps of wire delay and a slew of 950 ps there, and the repair after
# global routing, which places its buffers on that shortest path, did not mend them. with a
# buffer at each end, the run along the channel is driven, and what lies beyond either end is
# again a wire that the estimate sees as routed.
source flow/euphonium/geometry.tcl

namespace eval channel_buffers {
  variable block
  variable dbu
  variable count 0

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

  # x0 x1: the stretch of the south margin beside the channel whose crossings are buffered
  proc run {channel_x x0 x1 master} {
    variable block
    variable dbu
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [geometry::spine_span] spine_south spine_north
    set foot_y [expr {$geometry::south / 2.0}]
    set mouth_y [expr {$spine_south + 1.0}]
    set nets 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || [$net isDoNotTouch]} {
        continue
      }
      set driver ""
      set margin_loads {}
      set spine_loads {}
      set driver_side ""
      foreach iterm [$net getITerms] {
        lassign [location $iterm] x y
        if {$y < $geometry::south} {
          set side margin
        } elseif {$y >= $spine_south - 1.0 && $y <= $spine_north + 1.0} {
          set side spine
        } else {
          set side other
        }
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          set driver_side $side
          set driver_x $x
        } elseif {[$iterm isInputSignal]} {
          if {$side eq "margin" && $x >= $x0 && $x <= $x1} {
            lappend margin_loads $iterm
          } elseif {$side eq "spine"} {
            lappend spine_loads $iterm
          }
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        # a port's own net: the flow buffers every port beside its pin, so the port's net is short
        continue
      }
      if {$driver eq "" || ($driver_side eq "margin" && ($driver_x < $x0 || $driver_x > $x1))} {
        continue
      }
      if {$driver_side eq "margin" && [llength $spine_loads] > 0} {
        set far [buffer [buffer $net $channel_x $foot_y $master] $channel_x $mouth_y $master]
        foreach iterm $spine_loads {
          $iterm connect $far
        }
        incr nets
      } elseif {$driver_side eq "spine" && [llength $margin_loads] > 0} {
        set far [buffer [buffer $net $channel_x $mouth_y $master] $channel_x $foot_y $master]
        foreach iterm $margin_loads {
          $iterm connect $far
        }
        incr nets
      }
    }
    return $nets
  }
}
