Runs
====

Every run of the flow that decided something, in order. Slack is at the slow corner
(setup) and the fast corner (hold) with 5% derates, 30 ps setup and 8 ps hold
uncertainty. Before clock tree synthesis the clocks are ideal, so the hold figure
only shows what hold repair will face. Cells exclude taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - setup WNS
     - setup TNS
     - hold WNS
     - overflow
     - DRC
     - cells
     - cell area
     - utilization
   * - ``caller-place-1``
     - ``caller``
     - 3fb5b6b
     - placement
     - −78.6 ps
     - −1,130 ps
     - not read
     - not routed
     - not routed
     - 50,445
     - 7,168 um\ :sup:`2`
     - 53%
   * - ``caller-place-2``
     - ``caller``
     - b3f2323
     - placement
     - +65.1 ps
     - 0
     - −23.6 ps
     - not routed
     - not routed
     - 49,530
     - 7,074 um\ :sup:`2`
     - 53%

   * - ``euphonium-place-1``
     - ``euphonium``
     - b3f2323
     - global placement; detailed placement stopped (DPL-0033)
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 29,006 synthesized
     - 3,750 um\ :sup:`2` synthesized
     - not read
   * - ``caller-route-1``
     - ``caller``
     - df4f131
     - GDS; sign-off failed grid, ir, rtl, record
     - +15.6 ps (sign-off +13.8 ps)
     - 0
     - +3.4 ps (sign-off +5.0 ps)
     - 0
     - 0
     - 59,222
     - 8,394 um\ :sup:`2`
     - 56.4%
   * - ``euphonium-cts-1``
     - ``euphonium``
     - df4f131
     - clock tree trials on the placed top
     - −108 ps after the tree (overshoot)
     - not read
     - not read
     - not routed
     - not routed
     - 33,654 placed
     - 4,772 um\ :sup:`2` placed
     - not read
   * - ``caller-route-2``
     - ``caller``
     - df4f131
     - GDS; sign-off failed electrical only (``scan_out[1]`` without a buffer)
     - +17.8 ps (sign-off +13.5 ps)
     - 0
     - −1.5 ps (sign-off +1.1 ps)
     - 0
     - 0
     - 58,754
     - 8,295 um\ :sup:`2`
     - 56.3%

   * - ``caller-route-3``
     - ``caller``
     - df4f131
     - GDS; SIGNOFF PASS
     - +17.0 ps (sign-off +11.1 ps)
     - 0
     - sign-off +1.5 ps
     - 0
     - 0
     - 58,755
     - 8,295 um\ :sup:`2`
     - 56.3%
   * - ``euphonium-route-1``
     - ``euphonium``
     - df4f131
     - global routing (repair not finished); no GDS
     - −57.5 ps after the tree, −385 ps at global routing
     - −16,472 ps at global routing
     - −142.3 ps after the tree
     - 0
     - not routed
     - 28,604 synthesized
     - not read
     - not read

   * - ``euphonium-cts-2``
     - ``euphonium``
     - df4f131
     - clock tree trials on the placed top of ``euphonium-route-1``
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - 33,654 placed
     - 4,772 um\ :sup:`2` placed
     - not read
   * - ``euphonium-route-2``
     - ``euphonium``
     - df4f131
     - detailed routing (45 violations at its 17th iteration when the session ended); no GDS
     - −31.1 ps after the tree, −252.5 ps at global routing
     - −26,402 ps at global routing
     - met after the tree, −49.3 ps at global routing
     - 0
     - not finished
     - 33,580 placed
     - 4,769 um\ :sup:`2` placed
     - not read
   * - ``euphonium-route-3``
     - ``euphonium``
     - df4f131
     - GDS; sign-off run, stopped before drc and lvs once its function checks had failed
     - −239.8 ps at global routing, −177.7 ps routed (flow), −182.1 ps (sign-off)
     - −20,922 ps at global routing, −5,373 ps routed (flow), −5,529 ps (sign-off)
     - −82.4 ps at global routing, −8.4 ps routed (flow), −5.8 ps (sign-off)
     - 0
     - 0 (router)
     - 37,675
     - 5,253 um\ :sup:`2`
     - not read
   * - ``euphonium-place-3``
     - ``euphonium``
     - df4f131
     - trial to global routing, no rows in the south and north margins
     - −240.9 ps after the tree, −238.4 ps at global routing
     - −13,533 ps at global routing
     - −171.1 ps at global routing
     - 0
     - not routed
     - not read
     - not read
     - not read
   * - ``euphonium-route-4``
     - ``euphonium``
     - df4f131
     - GDS; sign-off run
     - −239.8 ps at global routing, −131.5 ps routed (flow), −163.2 ps (sign-off)
     - −14,912 ps at global routing, −1,472 ps routed (flow), −1,504 ps (sign-off)
     - −82.4 ps at global routing, −8.4 ps routed (flow), −5.7 ps (sign-off)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 37,672
     - 5,253 um\ :sup:`2`
     - not read
   * - ``euphonium-route-5``
     - ``euphonium``
     - df4f131
     - GDS; sign-off run
     - −298.1 ps at global routing, −138.6 ps routed (flow), −143.0 ps (sign-off)
     - −13,227 ps at global routing, −2,062 ps routed (flow), −2,640 ps (sign-off)
     - −49.2 ps at global routing, +5.7 ps routed (flow), +6.8 ps (sign-off)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 37,374
     - 5,229 um\ :sup:`2`
     - not read
   * - ``euphonium-route-6``
     - ``euphonium``
     - df4f131
     - GDS; sign-off run; project checks
     - −261.6 ps at global routing, −100.4 ps routed (flow), −97.9 ps (sign-off)
     - −1,414 ps at global routing, −444 ps routed (flow), −264 ps (sign-off)
     - +10.0 ps at global routing, −31.6 ps routed (flow), −31.6 ps (sign-off, at SS)
     - 0
     - 0 (router); sign-off drc and lvs pass
     - 37,080
     - 5,213 um\ :sup:`2`
     - not read
   * - ``euphonium-route-7``
     - ``euphonium``
     - df4f131
     - global routing (stopped)
     - −100.9 ps
     - −1,670 ps
     - +10.0 ps
     - 0
     - not routed
     - not read
     - not read
     - not read
   * - ``euphonium-route-8``
     - ``euphonium``
     - df4f131
     - tree stage (stopped)
     - −191.1 ps in the stage's repair
     - −28,722 ps
     - not read
     - not routed
     - not routed
     - not read
     - not read
     - not read
   * - ``euphonium-route-9``
     - ``euphonium``
     - df4f131
     - GDS; sign-off run; project checks
     - −100.9 ps at global routing, −136.1 ps routed, −98.5 ps after the ECO stage (flow), −87.9 ps (sign-off)
     - −1,670 ps at global routing, −501 ps after the ECO stage (flow), −385 ps (sign-off)
     - +10.0 ps at global routing, −10.3 ps routed, −6.6 ps after the ECO stage (flow), +3.2 ps (sign-off, at FF)
     - 0
     - 0 (router); sign-off routing, drc and lvs pass
     - 37,056
     - 5,188 um\ :sup:`2`
     - not read
   * - ``euphonium-route-10``
     - ``euphonium``
     - df4f131
     - GDS; sign-off run; project checks
     - −61.0 ps at global routing, −112.7 ps routed, +6.6 ps after the ECO stage (flow), +6.6 ps (sign-off)
     - −128 ps at global routing, 0 (sign-off)
     - +2.3 ps at global routing, −1.0 ps routed, −0.5 ps after the ECO stage (flow), −1.8 ps (sign-off, at FF)
     - 0
     - 0 (router); sign-off routing, drc and lvs pass
     - 37,518
     - 5,301 um\ :sup:`2`
     - 83.8% (cells, taps and partitions over the core)
   * - ``stepping-1``
     - ``caller``
     - df4f131 with the accumulation floor
     - ECO on ``caller-route-3``; sign-off run
     - +12.0 ps (sign-off)
     - 0
     - +1.1 ps (sign-off)
     - not read
     - 0 (router); sign-off drc passes
     - not read
     - not read
     - not read
   * - ``stepping-2``
     - ``euphonium``
     - df4f131 with both changes
     - ECO on ``euphonium-route-10``; sign-off run
     - +7.6 ps (sign-off)
     - 0
     - −1.8 ps (sign-off, at FF)
     - not read
     - 0 (router); sign-off routing, drc and lvs pass
     - 37,518
     - 5,301 um\ :sup:`2`
     - not read
   * - ``euphonium-route-11``
     - ``euphonium``
     - df4f131
     - ECO stage again on ``euphonium-route-10``'s routing, with the top's own step; GDS; sign-off run; project checks (``make signoff`` of release 1.0)
     - +6.6 ps after the ECO stage (flow), +6.6 ps (sign-off)
     - 0 (sign-off)
     - −0.5 ps after the common ECO stage, +2.9 ps after the top's step (flow), +1.4 ps (sign-off, at FF)
     - 0
     - 0 (router); sign-off routing, drc and lvs pass
     - 37,518
     - 5,301 um\ :sup:`2`
     - 83.8% (cells, taps and partitions over the core)
   * - ``stepping-3``
     - both
     - df4f131 with both changes
     - ECO on ``caller-route-3`` and ``euphonium-route-11``; sign-off runs; layer XOR (``make signoff`` of release 1.0)
     - ``caller`` +12.0 ps, top +7.6 ps (sign-off)
     - 0
     - ``caller`` +1.1 ps, top +1.5 ps (sign-off, at FF)
     - not read
     - 0 (router); sign-off routing, drc and lvs pass
     - 37,518
     - 5,301 um\ :sup:`2`
     - not read
   * - ``euphonium-route-12``
     - ``euphonium``
     - df4f131
     - trial, not released: the partition's view with an input slew limit, the repair
       margin, the clock-net split and the chain end's reach (``euphonium_route_12.patch``);
       global routing with its congestion allowed after the channel step; detailed routing
     - −189.6 ps at global routing (estimate); −67.1 ps after the ECO stages (flow); −84.9 ps (sign-off, slack check alone)
     - −502.6 ps at global routing; −99.6 ps (sign-off)
     - +10.0 ps at global routing; +3.7 ps (sign-off)
     - GRT-0232 in four stages, then allowed (one or two tracks in some 190 gcells)
     - 0 (router); sign-off's drc not run
     - 38,906
     - 5,470 um\ :sup:`2`
     - not read
   * - ``euphonium-route-13``
     - ``euphonium``
     - df4f131
     - the main line's flow of 729a5d5 and 9c7a5c5: the trial's changes, margin buffers
       out, channel runs on M5 to M7, 15% track reserve and rounds of design repair at
       global routing, margin clock gates on margin roots, data-path hold at 8 ps in the
       ECO step; detailed routing
     - +10.1 ps at global routing (estimate); −90.8 ps routed, +7.2 ps after the ECO
       stages (flow); +7.2 ps (sign-off)
     - 0 at global routing; 0 (sign-off)
     - +9.6 ps at global routing; +1.9 ps at FF (sign-off)
     - none after the first routing's extra iterations
     - 0 (router); sign-off's drc passes (522 of 2,607 windows)
     - 38,484
     - 5,402 um\ :sup:`2`
     - not read
   * - ``euphonium-route-14``
     - ``euphonium``
     - df4f131
     - the flow of 705795f: the grid's halo above and below the partitions half a row
       less than the rows', buffers at the partitions' scan outputs, long nets' drivers a
       size up at global routing; placement and tree as in ``euphonium-route-13``;
       detailed routing
     - +9.2 ps at global routing (estimate); −60.4 ps routed, +5.0 ps after the ECO
       stages (flow); +5.0 ps (sign-off)
     - 0 at global routing; 0 (sign-off)
     - +9.8 ps at global routing; +2.3 ps after the ECO stages (flow); +2.2 ps at FF
       (sign-off)
     - none after the first routing's extra iterations
     - 0 (router); sign-off's drc passes (522 of 2,607 windows)
     - 38,598
     - 5,415 um\ :sup:`2`
     - not read
   * - ``euphonium-route-15``
     - ``euphonium``
     - df4f131
     - trial, not released: the channel runs' drivers sized up too
       (``euphonium_route_15.patch``), three global-route stages on
       ``euphonium-route-14``'s tree; each stopped after its global routing was judged,
       in or at the start of detailed routing
     - +9.2 ps, −52.3 ps and −24.3 ps at global routing (estimate)
     - 0, −142.8 ps and −42.5 ps at global routing
     - +9.8, −18.2 and +9.7 ps at global routing
     - none reported
     - not routed
     - not read
     - not read
     - not read
   * - ``euphonium-route-16``
     - ``euphonium``
     - df4f131
     - the flow of bf524a7: no M3 in the south row's channels and the partitions' open
       strips beside them at global routing; placement and tree as in
       ``euphonium-route-14``; detailed routing
     - +10.3 ps at global routing (estimate); −24.5 ps routed, +1.3 ps after the ECO
       stages (flow); +1.3 ps (sign-off, in the call of ``make signoff`` on 2e7928c)
     - 0 at global routing; 0 (sign-off)
     - +9.9 ps at global routing; +2.6 ps after the ECO stages (flow); +2.0 ps at FF (sign-off)
     - none after the first routing's extra iterations
     - 0 (router); sign-off's drc passes (522 of 2,607 windows)
     - 38,482
     - 5,406 um\ :sup:`2`
     - not read
   * - ``stepping-5``
     - both
     - df4f131 with both changes
     - ECO on ``caller-route-3`` (the call's stepping lane) and ``euphonium-route-16``
       (after the call, fc85d3f); the partition's sign-off and enable slack after the
       call; the top's detailed routing stopped twice on DRT-1231, and its third attempt
       ended with 824 violations
     - ``caller`` +12.0 ps (sign-off); top not signed off
     - 0 (``caller``)
     - ``caller`` +1.1 ps (sign-off, at FF)
     - not read
     - ``caller``: sign-off routing, drc and lvs pass; top 824 (router)
     - unchanged
     - unchanged
     - unchanged
   * - ``stepping-6``
     - both
     - df4f131 with both changes
     - ECO on ``caller-route-3`` and ``euphonium-route-16`` in the call of
       ``make signoff`` on b73139f: nets with a wire end on a gcell line at a pin whose
       access points lie on one side of it lose their wires first (33 in ``caller``, 25
       at the top); each level routed in one attempt
     - ``caller`` +12.2 ps, top +1.2 ps (sign-off, SS)
     - 0 (both)
     - ``caller`` +1.1 ps, top +3.0 ps (sign-off, FF)
     - not read
     - 0 (router, both); sign-off drc and lvs pass at both levels (the top on 522 of
       2,607 windows); layer XOR empty
     - unchanged
     - unchanged
     - unchanged
   * - ``caller-route-4``
     - ``caller``
     - df4f131
     - trial, not kept (``euphonium_route_17.patch``): SLVT tree buffers, the ECO stages
       leave clock cells; from ``caller-route-3``'s placement to GDS and views; sign-off
       run without ``--record``
     - +26.3 ps after the ECO stage (flow); +18.1 ps (sign-off)
     - 0
     - +3.7 ps after the ECO stage (flow); +3.7 ps at FF (sign-off)
     - 0
     - 0 (router); sign-off's drc passes
     - 58,446
     - 8,272 um\ :sup:`2`
     - 56%
   * - ``euphonium-route-17``
     - ``euphonium``
     - df4f131
     - trial, not kept (``euphonium_route_17.patch``): SLVT trees, two buffers at the
       trunk's centre, split buffers kept on their net, scan chain end fallback; with
       ``caller-route-4``'s views, from synthesis to GDS; flat clock check only
     - 0.0 ps at global routing (estimate); −88.6 ps routed, 0.0 ps after the ECO stages
       (flow)
     - 0 after the ECO stages (flow)
     - +10.0 ps at global routing; −10.8 ps after the ECO stages (flow)
     - none
     - 0 (router)
     - 38,200
     - 5,393 um\ :sup:`2`
     - not read
   * - ``stepping-7``
     - ``euphonium``
     - df4f131 with both changes, the singular-fit flag from every determinant
     - ECO on the rebuilt ``euphonium-route-16`` (``make stepping-euphonium``, 8 threads):
       19 spares; the set gate beside ``log_pending`` reads the subtractor's leading-bit
       QN 70 um away; routed in one attempt; sign-off stopped after its slack check
     - −97.8 ps (sign-off, SS), from ``difference[23]`` into lane 1's multiplier
     - 1,288 ps over 32 endpoints (sign-off)
     - met (sign-off, FF)
     - not read
     - 0 (router)
     - unchanged
     - unchanged
     - unchanged
   * - ``stepping-8``
     - both
     - df4f131 with both changes, the singular-fit flag from every determinant
     - ECO on ``caller-route-3`` and the rebuilt ``euphonium-route-16``: the partition's
       change as in ``stepping-6``; at the top 20 spares, the difference tested beside
       the subtractor; each level routed in one attempt
     - ``caller`` +12.2 ps, top +1.1 ps (sign-off, SS)
     - 0 (both)
     - ``caller`` +1.1 ps, top +3.0 ps (sign-off, FF)
     - not read
     - 0 (router, both); sign-off drc and lvs pass at both levels (the top on 522 of
       2,607 windows); layer XOR empty at both levels
     - unchanged
     - unchanged
     - unchanged

Records of the runs are in ``caller_place_1.rst``, ``caller_place_2.rst``,
``euphonium_place_1.rst``, ``caller_route_1.rst``, ``euphonium_cts_1.rst``,
``caller_route_2.rst``, ``euphonium_route_1.rst``, ``caller_route_3.rst`` and
``euphonium_route_2.rst`` (which also holds the trials ``euphonium-cts-2``) and
``euphonium_route_3.rst`` (``euphonium-route-3``, ``euphonium-route-4`` and the trial
``euphonium-place-3``), ``euphonium_route_5.rst`` (``euphonium-route-5``,
``euphonium-route-6`` and the trials of the trunk and the tree between them),
``euphonium_route_7.rst`` (``euphonium-route-7`` to ``-9``, the ECO stage and the width
trial of the extraction rules), ``euphonium_route_10.rst`` (``euphonium-route-10`` and the
trials of its tree stage), ``stepping_1.rst`` and ``stepping_2.rst`` (the metal
stepping), ``euphonium_route_11.rst`` (``euphonium-route-11`` and ``stepping-3``, from the one
call of ``make signoff`` of release 1.0), ``euphonium_route_12.rst`` (the trial
``euphonium-route-12``, with its flow changes as ``euphonium_route_12.patch``, written by
``git diff``), ``euphonium_route_13.rst`` (``euphonium-route-13``, the scratch
global-route stages before it and the call of ``make signoff`` on 937630c),
``euphonium_route_14.rst`` (``euphonium-route-14`` and the trial ``euphonium-route-15``,
whose flow changes are ``euphonium_route_15.patch``, written by ``git diff`` against the
flow of 705795f), ``euphonium_route_16.rst`` (``euphonium-route-16``, the call of
``make signoff`` on 2e7928c and ``stepping-5``), ``stepping_6.rst`` (the cause of the
top's DRT-1231 stops, the change that follows from it and ``stepping-6``, from the call of
``make signoff`` on b73139f), ``euphonium_route_17.rst`` (the trials ``caller-route-4`` and
``euphonium-route-17`` of the clock trees, with their flow changes as
``euphonium_route_17.patch``, written by ``git diff`` against the flow of 9a13383),
``singular_flag.rst`` (the singular-fit flag from every determinant, its checks, the
bases rebuilt from an empty build folder, ``stepping-7`` and ``stepping-8``). The routed top (``euphonium-route-16``) is shown in
``euphonium_route.png``. The placed partition is shown in ``caller_place.png`` and the
routed one (``caller-route-2``) in ``caller_route.png``. ``signoff.csv`` holds the main
figures of the last sign-off run of each level, as ``signoff run --record`` writes them.
