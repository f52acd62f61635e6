euphonium-route-5 and euphonium-route-6
=======================================

The fifth and sixth passes of the top level, on the views of the signed-off partition
(``caller-route-3``), with the RTL at df4f131. ``euphonium-route-5`` ran the flow at
1274429, which joins the clock gates that the tree builder copies to their originals'
clock nets. Its sign-off showed that the top had lost the clock gating of 54 registers
in the tree steps; ``euphonium-route-6`` runs the flow with that mended and with the
clock and channel changes that the global routes of ``euphonium-route-5`` called for.

euphonium-route-5
-----------------

The tree stage joined the 2 copied gates. On its estimates the top's clk registers
came at 575.8 to 697.6 ps, the worst gate 133.2 ps off its root's ungated registers;
its repair ended at setup −34.7 ps with hold met (877 hold buffers). Global routing had
no overflow; its bounded repair left setup −298.1 ps, TNS −13.2 ns and hold −49.2 ps,
with 398 hold buffers. Detailed routing went from 12,199 violations to 1,656, 958, 40,
3 and 0 in 49 minutes on 8 threads (12.5 GB at most). The flow's final report: setup
−138.6 ps (TNS −2.06 ns) at the slow corner, hold +5.7 ps; 37,374 cells and
5,229.1 um\ :sup:`2` of cells.

The sign-off run (``signoff run signoff/euphonium.toml``, both modes):

.. code-block:: text

   PASS  lock size placement structure design grid parasitics corners crossings macros bench exceptions
         constrained sdc coverage routing lvs mutants drc levels goals
   FAIL  electrical   slew/func/SS: 51 pins over; worst wire12444/A 0.8831 ns, u_registers/run$_SDFFE_PN1P_/CLK 0.6502 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.14298 ns, u_window/state[3]$_DFF_P_/QN to u_axi_slave/rdata[15]; 82 of 10393 endpoints miss, by 2.64 ns in all
                      output_setup/func/SS: -0.081947 ns, u_reset_control/u_core_fourth/rst_n_out to in_ready
                      setup/func/TT: -0.0486 ns and setup/func/FF: -0.007313 ns, scan_in[0] to u_caller0/scan_in[0]
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  clocks       port_skew/func/SS/clk: 0.091215 ns (at most 0.05) at u_reset_control/u_core_fourth/rst_n_out (0.624 ns, mean 0.5328 ns)
                      slew/func/TT: 644.73 ps (at most 60) at u_registers/run$_SDFFE_PN1P_/CLK; 177 of 4884 pins over
   FAIL  gatesim      all 10 runs of the final netlist, e.g. "final mixture: instance 0 address 0 word 0: expected 1ea31cef OKAY, seen 1ea31d04"
   FAIL  equiv, rtl   54 registers' next states differ, all in u_solver.g_lane[0].u_lane.u_reciprocal
   SIGNOFF FAIL euphonium (not signed off): 21 passed; failed: gatesim, equiv, rtl, power, ir, slack, clocks, electrical

Hold is met at every corner (+6.8 ps at FF), and the copies' registers have their
clock: structure, constrained and crossings pass. The project's checks were not run
on this database, which ``euphonium-route-6`` replaces.

Why 54 registers differ
~~~~~~~~~~~~~~~~~~~~~~~

Each register's clock gate was read, through buffers and inverters up from its clock
pin, on the placed database and on the database after the tree (the check that
``flow/euphonium/gating.tcl`` now makes in the flow). Exactly 54 registers differ, all
of lane 0's reciprocal unit: 24 ``digits``, 25 ``remainder``, 3 ``divisor_held``,
``power_of_two`` and ``sign``. Before the tree they hang below their unit's two clock
gates; after it they hang on the ungated tree, so that their enables are lost. The
leaf step of ``flow/euphonium/post_cts.tcl`` had moved late leaves up onto their
register root, and below a clock gate that root lay above the gate: the gates' own
trees, over registers spread across 150 um, were the late leaves. The same 54
registers differed in ``euphonium-route-4``. The leaf step now moves a leaf below a
gate onto the gate's output only, a gate whose registers come late moves up onto its
root's net instead, and the flow stops if any register changes its gate or clock sense
(``make euphonium-gating-case`` shows the check failing on a faulty case).

The clocks on the global routes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A scratch session read the database after global routing with the timer on the global
routes (slow corner, no derate):

- the partitions' pins at 376.9 to 378.5 ps (349.1 to 350.2 ps on the flow's
  estimates);
- the top's clk registers mostly at 600 to 650 ps, but the leaves in the south margin
  under the outer roots of columns 1 to 3 at 755 to 852 ps, the leaves below the two
  copied gates at 716 and 766 ps, and those along the west margin and in the south
  margin under column 0 at 644 to 770 ps;
- the ``aclk`` registers of the AXI slave (south margin) at 605 to 651 ps, but the six
  in the spine (``u_registers/run``, ``iter[0:3]``, ``u_aclk_phase/aclk_toggle``) at
  954 to 1,052 ps, behind repair buffers of the tree stage that stand in the south margin under
  ``u_caller1``.

Every late group is reached through a channel while the tree builder and the delay
steps estimate its wire across a partition. The ``aclk`` spine registers also explain
the timing misses of the scratch session: setup −209 ps from ``u_registers/run`` (late
launch) and hold −145 ps into it (late capture).

The trunk's delay
~~~~~~~~~~~~~~~~~

The partitions' registers come at their pins' arrival plus the partition's own 253 ps,
about 603 ps on estimates, above the 595 ps of the clock insertion limit. Trials of the
trunk alone on the placed top, each in a scratch session, gave these arrivals at the
partitions' pins (slow corner, estimated wires):

.. list-table::
   :header-rows: 1

   * - trunk
     - partitions' pins
   * - ``BUFx16f`` SLVT every 220 um (the flow)
     - 349.1 to 350.2 ps
   * - the same with a buffer at the pin
     - 373.1 to 374.2 ps
   * - ``BUFx16f`` SLVT every 110 um
     - 363.3 to 364.6 ps
   * - ``BUFx24`` SLVT every 220 um, buffer at the pin
     - 397.9 to 398.8 ps
   * - ``INVx13`` SLVT every 220 um, inverter at the pin
     - 414.3 to 421.7 ps
   * - ``CKINVDCx20`` SLVT every 220 um, inverter at the pin
     - 425.4 to 432.3 ps

Each stage of the flow's trunk spends about 35 ps in the buffer and 40 ps in 195 um of
wire, and the path to the far column is already the shortest from the pin. The
insertion limit is therefore out of reach of this trunk and this partition latency;
it stays open in ``signoff/pending``.

euphonium-route-6
-----------------

The flow at d6065d8 (the changes of 7e17c71, f128b0b and d6065d8), from the tree
stage on the placement of ``euphonium-route-5``:

- no late leaf moves past its clock gate, a late gate moves up onto its root's net, and
  the flow checks each register's gate and clock sense after the tree steps;
- copied gates join the nearest register root;
- the margins' registers hang on roots at the channels' ends, fed along the channels;
- ``aclk`` has a trunk of its own along the south margin to the middle channel, with a
  root at its foot and one at its mouth;
- after global routing and its design repair, the 94 nets that cross the middle
  channel between the south margin and the spine get a buffer at each end of it.

The tree stage:

.. code-block:: text

   pre_cts: clock trunk of 9 buffers to 8 partitions and 8 register roots (4 in the margins), 3100 clock pins on the roots
   pre_cts: aclk trunk of 3 buffers to 2 roots, 101 clock pins on them
   post_cts: 2 copied clock gates joined to their nearest register roots
   post_cts: 16 late clock gates moved onto their roots, 73 delay buffers before the clock gates in 6 rounds, worst gate 32.2 ps off its root's ungated registers
   post_cts: partition pins at 353.5 ps, partition latency 253.3 ps, 458 leaves with a median of 557.4 ps (234.1 to 615.8 ps), target 606.8 ps
   post_cts: clk_leaf_delay: 9 late leaves moved onto their roots, 936 delay buffers before leaves in 5 rounds, leaves from 584.8 to 686.9 ps (target 594.8 ps)
   post_cts: 4782 clk registers of the top at 596.6 ps (580.0 to 687.0 ps), target 606.8 ps
   post_cts: aclk_leaf_delay: 3 late leaves moved onto their roots, 11 delay buffers before leaves in 2 rounds, leaves from 585.3 to 618.0 ps (target 594.8 ps)
   post_cts: 4884 registers under the same clock gates as before the tree

The tree's repair ended at setup −32.4 ps (``u_caller0/scan_in[1]``) with hold met (926
hold buffers). Global routing had no overflow; its bounded repair left setup
−261.6 ps (``u_caller0/scan_in[2]``), TNS −1.41 ns and hold +10.0 ps, with 91 hold
buffers, against −298.1 ps, −13.2 ns and −49.2 ps in ``euphonium-route-5``.

The first pass of this flow (at f128b0b) stopped in its final report: the ``aclk`` and
channel trunk buffers had names with spaces in them (``dict incr`` returns the whole
dictionary), which the SPEF cannot carry (``STA-1670``). d6065d8 names them by their
own count; the pass was run again from the tree stage and gave the same figures there
and at global routing.

Detailed routing went from 12,317 violations to 1,776, 1,085, 25, 6, 4, 4 and 0 in 46
minutes on 8 threads (12.1 GB at most). The flow's final report: setup −100.4 ps (TNS
−0.44 ns) at the slow corner, hold −31.6 ps; 37,080 cells and 5,212.8 um\ :sup:`2` of
cells. The sign-off run (``signoff run signoff/euphonium.toml``, both modes):

.. code-block:: text

   PASS  lock placement size design structure grid crossings parasitics corners macros exceptions constrained
         bench equiv sdc gatesim coverage power routing rtl ir lvs mutants drc levels goals
   FAIL  electrical   slew/func/SS: 16 pins over; worst wire13573/A 0.3764 ns, channel_buffer_13/A 0.3744 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.097896 ns, scan_in[0] to u_caller0/scan_in[0]; 10 of 10393 endpoints miss, by 0.2644 ns in all
                      output_setup/func/SS: -0.089186 ns, u_link_hub/capture_data[13] to scan_out[0]
                      setup/func/TT: -0.020758 ns (scan_in[0]); output_setup/func/TT: -0.029338 ns (scan_out[0])
                      hold, both modes: -0.031643 ns at SS, -0.025944 ns at TT, -0.023255 ns at FF,
                      spare_150_flop1/QN to u_reset_control/u_core_fourth/rst_n_out$_DFF_P_/SI
   FAIL  clocks       slew/func/TT: 203.32 ps (at most 60), u_solver/g_lane[1].u_lane/u_reciprocal/digits[0]$_DFFE_PN_/CLK; 66 of 4884 pins over
   PASS  drc          3 of 3 items passed (the deck on 522 of the die's 2,607 windows)
   SIGNOFF FAIL euphonium (not signed off): 26 passed; failed: slack, clocks, electrical

The function checks pass: the 54 registers keep their gates, the gate-level benches
pass, and power and ir run (static drop 1.22% on VDD and 1.36% on VSS, 425.6 mW in all
with each partition at the 51.82 mW of its own run). Port skew passes. The hold miss
is a scan link from a spare flop on the root at the first channel's foot to a
register on the root at the middle channel's foot, whose trees differ by 62 ps at FF.
The clock slew miss lies at the registers of the two copied clock gates, which drive
their 24 and 26 registers directly; the other pins over were not read.

The project's checks on the routed levels (``make project-checks``):

.. code-block:: text

   four-state, latency (22 cycles), caller-scan-shift, caller-check-layout, euphonium-gating-case: PASS
   euphonium-scan-shift: PASS, 4 chains of up to 12,069 flops shift exactly
   euphonium-check-layout: PASS (SLVT 3.1%, spares 8.40%, worst cell 14.80 um from a group,
     4 whole chains, channels 10.80 um)
   flat-timing, func: setup -267.3 ps (15 endpoints, -1,041 ps; scan_in into u_caller0's first
     scan flop), u_caller3 and u_caller7 -59.7 and -63.9 ps at u_reset/stage[0], aclk -65.4 ps at
     u_axi_slave/rdata[7], top -68.9 ps at scan_out[0]; hold -23.3 ps (1 endpoint);
     shift: setup met, hold -23.3 ps
   clock-tree-check: clk insertion 653.8 ps, skew 114.0 ps (top 539.8 to 653.8 ps, partitions
     572.5 to 613.3 ps); aclk insertion 654.7 ps, skew 39.5 ps

The top's scan chain 3, which failed in ``euphonium-route-4`` (992 of 2,000 bits), now
shifts. In that pass the 50 registers of the copied gates had no clock, which is the
likely cause; it was not traced further.

Trials on the way
~~~~~~~~~~~~~~~~~

Each in a scratch folder, from the placement of ``euphonium-route-5``:

- The first version of the tree stage with margin and ``aclk`` roots, before the gate
  step changed, moved its late leaves onto their gates' outputs and kept every gate;
  the leaves of lane 0's reciprocal gates then came at up to 775.5 ps (target
  606.8 ps). Its global routing (13.7 minutes with 4 threads, against 26 for
  ``euphonium-route-5``) left setup −332.0 ps and hold +4.7 ps: the ``aclk`` hold misses
  of ``euphonium-route-5`` were gone, and the worst paths were now the scan inputs into
  ``u_caller0``.
- On that tree, before any repair, the channel buffers took setup on the global routes
  from −660.9 ps (TNS −88.2 ns) to −297.5 ps (TNS −27.6 ns), 101 nets and 202 buffers.
- The channel buffers placed ahead of the design repair, in an incremental window of
  their own, stopped the design repair with ``EST-0104`` (inconsistent parasitics
  state); placed ahead of the timing repair they run.
- The timing repair removed 14 of the 188 channel buffers. Marked ``dont_touch``, all
  stayed, and the repair ended worse: setup −325.7 ps (``u_caller0/scan_in[1]``) and TNS
  −5.30 ns, against −261.6 ps and −1.41 ns. Not taken.

The scan inputs
~~~~~~~~~~~~~~~

On the global routes of the trial, the path from ``scan_in[2]`` starts at the input
delay of half a period after the mean clock arrival (1,129.7 ps), passes the port's
buffer and a placement buffer in the south margin (1,222.8 ps), and then spends 305 ps
on one wire to ``u_caller0/scan_in[2]`` (slew 916 ps), which the partition's view
captures at its clock pin with the setup time of its first scan flop. The wire runs
from the placement buffer at (273.5, 3.2) um up the first channel and along the spine
to the pin at (102.4, 146.1) um. The channel step did not buffer it: on the database
of the tree stage its driver stood at (167.0, 4.2) um, beside the first channel's foot
and outside the stretch of the south margin that the step serves (242.5 to 542.5 um,
around the middle channel), and the repair after global routing, which places its
buffers on the straight estimate across ``u_caller0``, did not mend it. The step is
still to be widened to every channel, each net through the channel nearest its
margin end.

A trial of the global-route stage on the same tree, with the step widened to every
channel (each net through the channel nearest its margin end, 105 nets and 210
buffers), left setup −129.2 ps (``u_caller0/scan_in[3]``), TNS −1.44 ns and hold
+10.0 ps, against −261.6 ps, −1.41 ns and +10.0 ps with the middle channel alone. It
was measured after ``euphonium-route-6`` had started its detailed routing and is not
in the flow.
