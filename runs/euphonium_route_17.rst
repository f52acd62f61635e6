euphonium-route-17 and caller-route-4
=====================================

A trial of the clock trees of both levels, on the flow of 9acb5c9. It was not kept: the
main line's flow is that of b73139f again, and the trial's flow changes are
``euphonium_route_17.patch`` beside this record (``git diff`` of ``flow/`` from 9a13383 to
9acb5c9). The RTL is frozen at df4f131.

The flat clock check of ``euphonium-route-16`` with ``caller-route-3`` read the partitions'
registers at 575.0 to 615.0 ps after the ``clk`` pin and the top's at 543.2 to 696.9 ps,
against 595 ps of insertion and 100 ps of skew. The partition was built again from its
tree stage (``caller-route-4``), and the top from synthesis, since the partition's views
changed (``euphonium-route-17``). Both ran with ``make`` in the checkout on 8 pinned
threads. The top ran with ``CALLER_VIEWS_FROM=as-is``, because a comment line of
``flow/common/eco.tcl`` changed after the partition's ECO stage had run, and the partition
would otherwise have run that stage again.

Causes
------

The causes were read from ``euphonium-route-16``'s routed databases with the flat netlist
and extracted wires at the slow corner (the clock check's own setup). The tree buffers,
the centre buffers and the split were tried first on the tree stage of
``euphonium-route-16`` or ``caller-route-3`` with the flow's estimated wires. The ECO
change and the chain end came from the first builds of this trial.

.. list-table::
   :header-rows: 1

   * - finding
     - change
   * - The trunk reaches the partitions' pins at about 346 ps routed and the partition adds
       its own 235.1 to 269.1 ps, so its registers alone reach 615.0 ps. The partition's
       tree is built from LVT buffers. With every tree buffer of ``caller-route-3``'s tree
       stage swapped to SLVT, its registers came at 217.2 to 251.5 ps on estimates, against
       246.8 to 298.0 ps.
     - The tree buffers of both levels are SLVT (``CTS_BUF_LIST`` in
       ``flow/common/settings.mk``). The top's trees follow, as the plan requires of a
       faster partition: on ``euphonium-route-16``'s tree stage the top's registers came a
       median of 571 ps instead of 597 ps with the same swap.
   * - In the first build of ``caller-route-4`` the latest register came 250.7 ps after the
       partition's pin, against 232.8 ps once the cause was mended. The ECO stage's hold
       step had slowed seven tree buffers on a spare flop's launch path, from the tree's
       root down, since the path's cells include the launch clock's.
     - The ECO stages of both levels leave every cell that drives a clock net
       (``flow/common/eco.tcl``, ``flow/euphonium/eco_top.tcl``). The partition's hold
       step then slowed two data cells (hold −2.0 to +3.7 ps on the flow's extraction).
   * - The trunk's centre buffer drove both halves of the H-tree and the middle channel's
       feed, 60 fF in all, with 37.5 ps in the cell and 38.3 ps in the wire. A second
       buffer at the centre for the east half took the partitions' pins from 353.0 to
       354.4 ps to 342.7 to 347.5 ps on ``euphonium-route-16``'s tree stage.
     - Each half has a buffer of its own at the centre, fed from the run's last buffer,
       which also feeds the middle channel (``flow/euphonium/clock_trunk.tcl``).
   * - Without the column taps (each half buffer driving its four partition pins, 9.4 fF
       each) the pins came at 393.1 to 395.9 ps on the same trial.
     - None: the taps stay.
   * - Up to five split buffers stood in a row before the margins' spare flops, the top's
       latest registers (``spare_119_flop1``, 696.9 ps). Each round of the split grouped
       the earlier rounds' buffers with the registers again and put a buffer before them.
     - A split buffer stays on its net in the later rounds
       (``flow/euphonium/post_cts.tcl``). With SLVT trees, on ``euphonium-route-16``'s
       placement, the top's registers after the splits came at 575.7 to 633.6 ps against
       581.4 to 720.4 ps.
   * - The top's placement with the new views left chain 3 without a flop that may end it
       within 300 um of the middle channel's mouth, and the stitch stopped (FLW-9115).
     - A chain with no end within reach ends on the flop nearest the mouth that is clocked
       from the port, or else on the nearest behind a clock gate
       (``flow/euphonium/post_global_place.tcl``). Chain 3 ends on
       ``u_solver/g_lane[1].u_lane/g_x[1].held[27]``, behind a clock gate, 22.1 um from
       the mouth.

caller-route-4
--------------

.. code-block:: text

   clock_tree_synthesis ... -buf_list "BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL"
   [INFO DRT-0199]   Number of violations = 0.
   eco: before: setup 22.3 ps, hold -2.0 ps, 0 slew and 0 capacitance violations
   eco: hold round 0, 2 cells slower: setup 22.3 ps, hold 3.7 ps, 0 slew and 0 capacitance violations
   SIGNOFF FAIL caller (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off run (``signoff run`` into its own folder, without ``--record``) passed every
check that applies but ``record``, which compares the run's figures with those that
``caller-route-3``'s run recorded in ``runs/signoff.csv`` (power 53.01 mW against
51.82 mW). A call of ``make signoff`` records the new figures. The partition's stepping
(``make stepping-caller`` on this base) took its 4 spare gates and routed in one attempt;
its sign-off and the enable slack did not run.

.. list-table::
   :header-rows: 1

   * - figure
     - caller-route-3
     - caller-route-4
   * - clock latency inside, views (slow corner, mean, earliest to latest)
     - 253.3 ps (235.1 to 269.1 ps)
     - 216.0 ps (205.8 to 232.8 ps)
   * - clock latency and skew inside (sign-off)
     - 263 ps, 33 ps
     - 226.4 ps, 27.0 ps
   * - setup WNS, sign-off (SS, 5% derate)
     - +11.1 ps
     - +18.1 ps
   * - hold WNS, sign-off (FF, 5% derate)
     - +1.5 ps
     - +3.7 ps
   * - power (sign-off), of it leakage
     - 51.8 mW, 0.83 mW
     - 53.0 mW, 0.86 mW
   * - static IR drop (sign-off)
     - 0.30%
     - 0.49%

euphonium-route-17
------------------

.. code-block:: text

   pre_cts: clock trunk of 10 buffers to 8 partitions and 8 register roots (4 in the margins), 3100 clock pins on the roots
   post_cts: 36 late clock gates moved onto their roots, 82 delay buffers before the clock gates in 4 rounds, worst gate 42.8 ps off its root's ungated registers
   post_cts: partition pins at 355.9 ps, partition latency 216.0 ps, 458 leaves with a median of 546.8 ps (211.2 to 603.4 ps), target 571.9 ps
   post_cts: clk_leaf_delay: 2 late leaves moved onto their roots, 541 delay buffers before leaves in 5 rounds, leaves from 550.0 to 636.6 ps (target 559.9 ps)
   post_cts: 4782 clk registers of the top at 560.1 ps (542.5 to 636.8 ps), target 571.9 ps
   post_cts: aclk_leaf_delay: 0 late leaves moved onto their roots, 18 delay buffers before leaves in 5 rounds, leaves from 557.0 to 563.5 ps (target 559.9 ps)
   post_cts: 39 long clock nets split by 63 buffers, worst clock pin slew 34.1 ps at u_axi_slave/bresp[1]$_SDFFE_PN0P_/CLK on clknet_3_6_0_aclk_register_root_spine_out
   post_cts: after the splits, 4782 clk registers of the top at 561.2 ps (541.0 to 671.0 ps)
   post_grt: 1 channel runs with a guide of 10 um or more on M2 to M4: channel_buffer_150_out
   [INFO DRT-0199]   Number of violations = 0.
   eco: before: setup -88.6 ps, hold -33.5 ps, 0 slew and 0 capacitance violations
   eco: after: setup 0.0 ps, hold -16.5 ps, 0 slew and 0 capacitance violations
   eco_top: data hold, 58 endpoints under 8.0 ps, 38 cells slower: setup 0.0 ps, hold -10.8 ps, 0 slew and 0 capacitance violations

Global routing had no overflow, and its repair left setup at 0.0 ps on the estimate
(``euphonium-route-16``: +10.3 ps). Detailed routing ended with no violation in 64
minutes. The ECO stages met setup on the flow's extraction but left hold at −10.8 ps,
and the same figure came with the top's hold step as in b73139f (clock cells allowed),
so that filter is not its cause. Read afterwards at the fast corner on the ECO's
database and extraction, the four worst hold paths all start at the ``scan_en`` port,
which the flow's constraints leave free and time against the top's ``clk`` registers:
``u_axi_slave/register_write_data[4]`` (−9.9 ps), ``address[12]`` (−9.3 ps) and
``register_write_data[20]`` (−7.0 ps) on ``aclk``, and ``spare_154_flop1`` (−10.8 ps).
The sign-off constraints hold ``scan_en`` constant in each mode, so sign-off may not time
these paths at all; no sign-off ran to show it. The common stage's hold step, which now leaves clock cells,
ended at −16.5 ps at the top, where ``euphonium-route-16`` reached +2.6 ps after both
stages; whether slower clock cells in the common stage would have mended this path was
not tried. No sign-off ran on the
top.

The flat clock check (``make clock-tree-check``, slow corner, extracted wires of both
routed levels):

.. list-table::
   :header-rows: 1

   * - figure
     - euphonium-route-16, caller-route-3
     - euphonium-route-17, caller-route-4
   * - ``clk`` insertion (latest sink)
     - 696.9 ps (``spare_119_flop1``)
     - 646.6 ps (lane 1's ``u_reciprocal/divisor_held[1]``)
   * - ``clk`` skew
     - 153.7 ps
     - 125.1 ps
   * - the top's ``clk`` registers
     - 543.2 to 696.9 ps
     - 521.5 to 646.6 ps
   * - the partitions' registers
     - 575.0 to 615.0 ps
     - 556.7 to 598.7 ps
   * - ``aclk`` insertion and skew
     - 656.4 ps, 72.9 ps
     - 654.3 ps, 51.6 ps (602.8 ps earliest)

The partitions' registers now miss the limit by 3.7 ps, in the west half only: columns 0
and 1 (``u_caller0``, ``u_caller1``, ``u_caller4``, ``u_caller5``) reach 598.1 to 598.7 ps,
columns 2 and 3 583.8 to 586.8 ps. The tree stage put both halves' pins at 355.3 to
356.4 ps on estimates, where the trial of the centre buffers on ``euphonium-route-16``'s
tree stage had given 343 to 347 ps, so the routed difference between the halves was not
seen before routing and its cause was not read. The top's latest registers are those
of lane 1's reciprocal unit below its capture gate (``u_capture_gate``): the tree builder
gave the gate four levels of buffers for registers spread along the lane, the leaf step
moves a leaf up only through buffers that feed it alone, and the split step then added
one more buffer (636.8 ps before the splits on estimates, 671.0 ps after). ``aclk``
came 45 to 90 ps after its estimate on the routed top, as in ``euphonium-route-16``.

Outcome
-------

The trial brought the insertion from 696.9 ps to 646.6 ps and the skew from 153.7 ps to
125.1 ps, but the routed top misses hold on the flow's own extraction (on paths from the
``scan_en`` port), it still fails all three clock items, and no sign-off ran on it. The main line keeps the flow of b73139f, whose bases
(``caller-route-3``, ``euphonium-route-16``) are signed off, and the build folder was
brought back to them (``make euphonium`` has nothing to do at the landing commit).
Left for the next attempt: a sign-off of the trial's top, to learn whether its hold miss
on the ``scan_en`` paths stands there; the west half's later partitions (the centre
buffers' routed wires); shallower trees below the solver's capture gates, or gates
copied beside their registers; and ``aclk``'s routed lateness against its estimate.
