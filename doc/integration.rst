Integration notes
=================

These notes are for the chip team that places ``euphonium`` and wires it to the
correction block, the packer, the memory PHY's clock and the host bus.

Clock pins
----------

``clk`` and ``s_axi_aclk`` both enter at the south-west corner, side by side, beside
the memory PHY. ``s_axi_aclk`` must rise with every other rising edge of ``clk`` and
come from the same source. The two must arrive at their pins edge-aligned within
20 ps at every corner. The block's constraints add these 20 ps as uncertainty between
the two clocks, and every path between them is timed as a synchronous path, so the
block has no synchronizers between ``clk`` and ``aclk``.

The specification limits the clock insertion delay to 595 ps from the pin to any flop
or SRAM, including the 5% late derate, and the skew to 100 ps across the hierarchy. The
routed base meets neither. The chip's clock plan must take the insertion that the pins
present in the table below. Every figure is taken at the slow corner with the 5% late
derate. The flat figures come from the project's clock tree check in the functional
mode, with a ``BUFx4_ASAP7_75t_R`` driving each pin, which with the pin's wire brings
the first loads to 47.6 ps (``clk``) and 68.3 ps (``s_axi_aclk``) after the pin in
``euphonium-route-16``. The tree stage's figure is taken with the flow's constraints,
which drive no clock pin.
The stepping (``stepping-8``) keeps the base's clock tree, cells and places, as its
sign-off's frozen check holds them to ``euphonium-route-16``. The same check on it gives
``clk`` 543.3 to 697.1 ps at the top's sinks and 575.3 to 615.4 ps at the partitions'
(153.8 ps skew), ``s_axi_aclk`` 582.9 to 656.3 ps (73.4 ps skew), and the same first
loads.

.. list-table::
   :header-rows: 1

   * - clock pin
     - sinks
     - insertion from the pin
     - run
   * - ``clk``
     - 4,783 in the top
     - 543.2 to 696.9 ps, routed
     - ``euphonium-route-16``, flat over both levels
   * - ``clk``
     - 43,440 in the eight partitions, SRAMs included
     - 575.0 to 615.0 ps, routed
     - ``euphonium-route-16``, flat over both levels
   * - ``clk``
     - the eight partitions' clock pins
     - 353.0 to 354.4 ps, on the flow's estimates at the tree stage
     - ``euphonium-route-16``
   * - ``clk``
     - all of the above
     - 153.7 ps skew
     - ``euphonium-route-16``, flat over both levels
   * - ``s_axi_aclk``
     - 101 in the top
     - 583.5 to 656.4 ps, routed, 72.9 ps skew
     - ``euphonium-route-16``, flat over both levels

Inside the partition the registers see ``clk`` at a mean of 253.3 ps after its clock
pin at the slow corner (235.1 to 269.1 ps), 190.0 ps at the typical corner and
153.7 ps at the fast corner (run ``caller-route-3``).

Port budgets
------------

Every input and output is timed against the mean clock arrival at the top's
registers, and sign-off holds the registers on port paths close to that mean (port
skew, which run ``euphonium-route-16`` meets in its sign-off). The chip's clock tree must therefore
deliver the neighbours' clocks balanced to the insertion delay that the block's timing
view publishes. The budget is the delay outside the block. Every minimum delay is 0,
every input is driven by a ``BUFx4_ASAP7_75t_R``, and every output drives 10 fF.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - func input
     - func output
     - shift input
     - shift output
   * - ``in_valid``, ``in_data``, ``in_last``; ``in_ready``
     - ``clk``
     - 400 ps
     - 400 ps
     - 4,000 ps
     - 4,000 ps
   * - ``call_valid``, ``call_data``
     - ``clk``
     -
     - 500 ps
     -
     - 5,000 ps
   * - ``rst_n``
     - ``clk``
     - 500 ps
     -
     - 5,000 ps
     -
   * - ``s_axi_*``, ``s_axi_aresetn`` included
     - ``aclk``
     - 1,000 ps
     - 1,000 ps
     - 5,000 ps
     - 5,000 ps
   * - ``scan_en``, ``scan_in``; ``scan_out``
     - ``clk``
     - 500 ps
     - 500 ps
     - 5,000 ps
     - 5,000 ps

Resets
------

``rst_n`` and ``s_axi_aresetn`` must arrive already synchronized to ``clk`` and to
``aclk``, as the AXI protocol requires of ``s_axi_aresetn``. Both are timed as
ordinary synchronous inputs, with the budgets above, and both may be asserted and
released in any cycle. The minimum length is one cycle of the reset's own clock. The
edge counts of :doc:`interface` hold from the pins.

Scan
----

``scan_en`` is 0 in functional mode and 1 in shift mode. Shift runs at 100 MHz on
both clocks. ``scan_in`` and ``scan_out`` carry four chains.

Views
-----

Each level, the partition ``caller`` and the top ``euphonium``, is handed over in two
revisions, the base and the metal stepping. The views of one level and revision are
written into ``build/views/LEVEL/REVISION`` (for example ``build/views/euphonium/base``)
from that revision's routed database, GDS and netlist.

.. list-table::
   :header-rows: 1

   * - file
     - view
     - written from
   * - ``LEVEL.gds``
     - layout; the top's contains the partition's layout
     - the routed GDS
   * - ``LEVEL.lef``
     - abstract, with pins and an obstruction over every occupied layer
     - the routed database
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing model at SS, TT and FF
     - the routed database, its SPEF and the flow's constraints, one session per corner
   * - ``LEVEL.v``
     - gate-level netlist
     - the routed netlist
   * - ``LEVEL.spef``
     - parasitics of the level's own nets, for every corner
     - the routed database, by OpenRCX
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - constraints of the functional and the scan shift mode
     - the mode's constraints, read on the routed database and its SPEF

The timing views are written from the flow's constraints, which set no driving cell
on the clock pins, because the cell's delay would otherwise be counted into every arc.
Each corner is written in an OpenROAD session of its own, because with several corners
loaded the fast view takes the slow corner's clock-to-output. The block's clock
insertion is part of every clock-to-output and setup arc. The kit's SRAM libraries
have a single typical corner, so every SRAM arc in the slow and fast views is the
typical one, and figures that rest on them are estimates.

The mode constraints are written out as the timer reads them on the routed block, so
they stand alone. The clocks are propagated, ``scan_en`` is held by case analysis, and
every port budget refers to the register clock pin nearest the mean clock arrival
(``-reference_pin``). Unlike the flow's constraints, they drive the clock pins with
the same ``BUFx4_ASAP7_75t_R`` as every other input, as sign-off times the block.
Times are in picoseconds and capacitances in femtofarads, the units of the ASAP7
libraries.

The ASAP7 platform of OpenROAD-flow-scripts has a single set of OpenRCX extraction
rules, with no process corners. No SPEF for a slow or fast corner can therefore be
written, and the one SPEF of each level serves all three corners.

The views of the top are written with the partition's timing views of the same
revision.

Building the views
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - views
   * - ``make views-caller-base``, ``make views-euphonium-base``
     - the base, from the flow's results
   * - ``make views-caller-stepping``, ``make views-euphonium-stepping``
     - the stepping, from ``build/stepping/caller`` and ``build/stepping/euphonium``
   * - ``make views``
     - all four

``VIEWS_CALLER_BASE``, ``VIEWS_EUPHONIUM_BASE``, ``VIEWS_CALLER_STEPPING`` and
``VIEWS_EUPHONIUM_STEPPING`` name other input folders, each of which must hold
``6_final.gds``, ``6_final.odb`` and ``6_final.v``. The targets never run a flow stage,
and stop with the name of the first input that is missing. ``sources.txt`` in each
folder lists the path, size and time of every input that the views were written from,
and a change to any of them writes the views again.

Partition views
---------------

The partition ``caller`` is hardened once and placed eight times, R0 in the north
row and MX in the south row. Its timing views are written from an SDC with no
driving cell on ``clk``, in one session per corner. Each of its ports is given 60% of
the period outside the partition, from the mean clock arrival at its registers, with
the same driver and load as the top's ports. Each data input of the views carries a
slew limit of 150 ps (``max_transition``, written by ``flow/common/abstract.tcl``, since
``write_timing_model`` writes none), so that the top's design repair and the top's
sign-off see the slew that the top delivers at the partition's pins: without it, in
the flat timing of ``euphonium-route-11``, the top drove some inputs at up to 665.9 ps
and gates behind them had up to 1,165.8 ps.

Revisions
---------

The stepping may differ from the base on metal and via layers only, and every instance
keeps its place and master. ``make stepping-xor-caller`` and
``make stepping-xor-euphonium`` compare the two GDS of a level flat, from the level's
top cell down, and fail on any difference. They take the flow's GDS and the one in
``build/stepping/LEVEL`` unless ``XOR_CALLER_BASE``, ``XOR_CALLER_STEPPING``,
``XOR_EUPHONIUM_BASE`` or ``XOR_EUPHONIUM_STEPPING`` name other files. Each layer is
classified by its name in the platform's KLayout layer map:

.. list-table::
   :header-rows: 1

   * - class
     - layers
     - XOR
   * - front end
     - well, fin, Gate, Dummy, GCut, Active, Nselect, Pselect, P_SUB, SDT, SLVT, LVT, SRAMVT
     - compared
   * - middle of line
     - LIG, LISD, V0
     - compared
   * - outline
     - BOUNDARY, DIEAREA
     - compared
   * - metal
     - M1 to M9
     - left out
   * - via
     - V1 to V9
     - left out

A layer of either GDS that falls in no class fails the check. Shapes are compared,
text labels are not. The kit's SRAM cells are empty in the GDS, so the XOR can't see
an SRAM move, and the check compares the placements of empty cells as well.
``make stepping-xor-case`` shows the check failing on copies of the partition's base
GDS with one standard cell moved by one site and with one SRAM moved by 20 sites.
