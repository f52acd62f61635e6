The singular-fit flag from every determinant
============================================

The stepping of release 1.1 (``stepping-6``) set ``STATUS.SINGULAR`` from the OR of the
four lanes' ``kept_singular`` bits. Each lane loads that register with
``~zero_weight & (difference.sign | ~difference.mantissa[23])``, which is the D flag
of the parameter burst, so a component kept for zero weight never reached the status
bit, whatever its determinant. The requirements set the flag for any non-positive
determinant, and the solver computes the determinant of every component. On the
stepping's RTL, subtile 77 of instance 5 with one iteration (seeded through the window
with four equal components at (40000, 40000), (40000, 8000), (8000, 40000) and
(8000, 8000)) keeps component 3 for zero weight with a negative determinant, and
``STATUS`` reads 0x4 where 0xC is due.

Change
------

The patch adds ``determinant_seen`` to the solver. It is set in a cycle in which a
lane's ``determinant_ready`` is high and the shared subtractor's difference is not
positive, is cleared by ``solved``, and ``singular`` takes it at ``solved``. The
keep rule and the burst's W and D flags are unchanged. A lane's determinant is ready
at step 39 of its 86 and lane 3 starts three cycles after lane 0, whose end gives
``solved``, so every test comes more than 40 cycles before ``solved`` and none falls
in its cycle, where a set would win over the clear. The model now computes the
determinant of a zero-weight component as well (with s0 = 0 every sum is zero and the
determinant is 1) and writes ``determinants.hex``, one digit per solve. The bench
expects ``SINGULAR`` from that file, checks the vectors' D flags against it and W,
checks each corner subtile's flag when it runs alone, and runs subtile 77 in the
``corner`` run.

.. code-block:: text

   earlier RTL: FAIL cycle 13308: subtile 77, component 3 kept for zero weight with a
                non-positive determinant: STATUS expected 0000000c, seen 00000004
   new RTL:     BENCH PASS (corner), then PASS bench 16 of 16 items passed

The ECO script builds the same logic from spares. On the placement of
``euphonium-route-16``, ``log_pending`` lies 57 um from the subtractor's output flops
and 86 um from ``zero_weight``, so the set gate, ``determinant_seen`` and its next-state
gate stand beside ``log_pending``, whose D (the reset with the OR of the lanes'
``determinant_ready``) arrives last, and the flop outputs travel. The test of the
difference (an inverter on the leading bit's QN and a NAND2 with the sign's QN) stands
beside the subtractor (``stepping-8``; in ``stepping-7`` the leading bit's QN itself
travelled, below). The reset and ``solved`` are the two inputs of ``zero_weight``'s D
gate that do not read ``kept_zero_weight``. The reset is the one whose source, behind
its buffers, also feeds ``log_pending``'s D gate.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco``, benches of the patched trees
     - ``caller`` 15 of 15 items, ``euphonium`` 16 of 16 items (``bench_subtile_cycles``
       21,219), both changes together the same
   * - ``make eco``, spare count of the patch
     - 19 spare gates (NAND2x1 4, NOR2x1 2, INVx1 6, AOI21x1 3, OAI21x1 1, SDFHx1 3),
       limit 30
   * - ``make eco``, reach on the rebuilt placed top
     - every kind within 20 um of an anchor
   * - ``make eco``, faulty cases
     - the oversized change (89 gates) and the spare shortage fail, as they must
   * - mutants and coverage of the patched top (``signoff run --only mutants,coverage``
       in the patched tree)
     - both pass (1,171 s and 396 s)
   * - the ECO script of ``stepping-7`` on the rebuilt placed top, without routing
     - 19 spares taken, 37 nets touched, the farthest 19.6 um from its anchor

The patched RTL was synthesized for the equivalence check with ``make
stepping-synth-euphonium``. The stepping layouts of the change are ``stepping-7`` and
``stepping-8`` (below).

Rebuilt bases
-------------

The build folder was lost with the machine, and ``make caller caller-final
caller-abstract euphonium`` started from an empty one on the committed files. The
partition's detailed routing took 76 minutes on 8 threads, beside a CI trial, against
35 minutes recorded for ``caller-route-3``.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - rebuilt
   * - ``caller`` cells synthesized
     - 54,437
     - 54,437
   * - ``caller`` cells and area, final
     - 58,755, 8,295 um\ :sup:`2`
     - 58,755, 8,294.8 um\ :sup:`2`
   * - ``caller`` ECO step
     - nothing changed
     - setup +16.9 ps, hold +1.5 ps before, nothing changed
   * - ``euphonium`` cells synthesized
     - 28,604
     - 28,604
   * - partition clock pins, tree stage
     - 353.0 to 354.4 ps
     - 353.0 to 354.4 ps
   * - top registers after the splits, tree stage
     - 581.4 to 720.4 ps
     - 581.4 to 720.4 ps
   * - ``euphonium`` ECO stages
     - setup +1.3 ps, hold +2.6 ps
     - setup +1.3 ps, hold +2.6 ps
   * - ``euphonium`` cells and area, final
     - 38,482, 5,406 um\ :sup:`2`
     - 38,482, 5,405.8 um\ :sup:`2`

The partition's stepping then ran on the rebuilt partition (``make stepping-caller``
on 4 threads, ``make stepping-signoff-caller`` with 4 jobs, ``make
stepping-enable-slack``). It took its 4 NOR2x1 spares, destroyed the wires of the 33
nets at risk and routed in one attempt. Its sign-off ends SIGNOFF PASS with 28 checks,
and every figure that it recorded (setup +12.16 ps, hold +1.14 ps, 54,505 cells
synthesized, 319,263 um of wire, 51.82 mW) equals the row of ``stepping-6`` in
``signoff.csv``. The enables keep 316.8 to 334.1 ps of setup slack, as in
``stepping-6``. Its layer XOR (``make stepping-xor-caller``) compares 17 layers and
finds no difference.

The top's detailed routing, which a session's end had stopped once, ran again from
its global route on 8 threads and took 82 minutes to no violation (14,506, 2,168, 1,328,
45, 4, 3, 3 and 0 after its passes, the first three as in the first attempt), against 51 minutes recorded for
``euphonium-route-16`` on another machine.

Each base level was then signed off again on the rebuilt databases (``make
signoff-caller`` with 7 jobs, ``make signoff-euphonium`` with 5 jobs beside the
stepping and the project checks). ``caller``: SIGNOFF PASS, 28 checks; ``euphonium``:
SIGNOFF PASS, 29 checks (setup +1.3 ps, hold +2.0 ps, 425.86 mW, 21,219 cycles a
subtile). Every figure that the two runs recorded equals its row in ``signoff.csv``.

Stepping of the top
-------------------

``make stepping-euphonium`` on 8 threads applied the change to the rebuilt routed top,
destroyed the wires of the 25 nets at risk with the touched nets and routed again.

``stepping-7`` took 19 spares (AOI21x1 3, INVx1 4, NAND2x1 3, NOR2x1 2, OAI21x1 4,
SDFHx1 3, two of the OAI21x1 as inverters) and routed in one attempt in 58 minutes
(776, 440, 425, 6, 2, 2 and 0 violations). Its sign-off failed on slack:

.. code-block:: text

   FAIL  slack        29 of 30 items passed, 146 s
           fail setup/func/SS: -0.097804 ns (at least 0), u_solver/u_subtract/difference[23]$_SDFF_PP1_/QN to u_solver/g_lane[1].u_lane/u_multiplier/partial_sum[25]$_DFF_P_/D; 32 of 10396 endpoints miss, by 1.288 ns in all

The set gate beside ``log_pending`` read the leading bit's QN itself, about 70 um from
the flop, whose QN also feeds lane 1's multiplier through ``_2984_``. The net carried
14.5 fF and its slew rose to 190.8 ps (135.0 ps from the clock pin to QN). The run was
stopped and the script changed: an inverter on the leading bit's QN and a NAND2 with
the sign's QN, beside the subtractor, give "not positive", and a NAND2 beside
``log_pending`` ANDs it with ``log_pending``'s D, so that the two QN nets gain only short
wires.

``stepping-8`` takes 20 spares (AOI21x1 3, INVx1 4, NAND2x1 5, NOR2x1 2, OAI21x1 3,
SDFHx1 3, two of the OAI21x1 as inverters), the farthest 19.8 um from the design cell
that it serves, with no instance added, removed, moved or changed (``make
stepping-spares-euphonium``), and routed in one attempt in 54 minutes (794, 441, 422,
6, 2, 2 and 0 violations). ``make stepping-signoff-euphonium`` (13 jobs) ends SIGNOFF
PASS with 29 checks:

.. code-block:: text

   PASS  slack        30 of 30 items passed, 174 s
   PASS  frozen       7 of 7 items passed, 242 s
   PASS  equiv        6 of 6 items passed, 280 s
   PASS  drc          3 of 3 items passed, 3315 s
   PASS  goals        6 of 6 items passed, 0 s
           note: nets_rerouted = 312, with no bound
   figures: bench_subtile_cycles=21219 synth_cells=28632 die_area_um2=2.5756e+05 core_area_um2=2.5516e+05 cell_area_um2=5405.8 wire_length_um=5.5336e+05 power_mw=425.87 period_ns=1 setup_slack_ns=0.00106 hold_slack_ns=0.002957 timed_endpoints=21024 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS euphonium_stepping: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

Setup is +1.1 ps at SS at ``u_solver/subtract_a[6]``, the base's worst endpoint, and
the path from ``difference[23]`` into lane 1's multiplier keeps +3.2 ps. Hold is
+3.0 ps at FF, IR drop 1.22% on VDD and 1.36% on VSS, and drc ran on 522 of the
2,607 windows. Equivalence to the patched RTL passes, so the ECO logic is the patch's.
The run replaced the top's stepping rows of ``signoff.csv``; against ``stepping-6``
the patched RTL synthesizes to 28,632 cells (28,637), the wire is 553,359 um
(553,327) and 312 nets were rerouted (306).

The layer XOR of base and stepping (``make stepping-xor-euphonium``, 8 threads) finds
no difference:

.. code-block:: text

   gds_xor: PASS, 17 layers compared, no difference, 351 s

Flat timing and the clock tree check on the stepping of both levels (``make
flat-timing clock-tree-check`` with ``FLAT_OUT``, ``FLAT_TOP_NETLIST``,
``FLAT_TOP_SPEF``, ``FLAT_CALLER_NETLIST`` and ``FLAT_CALLER_SPEF`` naming
``build/stepping``): setup +1.1 ps and hold +1.1 ps in both modes (+23.9 ps and +18.8 ps
across the partitions' boundary), no pin over its slew limit. The clock check fails as
on the base: insertion 697.1 ps at ``spare_119_flop1`` and skew 153.8 ps; ``clk`` at
543.3 to 697.1 ps at the top's sinks and 575.3 to 615.4 ps at the partitions',
``aclk`` at 582.9 to 656.3 ps (73.4 ps), the first loads at 47.6 ps and 68.3 ps.

Project checks
--------------

The top's floorplan check on the rebuilt placed top (``make euphonium-check-floorplan``
with ``EUPHONIUM_LAYOUT_ODB`` naming ``3_place.odb``) passes, with ``scan_in[0]`` to
``scan_in[3]`` between the middles of ``u_caller0`` and ``u_caller1``. Under the rule
before this change, which wanted every scan port between ``u_caller1`` and
``u_caller2``, it failed on the four. Its faulty case fails:

.. code-block:: text

   FAIL  u_caller5 is R0 in the north row
   FAIL  AXI, scan and reset pins between u_caller1 and u_caller2 s_axi_awvalid
   FAIL  scan_in between u_caller0 and u_caller1 scan_in[2]
   FAIL  no cells in the channels between partitions (1155 found)
   FAIL  no cells within 1.08 x 1.08 um of a macro (14979 found)

The clock tree check, now over the sinks of both clocks, ran once on the rebuilt top's
tree stage and the partition's tree stage with estimated wires (``FLAT_FROM=early``),
as a trial of the script and not as a figure of the design:

.. code-block:: text

   info  all clocks earliest 667.9 ps at spare_111_flop1/CLK (clk), latest 887.5 ps at spare_181_flop1/CLK (clk)
   FIGURE clock_insertion_ps 887.5
   FIGURE clock_skew_ps 219.6

On the routed levels (``euphonium-route-16`` rebuilt, with ``caller-route-3``), ``make
project-checks`` (2 jobs, beside the base sign-off and the stepping) ran every check and
failed on the clock tree check alone. Four-state, call latency (22 cycles on every
call), both scan shift checks (four chains of up to 12,069 flops at the top), flat
timing (setup +1.3 ps, hold +1.5 ps in both modes, +24.4 ps setup and +18.9 ps hold
across the partitions' boundary, no pin over its slew limit), both layout checks and
the gating case pass, with the figures of the call on b73139f. The floorplan check
passes on the routed top and its faulty case fails on the same five targets (1,422
cells in the channels, 47,021 within 1.08 um of a macro). The clock tree check over
both clocks:

.. code-block:: text

   info  clk port clk at 0.0 ps, its first loads at 47.6 ps with the driving cell and pin wire
   info  clk  top          4783 sinks, latency  543.2 to  696.9 ps, spread 153.7 ps
   info  aclk port s_axi_aclk at 0.0 ps, its first loads at 68.3 ps with the driving cell and pin wire
   info  aclk top           101 sinks, latency  583.5 to  656.4 ps, spread  72.9 ps
   info  all clocks earliest 543.2 ps at spare_145_flop1/CLK (clk), latest 696.9 ps at spare_119_flop1/CLK (clk)
   FIGURE clock_insertion_ps 696.9
   FIGURE clock_skew_ps 153.7
   FAIL  insertion 696.9 ps at spare_119_flop1/CLK (clk), above 595 ps
   FAIL  skew 153.7 ps from spare_145_flop1/CLK (clk) to spare_119_flop1/CLK (clk), above 100 ps

The partitions' sinks lie at 575.0 to 615.0 ps. Over both clocks the figures are those
that the check gave for ``clk`` alone in the calls on 2e7928c and b73139f, since
``aclk``'s sinks lie within ``clk``'s range; the row ``clock_tree`` of
``signoff/pending`` gives them.
