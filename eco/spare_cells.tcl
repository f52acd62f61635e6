namespace eval spare {
  variable radius 20.0
  variable used {}
  variable touched {}
  variable taken {}

  proc block {} {
    return [ord::get_db_block]
  }

  proc microns {value} {
    return [expr {$value / double([[block] getDbUnitsPerMicron])}]
  }

  proc centre {inst} {
    set box [$inst getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2.0}]] [microns [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
  }

  proc kind {inst} {
    return [string map {_ASAP7_75t_L "" _ASAP7_75t_R "" _ASAP7_75t_SL ""} [[$inst getMaster] getName]]
  }

  # instance names are matched with the escapes of the netlist removed
  proc instance {pattern} {
    set found {}
    foreach inst [[block] getInsts] {
      if {[regexp -- "^$pattern\$" [string map {\\ ""} [$inst getName]]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      utl::error ECO 1 "$pattern matches [llength $found] instances"
    }
    return [lindex $found 0]
  }

  proc net {name} {
    set net [[block] findNet $name]
    if {$net eq "NULL"} {
      utl::error ECO 2 "no net $name"
    }
    return $net
  }

  proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error ECO 3 "[$inst getName]/$pin is not connected"
    }
    return [$iterm getNet]
  }

  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    utl::error ECO 6 "[$net getName] has no driving cell"
  }

  # the net that a chain of buffers copies, or the net itself
  proc root {net} {
    while 1 {
      set buffer ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match BUF* [kind [$iterm getInst]]]} {
          set buffer [$iterm getInst]
        }
      }
      if {$buffer eq ""} {
        return $net
      }
      set net [pin_net $buffer A]
    }
  }

  proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    return $nets
  }

  # whether a net's fan-in, up to depth cells back, holds a net of this name pattern
  proc reads {net pattern depth} {
    if {[string match $pattern [string map {\\ ""} [$net getName]]]} {
      return 1
    }
    if {$depth == 0} {
      return 0
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach other [input_nets [$iterm getInst]] {
          if {[reads $other $pattern [expr {$depth - 1}]]} {
            return 1
          }
        }
      }
    }
    return 0
  }

  # of a net and the copies that repeaters make of it, the one with a pin nearest the anchor,
  # so that a new load does not pull a long wire back to the source
  proc copy_near {net anchor} {
    lassign [centre $anchor] x y
    set best $net
    set best_distance 1e9
    set queue [list $net]
    while {[llength $queue] > 0} {
      set queue [lassign $queue current]
      foreach iterm [$current getITerms] {
        set inst [$iterm getInst]
        lassign [centre $inst] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
          set best $current
          set best_distance $distance
        }
        if {[$iterm isInputSignal] && [string match BUF* [kind $inst]]} {
          lappend queue [pin_net $inst Y]
        }
      }
    }
    return $best
  }

  proc touch {net} {
    variable touched
    if {$net ne "NULL" && [lsearch -exact $touched $net] < 0} {
      lappend touched $net
    }
  }

  # a spare is free while every input but the scan and clock pins is on its group's tie net
  proc free {inst} {
    variable used
    if {![regexp {^spare_(\d+)_} [$inst getName] -> group] || [lsearch -exact $used $inst] >= 0} {
      return 0
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && $pin ni {SE SI CLK}} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getName] ne "spare_${group}_zero"} {
          return 0
        }
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match SDF* [kind $inst]]} {
        return 0
      }
    }
    return 1
  }

  # the free spare of this kind nearest to the anchors' centre, within the radius of every
  # anchor, or NULL
  proc find {kind anchors} {
    variable radius
    set x 0.0
    set y 0.0
    foreach anchor $anchors {
      lassign [centre $anchor] ax ay
      set x [expr {$x + $ax / [llength $anchors]}]
      set y [expr {$y + $ay / [llength $anchors]}]
    }
    set best NULL
    set best_distance 1e9
    foreach inst [[block] getInsts] {
      if {[kind $inst] ne $kind || ![free $inst]} {
        continue
      }
      lassign [centre $inst] sx sy
      set reach 0.0
      foreach anchor $anchors {
        lassign [centre $anchor] ax ay
        set reach [expr {max($reach, abs($sx - $ax) + abs($sy - $ay))}]
      }
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$reach <= $radius && $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    return $best
  }

  # that spare, taken
  proc take {kind anchors} {
    variable radius
    variable used
    variable taken
    set best [find $kind $anchors]
    if {$best eq "NULL"} {
      utl::error ECO 4 "no free $kind within $radius um of [join [lmap anchor $anchors {$anchor getName}] {, }]"
    }
    lappend used $best
    lappend taken [list $best $anchors]
    $best setDoNotTouch 0
    return $best
  }

  # the spare's input leaves its tie for the given net
  proc drive {inst pin net} {
    set iterm [$inst findITerm $pin]
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
  }

  proc output {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      touch [$iterm getNet]
      $iterm disconnect
    }
    $iterm connect $net
    touch $net
  }

  proc new_net {name} {
    set net [odb::dbNet_create [block] $name]
    $net setSigType SIGNAL
    touch $net
    return $net
  }

  # every load of a net moves to another net, the driver stays
  proc move_loads {from to} {
    set moved 0
    foreach iterm [$from getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $to
        incr moved
      }
    }
    if {$moved == 0} {
      utl::error ECO 5 "[$from getName] has no load to move"
    }
    touch $from
    touch $to
    return $moved
  }

  # spares keep dont_touch once they are connected
  proc report {} {
    variable taken
    foreach entry $taken {
      lassign $entry inst anchors
      if {![string match SDF* [kind $inst]]} {
        $inst setDoNotTouch 1
      }
      lassign [centre $inst] x y
      set far 0.0
      foreach anchor $anchors {
        lassign [centre $anchor] ax ay
        set far [expr {max($far, abs($x - $ax) + abs($y - $ay))}]
      }
      puts [format "spare %-28s %-8s at (%.1f, %.1f), %.1f um from %s" [$inst getName] [kind $inst] $x $y $far \
        [join [lmap anchor $anchors {string map {\\ ""} [$anchor getName]}] " "]]
    }
  }
}
