Sign-off
========

Each level is signed off by the installed ``signoff`` command on the flow's routed
database, GDS and netlists, with the configurations ``signoff/caller.toml`` and
``signoff/euphonium.toml``. They include the specification's limits, which are kept
in ``signoff/caller.limits.toml`` and ``signoff/euphonium.limits.toml`` and are never
edited here. The partition is judged first, because the top reads its verdict. Only
SIGNOFF PASS at both levels is sign-off.

``make signoff`` builds both levels from the sources to GDS and writes the partition's
views from its routed database. Then two lanes run side by side, each on a fixed
number of threads (``SIGNOFF_JOBS`` = 7 and ``SIGNOFF_STEPPING_THREADS`` = 8, so that
they fit 15 cores and a run repeats). The first runs ``signoff run`` on the partition
and then on the top, each in both modes (``func`` and ``shift``), and then the
project's own checks. The second makes the metal stepping: both changes as ECOs on the
routed bases, their spare counts, the stepping partition's views, ``signoff run`` on
``signoff/caller_stepping.toml`` and ``signoff/euphonium_stepping.toml``, and the layer
XOR of base and stepping GDS at both levels (``doc/metal_stepping.rst``). Each lane
writes its own log, ``build/logs/signoff-base.log`` and ``build/logs/signoff-stepping.log``.
Every step runs, and the target fails after both lanes end if any step failed.
``-D results=FOLDER`` judges a copy of a level's results instead of the flow's folder.

The ECO stage
-------------

After detailed routing each level runs an ECO stage on the routed database, timed on
the flow's own extraction of its wires (``flow/common/eco.tcl``). Cells on failing setup
paths go to the fastest threshold voltage and cells on failing hold paths to a slower
one, while the other check stays met. The flavours of a cell share footprint and pins,
so no wire moves. The top then runs a step of its own on the same extraction
(``flow/euphonium/eco_top.tcl``): the driver of each pin over its slew limit goes to
the fastest flavour, and, for a hold path whose cells are all at the slowest flavour
already, the clock buffers between the capturing register and its root go faster one
at a time from the leaf up, each kept only if the worst hold improves and setup stays
met. The step aims at 2.0 ps of hold slack, because in ``euphonium-route-10`` the
flow's timing gave the failing path 1.3 ps more hold slack than sign-off's (−0.5 ps
against −1.8 ps). Last, the cells along the worst path to each endpoint with less
than 8 ps of hold slack go one flavour slower, one at a time, each kept only if that
endpoint's hold gains, the worst hold gets no worse and setup keeps 5 ps: in
``euphonium-route-13`` sign-off read hold 6.1 to 6.2 ps lower than the flow's
extraction on the five ``clk`` to ``aclk`` paths that failed it (−4.7 ps at FF), and
the step took them to +8.0 to +11.5 ps on the flow's extraction (32 endpoints, 34
cells). Neither
step adds a cell or moves a wire; adding buffers would need an incremental reroute of
the routed top, which the stage does not do.

Configuration
-------------

.. list-table::
   :header-rows: 1

   * - entry
     - partition
     - top
   * - modes
     - ``func`` (``scan_en`` held at 0), ``shift`` (held at 1, 10 ns)
     - the same, with ``s_axi_aclk`` at 2 ns in ``func``
   * - macros
     - the two SRAMs, by the kit's views and the behavioural models in ``tb/models``
     - the SRAMs, and ``caller`` by its LEF, GDS and one Liberty view for each corner
   * - inserted ports
     - ``scan_in``, ``scan_out``, compared with ``scan_en`` at 0
     - the same
   * - moved registers
     - the normalizer's ``distance[7:0]``, which synthesis moves behind the exponential
       table as the table's read register
     - none
   * - related clocks
     - one clock
     - ``aclk`` and ``clk``, which come from one source and are edge-aligned at the
       pins (integration notes, Clock pins), so that paths between them are timed as
       synchronous paths
   * - listed structures
     - none
     - the scan lockup latches between a chain's ``aclk`` and ``clk`` flops; bit 0 of
       both AXI responses, which is 0 for OKAY and SLVERR alike; the two byte-address
       bits of each AXI address, which the word-wide registers do not decode
   * - port budgets
     - every port 60% of the period outside the partition, against the mean clock
       arrival at the port registers
     - the specification's budgets and ``rst_n`` 0.5 ns in ``func``, and in ``shift``
       40% of the period for ``in_`` and half for the other ports

Checks of the project
---------------------

The command leaves some targets of the specification to the project. Each of these
checks fails when it cannot run, and each was seen to fail on a faulty input in
``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - make target
   * - call latency from the buffer read to the top's call port
     - fixed, at most 24 cycles
     - ``latency``
   * - no unknown control output after reset, four-state simulation
     - none unknown
     - ``four-state``
   * - scan shift through every chain
     - every chain shifts its pattern
     - ``caller-scan-shift``, ``euphonium-scan-shift``
   * - flat timing over the hierarchy, slow and fast corner, both modes
     - no negative slack; no pin over its library's slew limit, which neither level's
       sign-off sees behind the partitions' inputs (the partition's timing views limit
       the slew at its data inputs to 150 ps since 729a5d5, so the top's sign-off sees
       the pins themselves)
     - ``flat-timing``; ``flat-cases`` plants a tighter clock, a 100 ps slew limit and a
       late partition clock
   * - clock insertion delay, every flop and SRAM, with the 5% late derate
     - at most 595 ps
     - ``clock-tree-check``
   * - clock skew over the hierarchy, taken over the flops and SRAMs of both clocks
       together, since ``clk`` and ``aclk`` meet in paths timed as synchronous
     - at most 100 ps
     - ``clock-tree-check``
   * - SLVT share of the cells
     - at most 25%
     - ``caller-check-layout``, ``euphonium-check-layout``
   * - partition utilization (cells, taps and SRAMs over the core) and channels
     - 54% at the floorplan, at most 70% placed; channels at most 12 um
     - the same, and ``caller-check-floorplan``
   * - the top's floorplan: pin edges (intensities west, calls east, control and scan
       south, ``scan_in`` facing the channel between ``u_caller0`` and ``u_caller1``, the
       other control and scan pins the one between ``u_caller1`` and ``u_caller2``), clock
       pins at the south-west corner, partition rows and orientations, plain channels,
       keep-outs and routing layers, on the routed top
     - as stated
     - ``euphonium-check-floorplan``; ``euphonium-floorplan-case`` turns a partition and
       moves ``scan_in`` and an AXI pin out of their channels
   * - spare cells: area, reach, flops on ungated leaves and in chains
     - 2% of the level's cell area, every cell within 20 um of a group
     - the same
   * - scan chains: four a level, every scan flop in one, no chain ends on a
       reset pipeline's first stage
     - as stated
     - the same
   * - every register of the top under the same clock gate, with the same clock sense,
       after the tree steps as before the tree (checked in the flow's tree stage)
     - no difference
     - ``euphonium-gating-case`` (the check failing on a faulty case)

Figures of the last runs, with the run that made each, are in the README and in
``runs/``. What is not met stands in ``signoff/pending`` with its figure and cause.
