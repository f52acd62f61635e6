euphonium-route-10
==================

The tenth pass of the top level, on the views of the signed-off partition
(``caller-route-3``), with the RTL at df4f131 and the flow at 25410a1. It takes the top
from its placement again: the floorplan and synthesis of ``euphonium-route-9`` stand.
Every OpenROAD stage ran on 8 threads.

Changes after euphonium-route-9
-------------------------------

Each answers a miss of ``euphonium-route-9``'s sign-off (``euphonium_route_7.rst``):

- setup −87.9 ps at SS on the AXI read data path, which crossed the middle channel three
  times, and data slew of 0.50 and 0.46 ns at two channel buffers on it: after global
  placement, the AXI slave's cells in the south margin (439 of them) move into the
  spine, between 80 um west of the middle channel and its mouth, beside ``u_window``
  and ``u_registers`` (``flow/euphonium/post_global_place.tcl``). Only the slave's port
  wires then cross the channel.
- port skew 58.3 ps against 50 ps at the end of scan chain 3, a register behind a clock
  gate: a chain now ends on a flop clocked straight from its clock port, no spare,
  within 200 um of the middle channel's mouth.
- clock slew 63 to 186 ps at TT against 60 ps on ten clock nets: after the tree's
  balancing, a clock net with more than 40 ps of estimated slew at a clock pin (slow
  corner) is split into groups of 40 um, each with a buffer of its own
  (``flow/euphonium/post_cts.tcl``).
- An input port's buffer drives a channel run itself and an output port's buffer is
  its load, with no second buffer at the channel's foot
  (``flow/euphonium/channel_buffers.tcl``).

How the clock slew estimate was calibrated
------------------------------------------

The estimate of each clock pin's slew on ``euphonium-route-9``'s tree stage (its
``4_cts.odb``, placement parasitics, the flow's M6 clock wire setting) was set against
sign-off's extracted slew at TT on the routed top. Per net, the worst pin:

.. list-table::
   :header-rows: 1

   * - net
     - estimate, SS
     - estimate, TT
     - routed, TT
   * - ``clknet_1_1_0_aclk_register_root_spine_out``
     - 126.2 ps
     - 114.4 ps
     - 186.1 ps
   * - ``clknet_2_0__leaf_..._lane[1]..._reciprocal/capture_clk``
     - 109.3 ps
     - 103.5 ps
     - 84.4 ps
   * - ``clknet_2_3__leaf_..._lane[1]..._multiplier/operand_clk``
     - 88.0 ps
     - 83.1 ps
     - 91.5 ps
   * - ``clknet_3_0_0_clk_register_root_2_spine_out_regs``
     - 75.9 ps
     - 63.1 ps
     - 71.0 ps
   * - ``clknet_leaf_7_clk_register_root_2_spine_out``
     - 72.0 ps
     - 62.7 ps
     - 104.9 ps
   * - ``clknet_2_2_0_clk_register_root_south_0_out``
     - 62.5 ps
     - 55.3 ps
     - 63.0 ps

Of the 1,670 clock nets, every one over 60 ps routed had an estimate of at least
60.4 ps at SS, and most routed within 20% of the estimate at SS; two nets of three and
four pins over 120 to 190 um routed 1.5 times their estimate. The bound of 40 ps at
SS leaves room for that.

Trials in the tree stage
------------------------

The tree stage was run three times on the same placement:

.. list-table::
   :header-rows: 1

   * - splitting
     - late leaves moved onto roots
     - top's ``clk`` registers, slow corner, estimates
     - outcome
   * - before and after the balancing, each slow net's loads halved by distance, 4 rounds
     - 50
     - leaves up to 923.0 ps before the last split
     - stopped: each split's far half came late and moved onto its root
   * - after the balancing only, halved by distance, 8 rounds
     - 20
     - 577.6 to 1,077.9 ps (145 registers over 680 ps)
     - stopped at global routing: the margins' spare flops, whose leaves run along the
       margins, got buffers stacked on buffers
   * - after the balancing only, groups of 40 um, then halved once
     - 20
     - 572.1 to 732.2 ps, mean 599.0 ps
     - kept: 47 nets split by 52 buffers

In the kept stage the balancing left the registers at 578.0 to 718.8 ps, so the splits
cost the latest register 13.4 ps. After the stage's repair, the worst estimated clock
pin slew at SS was 53.8 ps (12 pins over 45 ps), against 126.2 ps (175 pins over
45 ps) in ``euphonium-route-9``; ``aclk``'s leaves came at 588.9 to 601.7 ps
(600.8 to 631.5 ps before).

Placement
---------

The AXI read data path at placement (ideal clocks, slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - worst ``u_axi_slave/rdata`` endpoint
     - ``euphonium-route-9``
     - ``euphonium-route-10``
   * - setup slack
     - +103.1 ps
     - +247.6 ps

The chains end on ``u_link_hub/capture_data[70]``, ``u_solver/u_convert/magnitude[32]``,
``u_link_hub/capture_data[415]`` and ``u_solver/g_lane[3].u_lane/u_multiplier/partial_sum[5]``.
With the clock-gate rule alone, on a first placement, chain 3 ended on a spare flop in
the north-west corner, about 700 um from its pin (−241.2 ps at ``scan_out[3]`` at
placement), so the rule took the spares and the distance as well.

Global routing
--------------

The first global routing of the pass had no overflow, but the incremental routing after
the channel buffers stopped on congestion (GRT-0232): the overflow, one track in each of
six global-routing cells, stood in the margin at the west side of the middle channel's
foot, among the port wires and the second buffers at the foot. With a port's buffer as
the run's end at the margin, 41 of the 208 crossing nets need no buffer at the foot, and
the pass went through:

.. list-table::
   :header-rows: 1

   * - global routing, bounded repair
     - ``euphonium-route-9``
     - ``euphonium-route-10``
   * - setup
     - −100.9 ps
     - −61.0 ps
   * - TNS
     - −1.67 ns
     - −0.13 ns
   * - hold
     - +10.0 ps
     - +2.3 ps
   * - slew misses on the estimate
     - not reported
     - one pin, ``wire12721/A``, 359.1 ps against 320 ps

Detailed routing and the ECO stage
----------------------------------

Detailed routing went from 13,682 violations to 2,037, 1,242, 25, 1, 1 and 0 in
53 minutes on 8 threads. The ECO stage found setup −112.7 ps and hold −1.0 ps on the
extracted wires and 44 slew misses; 244 cells to SLVT took setup to +6.6 ps, and two
cells to a slower threshold voltage took hold to −0.5 ps, where no further cell on the
path could be slowed. No wire moved. The final database has 37,518 cells and
5,301.1 um\ :sup:`2` of cell area; 690 cells (1.8%) are SLVT.

.. code-block:: text

   eco: before: setup -112.7 ps, hold -1.0 ps, 44 slew and 0 capacitance violations
   eco: setup round 0, 244 cells to SLVT: setup 6.6 ps, hold -1.0 ps, 44 slew and 0 capacitance violations
   eco: hold round 0, 2 cells slower: setup 6.6 ps, hold -0.5 ps, 44 slew and 0 capacitance violations
   eco: after: setup 6.6 ps, hold -0.5 ps, 44 slew and 0 capacitance violations

Flat checks over both levels
----------------------------

``make project-checks`` on ``euphonium-route-10`` with ``caller-route-3``. Every check
passes but the clock tree's:

.. code-block:: text

   FIGURE flat_func_setup_wns_ps 6.6
   FIGURE flat_func_hold_wns_ps 1.5
   FIGURE flat_shift_setup_wns_ps 4016.4
   FIGURE flat_shift_hold_wns_ps 1.5
   info  u_caller0  worst setup slack     33.6 ps at u_caller0/u_datapath/u_accumulator_bank/g_component[2].sum[239]$_SDFF_PP0_/D
   info  clk  top          4783 sinks, latency  549.8 to  707.4 ps, spread 157.6 ps
   info  clk  u_caller0    5430 sinks, latency  581.8 to  615.9 ps, spread  34.0 ps
   info  aclk top           101 sinks, latency  545.4 to  585.0 ps, spread  39.5 ps
   FAIL  clk insertion 707.4 ps at u_solver/g_lane[3].u_lane/u_reciprocal/divisor_held[15]$_DFF_P_/CLK, above 595 ps
   FAIL  clk skew 157.6 ps from spare_206_flop0/CLK to u_solver/g_lane[3].u_lane/u_reciprocal/divisor_held[15]$_DFF_P_/CLK, above 100 ps

.. list-table::
   :header-rows: 1

   * - flat check, slow corner unless named
     - ``euphonium-route-9``
     - ``euphonium-route-10``
   * - setup, func
     - −87.9 ps (11 endpoints)
     - +6.6 ps
   * - hold, FF, both modes
     - +0.3 ps
     - +1.5 ps
   * - ``clk`` insertion
     - 674.9 ps
     - 707.4 ps
   * - ``clk`` skew
     - 126.6 ps
     - 157.6 ps
   * - ``aclk`` insertion
     - 678.8 ps
     - 585.0 ps
   * - ``aclk`` skew
     - 66.0 ps
     - 39.5 ps

The ``clk`` tree came out worse. Its latest register sits below a split buffer
(``clk_split_19``): the splits run after the balancing, so a split's far group comes
later by its buffer, and the balancing never sees it. The earliest is a spare flop.
The remaining scan, four-state, latency and layout checks pass: every chain of both
levels shifts exactly, spare cells are 8.26% of the top's cell area with the worst
cell 15.20 um from a spare group, and the top's SLVT share is 1.8% of its cells.

Sign-off
--------

``signoff run signoff/euphonium.toml`` (8 jobs, 61 minutes, drc most of it) ended
SIGNOFF OPEN: 26 checks pass, and slack, clocks and electrical fail on rows of
``signoff/pending``. The partition's own run (``caller-route-3``) stands, since the
partition was not rebuilt.

.. list-table::
   :header-rows: 1

   * - sign-off
     - ``euphonium-route-9``
     - ``euphonium-route-10``
   * - setup, SS / TT / FF
     - −87.9 / +39.1 / +110.1 ps
     - +6.6 / +149.9 / +183.6 ps
   * - hold, SS / TT / FF
     - +3.9 / +1.6 / +0.3 ps
     - +11.6 / +7.7 / −1.8 ps (one endpoint: ``rst_n`` to the first core reset stage)
   * - clock slew at TT (60 ps)
     - 186.1 ps, 54 pins over
     - 72.9 ps, 10 pins over
   * - port skew at SS (50 ps)
     - 58.3 ps
     - passes
   * - data slew at SS (0.32 ns)
     - 0.50 ns, 24 pins over
     - 0.376 ns, 44 pins over, most at channel buffers' inputs
   * - power at TT, workload
     - 425.4 mW
     - 425.7 mW
   * - IR drop, VDD / VSS
     - 1.22% / 1.36%
     - 1.22% / 1.36%
   * - drc, lvs, routing, equiv, gatesim, levels, goals
     - pass
     - pass

The ten clock pins over the limit are seven registers of lane 0's reciprocal unit on one
leaf below its ``step_clk`` gate (69.9 to 72.9 ps) and three AXI address registers on
one ``aclk`` leaf (62.2 to 63.2 ps), read with the project's own timer script on
sign-off's typical extraction. The data slew misses are channel runs of 141 um, each
driven by a ``BUFx6f`` channel buffer or port buffer, and a few solver and AXI pins.
