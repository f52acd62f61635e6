euphonium-route-7 to euphonium-route-9
======================================

The seventh to ninth passes of the top level, on the views of the signed-off
partition (``caller-route-3``), with the RTL at df4f131. Each takes the top from its
floorplan or placement again, since the scan and reset changes below move pins and
cells ahead of global placement. ``euphonium-route-7`` stopped after global routing
and ``euphonium-route-8`` after the tree stage; ``euphonium-route-9`` runs the flow of
``euphonium-route-7`` to the end.

Changes after euphonium-route-6
-------------------------------

- ``scan_in`` stands at the foot of the first channel, beside ``u_caller0``, its only
  load. From the middle channel its wire ran 435 um to ``u_caller0``'s pins and missed
  setup by 97.9 ps at sign-off.
- The register that drives the eight partitions' ``rst_n`` is fixed in the middle of
  the spine before global placement (``flow/euphonium/pre_place.tcl``). In the south
  margin it reached ``u_caller3`` and ``u_caller7`` about 60 ps late in the flat
  timing.
- Every net between a margin and the spine crosses through the channel nearest its
  margin end, with a buffer at each end (``flow/euphonium/channel_buffers.tcl``). The
  trial on ``euphonium-route-5``'s placement had shown −129.2 ps against −261.6 ps at
  global routing.
- A copied clock gate gets one buffer for every eight of its registers.
- An ECO stage runs after routing at both levels (``flow/common/eco.tcl``, below).

euphonium-route-7
-----------------

Global routing had no overflow. Its bounded repair left setup −100.9 ps, TNS −1.67 ns
and hold +10.0 ps, against −261.6 ps, −1.41 ns and +10.0 ps in ``euphonium-route-6``.
The pass was stopped before detailed routing, because the worst paths all ended at
``u_axi_slave/rdata``. The read data left ``u_window`` in the spine, went down the
middle channel to AXI slave logic in the margin, back up to more of the slave's logic
in the spine, and down again to the ``rdata`` registers:

.. code-block:: text

   u_window/state[3]$_DFF_P_/CLK          1590.8
   channel_buffer_187/A   slew 239.2 ps   1812.0
   channel_buffer_121/A   slew 294.4 ps   2068.5
   channel_buffer_111/A   slew 357.2 ps   2410.2
   u_axi_slave/rdata[4]$_SDFFE_PN0P_/D    2515.1   required 2470.4   slack -44.6 (placement estimate)

A tenth of the AXI slave's cells stood in the spine (123 of 1,288 in
``euphonium-route-6``).

euphonium-route-8
-----------------

This pass held the whole AXI slave in the south margin, within 150 um of the middle
channel, by a region that global placement honours. Kept through detailed placement
as well, the region left 393 of the margin's other cells (spares and the AXI reset
pipeline) without a site, so it was removed after global placement. Detailed
placement then moved cells by up to 71.6 um, and the tree stage came out far worse
than in ``euphonium-route-7``:

.. list-table::
   :header-rows: 1

   * - tree stage, slow corner, estimates
     - ``euphonium-route-7``
     - ``euphonium-route-8``
   * - late clock gates moved onto their roots
     - 17
     - 38
   * - late leaves moved onto their roots
     - 20
     - 134
   * - top's ``clk`` registers
     - 573.4 to 710.4 ps, mean 601.0 ps
     - 575.1 to 894.7 ps, mean 641.5 ps
   * - setup in the stage's repair
     - met at its end, 897 hold buffers
     - −191.1 ps when stopped

The pass was stopped there and the region taken out of the flow. The read data path
is left to the repairs and the ECO stage.

euphonium-route-9
-----------------

This pass runs the flow of ``euphonium-route-7`` again (the same tree stage and the
same global routing, to the digit) and goes on to the end. The tree stage copied no
clock gate. Detailed routing went from 12,528 violations to 1,644, 975, 51, 3, 1, 1
and 0 in 48 minutes on 8 threads (11.7 GB at most). The ECO stage then found setup
−136.1 ps and hold −10.3 ps on the extracted wires and left −98.5 ps and −6.6 ps after
swapping 98 cells. The final database has 37,056 cells and 5,188.0 um\ :sup:`2` of
cells.

The first sign-off run of this pass read a database that the ECO stage had written
from its extracting session, and failed routing (23,090 minimum-area markers on M2,
thousands more on M3 to M6) and lvs (ten wires missing from the GDS). The stage was
changed to swap the cells on a fresh copy of the routed database, the ECO and final
stages ran again, and the second run reads:

.. code-block:: text

   PASS  lock placement size design structure grid parasitics corners crossings equiv bench exceptions
         constrained sdc macros coverage gatesim rtl power routing ir lvs drc goals
   FAIL  electrical   slew/func/SS: 24 pins over; worst channel_buffer_121/A 0.5008 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.08795 ns, u_window/state[3]$_DFF_P_/QN to u_axi_slave/rdata[22];
                      11 of 10391 endpoints miss, by 0.3853 ns in all
   FAIL  clocks       port_skew/func/SS/clk: 0.058273 ns (at most 0.05) at u_solver/g_lane[3]...remainder[20]
                      slew/func/TT: 186.14 ps (at most 60), u_aclk_phase/aclk_toggle$_SDFF_PN0_/CLK; 54 of 4884 pins over
   FAIL  levels       caller: no run of its own has judged this GDS
   SIGNOFF FAIL euphonium (not signed off): 25 passed; failed: slack, clocks, electrical, levels

Against ``euphonium-route-6``:

.. list-table::
   :header-rows: 1

   * - sign-off, mode func
     - ``euphonium-route-6``
     - ``euphonium-route-9``
   * - setup at SS
     - −97.9 ps, 10 endpoints (``scan_in[0]``)
     - −87.9 ps, 11 endpoints (AXI read data)
   * - hold, worst corner
     - −31.6 ps at SS
     - +3.2 ps at FF
   * - clock slew at TT
     - 203.3 ps, 66 pins
     - 186.1 ps, 54 pins
   * - port skew
     - passed
     - 58.3 ps at one of 213 port registers
   * - data slew at SS
     - 376 ps, 16 pins
     - 501 ps, 24 pins
   * - flat setup at SS
     - −267.3 ps, 15 endpoints
     - −87.9 ps, 11 endpoints (the same path)
   * - flat hold at FF
     - −23.3 ps
     - +0.3 ps
   * - flat ``clk`` insertion and skew
     - 653.8 ps, 114.0 ps
     - 674.9 ps, 126.6 ps

``scan_in``, ``scan_out`` and the partitions' reset no longer appear among the misses,
and hold is met. What fails at SS is the AXI read data path alone, whose channel
buffers also carry the worst data slew. The clock figures are worse than in
``euphonium-route-6``: the top's registers came at 548.3 to 674.9 ps on the flat
check (the partitions' at 577.1 to 616.0 ps), since the tree stage's late leaves, up
to 709.8 ps on its estimates, sit below clock gates whose trees cannot be made
earlier by the delay steps.

The levels check failed because the partition's final stage had run again for the
ECO stage (its database and views came out byte for byte as before, its GDS with new
time stamps), so no run of the partition had judged that GDS. The partition's
sign-off was run again, and so were the top's levels, power and IR checks; see below.
The power figure of the run above (10.9 mW) leaves the partitions out for the same
reason. With ``caller`` signed off again on its new GDS (SIGNOFF PASS, 28 checks, the
same figures), ``signoff run signoff/euphonium.toml --only levels,power,ir`` reads:

.. code-block:: text

   PASS  power        4 of 4 items passed      (425.4 mW in all, 414 mW of it in the partitions)
   PASS  ir           2 of 2 items passed      (1.22% on VDD, 1.36% on VSS)
   PASS  levels       1 of 1 items passed

The drop with the partitions' power is the figure of ``euphonium-route-6``; without it
the first run read 0.49% and 1.04%.

The ECO stage
-------------

The first form of the stage inserted hold and repair buffers on the routed database
and routed the touched nets again (``global_route -start_incremental`` and
``-end_incremental`` around the edits, then ``detailed_route``). On a copy of
``euphonium-route-6`` it added buffers on 203 nets, and the first detailed-routing pass
then climbed to 1,131,301 violations at 80%, against 7,182 at the same point of the
pass's own full routing. It was stopped after 32 minutes.

The stage now changes threshold voltage alone. It extracts the routed wires, reads
them for each corner, swaps the cells on the failing setup paths to SLVT as long as
hold stays where it was, then the cells on the failing hold paths one flavour slower as
long as setup stays where it was. The flavours share footprint and pins, so no wire
moves. On the same copy of ``euphonium-route-6``:

.. code-block:: text

   eco: before: setup -100.4 ps, hold -31.6 ps, 33 slew and 0 capacitance violations
   eco: setup round 0, 69 cells to SLVT: setup -68.0 ps, hold -12.4 ps
   eco: hold round 0, 25 cells slower: setup -68.0 ps, hold -5.9 ps
   eco: hold round 1, 3 cells slower: setup -68.0 ps, hold -7.4 ps
   eco: 98 cells changed flavour, no wire moved

The second hold round made hold 1.5 ps worse, since a slower cell that serves two
paths can shorten the clock of another. The slew violations are out of its reach. On
``caller-route-3`` the stage found setup +16.9 ps and hold +1.5 ps and left the
database alone, and the partition's final database and views came out byte for byte
as before.

Wide trunk wires
----------------

The plan gives the trunk's spine runs 0.16 um M6 wires, for about a fifth of the
resistance. Before the flow relied on it, a 200 um M6 run of each width was extracted
with the platform's rules (``make rcx-width``):

.. code-block:: text

   rcx_width: default_width width 0.032 um, 200 um of M6: 2376.3 ohm, 19.03 fF
   rcx_width: wide          width 0.160 um, 200 um of M6: 2377.8 ohm, 19.04 fF

The rules hold a single width for each layer, so the extraction that the flow's final
report, the flat checks and sign-off all use gives the wide wire the narrow wire's
resistance and capacitance. The wide trunk would gain nothing that any of them can
see, so the flow keeps the default width, and the insertion limit stays open.
