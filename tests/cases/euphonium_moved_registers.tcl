# a faulty case for the clock gate check: the first register under each of two clock gates is
# moved onto the clock port's net, past its gate, and the first ungated register gets an
# inverter in front of its clock pin. the check must report all three.
set moved 0
set inverted 0
set clock_net [[$block findBTerm clk] getNet]
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [string match "ICG*" [[$inst getMaster] getName]] || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set driver [gating::driver [$clock_pin getNet]]
  if {$moved < 2 && $driver ne "NULL" && [string match "ICG*" [[$driver getMaster] getName]]} {
    $clock_pin connect $clock_net
    incr moved
  } elseif {$inverted < 1 && [$clock_pin getNet] eq $clock_net} {
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_L] case_inverter]
    set net [odb::dbNet_create $block case_inverter_out]
    [$inverter findITerm A] connect $clock_net
    [$inverter findITerm Y] connect $net
    $clock_pin connect $net
    incr inverted
  }
}
puts "case: $moved registers moved past their gates, $inverted register clock inverted"
