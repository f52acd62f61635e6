source scripts/flat_timing/load.tcl

set insertion_limit 595.0
set skew_limit 100.0
set failures 0

proc level_of {pin_name} {
  if {[regexp {^(u_caller[0-7])/} $pin_name -> instance]} {
    return $instance
  }
  return top
}

# late arrival of the clock's rising source edge at a pin, in ps, or "" if it does not arrive
proc late_arrival {pin clock_name} {
  set latest ""
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) \^ \(clock (prop|ideal)\)} [$path tag] -> clock kind]} {
        continue
      }
      if {$clock ne $clock_name} {
        continue
      }
      if {$kind ne "prop"} {
        fail_now "$clock_name is ideal at [get_full_name $pin]"
      }
      set arrival [sta::time_sta_ui [$path arrival]]
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
    }
    $paths finish
  }
  return $latest
}

# arrivals of every pin, which the path iterators below only read
sta::find_timing 1
stage "timing"

# register and SRAM clock pins, without clock gates
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [$pin instance] ref_name]
  if {[string match "ICG*" $cell]} {
    continue
  }
  lappend sinks $pin
}
stage "sinks"

set reached {}
set every {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  set source [lindex [get_property $clock sources] 0]
  set origin [late_arrival $source $clock_name]
  if {$origin eq ""} {
    fail_now "$clock_name has no arrival at its port [get_full_name $source]"
  }

  # OpenSTA puts the port's driving cell on the wire to the first loads, so the latencies below
  # include it. its share is shown at those loads.
  set entry 0.0
  set pins [$source connected_pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {[$pin is_leaf] && [$pin is_load]} {
      set arrival [late_arrival $pin $clock_name]
      if {$arrival ne "" && $arrival > $entry} {
        set entry $arrival
      }
    }
  }
  $pins finish
  puts [format "info  %s port %s at %.1f ps, its first loads at %.1f ps with the driving cell and pin wire" \
    $clock_name [get_full_name $source] $origin $entry]

  set latencies {}
  foreach pin $sinks {
    set arrival [late_arrival $pin $clock_name]
    if {$arrival eq ""} {
      continue
    }
    set kind [expr {[string match "fakeram*" [get_property [$pin instance] ref_name]] ? "SRAM" : "register"}]
    lappend latencies [list [expr {$arrival - $origin}] [get_full_name $pin] $kind]
    dict set reached [get_full_name $pin] 1
  }
  if {[llength $latencies] == 0} {
    puts "FAIL  $clock_name reaches no register"
    incr failures
    continue
  }
  set latencies [lsort -real -index 0 $latencies]
  lassign [lindex $latencies 0] earliest earliest_pin earliest_kind
  lassign [lindex $latencies end] latest latest_pin latest_kind

  # spread by level
  set levels [dict create]
  foreach entry $latencies {
    lassign $entry latency pin kind
    set level [level_of $pin]
    dict lappend levels $level $latency
  }
  foreach level [lsort [dict keys $levels]] {
    set values [dict get $levels $level]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "info  %-4s %-10s %6d sinks, latency %6.1f to %6.1f ps, spread %5.1f ps" \
      $clock_name $level [llength $values] $low $high [expr {$high - $low}]]
  }
  puts [format "info  %s earliest %.1f ps at %s (%s)" $clock_name $earliest $earliest_pin $earliest_kind]
  puts [format "info  %s latest %.1f ps at %s (%s), spread %.1f ps" $clock_name $latest $latest_pin $latest_kind \
    [expr {$latest - $earliest}]]
  puts [format "FIGURE clock_%s_sinks %d" $clock_name [llength $latencies]]
  foreach entry $latencies {
    lappend every [linsert $entry 0 $clock_name]
  }
}

# insertion and skew over the sinks of every clock, since clk and aclk meet in paths that are
# timed as synchronous
if {[llength $every]} {
  set every [lsort -real -index 1 $every]
  lassign [lindex $every 0] earliest_clock earliest earliest_pin
  lassign [lindex $every end] latest_clock latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts [format "info  all clocks earliest %.1f ps at %s (%s), latest %.1f ps at %s (%s)" \
    $earliest $earliest_pin $earliest_clock $latest $latest_pin $latest_clock]
  puts [format "FIGURE clock_insertion_ps %.1f" $latest]
  puts [format "FIGURE clock_skew_ps %.1f" $skew]
  if {$latest > $insertion_limit} {
    puts [format "FAIL  insertion %.1f ps at %s (%s), above %.0f ps" $latest $latest_pin $latest_clock $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL  skew %.1f ps from %s (%s) to %s (%s), above %.0f ps" $skew $earliest_pin $earliest_clock \
      $latest_pin $latest_clock $skew_limit]
    incr failures
  }
}

# a sink that no clock reaches would be left out of both figures
set missed [lmap pin $sinks {expr {[dict exists $reached [get_full_name $pin]] ? [continue] : [get_full_name $pin]}}]
if {[llength $missed]} {
  puts "FAIL  [llength $missed] register or SRAM clock pins reached by no clock ([join [lrange $missed 0 4] {, }])"
  incr failures
}

if {$failures} {
  puts "clock_tree: fails $failures items"
  exit 1
}
puts "clock_tree: insertion and skew within $insertion_limit ps and $skew_limit ps"
