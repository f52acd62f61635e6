source flow/common/pre_cts.tcl

# each register's clock gate before the tree, checked again after it (post_cts.tcl)
source flow/euphonium/gating.tcl
set ::gating_before [gating::map [ord::get_db_block]]

# the partitions' clock pins leave the net too, for the trunk below
set ::partition_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "caller"} {
    continue
  }
  set iterm [$inst findITerm clk]
  lappend ::partition_clock_pins $iterm
  $iterm disconnect
}
puts "pre_cts: [llength $::partition_clock_pins] partition clock pins off the tree"

# trunk from the clk pin to the middle of the spine, a balanced tree from there to the partitions'
# pins, and at each column a root buffer for the top's own registers
source flow/euphonium/clock_trunk.tcl

# the tree builder starts from the register roots of both clocks and every clock gate's output,
# and leaves the trunks as they are
set clock_nets {}
foreach net [concat $::register_root_nets $::aclk_root_nets] {
  lappend clock_nets [$net getName]
}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    lappend clock_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
# net names keep their escapes, so the list is written out in braces rather than quoted by list
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -buf_list {$::env(CTS_BUF_LIST)} \
  -clk_nets {[join $clock_nets { }]}"
puts "pre_cts: tree from [llength $clock_nets] nets"
