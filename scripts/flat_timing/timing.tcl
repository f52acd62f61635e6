source scripts/flat_timing/load.tcl

set check $::env(FLAT_CHECK)
set side [dict get {setup max hold min} $check]
set name "flat_${mode}_${check}"
set failures 0

proc level_of {pin_name} {
  if {[regexp {^(u_caller[0-7])/} $pin_name -> instance]} {
    return $instance
  }
  return top
}

# whole design
report_checks -path_delay $side -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
  set clock [$path target_clk]
  set clock_name [expr {$clock eq "NULL" ? "none" : [get_name $clock]}]
  puts [format "info  captured by %s worst %s slack %.1f ps at %s" $clock_name $check \
    [sta::time_sta_ui [$path slack]] [get_full_name [[$path vertex] pin]]]
}

# every register must see both edges of its clock, or its paths pass unseen. OpenSTA drops the
# rising edge behind an ICG that SE holds open.
proc clocked_edges {pin} {
  set edges {}
  set vertex [lindex [$pin vertices] 0]
  foreach edge {rise fall} {
    set paths [$vertex path_iterator $edge $::side]
    while {[$paths has_next]} {
      if {[regexp {\(clock (prop|ideal)\)} [[$paths next] tag]]} {
        lappend edges $edge
        break
      }
    }
    $paths finish
  }
  return $edges
}

set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {[llength [clocked_edges $pin]] < 2} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  puts "FAIL  [llength $unclocked] register clock pins without both clock edges ([join [lrange $unclocked 0 4] {, }])"
  incr failures
}

set wns [worst_slack -$side]
set tns [total_negative_slack -$side]
set violations [sta::endpoint_violation_count $side]
stage "timing"

# worst slack at the endpoints of each level
set worst [dict create top {}]
foreach instance $partitions {
  dict set worst $instance {}
}
foreach pin [sta::endpoints] {
  set path [sta::vertex_worst_slack_path [lindex [$pin vertices] 0] $side]
  if {$path eq "NULL"} {
    continue
  }
  set slack [sta::time_sta_ui [$path slack]]
  set level [level_of [get_full_name $pin]]
  set known [dict get $worst $level]
  if {$known eq "" || $slack < [lindex $known 0]} {
    dict set worst $level [list $slack [get_full_name $pin]]
  }
}
dict for {level entry} $worst {
  if {$entry eq ""} {
    puts "FAIL  $level has no timed endpoint"
    incr failures
    continue
  }
  puts [format "info  %-10s worst %s slack %8.1f ps at %s" $level $check {*}$entry]
}

# paths across a partition boundary
set boundary [get_pins -quiet [lmap instance $partitions {string cat $instance /*}]]
if {[llength $boundary] == 0} {
  fail_now "no partition pins found"
}
report_checks -path_delay $side -through $boundary -format full_clock_expanded -digits 1
report_checks -path_delay $side -through $boundary -group_path_count 10 -endpoint_path_count 1 -format summary -digits 1
set crossing [find_timing_paths -path_delay $side -through $boundary -group_path_count 1]
if {[llength $crossing] == 0} {
  fail_now "no path crosses a partition boundary"
}
set boundary_wns [tcl::mathfunc::min {*}[lmap path $crossing {sta::time_sta_ui [$path slack]}]]
stage "boundary"

# slew over the whole hierarchy against the libraries' limits. sign-off of the top reads each
# partition through its timing view, whose pins carry no slew limit, and sign-off of the
# partition drives its ports from a cell of its own choosing: the slew that the top delivers to
# a partition's pin is seen only here, at the gates behind that pin. every line of the
# violators' list must be read.
sta::redirect_string_begin
report_check_types -max_slew -violators
set listing [sta::redirect_string_end]
set slew_over [dict create top {}]
foreach instance $partitions {
  dict set slew_over $instance {}
}
foreach line [split $listing "\n"] {
  set line [string trim $line]
  if {$line eq "" || $line eq "max slew" || [regexp {^(Pin\s+Limit\s+Slew\s+Slack|-+)$} $line]} {
    continue
  }
  if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
    fail_now "unread line in the slew violators: $line"
  }
  dict lappend slew_over [level_of $pin] [list $slack $pin $slew $limit]
}
set slew_count 0
dict for {level entries} $slew_over {
  incr slew_count [llength $entries]
}
if {$slew_count != [sta::max_slew_violation_count]} {
  fail_now "read $slew_count slew violators, the timer counts [sta::max_slew_violation_count]"
}
set inside 0
dict for {level entries} $slew_over {
  if {[llength $entries] == 0} {
    continue
  }
  if {$level ne "top"} {
    incr inside [llength $entries]
  }
  lassign [lindex [lsort -real -index 0 $entries] 0] slack pin slew limit
  puts [format "FAIL  %s slew: %d pins over their limit, worst %s %.1f ps (at most %.1f)" $level \
    [llength $entries] $pin $slew $limit]
  incr failures
}
stage "slew"

puts [format "FIGURE %s_wns_ps %.1f" $name $wns]
puts [format "FIGURE %s_tns_ps %.1f" $name $tns]
puts [format "FIGURE %s_violations %d" $name $violations]
puts [format "FIGURE %s_boundary_wns_ps %.1f" $name $boundary_wns]
puts [format "FIGURE %s_slew_violations %d" $name $slew_count]
puts [format "FIGURE %s_slew_violations_in_partitions %d" $name $inside]

if {$wns < 0} {
  puts [format "FAIL  %s %s WNS %.1f ps, TNS %.1f ps over %d endpoints" $mode $check $wns $tns $violations]
  incr failures
}
if {$boundary_wns < 0} {
  puts [format "FAIL  %s %s across a partition boundary %.1f ps" $mode $check $boundary_wns]
  incr failures
}
if {$failures} {
  puts "flat_timing: $mode $check fails $failures items"
  exit 1
}
puts [format "flat_timing: %s %s met, WNS %.1f ps" $mode $check $wns]
