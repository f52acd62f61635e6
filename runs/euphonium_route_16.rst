euphonium-route-16
==================

The pass of the top on the flow of bf524a7: one change, for the one pin that the
sign-off of ``euphonium-route-14`` left open. The RTL is at df4f131, the partition is
``caller-route-3``. Built by ``make euphonium`` in the checkout, on 8 pinned threads, from
``euphonium-route-14``'s tree stage (placement and tree are unchanged: the stage keys of
the stages up to the tree held).

Change
------

.. list-table::
   :header-rows: 1

   * - change
     - cause in ``euphonium-route-14``
   * - global routing has no M3 in the three channels of the south row, from the top of
       the south margin to the spine, nor in the partitions' open strips of 1.08 um on
       either side of each channel (``flow/euphonium/pre_grt.tcl``, a region adjustment
       of 100% on M3)
     - ``channel_buffer_270/A``, 0.3455 ns of slew at SS at sign-off: the run
       ``channel_buffer_269_out`` lay 146 um down the middle channel on M3. Its guides,
       read from the global-route result (``5_1_grt.odb``), and those of the other three
       runs on M3, lie in the gcell columns at x 392.16 to 395.58 um, the middle of the
       channel, where the channel step stands its buffers. Across y 75 um those columns
       held 5 to 9 nets on M5 each (10 tracks of M5 in a gcell of 0.57 um, with 15% in
       reserve) and M7 is covered by the grid's straps at x 391.6 to 392.8 um, while M7
       across the channel held 30 nets. The runs are clock nets with the clock layers M5
       to M7 while global routing routes them, but its two-dimensional pass counts every
       vertical layer's tracks, M3's among them, and the layer assignment then put what
       did not fit on M5 and M7 onto M3
   * - the stage prints the runs that have a guide of 10 um or more on M2 to M4
       (``flow/euphonium/post_grt.tcl``)
     - the probe of ``euphonium-route-14`` read the layers by hand

A first global-route stage (87fa877, the channels alone, without the partitions' strips)
gave +9.9 ps setup and +5.9 ps hold on the estimate, and two runs with a long guide below
M5: ``net15716`` lay 138 um on M3 in the gcell column at x 386.46 to 387.03 um, inside
``u_caller1``'s outline, where the partition's view leaves M1 to M6 open in a strip of
1.08 um along its edge (its far end 190.7 ps on the estimate, the worst run), and
``channel_buffer_240_out`` crossed the channel on M4 for 10 um between two stretches on
M7. The stage was stopped in detailed routing, and the region took in the strips
(bf524a7).

Global routing and detailed routing
-----------------------------------

.. code-block:: text

   pre_grt: 32 buffers at the partitions' scan outputs
   M3         Vertical      2458867       1789075          27.24%
   post_grt: 182 repair buffers in the margins that served no cell there taken out
   post_grt: 151 nets across the channels, 298 buffers at their ends, 4 ends at a port's buffer
   post_grt: after_channel_step, round 1: 1 slew violations on the estimate, 5 buffers added
   post_grt: after_channel_step, round 2: 1 slew violations on the estimate, 2 buffers added
   post_grt: after_channel_step, round 3: 0 slew violations on the estimate, 0 buffers added
   post_grt: long nets, round 1: 88 drivers one size up, 3 over 192 ps with no larger size
   post_grt: long nets, round 2: 29 drivers one size up, 5 over 192 ps with no larger size
   post_grt: long nets, round 3: 17 drivers one size up, 5 over 192 ps with no larger size
   post_grt: 134 sizes up on long nets' drivers
   post_grt: after_timing_repair, round 1: 2 slew violations on the estimate, 2 buffers added
   post_grt: after_timing_repair, round 2: 1 slew violations on the estimate, 1 buffers added
   post_grt: after_timing_repair, round 3: 0 slew violations on the estimate, 0 buffers added
   worst slack max 10.3
   worst slack min 9.9
   tns max 0.0
   post_grt: worst slew at the far end of a channel run 144.7 ps at channel_buffer_50/A
   post_grt: channel runs' route guides by layer: M1 302 M2 318 M3 316 M4 429 M5 558 M6 251 M7 43
   post_grt: 0 channel runs with a guide of 10 um or more on M2 to M4:

The M3 line is global routing's table of resources: M3's reduction went from 18.90% to
27.24% with the region. No overflow after the first routing's extra iterations, and no
incremental pass left a congestion report. Detailed routing ended with 0 violations
(51 min). The ECO stages:

.. code-block:: text

   eco: before: setup -24.5 ps, hold -23.7 ps, 0 slew and 0 capacitance violations
   eco: setup round 0, 93 cells to SLVT: setup 1.2 ps, hold -11.3 ps, 0 slew and 0 capacitance violations
   eco: hold round 0, 91 cells slower: setup 1.2 ps, hold -5.4 ps, 0 slew and 0 capacitance violations
   eco: after: setup 1.3 ps, hold -5.4 ps, 0 slew and 0 capacitance violations
   eco_top: hold, 8 clock buffers to SLVT: setup 1.3 ps, hold 2.6 ps, 0 slew and 0 capacitance violations
   eco_top: data hold, 30 endpoints under 8.0 ps, 29 cells slower: setup 1.3 ps, hold 2.6 ps, 0 slew and 0 capacitance violations

38,482 cells, 5,405.8 um\ :sup:`2`. On the flow's extraction of the routed top no pin is
over its slew limit (``euphonium-route-14``: one, ``channel_buffer_270/A`` at 345.5 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - ``euphonium-route-14``
     - ``euphonium-route-16``
   * - setup, TNS, hold at global routing (estimate)
     - +9.2 ps, 0, +9.8 ps
     - +10.3 ps, 0, +9.9 ps
   * - worst channel run's far end at global routing
     - 191.8 ps (``channel_buffer_59/A``)
     - 144.7 ps (``channel_buffer_50/A``)
   * - runs with a long guide below M5
     - 4 (read by a probe)
     - 0
   * - setup, hold routed, before the ECO stages (flow's extraction)
     - −60.4 ps, −5.7 ps
     - −24.5 ps, −23.7 ps
   * - setup, hold after the ECO stages
     - +5.0 ps, +2.3 ps
     - +1.3 ps, +2.6 ps
   * - slew violations after the ECO stages
     - 1
     - 0
   * - cells, area
     - 38,598, 5,414.7 um\ :sup:`2`
     - 38,482, 5,405.8 um\ :sup:`2`

The call of make signoff on 2e7928c
-----------------------------------

A first call on 98432d0 was stopped after 32 minutes (13:09 to 13:41), when its top sign-off had
read electrical: no pin over its slew limit at any corner (worst 0.3006 ns at SS at
``channel_buffer_84/A``, against 0.32 ns), and the check failed only on the pending row
``euphonium*:electrical``, which then covered nothing ("remove the row"). The row was
removed (2e7928c), and the call ran again in a fresh clone of 2e7928c beside the checkout,
with ``build/`` linked to the project's build folder, from 13:42 to 15:31. The bases were
taken as they stood (``caller-route-3``, ``euphonium-route-16``: "Nothing to be done").

.. code-block:: text

   SIGNOFF PASS caller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_subtile_cycles=21219 synth_cells=28604 die_area_um2=2.5756e+05 core_area_um2=2.5516e+05 cell_area_um2=5405.8 wire_length_um=5.5278e+05 power_mw=425.86 period_ns=1 setup_slack_ns=0.001289 hold_slack_ns=0.001971 timed_endpoints=21018 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS euphonium: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's run, check by check: lock, placement, size, design, structure, grid, equiv,
macros, crossings, electrical (13 of 13), parasitics, slack (30 of 30), corners,
exceptions, constrained, clocks (16 of 16), sdc, bench, coverage, power, rtl, gatesim,
routing, ir (1.22% on VDD, 1.36% on VSS), lvs, mutants, drc (522 of 2,607 windows), levels
and goals pass. Data slew at most 0.3006 ns at SS (``channel_buffer_84/A``), 0.2902 ns at
TT and 0.3008 ns at FF (``u_link_hub/_5230_/A1``).

The project's checks (lane ``base``, after the two sign-off runs):

.. code-block:: text

   four-state: PASS
   call latency: PASS
   scan-shift: PASS caller, 4 chains of up to 1356 flops shift exactly
   scan-shift: PASS euphonium, 4 chains of up to 12069 flops shift exactly
   FIGURE flat_func_setup_wns_ps 1.3
   FIGURE flat_func_setup_boundary_wns_ps 24.4
   FIGURE flat_func_setup_slew_violations 0
   FIGURE flat_func_hold_wns_ps 1.5
   FIGURE flat_func_hold_boundary_wns_ps 18.9
   FIGURE flat_shift_hold_wns_ps 1.5
   info  clk  top          4783 sinks, latency  543.2 to  696.9 ps, spread 153.7 ps
   info  clk  u_caller0    5430 sinks, latency  580.1 to  614.2 ps, spread  34.0 ps
   FAIL  clk insertion 696.9 ps at spare_119_flop1/CLK, above 595 ps
   FAIL  clk skew 153.7 ps from spare_145_flop1/CLK to spare_119_flop1/CLK, above 100 ps
   FAIL  aclk insertion 656.4 ps at scan_lockup_0_1/CLK, above 595 ps
   clock_tree: fails 3 items
   check_utilization: euphonium meets its utilization targets in 6_final.odb
   check_spares: euphonium meets its spare targets in 6_final.odb
   check_chains: euphonium has 4 whole chains in 6_final.odb
   project checks failed: clock-tree-check

Flat timing has no pin over its slew limit at either level in either mode, so the pending
row ``flat_timing`` is removed; the row ``clock_tree`` stands with the new figures.

The stepping lane: the partition's change took its 4 NOR2x1 spares and its layer XOR
passed (17 layers, no difference, 25 s). The top's change took its 15 spare gates (33 nets
touched); the detailed router stopped with DRT-1231 at
``u_solver/g_lane[3].u_lane/u_multiplier/operand_exponent[8]$_DFF_P_/SE``, the script
destroyed that net's wires and routed again, and the second attempt stopped after two
passes with DRT-1231 at ``u_solver/g_lane[3].u_lane/control[29]$_SDFF_PN0_/SI``. Both are
``SDFHx1_ASAP7_75t_L`` scan flops of the solver's lane 3, on nets that the change did not
touch. The top's layer XOR then found no stepping GDS, the stepping target did not reach
its sign-off runs, and ``make signoff`` exited with an error (``project-checks``,
``stepping``, ``stepping-xor``).

stepping-5: the stepping after the call
---------------------------------------

With the script's retries up to five attempts (fc85d3f), the two pins in the top's reroute
list, and the pending list copied into the patched trees (62f1a43), in the same clone and
build folder, by hand with the stepping targets:

- ``make stepping-signoff-caller STEPPING_THREADS=7`` on the partition's stepping of the
  call's lane: SIGNOFF PASS caller_stepping, 28 checks (setup +12.0 ps, hold +1.1 ps, the
  figures of ``stepping-3`` and ``stepping-4``); ``make stepping-enable-slack``: the four
  enables 316.8, 322.2, 322.4 and 334.1 ps at SS.
- ``make stepping-euphonium STEPPING_THREADS=8``: the change took the same 15 spare gates
  and touched the same 33 nets; with the three pins of the reroute list, the nets of
  ``u_solver/g_lane[3].u_lane/write_value[24]``, ``net15484`` and ``_0079_`` lost their
  wires too. The first attempt stopped after two passes with DRT-1231 at
  ``u_solver/g_lane[3].u_lane/coefficient_b[10]$_DFF_P_/SE``, the second after two
  passes at ``u_solver/g_lane[1].u_lane/mean_y[14]$_DFF_P_/SI``; the third ran the
  router's 64 passes and ended with 824 violations (Metal Spacing on M1 among them, on
  clock nets such as ``clk_register_root_1_spine_out``), 14:57 to 16:41. The script took
  that as routed, as it checked only that every net had its wires, and the spare count
  passed (15 spare gates). Since then the script fails when the router's report lists a
  violation (``eco/route_check.tcl``); read on this run's report it gives 824, on
  ``stepping-3``'s report of the top 0, and on a missing report an error. No sign-off ran
  on the top's stepping, and its layer XOR did not run.

The pins that the router names are all inputs (SI, SE, D) of ``SDFHx1_ASAP7_75t_L`` scan
flops of the solver, on nets that the change did not touch, and each attempt names
another; the violations after the router's first pass grew from attempt to attempt (832,
1,085, 1,497), and the attempt that ran through left 824. So the retries do not converge on
this base, and the cause, why the router finds no access point on pins that the base's own
routing reached, was not found here.
