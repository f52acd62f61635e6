euphonium-route-13
==================

The pass of the top after the trial ``euphonium-route-12``. Its flow is the main line's
from the commit that records it: the trial's changes (``euphonium_route_12.patch``) and
six more, each for a cause that the scratch stages and the runs below found. The RTL is at df4f131,
the partition is ``caller-route-3`` with the inputs' slew limit in its views.

How far the estimate reads routed slew
--------------------------------------

The flow's estimate at global routing (``5_1_grt.odb`` of ``euphonium-route-12``, slow
corner) against the flow's extraction of the same design routed (``6_final.spef``), pin
by pin, every pin that the timer lists (132,440 in both):

.. list-table::
   :header-rows: 1

   * - pins, by their estimated slew
     - count
     - routed over estimated: median
     - 95th percentile
     - highest
   * - over 100 ps
     - 19,681
     - 0.98
     - 1.19
     - 2.34
   * - over 150 ps
     - 7,324
     - 0.99
     - 1.16
     - 2.07
   * - the partitions' pins over 50 ps
     - 1,032
     - 0.83
     - 1.15
     - 1.49
   * - the far ends of the channel runs (``channel_buffer_*/A``)
     - 402
     - 1.07
     - 1.93 (90th)
     - 2.34

So the estimate reads slew well, and the design repair's margin of 20% covers it, except
on the channel runs, which lie side by side along the channel on M3: there routed slew
came out up to 2.34 times the estimate (``channel_buffer_284/A``, 130.5 ps estimated,
298.8 ps routed). The slowest pins routed were ``u_link_hub/down_valid[3]/D`` (737.8 ps
estimated, 580.5 ps routed) and ``spare_224_flop0/SI`` (648.3, 516.8 ps): the estimate
saw them, and no repair ran after the step that made them.

A correction to the record of ``euphonium-route-12``: the net to ``down_valid[3]`` was
not detoured. Its route guides lie within its pins' box (x 332.3 to 652.6 um, y 147.6
to 175.6 um); the 718.2 um counted guides on several layers along the same path. The net
is 320 um long from one ``BUFx12f`` repair buffer, and on the estimate after the last
incremental route it had 737.8 ps of slew, which the design repair, run before that
route, did not see.

Scratch global-route stages
---------------------------

Each on the tree stage of ``euphonium-route-12`` (``4_cts.odb``), in a scratch folder,
read at the stage's end on its own estimate (slow corner):

.. list-table::
   :header-rows: 1

   * - stage
     - change
     - outcome
   * - g1
     - a buffer at the middle of each channel run; the design repair again after the
       channel step and after the timing repair, in rounds, each routed before the
       next, until a round adds no buffer (at most three)
     - stopped. The channels carry no rows (the floorplan stops the rows at both sides
       of each channel), so detailed placement moved the middle buffers up to 80.9 um,
       out of the channel. The first round of repair began at 16 slew violations and
       added 48 buffers; after its incremental route the second began at 197 and added
       931.
   * - e1
     - the rounds of design repair alone
     - rounds after the channel step: 16, 2, 1 violations (48, 3, 0 buffers); after the
       timing repair 17, 2, 1 (14, 1, 0). Setup −153.4 ps, TNS −468.2 ps. 91 entries in
       the last congestion report. One slew miss, ``clk_gate_delay_1/A`` 341.2 ps.
   * - e2
     - e1, and global routing keeps 15% of each layer's tracks in reserve (the
       platform's setting keeps 25%)
     - rounds after the channel step: 1 violation, no buffer; after the timing repair
       2, 4, 1 (5, 4, 0 buffers). Setup −51.7 ps, TNS −92.5 ps, hold +10.0 ps. One
       entry in the last congestion report. No partition input over 120 ps (worst 117.0 ps,
       ``u_caller5/down_data[23]``); worst far end of a channel run 229.5 ps. One slew
       miss, ``clk_gate_delay_1/A`` 438.9 ps.
   * - e3
     - e2, and the channel runs routed as clock nets, on M5 to M7, then signal nets
       again before the guides are written
     - the same rounds; setup −31.5 ps, TNS −59.9 ps, hold +10.0 ps; worst far end of a
       channel run 172.5 ps (``output318/A``); the runs' guides on M5 (1,029), M6 (639)
       and M7 (133), M1 to M4 only at their pins. No partition input over 120 ps (worst
       117.8 ps). The same slew miss at ``clk_gate_delay_1/A``.

The setup paths left in e2 and e3 end at ``u_link_hub/down_valid[3]``, ``[7]`` and
``[0]``: from the AXI slave's address registers (``aclk``), down a channel to repair
buffers in the south margin (``u_link_hub/wire14933`` and others) and back up, about
700 ps of wire and buffers around three cells of logic, both ends in the spine.

``clk_gate_delay_1`` drives the tree builder's copy of the clock gate of lane 1's
``g_result[5]`` registers, made for one register, the scan chain's lock-up latch
``scan_lockup_0_0`` at the middle channel's foot. The copy stood in the south margin
(337.7, 3.8 um) on a leaf of the spine's root 1 at (332.8, 147.4 um), across
``u_caller1``; at sign-off of ``euphonium-route-12`` that pin had 365.6 ps at the slow
corner (320 ps allowed).

The flow's changes
------------------

.. list-table::
   :header-rows: 1

   * - change
     - for
   * - The trial's changes (``euphonium_route_12.patch``): the partition's inputs limited
       to 150 ps in its views, the design repair's margin of 20%, the split of slow
       clock nets in the tree stage, the chain end's reach of 300 um.
     - flat timing's slew inside the partitions; the clock slew row
   * - The design repair again after the channel step and after the timing repair, in
       rounds (``flow/euphonium/post_grt.tcl``).
     - the nets that the incremental routes after the first repair left slow
       (``down_valid[3]``, ``spare_224_flop0/SI``, the partitions' inputs)
   * - Global routing keeps 15% of each layer's tracks in reserve
       (``flow/euphonium/pre_grt.tcl``).
     - the overflow at the middle channel's foot, after which each incremental route
       made new slow nets
   * - The channel runs on M5 to M7 in global routing.
     - the electrical row: the far ends of the runs on M3
   * - A clock gate in a margin on a tree from the spine takes the margin's root at the
       nearest channel (``flow/euphonium/post_cts.tcl``).
     - the slew at ``clk_gate_delay_1/A``
   * - Repair buffers that stand in a margin and serve no cell there come out before
       the channel step (``flow/euphonium/post_grt.tcl``).
     - the setup paths to ``u_link_hub/down_valid``, which ran down a channel and up
       again through such buffers (below)
   * - The top's ECO step slows cells along paths under 8 ps of hold on the flow's
       extraction (``flow/euphonium/eco_top.tcl``, 9c7a5c5).
     - the hold misses that sign-off found on the first routed result (below)

The run
-------

``make euphonium`` on this flow (commit 729a5d5, the top's stages from the tree stage
on; synthesis, floorplan and placement are those of ``euphonium-route-12``, whose keys
did not change). Two earlier runs of it on the way there were stopped in detailed
routing: one with the flow of e2 (global routing as in the table above, −51.7 ps), and
one with the tree stage's rule for the margins' clock gates and the runs on M5 to M7,
whose global-route stage ended at −140.3 ps, TNS −394.8 ps, on the net from
``u_axi_slave/_424_`` to ``u_link_hub/_5140_``, both in the spine, which ran down the
west channel and up again through three repair buffers in the south margin. Taking such
buffers out is the last change of the flow; the run below kept the second run's tree
stage.

The tree stage moved one clock gate in a margin onto the margin's root, added 84
delay buffers before clock gates and 787 before leaves, and split 74 long clock nets
with 101 buffers. Global routing (``5_1_grt.log``):

.. code-block:: text

   post_grt: 188 repair buffers in the margins that served no cell there taken out
   post_grt: 151 nets across the channels, 297 buffers at their ends, 5 ends at a port's buffer
   post_grt: after_channel_step, round 1: 1 slew violations on the estimate, 8 buffers added
   post_grt: after_channel_step, round 2: 0 slew violations on the estimate, 0 buffers added
   post_grt: after_timing_repair, round 1: 2 slew violations on the estimate, 3 buffers added
   post_grt: after_timing_repair, round 2: 0 slew violations on the estimate, 0 buffers added
   worst slack max 10.1
   worst slack min 9.6
   tns max 0.0
   post_grt: worst slew at the far end of a channel run 205.1 ps at channel_buffer_95/A
   post_grt: channel runs' route guides by layer: M1 302 M2 313 M3 334 M4 387 M5 544 M6 259 M7 52

The stage's first routing removed its overflow in its extra iterations, and no pass
ended with congestion. Detailed routing began at 15,005 violations after its first pass and
ended with none. On the flow's extraction, the ECO stage found setup at −90.8 ps and
hold at −6.6 ps:

.. code-block:: text

   eco: before: setup -90.8 ps, hold -6.6 ps, 5 slew and 0 capacitance violations
   eco: after: setup 7.2 ps, hold -6.4 ps, 5 slew and 0 capacitance violations
   eco: 187 cells changed flavour, no wire moved
   eco_top: slew, 4 drivers, 4 to SLVT: setup 7.2 ps, hold -6.4 ps, 1 slew and 0 capacitance violations
   eco_top: hold, 8 clock buffers to SLVT: setup 7.2 ps, hold 1.5 ps, 1 slew and 0 capacitance violations

The final database has 38,484 cells and 5,402.2 um\ :sup:`2` of cell area.
Sign-off of the slack, electrical and clocks checks alone (``signoff run
signoff/euphonium.toml --only slack,electrical,clocks``, folder ``quick-13``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``euphonium-route-11`` (release 1.0)
     - ``euphonium-route-12`` (trial)
     - ``euphonium-route-13``
   * - setup at SS
     - +6.6 ps
     - −84.9 ps
     - +7.2 ps (+174.8 at TT, +217.8 at FF)
   * - hold
     - +1.4 ps at FF
     - +3.7 ps
     - −4.7 ps at FF, 5 endpoints, all ``u_axi_slave/rdata`` from ``clk`` registers
       (+15.2 ps at SS, +7.2 at TT)
   * - clock slew at TT (60 ps)
     - 72.9 ps, 10 pins over
     - 40.8 ps
     - 38.7 ps, none over; every item of the clocks check passes
   * - port skew at SS
     - passes
     - 31.7 ps ``clk``, 39.9 ps ``aclk``
     - 27.3 ps ``clk`` (50 ps), 47.4 ps ``aclk`` (100 ps)
   * - data slew at SS (320 ps, 150 ps at the partitions' inputs)
     - 0.369 ns, 19 pins over
     - 0.581 ns, 28 pins over
     - 0.327 ns at ``u_link_hub/place12519/A``, the one pin over; the partitions'
       inputs pass (worst 140.8 ps at TT, ``u_caller1/in_data[19]``)

The hold misses are ``clk`` to ``aclk`` paths with 28 ps of inter-clock uncertainty. The
flow's extraction gave them +1.5 to +4.5 ps, sign-off −4.7 to −1.7 ps, 6.1 to 6.2 ps
less on each of the five. The slew miss is a 157 um net in the spine from a
``BUFx3`` at SLVT to a ``BUFx2`` (``u_link_hub/net12517``): the design repair aims
20% under the limit on the estimate, and this net came out 7 ps over it routed.

The ECO step's hold for data paths (9c7a5c5) then took the five endpoints to +8.0 to
+11.5 ps on the flow's extraction; the ECO stage ran again on the same routed database:

.. code-block:: text

   eco_top: hold, 8 clock buffers to SLVT: setup 7.2 ps, hold 1.5 ps, 1 slew and 0 capacitance violations
   eco_top: data hold, 32 endpoints under 8.0 ps, 34 cells slower: setup 7.2 ps, hold 2.2 ps, 1 slew and 0 capacitance violations
   eco_top: 46 cells changed flavour, no wire moved

Sign-off of the same three checks (folder ``quick-14``): slack passes, setup +7.2 ps at
SS and hold +1.9 ps at FF; the clocks check passes every item (its only failing item
was the pending row, which is removed); electrical keeps the one pin,
``u_link_hub/place12519/A`` at 0.327 ns.

Flat timing (``make flat-timing``, with ``caller-route-3``):

.. list-table::
   :header-rows: 1

   * - session
     - setup or hold
     - pins over their slew limit
   * - func, slow corner
     - −0.4 ps at ``u_caller4/u_datapath/u_product_stage/second_pair_yy_q[15]/SI``, one
       endpoint; the top +7.2 ps
     - 4 at the top, worst ``place14649/A`` 353.4 ps (320 ps); none inside the
       partitions (244 in ``euphonium-route-11``)
   * - func, fast corner
     - hold +1.5 ps (``u_mixture1/u_ram/ce_in`` of each partition), +1.9 ps at the top
     - 2 at the top, worst the same pin, 342.6 ps; none inside the partitions
   * - shift, slow and fast corner
     - met
     - 4 and 2 at the top, as in func; none inside the partitions

``place14649`` is the top's buffer on ``u_caller2``'s ``scan_out[3]``, 200 um from
the partition's pin; the partition's view gives its output the drive of its timing
model, and the top's sign-off did not list the pin.

The flat clock check (``make clock-tree-check``, slow corner, with the 5% derate):
``clk`` insertion 704.5 ps at ``spare_119_flop1`` and skew 153.9 ps (the top's
registers 550.6 to 704.5 ps, the partitions' 583.4 to 621.8 ps), against 707.4 ps and
157.6 ps in ``euphonium-route-11``; ``aclk`` insertion 642.5 ps at the lock-up latch
``scan_lockup_0_1`` and skew 71.2 ps, where ``euphonium-route-11`` met both (585.0 ps,
39.5 ps). The latch stands in the spine (264.3, 168.2 um) on ``clk_split_27``, a
buffer that the tree stage's split of slow clock nets (the trial's rule: one group far
from its driver gets a buffer) put in front of it after the balancing; in
``euphonium-route-11`` it hung on the ``aclk`` leaf itself.

Sign-off, full run
------------------

A full run of ``signoff run signoff/euphonium.toml`` (folder ``euphonium-r13``, four
jobs, with the pending list of this record's commit less its ``ir`` row, which was
written after the run had found the miss), not a call of ``make signoff``: the partition was not signed off again, the metal stepping was not rebuilt
on this base, and the project's checks other than flat timing and the clock check did
not run.

.. list-table::
   :header-rows: 1

   * - outcome
     - checks
   * - pass
     - lock, design, bench, coverage, mutants (the same three control survivors as
       before), gatesim, size, equiv, rtl, structure, crossings, placement, macros, grid,
       routing, power (426 mW in all), corners, parasitics, slack, clocks, sdc,
       constrained, exceptions, lvs, drc (the deck on 522 of the die's 2,607 windows,
       5,456 s), levels, goals (21,219 cycles)
   * - open (pending row)
     - electrical: the one pin, ``u_link_hub/place12519/A`` at 0.327 ns
   * - fail
     - ir: static drop on VSS 1.89% against 1.5% (13.3 mV at
       ``clkbuf_leaf_7_clk_register_root_1_spine_out``, 333.2, 147.4 um), 78 pins over,
       all in the spine's bottom row between x 290 and 350 um; VDD passes.
       ``euphonium-route-11`` had 1.36% on VSS, with the same total power
   * - not applicable
     - frozen, rebuilt, antenna, faults
   * - fail
     - record: wire length 552,450 um against the 568,150 um that ``signoff.csv`` holds
       from release 1.0 (11,400 um allowed); this run was not recorded, and ``make
       signoff`` records its runs

Why ir fails, read on the final database: the M5 straps of the top's grid begin at
y 147.94 um in the spine, above the partitions' halo, and the VSS rail of the spine's
bottom row (y 147.42 um) has no via to them between x 280 and 360 um (VDD's rail at
147.69 um has), so that row's current runs along the thin M1 and M2 rail to a
connection farther away. The grid is the same as in ``euphonium-route-11``; between x
290 and 350 um that row holds 25 cells in both runs, and which of them draws the added
current was not read. Mending it changes the floorplan's grid (``flow/euphonium/pdn.tcl``)
and builds the top again.

The run ended ``SIGNOFF FAIL euphonium (not signed off): 27 passed; failed: ir, record;
open: electrical`` after 91 minutes.

The call of make signoff on 937630c
-----------------------------------

One call of ``make signoff`` in a fresh clone of 937630c (the flow of 729a5d5 and
9c7a5c5 and this record), with ``build/`` linked to the project's build folder, from
06:07 to about 07:57 on pinned threads (7 for the base lane, 8 for the stepping lane).
Every flow stage of both levels was up to date by its content key, so the bases are
``caller-route-3`` and ``euphonium-route-13`` as above. The clone lay outside the
checkout's folder, so sign-off's lock check found nothing to compare and read
not applicable at both levels; run afterwards in the checkout on the same limits
(``signoff run ... --only lock``), it passes at both levels.

.. list-table::
   :header-rows: 1

   * - step
     - outcome
   * - ``signoff-caller``
     - SIGNOFF PASS, 27 checks (setup +11.1 ps, hold +1.5 ps, ir 2 of 2, drc in 576 s);
       recorded
   * - ``signoff-euphonium``
     - SIGNOFF OPEN, 26 checks pass; open ``electrical`` (the one pin,
       ``u_link_hub/place12519/A`` 0.327 ns at SS) and ``ir`` (VSS 1.89%), both rows of
       ``signoff/pending``; setup +7.2 ps at SS, hold +1.9 ps at FF, power 425.9 mW, drc
       in 3,252 s; recorded (wire length 552,447 um)
   * - project checks
     - four-state, latency (22 cycles on every call), both scan shift checks (the top's
       four chains of up to 12,069 flops), both layout checks and the gating case pass;
       flat timing fails as read before (setup −0.4 ps across the boundary into
       ``u_caller4``, 4 top pins over their slew limit at SS, worst ``place14649/A``
       353.4 ps); the clock check fails as read before (``clk`` 704.5 ps and 153.9 ps,
       ``aclk`` 642.5 ps)
   * - ``stepping``
     - ``caller``'s change routed (4 NOR2x1 spares, every change within its limit);
       the top's change stopped: ``no free AOI21x1 within 20 um of
       u_registers/status[2]`` (ECO-4). Neither stepping was signed off, since the
       stepping target stops at its first failing step
   * - ``stepping-xor``
     - ``caller`` passes (17 layers, no difference); the top fails, 9 of 17 layers,
       because it compared ``euphonium-route-13``'s GDS with the stepping GDS of
       ``stepping-3`` (made on ``euphonium-route-11``), which the failed step had left

``make signoff`` exited with an error: ``sign-off steps failed: project-checks stepping
stepping-xor``.

Why the top's change stopped, read by a dry run of the change on the routed database:
``zero_weight`` and ``status[2]`` lie 5.7 um apart and share their two nearest spare
groups (164 and 165). The change, in its order, took the solver's gates there first;
the solver's ``AOI21x1`` took group 165's, the hold gate group 164's, and the next-state
gate found none left within 20 um of ``status[2]``. Taking the two ``AOI21x1`` beside
``status[2]`` first, the third inverter then found no free ``INVx1`` within 20 um of
``u_registers/_324_`` and the spare flop. The change now takes those two first and
builds an inverter from an ``OAI21x1``, ``NAND2x1`` or ``NOR2x1`` where no ``INVx1``
is free (44125d7); its dry run on this database takes every spare it needs. The
stepping's results are now removed before its change runs (9189e70), so that a change
that stops leaves no GDS for the XOR.
