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

Sign-off of the top's stepping
------------------------------

``make stepping-signoff-euphonium`` (12 jobs, 44 minutes, drc 39 of them) ran every
check in one run, inside the patched tree, against the frozen base of
``euphonium-route-10``:

.. code-block:: text

   SIGNOFF FAIL euphonium_stepping (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: lock, antenna, rebuilt, faults, record

The three checks that fail are the base's own misses at the same pins: hold −1.8 ps at
FF from ``rst_n`` to the first core reset stage (−1.77 ps in the base), clock slew
72.9 ps at TT on the same ten pins, data slew 0.376 ns at SS on the same 44 pins. The
run began before ``signoff/pending`` named the stepping, so it ends in FAIL rather
than OPEN; the rows now take ``euphonium*`` as the name. Equivalence to the synthesized
patched RTL was proved for all 114 outputs, 4,496 register next states, 4,312 clocks
and resets and 1,168 macro inputs (with ``scan_en`` at 0, ``scan_out`` not compared).
The frozen table holds ports, clock tree, placement, base layers, pins, pin order and
outline unchanged, and the goals no cell added, removed, resized or moved; 301 nets
were rerouted. drc passed on 522 of the die's 2,607 windows, with no marker outside
the 16 rules that stock blocks break too, and lvs, levels and the patched benches on
the RTL and both netlists passed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - ``euphonium-route-10``
     - stepping
   * - setup WNS (SS)
     - +6.6 ps
     - +7.6 ps
   * - hold WNS (FF)
     - −1.8 ps
     - −1.8 ps
   * - clock slew at TT (worst, pins over 60 ps)
     - 72.9 ps, 10
     - 72.9 ps, 10
   * - power (TT, workload)
     - 425.72 mW
     - 425.73 mW
   * - static IR drop, VDD / VSS
     - 1.22% / 1.36%
     - 1.22% / 1.36%
   * - placed cells, cell area
     - 37,518, 5,301 um\ :sup:`2`
     - 37,518, 5,301 um\ :sup:`2`
   * - wire length, vias
     - 568,150 um, 409,538
     - 568,558 um, 409,871
   * - subtile cycles (``workload``)
     - 21,219
     - 21,219

The figures reached ``runs/signoff.csv`` under ``euphonium_stepping``. The stepping's
views build (``make views-euphonium-stepping``), as do the base's.
