# global routing's capacity at the top: the platform's setting keeps a quarter of every layer's
# tracks in reserve (0.25), and here it keeps 0.15. with the partitions' inputs limited in their
# views, the buffers that the design repair puts in the south margin left an overflow of one to
# three tracks in some 190 gcells at the middle channel's foot after the channel step
# (euphonium-route-12), and every incremental pass after that rerouted nets there to spread it:
# a design repair run again after the channel step found 16 slew violations on the estimate,
# mended them with 48 buffers, and after the next incremental pass found 197, in a scratch
# global-route stage. with 0.15 the same stage ended with one congested gcell, and the rounds of
# design repair found 1, 2 and 4 slew violations. detailed routing had routed the trial's
# overflow to no violation, so the tracks that this gives to global routing exist.
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) 0.15

# no M3 in the south row's channels. the channel runs (post_grt.tcl) are clock nets with the
# clock layers M5 to M7 while global routing routes them, but its first, two-dimensional pass
# counts every vertical layer's tracks in a gcell, M3's among them: in euphonium-route-14 it sent
# four runs of the middle channel through gcell columns whose M5 was full and whose M7 the
# grid's straps cover (x 391.6 to 392.8 um), and the layer assignment then put them on M3 (the
# run to channel_buffer_270/A: 0.3455 ns of slew at sign-off's slow corner, 320 ps allowed),
# while M7 in the same channel held 30 nets of its some 150 tracks. with M3 taken out of the
# channels, the two-dimensional pass sees the tracks that the runs may use. no other net needs
# M3 there: the partitions' pins are on M5 and M6, and the horizontal layers are left as they are.
# the partition's view leaves M1 to M6 open in a strip of 1.08 um along its east and west edges,
# and the region takes those strips in too: with the channel alone, a first global-route stage
# put one run on M3 in the strip beside the middle channel (net15716, 138 um, 190.7 ps at its far
# end on the estimate).
source flow/euphonium/geometry.tcl
namespace eval channel_layers {
  variable strip 1.08
  lassign [geometry::partition_size] width
  lassign [geometry::spine_span] spine_south
  foreach column {0 1 2} {
    lassign [geometry::origin $column south] west
    set east [expr {$west + $width + $geometry::channel}]
    set_global_routing_region_adjustment \
      [list [expr {$west + $width - $strip}] $geometry::south [expr {$east + $strip}] $spine_south] \
      -layer M3 -adjustment 1.0
  }
}

# a buffer beside each partition's scan output, on the top's side of the pin. the partition's
# last buffer of a chain stands up to 100 um inside it, most of that wire on M2 and M3
# (u_caller2's scan_out[3]: a BUFx16f 29 um across and 66 um up from the pin), and the partition's
# view cannot show what that wire does to the top's wire beyond the pin: in euphonium-route-13
# the top's estimate gave 68.9 ps of slew at the far end of caller_scan_out[11] (103 um), and
# flat timing over both levels gave 353.4 ps at the same pin (320 ps allowed). the chain from
# u_caller3 into u_caller4 missed setup there by 0.4 ps in flat timing. with a buffer at the pin
# the partition's wire drives one input, and the buffer drives the top's wire. the buffers are
# dont_touch, so that the step that takes repair buffers out of the margins leaves them.
set scan_buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
set scan_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || ![string match "scan_out*" [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name "scan_out_buffer_$scan_buffers"
    set buffer [odb::dbInst_create [ord::get_db_block] $scan_buffer_master $name]
    set stub [odb::dbNet_create [ord::get_db_block] "${name}_in"]
    $iterm connect $stub
    [$buffer findITerm A] connect $stub
    [$buffer findITerm Y] connect $net
    set box [$iterm getBBox]
    $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    $buffer setPlacementStatus PLACED
    $buffer setDoNotTouch 1
    incr scan_buffers
  }
}
if {$scan_buffers == 0} {
  utl::error FLW 9150 "no partition scan output found for its buffer"
}
detailed_placement
puts "pre_grt: $scan_buffers buffers at the partitions' scan outputs"
