Metal stepping
==============

The stepping adds two changes to the routed base revision by metal and via layers
alone: the accumulation floor in ``caller`` and the singular-fit flag at the top. Each
change is built from the spare groups that the base already holds, so every instance
keeps its place and master. The base RTL and flow scripts are not edited. Each change
is an RTL patch in ``eco/``, and a script applies the same logic to the routed base
database.

Changes
-------

.. list-table::
   :header-rows: 1

   * - change
     - level
     - logic in the stepping
     - spare cells
   * - accumulation floor
     - ``caller``
     - ``update[k]`` of each component is gated by ``update_below_half`` ahead of the
       OR with the clear that drives the accumulator clock gate's enable
     - 4 NOR2x1
   * - singular-fit flag
     - ``euphonium``
     - a solver register set by a solve that finds a non-positive determinant for any
       component, kept for zero weight or not, ``STATUS[3]`` with its clear, and bit 3
       of the register read data
     - 3 AOI21x1, 5 NAND2x1, 2 NOR2x1, 1 OAI21x1, 6 inverters (4 INVx1 and 2
       OAI21x1), 3 SDFHx1: 20 cells (``stepping-8``)

The limit is 30 spare gates a change, flops included.

Accumulation floor
~~~~~~~~~~~~~~~~~~

The base keeps ``below_half`` and ``update_below_half`` in the product stage, so the
floor needs only the AND of each registered ``update[k]`` with the inverse of
``update_below_half``. ``update[k]`` is the inverted QN of its register, so the AND is
one NOR2 of that QN and ``update_below_half``. Its output takes every load of
``update[k]``, which is the OR with the clear ahead of the clock gate. The inverter
that drove ``update[k]`` is left without a load.

Singular-fit flag
~~~~~~~~~~~~~~~~~

A spare flop beside the solver's ``log_pending`` register holds ``determinant_seen``.
It is set in a cycle in which the D of ``log_pending`` is high (the reset with the OR
of the four lanes' ``determinant_ready``) and the shared subtractor's ``difference`` is
not positive (its sign set or its leading mantissa bit clear), and is cleared by
``solved`` or the reset, a set in the same cycle winning. The lane whose
``determinant_ready`` is high is the lane whose determinant the subtractor holds, and
every lane's determinant is ready several cycles before ``solved``. On the placement of
``euphonium-route-16``, ``log_pending`` lies 57 um from the subtractor's output flops
and 86 um from ``zero_weight``, so the gates that read its D stand beside it and the
flop outputs travel. The test of the difference (an inverter on the leading bit's QN
and a NAND2 with the sign's QN) stands beside the subtractor's flops, whose QN nets
also feed the lanes' multipliers, and its result travels to ``log_pending``. A spare flop beside ``zero_weight`` holds ``singular``, whose D is
the AND of the reset, ``solved`` and ``determinant_seen``. The reset and ``solved`` are
the two inputs of ``zero_weight``'s D gate that do not read ``kept_zero_weight``; the
reset is the one whose source, behind its buffers, also feeds ``log_pending``'s D
gate. A third
spare flop beside ``status[2]`` holds ``STATUS[3]``. It is set by the flag, held, and
cleared by a write of one to bit 3 in the cycle in which the other bits clear, with the
clear and reset nets taken from the gates of ``status[2]``. An event in the clear's
cycle wins. Bit 3 of the register read data becomes the OR of its old value and
``STATUS[3]`` while the index is 3. Every new flop holds the true value, as the RTL's
registers do, and its users take the inverted QN.

Rules
-----

Each spare is the free spare of its kind nearest to its targets, the registers or
gates whose logic it changes, and must lie within 20 um (Manhattan, centre to centre)
of each of them. A spare is free while every input but the scan and clock pins is on
its group's tie net. The spare inputs leave their ties, the touched nets lose their
wires and are routed again (incremental global routing, then detailed routing).
Nothing is placed, moved, resized or removed.

An inverter is an INVx1 where one is free within reach; otherwise an OAI21x1, a
NAND2x1 or a NOR2x1 takes its place, with every input on the inverted net. The
singular-fit flag takes the two AOI21x1 beside ``status[2]`` before any other spare.
On the placement of ``euphonium-route-13`` (which ``euphonium-route-14`` keeps),
``zero_weight`` and ``status[2]`` lie 5.7 um apart and share their two nearest spare
groups: taken in the change's order, the solver's gate took one of the only two AOI21x1
within 20 um of ``status[2]``, and with that order mended, the third inverter found no
free INVx1 within 20 um, so the stepping of the top stopped in ``make signoff`` on
937630c. On ``euphonium-route-16``, which keeps that placement, the change takes two
OAI21x1 as inverters, and routes in one attempt, as the nets at risk lose their wires
first (below; ``stepping-8``: SIGNOFF PASS, layer XOR empty).

The spare count is taken from the stepping layout against the base, as the spares
whose inputs left their ties or whose outputs were connected. The same script fails
when an instance is added, removed, moved or given another master, when a used spare
lies farther than 20 um from every design cell that it serves (directly or through
other spares), and when no spare was used.

Flow
----

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``make stepping-trees``
     - copies of the work tree in ``build/stepping/tree``: ``base``, ``caller`` (floor)
       and ``euphonium`` (both changes), with vectors written again by the patched model
   * - ``make stepping-count``
     - the logic that each patch adds, by module, mapped onto spare masters
   * - ``make stepping-synth-caller``, ``make stepping-synth-euphonium``
     - the patched RTL synthesized with the base's settings, for the equivalence check
   * - ``make stepping-caller``
     - the change on the routed partition, the final report, GDS, the three timing
       views and the LEF in ``build/stepping/caller``, and the spare count
   * - ``make stepping-euphonium``
     - the same for the top, with the stepping partition's views and GDS
   * - ``make stepping-cases``
     - the spare count on a layout with planted faults, which must fail
   * - ``make stepping-enable-slack``
     - setup slack into the four accumulator clock gates' enables, on sign-off's
       slow-corner extraction of the stepping partition, which must be at least 100 ps
   * - ``make stepping-signoff-caller``, ``make stepping-signoff-euphonium``
     - sign-off of each level

The detailed router works over the whole block, however few nets lost their wires.
In its first three passes every box of the block is read again, and on a net that is
routed already it finds the net's pins from the wires in the box, the box's edge
included. A wire end that lies on the box's edge and on a pin whose access points all
lie beyond that edge stops the router with DRT-1231 (no access point). The base's own
router leaves wire ends on the edges of its boxes, which lie on gcell lines, and on a
pin with a shape on M2 (the scan flop's D, SE and SI, the XOR's and XNOR's inputs, the
clock gate's CLK) such an end can lie on the pin, away from its access point. On
``euphonium-route-16`` a route of the base with no change at all stopped so on
``operand_exponent[8]$_DFF_P_/SE`` of the solver, whose wire ends on the line at 854
gcells (486.78 um) while its access point lies at 485.79 um; each pin on which the
stepping had stopped (four in all) has such an end. The script therefore destroys,
before the route, the wires of every net with a wire end on a gcell line at one of its
pins whose preferred access points lie on one side of that line only
(``eco/access_risk.tcl``; 25 nets on ``euphonium-route-16``), and the router routes
them again from their guides. If the router still stops with DRT-1231, the script
destroys the wires of the nets that it has named so far and routes again, up to five
attempts in all; ``STEPPING_REROUTE.LEVEL`` may name further pins ahead of the first
attempt. The stepping fails when the router's report of its last attempt lists any
violation (``eco/route_check.tcl``): the router ends its passes with violations left
once it reaches its last iteration, and every net then counts as routed.

``STEPPING_CALLER_BASE`` and ``STEPPING_TOP_BASE`` name the routed bases. They
default to the flow's own results, and may name a copy while a level is being
routed again. The top's GDS merge takes the stepping partition's GDS.

The timing views of the stepping partition are written as the base's are: one corner
per session, from the flow's SDC, which sets no driving cell on ``clk``.

Sign-off
--------

Each level has a configuration of its own with the locked limits of its base and a
``[frozen]`` table that keeps ports, clock tree, placement, base layers, pins, pin
order and outline against the base database. Its goals hold the added, removed,
resized and moved cells at zero. ``files.synth`` is the synthesized patched RTL, so
the equivalence checks prove each change against its RTL.

The benches read their vectors from ``tests/cases`` at the root, and the patched
model writes other vectors, so sign-off runs inside the patched copy of the tree,
whose ``build`` links to the project's build folder. The lock check has no locked
copy there, so it runs on its own in the checkout. The record check writes the
copy's ``runs/signoff.csv``, and the make target then puts the stepping's rows into the
checkout's.

Simulation
----------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - covers
   * - ``caller``
     - ``corner`` (with and without gaps and stalls)
     - a subtile with clusters whose largest posterior is below one half, whose sums
       and final mixture follow the patched model
   * - ``euphonium``
     - ``corner``
     - ``STATUS.SINGULAR`` set by a solve that keeps a component for a non-positive
       determinant, held while ``ZERO_WT`` is cleared, and cleared by writing one. Each
       subtile run alone sets it exactly when the model finds a non-positive
       determinant in one of its solves (``determinants.hex``)
   * - ``euphonium``
     - ``corner``
     - subtile 77 with one iteration, whose component 3 is kept for zero weight with a
       negative determinant: ``STATUS`` reads 0xC (``ZERO_WT`` and ``SINGULAR``)
   * - ``euphonium``
     - ``corner``
     - the clear against a new event: the subtile that sets the flag is run again from
       its seed, its stream moved by bisection until its last event falls in the
       cycle in which the clear acts, and one cycle either side. The bit must be
       cleared for earlier events and kept from that cycle on, with one change.

Every run passes on the patched RTL and, in the ``gatesim`` check, on the
synthesized and final netlists.

Layers
------

A metal-only stepping must leave every front-end and middle-of-line layer as it was.
``scripts/gds_xor.py`` compares those layers of the base and stepping GDS flat, after
the merge, and lists the metal and via layers that it leaves out with the layer map's
name for each. It also compares the placements of the SRAMs, whose cells are empty in
the GDS, and fails on a layer that it cannot classify. ``make stepping-xor`` runs it at
both levels, and ``make stepping-xor-case`` shows it failing on a cell moved by one
site and on a moved SRAM.
