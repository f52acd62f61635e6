euphonium-route-3 and euphonium-route-4
=======================================

The third and fourth passes of the top level, on the views of the signed-off
partition (``caller-route-3``), with the RTL at df4f131. ``euphonium-route-3`` is the
first top that was routed and run through sign-off. ``euphonium-route-4`` repeats it
from global routing with the changes that its sign-off called for (flow at 7b7ce18).
Both carry two clock gates that the tree builder copied without a clock, which was
found only after ``euphonium-route-4``; the pass with that mended,
``euphonium-route-5``, had reached its tree when these records were written.

euphonium-route-3
-----------------

The flow is that of ``euphonium-route-2`` with one change: the clock trunk's runs
between buffers take double spacing at the default width (rule ``CLK2S``) in place
of double width. Detailed routing of ``euphonium-route-2`` had kept 51 rectangle-only
violations on M5 at its 20th iteration, all on the trunk's nets where its wide
runs met their vias, and a double width is no legal M6 or M7 wire. Synthesis,
placement and the tree gave the same figures as in ``euphonium-route-2`` (28,604
cells synthesized, 33,580 placed; partitions' pins at 350 ps, the top's clk
registers at 576 to 618 ps on the flow's estimates).

Global routing ended without overflow (12.2% of the tracks; M7 0.0%, M5 3.9%). The
bounded repair after it left:

.. code-block:: text

   [INFO RSZ-0049] Cloned 14 instances.
   [WARNING RSZ-0062] Unable to repair all setup violations.
   [INFO RSZ-0032] Inserted 78 hold buffers.
   worst slack max -239.8
   worst slack min -82.4
   tns max -20922.1

Detailed routing converged: 12,224 violations after its first pass, then 1,687, 905,
12, 1, 1 and 0, in 48 minutes on 8 threads (12 GB at most). The flow's final report
on the extracted design read setup −177.7 ps (TNS −5.37 ns) at the slow corner and
hold −8.4 ps; 37,675 cells and 5,253 um\ :sup:`2` of cells. The GDS merge stopped at
first, since the partition's GDS was not named for it; the final stage now passes it
to the merge.

The sign-off run on this database (``signoff run signoff/euphonium.toml``), stopped
by hand before ``drc`` once the function checks had failed, found:

- ``equiv``, ``rtl``, ``constrained``, ``crossings`` and ``gatesim``: two clock gates of
  the solver's reciprocal unit had been copied
  (``clone_1_u_solver/g_lane[1].u_lane/u_reciprocal/u_capture_gate`` and
  ``u_step_gate``) and left each copy's ``CLK`` pin on no net, so that 50 registers
  had no clock; 54 registers' next states differed from the RTL, and every gate-level
  bench run failed (``call expected 7f, seen 3f``). ``power`` and ``ir`` could not run,
  since their workload failed on this netlist.
- ``grid``: 34 supply pins of the trunk's buffers and roots on no net, because
  ``global_connect`` skips instances marked ``dont_touch``.
- ``structure``: the two scan lockup latches, bit 0 of both AXI responses (always 0)
  and the two byte-address bits of each AXI address (not decoded) were not listed.
- ``crossings``: 419 crossings between ``aclk`` and ``clk``, which the configuration
  had not yet named as related clocks.
- ``electrical`` and ``clocks``: a clock slew of 869 ps at ``u_registers/iter[*]`` and
  68 pins over the limit on the ``aclk`` tree, and a port skew of 104 ps at
  ``u_reset_control/u_core_fourth/rst_n_out`` (the register that drives ``in_ready``).
- ``slack``: setup −182.1 ps at SS in mode func (97 endpoints, −5.53 ns in all;
  ``u_window/state[3]`` to ``u_axi_slave/rdata[5]``), ``in_ready`` −75.0 ps against
  its output budget, ``scan_in[0]`` to ``u_caller0`` −90.6 ps at TT and −49.7 ps at FF,
  and hold −5.8 ps at FF between two spare flops of a chain.

The repair after global routing had copied 14 gates (``RSZ-0049``), which was taken at
first for the cause of the copies above. ``euphonium-route-4`` therefore runs that
repair without gate cloning and ties the supplies of the ``dont_touch`` instances
there, and the
configuration lists the latches, constant outputs and unread inputs, each with its
reason, and names ``aclk`` and ``clk`` as related clocks: the integration notes (Clock pins)
require ``s_axi_aclk`` to rise with every other rising edge of ``clk``, from the same
source and edge-aligned at the pins.

euphonium-route-4
-----------------

Global routing again had no overflow; its bounded repair, now without gate cloning,
left setup at −239.8 ps, TNS −14.9 ns and hold −82.4 ps, with 77 hold buffers, and
the trunk's 2,305 ``dont_touch`` instances got their supplies. Detailed routing went
from 12,143 violations to 1,702, 1,060, 30, 6, 6 and 0 in 54 minutes. The flow's final
report: setup −131.5 ps (TNS −1.47 ns) at the slow corner, hold −8.4 ps; 37,672 cells,
5,253 um\ :sup:`2`. The sign-off run (``signoff run signoff/euphonium.toml``, both
modes):

.. code-block:: text

   PASS  lock placement size grid design parasitics corners macros bench exceptions sdc coverage routing lvs mutants
   FAIL  structure    fail undriven: clone_1_u_solver.g_lane[1]...u_capture_gate.u_icg.CLK, ...u_step_gate.u_icg.CLK
   FAIL  crossings    fail clocked/func: 50 registers whose clock pin can switch and takes no clock of the SDC
   FAIL  electrical   fail slew/func/SS: 29 pins over; worst u_registers/iter[2]$_SDFFE_PN1P_/CLK 0.8704 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.16318 ns, scan_in[0] to u_caller0/scan_in[0]; 34 of 10289 endpoints miss, by 1.504 ns in all
                      fail output_setup/func/SS: -0.074486 ns, u_reset_control/u_core_fourth/rst_n_out$_DFF_P_/QN to in_ready
                      fail setup/func/TT: -0.087901 ns; setup/func/FF: -0.04734 ns (scan_in[0] to u_caller0)
                      fail hold/func/FF and hold/shift/FF: -0.005747 ns, spare_123_flop1/QN to spare_124_flop0/SI
   ERROR power, ir    the workload test=workload fails on the final netlist
   FAIL  clocks       port_skew/func/SS/clk 0.10384 ns (at most 0.05) at u_reset_control/u_core_fourth/rst_n_out; slew/func/TT 866.79 ps (at most 60)
   FAIL  constrained  50 register clock pins have no clock; 104 endpoints are unconstrained
   FAIL  gatesim      all 10 runs of the final netlist, e.g. "final mixture: instance 0 address 0 word 0: expected 1ea31cef OKAY, seen 1ea31d04"
   FAIL  equiv, rtl   54 registers' next states (all in u_solver.g_lane[0].u_lane.u_reciprocal) and 50 registers' clocks differ
   PASS  drc          3 of 3 items passed (the deck on 522 of the die's 2,607 windows)
   SIGNOFF FAIL euphonium (not signed off): 18 passed

The copies were made by the tree builder, not by a repair: the database after the tree
already holds them, the tree builder reports 12 and 23 sinks on the two gates' nets of
lane 1 where every other lane has 36 and 49, and a pass of the tree stage with gate
cloning switched off in its repair gave the same copies and the same figures. This
version of the tree builder copies a clock gate whose registers lie far apart and gives
the copy part of them; with the roots given by ``-clk_nets``, the copy's clock input
stays on no net. ``flow/euphonium/post_cts.tcl`` now joins each copy's ``CLK`` to its
original's clock net before the delays are balanced. Why the 54 registers of lane 0
differ has not been read.

In ``euphonium-route-5`` the tree stage joined the 2 copies. Their registers then come
late: the stage's estimates put the top's clk registers, now 4,782, at 575.8 to
697.6 ps (575.8 to 617.9 ps in euphonium-route-4, where the copies' 50 registers had no clock), the latest leaf at 696.1 ps and the worst
gate 133.2 ps off its root's ungated registers, since a copy stands by its registers,
away from its original's clock net, and the leaf balancing only delays early leaves.
Its repair after the tree ended at setup −34.7 ps with hold met (877 hold buffers).

The project's checks on the routed levels (``make project-checks``):

.. code-block:: text

   four-state, latency (22 cycles), caller-scan-shift, caller-check-layout: PASS
   euphonium-check-layout: PASS (SLVT 2.1%, spares 8.34%, worst cell 14.80 um from a group,
     4 chains of 1,220 and 1,221 flops through the 8 partitions, channels 10.80 um)
   euphonium-scan-shift: chains 0 to 2 PASS (12,068 and 12,069 cycles); chain 3 FAIL,
     992 of 2,000 bits differ
   flat-timing, func: setup -357.5 ps (172 endpoints, -8,052 ps; scan_in into u_caller0's
     first scan flop), u_caller3 and u_caller7 -228.5 and -231.2 ps at u_sequencer/iterations,
     top -83.5 ps; hold -5.7 ps (2 endpoints); shift: setup met, hold -5.7 ps;
     50 register clock pins without both clock edges
   clock-tree-check: clk insertion 700.5 ps, skew 158.5 ps (top 542.0 to 700.5 ps, partitions
     570.1 to 637.7 ps); aclk insertion 828.8 ps, skew 235.6 ps; 50 clock pins reached by no clock

The partitions' iteration-count inputs come from ``u_registers/iter``, whose ``aclk``
leaf is the late one (828.8 ps); ``u_caller2``, ``u_caller3``, ``u_caller6`` and
``u_caller7`` miss there by 113.9 to 231.2 ps.

Why the clock and the south-margin paths are late
-------------------------------------------------

The flow's estimates after the tree put the top's clk registers at 576 to 618 ps, but
the timer on the global routes (read in a scratch session on the database of
``euphonium-route-2``) put some much later: ``u_reset_control/u_core_partition/stage[1]`` at 769 ps and
``u_registers/iter[3]`` (``aclk``) at 988 ps with a slew of 1,290 ps. The ``aclk``
tree's delay chain stands beside its pin at the southwest corner, and its last
buffer drives, through repair buffers along the south margin, registers both in the
south margin (the AXI slave, beside the AXI pins) and in the spine (``u_registers``,
``u_aclk_phase``). The branch to the spine reaches it through the channel between
``u_caller1`` and ``u_caller2``: 446 um of global route against 145 um of distance
between its ends. The tree builder and the delay insertion see only the straight
estimate, which crosses the partitions. The same holds for the top's registers in the
south margin (211 of them, with 1,786 cells in all, drawn there by the AXI, scan and
reset pins) and for the ``scan_in`` wires to ``u_caller0``, whose route runs 185 um
along the south margin, up the first channel and 91 um along the spine, unbuffered.

euphonium-place-3: trial without rows in the south and north margins
---------------------------------------------------------------------

A trial in a scratch folder took the rows out of the south and north margins east of
the west margin, as the plan places the top's logic in the spine, and ran placement,
the tree and global routing with 6 threads. The south margin then held 30 cells,
the spine 32,838. At global routing, with the same bounded repair:

.. list-table::
   :header-rows: 1

   * - figure, after global routing
     - ``euphonium-route-3``
     - trial
   * - setup WNS, TNS
     - −239.8 ps, −20.9 ns
     - −238.4 ps, −13.5 ns
   * - hold WNS
     - −82.4 ps
     - −171.1 ps
   * - clk registers, on the global routes
     - not read
     - 611 to 919 ps (mean 654 ps)
   * - aclk registers, on the global routes
     - not read
     - 615 to 642 ps
   * - partitions' pins, on the global routes
     - not read
     - 374 ps

``aclk`` came together, but the tree put 112 late leaves onto their roots and its
latest leaf at 805 ps already on estimates, and on the global routes the solver's
lanes came at up to 919 ps; with every register in the spine its clock nets, held to
M5 to M7, share M6 with the spine's link wiring. The worst setup paths moved to the
scan and AXI ports, whose wires now cross the channel unbuffered. The trial was not
taken into the flow. The next pass needs the tree to see the routes it will get:
balancing the leaves again on the global routes, or trees that stay inside the spine.
