source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)

# a routed block is timed with its built tree and extracted parasitics, a block with its tree
# built but not routed with the tree and estimated parasitics
if {[env_var_exists_and_non_empty ABSTRACT_SPEF]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SPEF)
} elseif {[env_var_exists_and_non_empty ABSTRACT_PROPAGATED]} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
} else {
  read_sdc $::env(SDC_FILE)
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# one corner in CORNERS, a library name of its own, and no source latency counted into the arcs
set_clock_latency -source 0 [all_clocks]
set design $::env(DESIGN_NAME)
set corner $::env(CORNERS)
write_timing_model -scene $corner -library_name ${design}_$corner $::env(RESULTS_DIR)/${design}_$corner.lib

# the slew that each data input accepts, in ps, written into the view, which write_timing_model
# leaves without one. sign-off of the partition drives its inputs from a BUFx4 (its port
# constraints), and the port's wire inside the partition, driven from afar, slows further: in
# the flat timing of euphonium-route-11 with caller-route-3, 244 gate pins behind the partitions'
# inputs were over their 320 ps limit at the slow corner (worst 1165.8 ps), where the top drove
# the pins from buffers up to 200 um away, at up to 665.9 ps; the view without a limit let the
# top's repair and sign-off pass them. 150 ps asks the top for a driver beside the pin.
set input_slew_ps 150
set lib_file $::env(RESULTS_DIR)/${design}_$corner.lib
set stream [open $lib_file]
set lines [split [read $stream] \n]
close $stream
set out {}
set pin ""
set limited 0
foreach line $lines {
  lappend out $line
  if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin]} {
    continue
  }
  if {$pin ne "" && $pin ne "clk" && [regexp {^(\s*)direction : input;$} $line -> indent]} {
    lappend out "${indent}max_transition : $input_slew_ps;"
    incr limited
  }
  if {[regexp {^\s*bus\(} $line]} {
    set pin ""
  }
}
if {$limited == 0} {
  utl::error ABS 1 "no data input found in $lib_file"
}
set stream [open $lib_file w]
puts -nonewline $stream [join $out \n]
close $stream
puts "abstract: $limited data inputs limited to $input_slew_ps ps of slew"
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$design.lef

# the mean clock arrival at the block's registers, which the top's tree adds to the partitions'
# pins to balance them against its own registers (zero on an ideal clock)
source flow/common/clock_arrival.tcl
lassign [clock_arrival::summary [clock_arrival::register_pins clk] $corner] count mean low high
set stream [open $::env(RESULTS_DIR)/${design}_latency_$corner.txt w]
puts $stream [format "%.1f %.1f %.1f %d" [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}] $count]
close $stream
puts [format "clock arrival at %d registers, %s: mean %.1f ps, %.1f to %.1f ps" $count $corner \
  [expr {$mean * 1e12}] [expr {$low * 1e12}] [expr {$high * 1e12}]]
