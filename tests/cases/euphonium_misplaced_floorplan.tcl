# faulty on purpose: u_caller5 turned to MX in the north row, scan_in[2] moved to the channel
# between u_caller1 and u_caller2, and s_axi_awvalid moved to the channel beside u_caller0
set block [ord::get_db_block]

set partition [$block findInst u_caller5]
$partition setPlacementStatus PLACED
$partition setOrient MX
$partition setPlacementStatus FIRM

proc move_pin {name x} {
  set pin [lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [$box getDX]
  set y [$box yMin]
  set depth [$box getDY]
  odb::dbBox_destroy $box
  odb::dbBox_create $pin $layer $x $y [expr {$x + $width}] [expr {$y + $depth}]
}

set rst_x [[lindex [[lindex [[$block findBTerm rst_n] getBPins] 0] getBoxes] 0] xMin]
set scan_x [[lindex [[lindex [[$block findBTerm {scan_in[2]}] getBPins] 0] getBoxes] 0] xMin]
move_pin {scan_in[2]} $rst_x
move_pin s_axi_awvalid $scan_x
