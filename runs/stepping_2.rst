stepping-2
==========

The metal stepping of release 1.0: the singular-fit flag on the routed top of
``euphonium-route-10``, the flow's own result, and the partition's stepping of
``stepping-1`` (the accumulation floor on ``caller-route-3``) signed off again so that
its figures reach the project's record. The top reads the stepping partition's views
and GDS.

Partition
---------

The stepping database of ``stepping-1`` stands, since the partition's base did not
change. ``make stepping-signoff-caller`` (6 jobs) passed:

.. code-block:: text

   SIGNOFF PASS caller_stepping: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with setup +12.0 ps and hold +1.1 ps, 51.82 mW, and the figures merged into
``runs/signoff.csv`` under ``caller_stepping``. The accumulator clock-gate enables keep
316.8 to 334.1 ps of setup slack at SS on that run's extraction
(``make stepping-enable-slack``; at least 100 ps needed).

Top level
---------

``make stepping-euphonium`` mapped the flag onto 15 spare cells within 20 um of their
targets and routed the 32 touched nets again:

.. code-block:: text

   stepping: 15 spare cells, 32 nets touched, 19 wires destroyed
   [INFO DRT-0199]   Number of violations = 721.
   [INFO DRT-0199]   Number of violations = 460.
   [INFO DRT-0199]   Number of violations = 459.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   spares used: AOI21x1 4 INVx1 4 NAND2x1 2 NOR2x1 3 SDFHx1 2
   total 15 spare gates, limit 30
   spare_use: the stepping keeps every instance and uses its spares within the limits

The first attempt, on 3 threads, stopped with DRT-1231 on
``u_solver/g_lane[3].u_lane/g_x[1].held[24]$_DFF_P_/D``, a pin of a net that the change
did not touch, after two full passes of the router (80 minutes). The script's own retry
had begun when the run was stopped and started again on 12 threads, with that pin
named in ``STEPPING_REROUTE.euphonium`` so that its net lost its wires ahead of the
first pass; the router then took 24 minutes.

Layer XOR
---------

``make stepping-xor-euphonium`` (3 threads) compared the base and stepping GDS of the
top flat, layer by layer, with the metal and via layers left out as the layer map names
them:

.. code-block:: text

   gds_xor: base build/euphonium/results/asap7/euphonium/base/6_final.gds, stepping build/stepping/euphonium/6_final.gds, top cell euphonium
   compare    placements of 48 instances of empty cells: fakeram7_64x256, fakeram_256x64
   gds_xor: PASS, 17 layers compared, no difference, 522 s

The partition's XOR of ``stepping-1`` stands (17 layers, no difference), since neither
of its GDS changed.
