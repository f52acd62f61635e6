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
