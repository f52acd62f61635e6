euphonium-route-11 and stepping-3
=================================

``euphonium-route-11`` is the top of ``euphonium-route-10`` with one more ECO step: its
stages up to detailed routing kept their content keys and were not run again, and the
ECO stage ran again with the top's own step after the common one
(``flow/euphonium/eco_top.tcl``, flow at 9329f65). ``stepping-3`` is the metal
stepping of both levels on it, made by the same run. Both come from one call of
``make signoff`` in a fresh clone of 9329f65 with ``build/`` linked to the project's
build folder, so that every stage whose inputs had not changed was taken as it stood.
The RTL is at df4f131.

The top's ECO step
------------------

What ``euphonium-route-10``'s sign-off left open, and what a change of threshold voltage
can reach without moving a wire:

- hold −1.8 ps at FF from ``rst_n`` to ``u_reset_control/u_core_partition/stage[0]``:
  the port's buffer and the seven hold buffers are at RVT, the slowest flavour, so the
  data path cannot be slowed further. The capture clock comes through two delay buffers
  and a leaf buffer (at LVT) below the south margin's root; making them faster brings the
  capture edge earlier.
- data slew over 0.32 ns at SS on 44 pins: the drivers of those pins.

Both were tried first on sign-off's own database and extraction of
``euphonium-route-10`` (a scratch session that read sign-off's Liberty, SPEF and SDC for
one corner and swapped cells with ``replace_cell``; a swap within a footprint leaves the
extraction valid):

.. list-table::
   :header-rows: 1

   * - swaps, on sign-off's extraction of ``euphonium-route-10``
     - result
   * - drivers of the 44 slew misses at SS to SLVT (23 of 27 could change)
     - 19 pins over at SS (44 before), the worst 0.369 ns (0.376 ns); TT 17 (18), FF 17 (17)
   * - the two leaf drivers of the 10 clock pins over 60 ps at TT to SLVT
     - worst clock pin 71.7 ps (72.9 ps): the leaf wire, not its driver, sets the slew
   * - ``clk_leaf_delay_306`` and ``clk_leaf_delay_514`` to SLVT
     - hold at FF +0.6 ps (−1.8 ps); setup unchanged at every corner

The step on the flow's extraction then did the same by rule: every driver of a pin that
the timer lists over its slew limit, and the clock buffers above the register of the
worst hold path from the leaf up, each kept only if the worst hold improved and setup
stayed met, until hold reached 2.0 ps (the flow's timing had given this path 1.3 ps
more hold slack than sign-off, −0.5 against −1.8 ps):

.. code-block:: text

   eco: after: setup 6.6 ps, hold -0.5 ps, 44 slew and 0 capacitance violations
   eco: 246 cells changed flavour, no wire moved
   eco_top: before: setup 6.6 ps, hold -0.5 ps, 44 slew and 0 capacitance violations
   eco_top: slew, 24 drivers, 20 to SLVT: setup 6.6 ps, hold -0.5 ps, 19 slew and 0 capacitance violations
   eco_top: hold -0.5 ps at u_reset_control/u_core_partition/stage\[0\]$_DFF_P_
   eco_top: clkbuf_2_1__f_clk_register_root_south_1_out to BUFx12_ASAP7_75t_SL, hold 0.5 ps
   eco_top: clk_leaf_delay_514 to BUFx2_ASAP7_75t_SL, hold 1.7 ps
   eco_top: clk_leaf_delay_306 to BUFx2_ASAP7_75t_SL, hold 2.9 ps
   eco_top: hold, 3 clock buffers to SLVT: setup 6.6 ps, hold 2.9 ps, 19 slew and 0 capacitance violations
   eco_top: 23 cells changed flavour, no wire moved

The common stage's figures are those of ``euphonium-route-10``: it ran on the same
routed database and came out the same. A first version of the step took the worst path
of the first path group rather than the worst of all, found no buffer to change, and
was corrected before the run. The final database has 37,518 cells, as before.

What the step cannot reach
--------------------------

- The 17 channel runs: the channels between the partitions have no rows (they carry only
  wires, by the floorplan), so no buffer can stand halfway up a run, and a stronger
  driver gains little where the wire sets the slew. A shorter run needs another path for
  these nets, or the wires on higher metal; either routes the top again.
- The two clock leaves: each needs its loads split under a second buffer, which adds a
  cell and routes the top again.

The call of make signoff
------------------------

``make signoff`` in the fresh clone (started 15:05, ended 18:15, 3 hours 10 minutes):
the bases were brought up to date (only the top's placed checks ran again, on the
unchanged placement), then two lanes ran side by side, the base lane on 7 jobs and the
stepping lane on 8 threads. Its summary:

.. code-block:: text

   == signoff lane base: signoff-caller
   SIGNOFF PASS caller: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == signoff lane base: signoff-euphonium
   SIGNOFF OPEN euphonium (not signed off): 27 passed; open: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   == signoff lane base: project-checks
   project checks failed: euphonium-scan-shift clock-tree-check
   == signoff lane stepping: stepping
   SIGNOFF PASS caller_stepping: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN euphonium_stepping (not signed off): 27 passed; open: clocks, electrical; not applicable: lock, antenna, rebuilt, faults, record
   == signoff lane stepping: stepping-xor
   sign-off steps failed: project-checks

(The lines ``SIGNOFF PARTIAL`` between them, from each stepping's lock check run on its
own in the checkout, are left out here.) The top's sign-off, base and stepping:

.. list-table::
   :header-rows: 1

   * - figure
     - ``euphonium-route-10``
     - ``euphonium-route-11``
     - ``stepping-3``
   * - setup at SS, TT, FF
     - +6.6, +149.9, +183.6 ps
     - +6.6, +150.2, +183.6 ps
     - +7.6, +150.2, +182.6 ps
   * - hold at SS, TT, FF
     - +11.6, +7.7, −1.8 ps
     - +11.6, +7.7, +1.4 ps
     - +11.4, +7.6, +1.5 ps
   * - data slew at SS (0.32 ns)
     - 0.376 ns, 44 pins over
     - 0.369 ns, 19 pins over
     - 0.369 ns, 19 pins over
   * - clock slew at TT (60 ps)
     - 72.9 ps, 10 pins over
     - 72.9 ps, 10 pins over
     - 72.9 ps, 10 pins over
   * - port skew (50 ps)
     - passes
     - 28.6 ps
     - 28.4 ps
   * - IR drop, VDD and VSS
     - 1.22%, 1.36%
     - 1.22%, 1.36%
     - 1.22%, 1.36%
   * - power
     - 425.7 mW
     - 425.7 mW
     - 425.7 mW
   * - SLVT cells (project's layout check)
     - 690 (1.8%)
     - 713 (1.9%)
     - not counted

The stepping at both levels took the same spare cells as ``stepping-1`` and
``stepping-2`` (4 NOR2 in ``caller``; AOI21x1 4, INVx1 4, NAND2x1 2, NOR2x1 3, SDFHx1 2
at the top, 15 in all, limit 30); the top's 32 touched nets routed to 0 violations on 8
threads, with the pin of ``STEPPING_REROUTE.euphonium`` losing its net's wires ahead.
Both XORs compare 17 layers and find no difference (``caller`` in 22 s, the top in
202 s). The accumulator clock-gate enables keep 316.8 to 334.1 ps of setup slack.

Project checks in the call: flat timing passes (setup +6.6 ps, hold +1.5 ps in both
modes), and so do four-state, latency (22 cycles), the partition's scan shift, both
layout checks and the clock gate case. The clock tree check fails as in
``euphonium-route-10`` (``clk`` 707.4 ps insertion, 157.6 ps skew; ``aclk`` 585.0 and
39.5 ps pass). The top's scan shift failed without a verdict: the C++ compiler crashed
while Verilator built its hierarchical model, beside the stepping lane's routing and
sign-off:

.. code-block:: text

   c++: internal compiler error: Bus error signal terminated program cc1plus
   scan-shift: FAIL verilator returned 2, see build/own-scan/euphonium/build.log

Run again alone after the call on the same netlists (``make euphonium-scan-shift``),
it passed:

.. code-block:: text

   scan-shift: PASS euphonium, 4 chains of up to 12069 flops shift exactly

The cause of the crash was not found; the machine had 38 GB free when it was looked at
afterwards. The hand-off views of the top's base and stepping were built again after
the call (``make views-euphonium-base`` and ``views-euphonium-stepping``, 4 threads).
