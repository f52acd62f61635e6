source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(SLACK_ODB)
read_sdc $::env(SLACK_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SLACK_SPEF)

# setup slack into each accumulator clock gate's enable, which the floor lengthens. slack and
# the limit are in the libraries' time unit, ps for asap7.
set limit $::env(SLACK_LIMIT)
set gates [get_cells -hierarchical {*u_accumulator_bank/g_component*u_clock_gate/u_icg}]
if {[llength $gates] != 4} {
  puts "FAIL [llength $gates] accumulator clock gates found, not 4"
  exit 1
}
set failed 0
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "direction == input && name == ENA"]
  set path [find_timing_paths -to $pin -path_delay max]
  if {$path eq ""} {
    puts "FAIL [get_full_name $pin]: no timed path"
    incr failed
    continue
  }
  set slack [get_property $path slack]
  set start [get_full_name [get_property $path startpoint]]
  puts [format "%-70s %7.1f ps from %s" [get_full_name $pin] $slack $start]
  if {$slack < $limit} {
    puts [format "FAIL %s: %.1f ps, less than %.1f ps" [get_full_name $pin] $slack $limit]
    incr failed
  }
}
if {$failed > 0} {
  exit 1
}
puts "enable_slack: every accumulator enable keeps its margin"
