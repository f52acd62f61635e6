# the clock gate above every register, for a check that the clock tree steps keep each register
# under its own gate. the tree builder copies gates (a copy counts as its original), and the
# steps after it insert buffers and move leaves; none of that may change which gate, if any,
# clocks a register, nor the clock's sense.
namespace eval gating {
  proc driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return "NULL"
  }

  # the gate above a clock pin, with the number of inverters passed: "GATE inverters", where
  # GATE is "-" for a clock port and "?" for a clock pin on no net or on a net without driver
  proc above {iterm} {
    set net [$iterm getNet]
    set inverters 0
    for {set depth 0} {$depth < 100} {incr depth} {
      if {$net eq "NULL"} {
        return [list ? $inverters]
      }
      set inst [driver $net]
      if {$inst eq "NULL"} {
        return [list [expr {[llength [$net getBTerms]] > 0 ? "-" : "?"}] $inverters]
      }
      set master [[$inst getMaster] getName]
      if {[string match "ICG*" $master]} {
        regsub {^clone_[0-9]+_} [$inst getName] "" name
        return [list $name $inverters]
      }
      if {[string match "INV*" $master] || [string match "CKINV*" $master]} {
        incr inverters
      } elseif {![string match "BUF*" $master]} {
        return [list "driver [$inst getName]" $inverters]
      }
      set net [[$inst findITerm A] getNet]
    }
    return [list "too deep" $inverters]
  }

  # a dict from each register (any instance with a CLK pin, clock gates and partitions aside) to
  # its gate and sense
  proc map {block} {
    set result [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match "ICG*" [$master getName]]} {
        continue
      }
      set clock_pin [$inst findITerm CLK]
      if {$clock_pin eq "NULL"} {
        continue
      }
      dict set result [$inst getName] [above $clock_pin]
    }
    return $result
  }

  # registers whose gate or sense differs between two maps, or that are in one only
  proc compare {before after} {
    set differences {}
    dict for {name gate} $before {
      if {![dict exists $after $name]} {
        lappend differences "$name: gone"
      } elseif {[dict get $after $name] ne $gate} {
        lappend differences "$name: under $gate before, [dict get $after $name] after"
      }
    }
    dict for {name gate} $after {
      if {![dict exists $before $name]} {
        lappend differences "$name: new, under $gate"
      }
    }
    return $differences
  }
}
