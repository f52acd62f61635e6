euphonium-route-14
==================

The pass of the top on the flow of 705795f: three changes, each for a miss that the
sign-off of ``euphonium-route-13`` or the flat checks on it found. The RTL is at df4f131,
the partition is ``caller-route-3``. Built by ``make euphonium`` in a clone of the main
line with its own build folder (the caller's results and the top's stages up to the
floorplan copied from the project's build folder), on 8 pinned threads beside the call
of ``make signoff`` on 937630c.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - cause in ``euphonium-route-13``
   * - the grid's halo above and below each partition is 0.945 um, half a row less than
       the rows' halo (``flow/euphonium/pdn.tcl``)
     - the VSS rails along the spine's bottom and top rows lay on the halo's edge, and
       pdngen made no via from them to the M5 straps: 1.89% static drop on VSS at
       sign-off (13.3 mV in the spine's bottom row)
   * - a dont_touch ``BUFx6f`` beside each of the 32 partition scan outputs
       (``flow/euphonium/pre_grt.tcl``)
     - flat timing read 353.4 ps of slew at ``place14649/A``, 103 um beyond
       ``u_caller2``'s ``scan_out[3]``, which the top's estimate put at 68.9 ps: the
       partition's last buffer of the chain (a ``BUFx16f``) stands 29 um across and 66 um
       up from the pin, its wire mostly on M2 and M3, and the view cannot show that wire;
       the chain from ``u_caller3`` into ``u_caller4`` had 70.4 ps of setup slack at the top
       and −0.4 ps in flat timing
   * - after the timing repair at global routing, the driver of each net over 100 um whose
       estimated slew exceeds 192 ps goes one size up, in up to three rounds
       (``flow/euphonium/post_grt.tcl``)
     - ``u_link_hub/place12519/A``, 214.9 ps estimated and 327.0 ps extracted, at the end
       of 158 um of M4 from a ``BUFx3``; over the 361 nets of 120 to 160 um that neither a
       channel run nor a partition drives, the flow's extraction gave a median of 1.20
       times the estimate and 1.61 times at the 90th percentile

Placement and the tree stage came out as in ``euphonium-route-13``: the global
placement's log and every line that the tree stage prints are the same. The new grid
has 45 vias in x 280 to 360 um on each of the rails at y 147.42 and 185.76 um, which had
none.

The first global-route stage stopped after the size-ups: the next design repair ended on
``EST-0104 inconsistent parasitics state``. A scratch session on
``euphonium-route-13``'s global-route result repeated it with one ``swapMaster`` followed
by ``estimate_parasitics -global_routing`` and ``repair_design``, and mended it with an
estimate from placement between the two; the stage now makes that estimate after each
round of size-ups.

Global routing and detailed routing
-----------------------------------

.. code-block:: text

   pre_grt: 32 buffers at the partitions' scan outputs
   post_grt: 188 repair buffers in the margins that served no cell there taken out
   post_grt: 151 nets across the channels, 295 buffers at their ends, 7 ends at a port's buffer
   post_grt: after_channel_step, round 1: 1 slew violations on the estimate, 9 buffers added
   post_grt: long nets, round 1: 94 drivers one size up, 3 over 192 ps with no larger size
   post_grt: long nets, round 2: 27 drivers one size up, 4 over 192 ps with no larger size
   post_grt: long nets, round 3: 14 drivers one size up, 4 over 192 ps with no larger size
   post_grt: after_timing_repair, round 1: 2 slew violations on the estimate, 4 buffers added
   post_grt: after_timing_repair, round 2: 0 slew violations on the estimate, 1 buffers added
   worst slack max 9.2
   worst slack min 9.8
   tns max 0.0
   post_grt: worst slew at the far end of a channel run 191.8 ps at channel_buffer_59/A

No overflow after the first routing's extra iterations. Detailed routing ended with 0
violations. The ECO stages:

.. code-block:: text

   eco: before: setup -60.4 ps, hold -5.7 ps, 1 slew and 0 capacitance violations
   eco: setup round 0, 160 cells to SLVT: setup 6.9 ps, hold -2.7 ps, 1 slew and 0 capacitance violations
   eco: after: setup 6.9 ps, hold -4.0 ps, 1 slew and 0 capacitance violations
   eco_top: hold, 5 clock buffers to SLVT: setup 6.9 ps, hold 2.3 ps, 1 slew and 0 capacitance violations
   eco_top: data hold, 41 endpoints under 8.0 ps, 33 cells slower: setup 5.0 ps, hold 2.3 ps, 1 slew and 0 capacitance violations

38,598 cells, 5,414.7 um\ :sup:`2`. The one slew violation is ``channel_buffer_270/A``,
345.5 ps at SS on the flow's extraction, at the foot of the middle channel:
``channel_buffer_269_out`` runs 146 um down the channel on M3, as its route guide put
it, while the other runs lie on M5 to M7. Its estimate was 182.7 ps. Over the 144 nets
between two channel buffers, the flow's extraction gave a median of 1.81 times the
estimate and up to 2.67 times; ``u_link_hub/place12519/A`` came to 142.4 ps.

Sign-off and the flat checks
----------------------------

A run of ``signoff run signoff/euphonium.toml`` on it (folder ``euphonium-r14``, six jobs,
the pending list of 937630c), not a call of ``make signoff``, in the clone's build folder,
which held no sign-off run of the partition: its levels check failed for that ("no run of
its own has judged this GDS"), its power check counted the top's cells alone (11.3 mW),
and so its ir check read the drop of the top's own current. Those three checks were run
again in the checkout, with the routed top copied into the project's build folder beside
the partition's sign-off run of the call on 937630c (folder ``euphonium-r14-levels``):
levels passes, power 425.9 mW in all, ir 1.22% on VDD and 1.36% on VSS.

.. list-table::
   :header-rows: 1

   * - check
     - ``euphonium-route-13`` (make signoff on 937630c)
     - ``euphonium-route-14``
   * - slack
     - +7.2 ps setup at SS, +1.9 ps hold at FF
     - +5.0 ps setup at SS, +2.2 ps hold at FF
   * - electrical
     - ``u_link_hub/place12519/A`` 0.327 ns at SS
     - ``channel_buffer_270/A`` 0.3455 ns at SS, 0.3355 at TT, 0.3307 at FF, the one pin
   * - ir
     - VSS 1.89% (1.5% allowed)
     - VDD 1.22%, VSS 1.36% with the partitions' power (``euphonium-r14-levels``, with the
       pending list without the ``ir`` row); 0.44% and 0.45% with the top's cells alone in
       ``euphonium-r14``, where the check failed only because the pending row
       ``euphonium*:ir`` covered nothing
   * - drc
     - passes (522 of 2,607 windows)
     - passes (the same windows, 3,939 s)
   * - levels, power
     - pass, 425.9 mW
     - pass, 425.9 mW (``euphonium-r14-levels``)
   * - record
     - recorded
     - fails, as a run that is not recorded must: power and wire length differ from the
       call's figures in ``signoff.csv``
   * - clocks, lvs, routing, equiv, gatesim, power, bench, coverage
     - pass
     - pass

Flat timing (``make flat-timing``, with ``caller-route-3``), func mode at the slow corner:
setup +5.0 ps (the top's ``u_solver/g_lane[1].u_lane/fix_magnitude[0]``), +7.4 ps across
the partitions' boundary, where ``euphonium-route-13`` had −0.4 ps; the partitions from
+10.4 ps (``u_caller3/u_loader/write_data[57]``); one pin over its slew limit,
``channel_buffer_270/A``, where ``euphonium-route-13`` had four, and none inside the
partitions.

The trial euphonium-route-15
----------------------------

Three global-route stages on ``euphonium-route-14``'s tree stage, in a clone with its own
build folder, each judged on the stage's own report and stopped; the flow changes are
``euphonium_route_15.patch`` (``git diff`` against the flow of 705795f, as in the third
stage). In each, the channel runs' drivers also go up a size while the estimate reads over
120 ps (320 ps over the 2.67 times read above).

.. list-table::
   :header-rows: 1

   * - stage
     - size-ups
     - setup, TNS, hold on the estimate
     - worst channel run's far end
   * - 1: the size-ups where ``euphonium-route-14`` has them, before the last rounds of
       design repair
     - 192, 54 and 19
     - +9.2 ps, 0, +9.8 ps
     - 199.5 ps at ``channel_buffer_83/A``: the rounds of design repair after the
       size-ups routed again, and ``channel_buffer_82_out`` came out on M3 with its
       ``BUFx6f`` (157 um); 51 runs kept a ``BUFx6f`` and 15 nets over 100 um ended over
       192 ps
   * - 2: the size-ups last, each round routed before the next is estimated
     - 192, 63 and 25
     - −52.3 ps, −142.8 ps, −18.2 ps (worst ``u_caller7/in_last`` and
       ``u_caller3/in_last``)
     - 182.5 ps at ``channel_buffer_59/A``
   * - 3: as 2, with the timing repair once more after the size-ups
     - 192, 63 and 25
     - −24.3 ps, −42.5 ps, +9.7 ps
     - 182.5 ps at ``channel_buffer_59/A``

``euphonium-route-14`` lost 69.6 ps of setup from its global routing to its detailed
routing, which the ECO stage made up; the third stage, 33.5 ps short of it at global
routing, was not taken on to detailed routing, and the trial stopped.

Where the runs on M3 come from
------------------------------

A scratch global-route stage of ``euphonium-route-14`` (its tree stage, the flow of
705795f, with the stage's script printing, after every incremental pass, the runs whose
longest guide lies on M2 to M4) came out as the run did (worst channel run 191.8 ps at
``channel_buffer_59/A``) and printed the same four runs after every pass, from the first
round of design repair after the channel step to the guides written:
``channel_buffer_58_out``, ``channel_buffer_237_out``, ``channel_buffer_269_out`` and
``channel_buffer_283_out``, 4 of 151. So the channel step's own incremental route, in
which the runs are clock nets with the clock layers M5 to M7, puts them there, and no
later pass moves them. The middle channel is full on its upper layers: across y 75 um
(the south row's middle), the guides of ``euphonium-route-14`` hold 157 nets in it
(121 on M5, 30 on M7, 6 on M3), and 6 and 1 in the other two channels (between
``u_caller0`` and ``u_caller1``, and between ``u_caller2`` and ``u_caller3``).


stepping-4: the metal stepping on euphonium-route-14
-----------------------------------------------------

The stepping targets of the main line at 9189e70 (``make stepping STEPPING_THREADS=6``,
then ``make stepping-xor``), in the same clone and build folder, with ``caller-route-3``
and ``euphonium-route-14`` as the bases; not a call of ``make signoff``.

- ``caller``: the accumulation floor takes 4 NOR2x1 spares, as in ``stepping-3``; the
  spare count passes and the planted faults fail it, as they must.
- ``euphonium``: the singular-fit flag now goes through on this placement with 15 spare
  gates (AOI21x1 4, INVx1 3, NAND2x1 2, NOR2x1 3, OAI21x1 1 as an inverter, SDFHx1 2), 33
  nets touched and routed again; the spare count keeps every instance and passes.
- The stepping target then stopped at its lock-only sign-off run, which found no locked
  limits from this clone and judged nothing ("a run that judges nothing fails"); the call
  of ``make signoff`` on 937630c would have stopped there too, had its change gone through.
  The two sign-off runs in the patched trees were then started by hand with the target's
  own commands, without that lock run (the lock check passes in the checkout, on the same
  limits), and with the main line's pending list in the top's tree.
- ``caller_stepping``: SIGNOFF PASS, 28 checks (setup +12.0 ps, hold +1.1 ps).
- Layer XOR: ``caller`` 17 layers, no difference (25 s); ``euphonium`` 17 layers, no
  difference (406 s).
- ``euphonium_stepping``: SIGNOFF OPEN, 28 checks pass (equiv to the patched RTL, frozen,
  goals 6 of 6, the patched benches, drc on the same 522 windows, lvs, levels, ir, power
  425.9 mW; setup +4.3 ps at SS, hold +2.9 ps at FF), open electrical on the base's pin,
  ``channel_buffer_270/A`` at 0.3455 ns, under the row ``euphonium*:electrical``. Not
  recorded into ``signoff.csv``: the two runs wrote their figures into the patched trees
  only.
