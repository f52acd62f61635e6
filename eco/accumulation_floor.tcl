# the registered update of each component is gated by update_below_half, held through the
# cluster's four updates. update[k] is the inverted QN of its register, so the AND of update[k]
# and the inverse of update_below_half is one NOR2 of the register's QN and update_below_half.
set below_half [spare::net u_datapath/u_product_stage/update_below_half]

for {set k 0} {$k < 4} {incr k} {
  set register [spare::instance "u_datapath/u_product_stage/update\\\[$k\\\]\\\$.*"]
  set update_n [spare::pin_net $register QN]
  set update [spare::net "u_datapath/update\\\[$k\\\]"]
  foreach iterm [$update getITerms] {
    if {[$iterm isInputSignal]} {
      set enable_gate [$iterm getInst]
    }
  }

  set gate [spare::take NOR2x1 [list $register $enable_gate]]
  set accumulate [spare::new_net "u_datapath/accumulate\\\[$k\\\]"]
  spare::drive $gate A $update_n
  spare::drive $gate B $below_half
  spare::output $gate Y $accumulate
  spare::move_loads $update $accumulate
}
