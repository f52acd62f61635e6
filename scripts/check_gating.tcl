# the clock gate check of the top's tree steps (flow/euphonium/gating.tcl) on a faulty case: each
# register's gate is read from the placed top, the case in CHECK_CASE then changes the netlist,
# and the check must report every register that the case moved
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
read_db $::env(CHECK_ODB)
source flow/euphonium/gating.tcl

set block [ord::get_db_block]
set before [gating::map $block]
source $::env(CHECK_CASE)
set differences [gating::compare $before [gating::map $block]]
foreach difference $differences {
  puts "FAIL $difference"
}
puts "check_gating: [dict size $before] registers, [llength $differences] changed"
if {[llength $differences] > 0} {
  exit 1
}
