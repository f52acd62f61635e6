Floorplan
=========

The partition ``caller`` is sized from its synthesized cell area, and the top from
the partition's outline and the spine that the link wiring needs. Figures here come
from the routed run ``caller-route-2`` in ``runs/``.

Partition
---------

The core holds the six SRAMs and the logic at the starting utilization of 54%. Its
height is set by one macro column, a mixture macro (46.8 um) above two buffer macros
(42.0 um each) with 1.08 um between them, plus a 5.4 um strip of rows along the pin
edge. Its width then follows from the area.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - synthesized cell area
     - 7,385 um\ :sup:`2`
   * - cell area with scan flops, which sizes the core
     - 7,765 um\ :sup:`2`
   * - SRAM area, six macros
     - 5,921 um\ :sup:`2`
   * - core at 54%
     - 182.7 um wide, 138.8 um tall
   * - die, with a 1.08 um margin
     - 184.9 um by 140.9 um
   * - utilization, routed (cells, taps and SRAMs over the core)
     - 56.3%

The plan's first estimate of 125 um by 135 um assumed 26,000 cells. The partition
synthesizes to about 54,000 cells, because the E-step, the product stage and the
normalizer hold eleven multipliers in pipelined form, so the core is wider than
planned. ``EVALUATORS`` stays at 1, its smallest setting.

The west column is mirrored (MY) and the east column is R0, so that every SRAM's
pins, all on its left edge in M4, face the logic between the columns. The mixture
macros are at the far end of each column and the buffer macros toward the pin
edge. Signal pins are on the pin edge in the order ``in_``, ``down_``, ``up_``,
clock, reset and ``iter``, ``call_``. The partition routes on M1 to M6, with its
supply straps on M6 and a macro grid over the SRAMs.

Top level
---------

The eight partitions stand in two rows of four, the north row R0 and the south row
MX, with the spine between them and plain channels of at most 12 um between
neighbours. The top's floorplan scripts derive the die from the partition's abstract: a west
margin of 6.48 um for the clock trunk, four partitions and three channels of 10.8 um,
and an east margin of 2.16 um across, which gives 780.6 um with the partition above.
The spine is 40.5 um tall and carries the link, stream and call wires past the
solver. Rows stop at both sides of each channel, so the channels carry only wires.

Clock tree of the top
---------------------

The clock enters at the southwest ``clk`` pin. A trunk of SLVT buffers
(``BUFx16f``), one every 220 um, runs north in the west margin to the middle of the
spine, east to the die's centre, and from there as an H-tree along the spine to the
four column taps; each tap drives the clock pins of the two partitions above and
below it. Its runs between buffers are routed at the default width and double spacing
on M5 to M7 (non-default rule ``CLK2S``); the nets that end on the partitions' pins
and the clock pin's net keep the default rule, since a pin leaves no room for it.
A double width is no legal wire on M6 and M7, whose width tables allow 0.032 um and
then 0.16 um and up, and on M5 it left notches where the trunk met its vias, which
the rectangle-only rule forbids: in ``euphonium-route-2`` detailed routing still had
51 of them at its 20th iteration. Every clock net at the top is held to M5 to M7,
and the flow estimates clock wires as M6 wires of the default width.

The trunk's delay from the pin to the partitions' pins, 350 ps at the slow corner on
the flow's estimates (378 ps on the global routes), is close to the least that a
trunk of this length gives: each stage spends about 35 ps in the buffer and 40 ps in
195 um of wire. Trials of the trunk alone on the placed top of ``euphonium-route-5``
gave 364 ps with a buffer every 110 um, 373 ps with a further buffer at the pin,
398 ps with ``BUFx24`` and 420 to 432 ps with an inverter trunk (``INVx13``,
``CKINVDCx20``). With the partition's own latency of 253 ps, its registers come at
about 603 ps on estimates, above the 595 ps that the integration notes promise with derate
(Clock pins), so that the insertion limit is out of reach of this trunk (see
``signoff/pending``).

The top's own registers hang on roots beside the taps, one for each column's stretch
of the spine, plus one at the trunk's first buffer for the west margin. The registers
in the south and north margins hang on roots at the ends of the channels: at need, a
buffer at a channel's mouth in the spine, fed from the trunk where it passes (the half
nets at the outer channels, the centre net at the middle one), drives a straight run
along the channel to a root in the margin, and the tree runs from there along the
margin alone. The tree builder and the delay steps estimate a wire as the shortest
path between its ends, which from the spine to a margin crosses a partition, while the
routed wire goes round through a channel; with the margins' registers on the spine's
roots, in ``euphonium-route-5``, the margin leaves came 130 to 230 ps after the
spine's on the global routes.

``aclk`` has a trunk of its own: from its pin beside ``clk`` along the south margin,
with the same buffers at the same spacing, to the foot of the middle channel, where
the AXI slave stands beside its pins. A root there takes the ``aclk`` registers of the
margin, and a run up the channel feeds a root at its mouth for those in the spine
(the configuration registers that drive the partitions' iteration counts).

The tree builder builds a tree below each root and below each clock gate's output.
After the tree, ``flow/euphonium/post_cts.tcl``

- takes off the buffers that the tree builder's repair put on the trunks' nets,
- joins the clock input of each clock gate that the tree builder copied (it leaves it
  on no net) to the nearest register root,
- moves a clock gate whose registers come more than 15 ps late onto its root's net,
  and delays each early clock gate's input until its registers reach the ungated
  registers under the same root,
- delays the trees of the west root and the margin roots as a whole, if they come
  early,
- delays every early leaf (the buffer or clock gate that drives registers) with
  buffers before its input, until it reaches 12 ps below the partitions' mean, and
  moves a leaf that is more than 15 ps late up onto its root's net, where the root
  of a leaf below a clock gate is that gate's output,
- delays the ``aclk`` tree at its pin and balances its leaves in the same way,
- checks that every register is clocked through the same clock gate, with the same
  sense, as before the tree (``flow/euphonium/gating.tcl``), and stops the flow if
  not. In ``euphonium-route-4`` and ``-5`` the leaf step had moved the late leaves of
  lane 0's reciprocal unit past their clock gates, so that 54 registers lost their
  gate; the check is seen to fail on a faulty case (``make euphonium-gating-case``).

The partitions' pins would be delayed as well if the top's leaves came later than the
partitions' registers.
