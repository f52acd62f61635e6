# an inverter from a spare within reach of the anchors: an INVx1, or else an OAI21x1, a NAND2x1
# or a NOR2x1 with every input on the net, each of which then inverts it. on the placement of
# euphonium-route-13 zero_weight and status[2] lie 5.7 um apart and share their two nearest spare
# groups, whose two INVx1 this change's first two inverters take, and the third found no INVx1
# within 20 um
proc inverter {anchors input output} {
  foreach {kind pins} {INVx1 {A} OAI21x1 {A1 A2 B} NAND2x1 {A B} NOR2x1 {A B}} {
    if {[spare::find $kind $anchors] ne "NULL"} {
      set inst [spare::take $kind $anchors]
      foreach pin $pins {
        spare::drive $inst $pin $input
      }
      spare::output $inst Y $output
      return $inst
    }
  }
  utl::error ECO 23 "no free inverter within $spare::radius um of [join [lmap anchor $anchors {$anchor getName}] {, }]"
}

# the two AOI21x1 that STATUS.SINGULAR needs beside status[2] are taken first: on the placement
# of euphonium-route-13 the solver's gate beside zero_weight took one of the only two within
# 20 um of status[2], and the change stopped
set status2 [spare::instance {u_registers/status\[2\]\$.*}]
set hold [spare::take AOI21x1 [list $status2]]
set status_next [spare::take AOI21x1 [list $status2]]

# solver: determinant_seen is set when a lane's determinant is ready and the shared
# subtractor's difference is not positive (sign set or leading mantissa bit clear), and cleared
# by solved; singular is solved with determinant_seen. log_pending's D is the reset with the OR
# of the lanes' determinant_ready. the spare flops have only QN, so their users take them
# inverted.
set zero_weight [spare::instance {u_solver/zero_weight\$.*}]
set zero_gate [spare::driver [spare::pin_net $zero_weight D]]
set log_pending [spare::instance {u_solver/log_pending\$.*}]
set sign [spare::instance {u_solver/u_subtract/difference\[34\]\$.*}]
set leading [spare::instance {u_solver/u_subtract/difference\[23\]\$.*}]

# the zero-weight register's D gate is the AND of the reset, solved and the OR of
# kept_zero_weight, so the two inputs that do not read kept_zero_weight give reset and solved.
# the reset is the one that log_pending's D gate reads as well.
set solve_terms {}
foreach net [spare::input_nets $zero_gate] {
  if {![spare::reads $net {u_solver/kept_zero_weight*} 2]} {
    lappend solve_terms $net
  }
}
if {[llength $solve_terms] != 2} {
  utl::error ECO 20 "[$zero_gate getName] has [llength $solve_terms] inputs besides kept_zero_weight, not reset and solved"
}
set ready_gate [spare::driver [spare::pin_net $log_pending D]]
set solve_reset {}
set solved {}
foreach net $solve_terms {
  if {[spare::root $net] in [lmap input [spare::input_nets $ready_gate] {spare::root $input}]} {
    lappend solve_reset $net
  } else {
    lappend solved $net
  }
}
if {[llength $solve_reset] != 1 || [llength $solved] != 1} {
  utl::error ECO 24 "of [$zero_gate getName]'s reset and solved, [llength $solve_reset] share a source with [$ready_gate getName]"
}

# log_pending lies 57 um from the subtractor's output and 86 um from zero_weight on the
# placement of euphonium-route-16, so the set and the new register stand beside log_pending,
# whose D arrives last, and the flop outputs travel. the test of the difference is made beside
# the subtractor, so that the QN nets of its flops, which also feed the lanes' multipliers on
# paths with little setup margin, gain only short wires; its result travels to log_pending.
# non-positive = sign | ~leading = NAND(~sign, leading), and ~sign is the sign flop's QN.
set leading_true [inverter [list $leading] [spare::pin_net $leading QN] [spare::new_net u_solver/difference_leading]]

set nonpositive [spare::take NAND2x1 [list $sign $leading]]
spare::drive $nonpositive A [spare::pin_net $sign QN]
spare::drive $nonpositive B [spare::pin_net $leading_true Y]
spare::output $nonpositive Y [spare::new_net u_solver/difference_nonpositive]

set found [spare::take NAND2x1 [list $log_pending]]
spare::drive $found A [spare::pin_net $nonpositive Y]
spare::drive $found B [spare::pin_net $log_pending D]
spare::output $found Y [spare::new_net u_solver/determinant_found_n]

set solved_n [inverter [list $zero_weight] $solved [spare::new_net u_solver/solved_n]]

set clear [spare::take NAND2x1 [list $zero_weight]]
spare::drive $clear A $solve_reset
spare::drive $clear B [spare::pin_net $solved_n Y]
spare::output $clear Y [spare::new_net u_solver/determinant_clear]

set seen [spare::take SDFHx1 [list $log_pending]]
set seen_n [spare::pin_net $seen QN]
set seen_next [spare::take OAI21x1 [list $log_pending]]
spare::drive $seen_next A1 $seen_n
spare::drive $seen_next A2 [spare::pin_net $clear Y]
spare::drive $seen_next B [spare::pin_net $found Y]
spare::output $seen_next Y [spare::new_net u_solver/determinant_seen_next]
spare::drive $seen D [spare::pin_net $seen_next Y]

set idle [spare::take NAND2x1 [list $zero_weight]]
spare::drive $idle A $solve_reset
spare::drive $idle B $solved
spare::output $idle Y [spare::new_net u_solver/solve_idle]

set next [spare::take NOR2x1 [list $zero_weight]]
spare::drive $next A [spare::pin_net $idle Y]
spare::drive $next B $seen_n
spare::output $next Y [spare::new_net u_solver/singular_next]

set singular [spare::take SDFHx1 [list $zero_weight]]
spare::drive $singular D [spare::pin_net $next Y]
set singular_n [spare::pin_net $singular QN]

# STATUS.SINGULAR: status[3] is set by the flag and cleared by writing one to bit 3, as the
# other bits are. the clear and the reset are taken from the gates of status[2].
set status1 [spare::instance {u_registers/status\[1\]\$.*}]

proc keep_gate {status} {
  set gate [spare::driver [spare::pin_net $status D]]
  set held [spare::pin_net $status QN]
  foreach net [spare::input_nets $gate] {
    if {[lsearch -exact [spare::input_nets [spare::driver $net]] $held] >= 0} {
      return [list $gate $net [spare::driver $net]]
    }
  }
  utl::error ECO 21 "no gate of [$status getName] holds its own QN"
}

lassign [keep_gate $status2] next_gate2 keep2 hold_gate2
lassign [keep_gate $status1] next_gate1 keep1 hold_gate1
set clear {}
foreach net [spare::input_nets $hold_gate2] {
  if {[lsearch -exact [spare::input_nets $hold_gate1] $net] >= 0} {
    lappend clear $net
  }
}
set reset {}
foreach net [spare::input_nets $next_gate2] {
  if {$net ne $keep2 && ![spare::reads $net zero_weight 2]} {
    lappend reset $net
  }
}
if {[llength $clear] != 1 || [llength $reset] != 1} {
  utl::error ECO 22 "status\[2\] gives [llength $clear] clear and [llength $reset] reset nets"
}
set write_data [spare::copy_near [spare::net "register_write_data\\\[3\\\]"] $status2]

set status3 [spare::take SDFHx1 [list $status2]]
set status3_n [spare::pin_net $status3 QN]

spare::drive $hold A1 $write_data
spare::drive $hold A2 [lindex $clear 0]
spare::drive $hold B $status3_n
spare::output $hold Y [spare::new_net u_registers/singular_hold]

set hold_n [inverter [list $status2] [spare::pin_net $hold Y] [spare::new_net u_registers/singular_hold_n]]

set reset_n [inverter [list $status2] [lindex $reset 0] [spare::new_net u_registers/singular_reset]]

spare::drive $status_next A1 $singular_n
spare::drive $status_next A2 [spare::pin_net $hold_n Y]
spare::drive $status_next B [spare::pin_net $reset_n Y]
spare::output $status_next Y [spare::new_net u_registers/singular_next]
spare::drive $status3 D [spare::pin_net $status_next Y]

# read: bit 3 of STATUS (index 3) joins the read data of the other registers
set read_data [spare::net "register_read_data\\\[3\\\]"]
set read_gate [spare::driver $read_data]
set index {}
for {set k 0} {$k < 3} {incr k} {
  lappend index [spare::copy_near [spare::net "register_index\\\[$k\\\]"] $read_gate]
}

set low_index [spare::take NAND2x1 [list $read_gate]]
spare::drive $low_index A [lindex $index 0]
spare::drive $low_index B [lindex $index 1]
spare::output $low_index Y [spare::new_net u_registers/index_low_n]

set selected [spare::take NOR2x1 [list $read_gate]]
spare::drive $selected A [spare::pin_net $low_index Y]
spare::drive $selected B [lindex $index 2]
spare::output $selected Y [spare::new_net u_registers/status_read]

set status3_true [inverter [list $read_gate $status3] $status3_n [spare::new_net u_registers/singular_status]]

# the loads move before the new gate reads the old net
set read_new [spare::new_net u_registers/read_data_3]
spare::move_loads $read_data $read_new

set joined [spare::take AOI21x1 [list $read_gate]]
spare::drive $joined A1 [spare::pin_net $selected Y]
spare::drive $joined A2 [spare::pin_net $status3_true Y]
spare::drive $joined B $read_data
spare::output $joined Y [spare::new_net u_registers/read_data_3_n]

set read_out [inverter [list $read_gate] [spare::pin_net $joined Y] $read_new]
