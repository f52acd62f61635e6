# setup slack at the accumulator clock-gate enables of the routed partition, at the slow corner in
# mode func, on sign-off's extracted wires. the metal stepping's accumulation floor lands on these
# enables and needs 100 ps of them.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
if {![file readable $::env(ENABLE_SPEF)]} {
  utl::error FLW 9160 "cannot read $::env(ENABLE_SPEF)"
}
read_spef -corner slow $::env(ENABLE_SPEF)
set ::clock_tree_built 1
read_sdc constraints/caller_func.sdc
set_propagated_clock [all_clocks]

set pins {}
foreach pin [get_pins -hierarchical */ENA] {
  if {[string match "*u_accumulator_bank/g_component*u_clock_gate/u_icg/ENA" [get_full_name $pin]]} {
    lappend pins $pin
  }
}
if {[llength $pins] != 4} {
  utl::error FLW 9161 "expected 4 accumulator clock-gate enables, found [llength $pins]"
}
set worst ""
foreach pin $pins {
  set path [lindex [find_timing_paths -to $pin -path_delay max -corner slow] 0]
  if {$path eq ""} {
    utl::error FLW 9162 "no timed path to [get_full_name $pin]"
  }
  set slack [sta::time_sta_ui [$path slack]]
  puts [format "enable_slack: %s %.1f ps" [get_full_name $pin] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "enable_slack: worst %.1f ps (at least 100 ps needed)" $worst]
