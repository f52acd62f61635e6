stepping-1
==========

The first metal stepping of both levels: the accumulation floor on the routed
partition of ``caller-route-3``, and the singular-fit flag on a copy of the routed top
of ``euphonium-route-6``, taken because the top is being routed again. The top reads
the stepping partition's views and GDS. Each change was applied by its script to the
routed database, with 4 threads for every OpenROAD run.

Partition
---------

The added logic was counted first on the RTL. ``count_spares.py`` had dropped the RTL's
keep attributes, on the grounds that the floorplan removes unread logic, and so counted
``below_half`` and ``update_below_half`` as new registers (16 gates). The flow now keeps
both through the floorplan and the routed base holds them, so the count keeps them too
and finds four AND gates, 8 spare gates as an upper bound. The script needs only four
NOR2 cells, because each ``update[k]`` register's QN is its inverse.

.. code-block:: text

   accumulation_floor
     caller_product_stage: 4 changed end points, 5 added generic gates
       added, spare cells: INVx1 4 NOR2x1 4
     total 8 spare gates, limit 30
   stepping: 4 spare cells, 16 nets touched, 12 wires destroyed
   [INFO DRT-0199]   Number of violations = 164.
   [INFO DRT-0199]   Number of violations = 136.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   spares used: NOR2x1 4
   total 4 spare gates, limit 30
   SIGNOFF PASS caller_stepping: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Each NOR2 lies 2.8 to 9.9 um from the nearest cell that it serves. The detailed router
worked over the whole block although only 16 nets had lost their wires: the first pass
took 14 of its 31 minutes and left 164 spacing and short markers on M1 and M2 beside
the new pins, which the next three passes cleared. Sign-off counts 92 rerouted nets.

Equivalence of the stepping netlist to the synthesized patched RTL was proved for all
77 outputs, 5,334 register next states, 5,210 clocks and resets and 830 macro inputs.
Against the RTL, 5,324 of 5,325 next states were proved and the rest rests on 64 random
runs without a difference. Every bench run passed on the patched RTL and, from three
random starts and from all ones, on the synthesized and final netlists. The frozen
check found no change of ports, clock tree, placement, base layers, pins, pin order or
outline, and the lock check passed in the checkout.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``caller-route-3``
     - stepping
   * - setup WNS (SS)
     - +11.1 ps
     - +12.0 ps
   * - hold WNS (FF)
     - +1.5 ps
     - +1.1 ps
   * - power (TT)
     - 51.82 mW
     - 51.82 mW
   * - static IR drop
     - 0.30%
     - 0.30%
   * - clock latency and skew inside
     - 263 ps, 33 ps
     - 264 ps, 33 ps
   * - placed cells, cell area
     - 58,755, 8,295 um\ :sup:`2`
     - 58,755, 8,295 um\ :sup:`2`
   * - wire length, vias
     - 319,147 um, 549,027
     - 319,268 um, 549,119
   * - router markers, DRC
     - 0, 0
     - 0, 0
   * - mean clock arrival in the slow view
     - 253.3 ps
     - 253.9 ps

Top
---

The flag was counted at 14 spare gates on the RTL. The script builds it from 15,
because the register read path takes ``STATUS[3]`` through an inverter of its own
beside the read gate. Every spare lies 7 to 20 um from its target and 0.6 to 11.6 um
from the nearest cell that it serves.

.. code-block:: text

   singular_flag
     total 14 spare gates, limit 30
   stepping: 15 spare cells, 32 nets touched, 19 wires destroyed
   [ERROR DRT-1231] Pin u_solver/g_lane\[2\].u_lane/u_multiplier/b_held\[22\]$_DFF_P_/D does not have access point
   [ERROR DRT-1231] Pin u_solver/u_subtract/align_shift\[4\]$_SDFF_PP1_/SI does not have access point
   reroute: u_solver/g_lane\[2\].u_lane/u_multiplier/net12884
   reroute: u_solver/u_subtract/_0138_
   stepping: 15 spare cells, 34 nets touched, 21 wires destroyed
   [INFO DRT-0199]   Number of violations = 625.
   [INFO DRT-0199]   Number of violations = 446.
   [INFO DRT-0199]   Number of violations = 445.
   [INFO DRT-0199]   Number of violations = 0.
   spares used: AOI21x1 4 INVx1 4 NAND2x1 2 NOR2x1 3 SDFHx1 2
   total 15 spare gates, limit 30
   SIGNOFF FAIL euphonium_stepping (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, antenna, rebuilt, faults, record; not run: drc

The first attempt stopped after 57 minutes, in the third pass of the detailed router,
on two pins of nets that the change had not touched. Their nets now lose their wires
with the touched ones (``STEPPING_REROUTE.euphonium``), and the script routes once
more by itself if the router names other such pins. The second attempt routed clean
in 65 minutes, two full passes of 27 minutes each and two short ones, and sign-off
counts 298 rerouted nets.

Sign-off ran without drc first. The three checks that fail are the base's own misses
(the scan and reset wires of ``top_timing``, the clock slew of lane 1's reciprocal
gates and the data slew at the channel buffers of ``top_clock_slew``), at the same
endpoints and within 0.6 ps of the base. Equivalence to the synthesized patched RTL
was proved for all 114 outputs, 4,497 register next states, 4,312 clocks and resets and
1,168 macro inputs, and against the RTL for all 4,471 next states. Every bench run,
the new ``SINGULAR`` sweep included, passed on the RTL and on both netlists. The
levels check took the partition's stepping run, which says PASS.

.. code-block:: text

   SINGULAR: subtile 2, its event is kept from a stream -621 edges from the clearing write, cleared at -622

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``euphonium-route-6``
     - stepping
   * - setup WNS (SS)
     - −97.9 ps
     - −98.5 ps
   * - hold WNS (SS)
     - −31.6 ps
     - −32.0 ps
   * - clock slew at TT (worst, pins over 60 ps)
     - 203.3 ps, 66
     - 203.3 ps, 66
   * - power (TT)
     - 425.58 mW
     - 425.59 mW
   * - static IR drop
     - 1.36%
     - 1.36%
   * - placed cells, cell area
     - 37,080, 5,213 um\ :sup:`2`
     - 37,080, 5,213 um\ :sup:`2`
   * - wire length, vias
     - 533,066 um, 392,950
     - 533,427 um, 393,401
   * - router markers
     - 0
     - 0

Not checked
-----------

The top's drc ran afterwards in a run of its own (``--only drc``, 83 minutes beside the
rest). It passed: no wire, via, pin or cell of the database is missing from the GDS,
and in the 522 windows that it drew of 2,607 the deck found no marker outside the 16
rules that stock blocks break too. That run
ends in SIGNOFF FAIL only because ``--record`` was given with drc alone, which yields
no figure for the record check. No single run of the top covers every check.

The top was stepped from the copy of ``euphonium-route-6``, not from the flow's own
top, which is being routed again. ``make stepping-euphonium`` with the default base
repeats it on that database, and ``STEPPING_REROUTE.euphonium`` names pins of the old
one. The record check wrote the
stepping figures into the patched copy of the tree only, since the project's record
has no stepping rows. The lock check is N/A inside the copy and passed in the
checkout.

The ``SINGULAR`` sweep shows that an event is kept from one stream offset on and
cleared before it, with one change. It cannot tell on its own whether the clear's own
cycle is the first kept or the last cleared, since the event's cycle is not seen
outside the design. The accumulation floor's enables have 316.8 ps of setup slack at
the slow corner at the least (``make stepping-enable-slack``), but the worst path into
each enable starts at the reset pipeline, so the update path's own slack was not read.

Layer XOR
---------

The front-end and middle-of-line layers of the base and stepping GDS were compared
flat with ``scripts/gds_xor.py`` (metal and via layers left out, as the layer map names
them). Both are empty:

.. code-block:: text

   make stepping-xor-caller      gds_xor: PASS, 17 layers compared, no difference (48 s, 2 threads)
   make stepping-xor-euphonium XOR_EUPHONIUM_BASE=<copy of euphonium-route-6>/6_final.gds XOR_THREADS=8
                                 gds_xor: PASS, 17 layers compared, no difference, 190 s

Each run also compares the placements of the 48 SRAM instances, whose cells are empty
in the GDS. ``make stepping-xor-case`` fails on a copy of the partition's base GDS with
one NAND2 moved by a site (13 layers differ, all inside the cell) and on one with an
SRAM moved, as it must.
