euphonium-route-12 (trial)
==========================

A trial of the top after flat timing learnt to read slew. It is not a release: the
flow of the repository's main line still builds ``euphonium-route-11``, and the
trial's flow changes are kept as ``euphonium_route_12.patch`` (written by ``git diff``
of ``flow/``), against the flow of cfc84c7 (``git apply runs/euphonium_route_12.patch`` from the repository's root, then
``make euphonium``).
The RTL is at df4f131, the partition is ``caller-route-3``.

What flat timing found
----------------------

The flat timing sessions (``make flat-timing``) now list every pin over its library's
slew limit, per level. On the routed levels of release 1.0 (``euphonium-route-11``
with ``caller-route-3``, run on this machine with the check of cfc84c7), setup and hold
pass as before, and slew does not:

.. list-table::
   :header-rows: 1

   * - session
     - pins over their limit
     - of them inside the partitions
     - worst
   * - func, slow corner
     - 263
     - 244 (``u_caller0`` 40, ``u_caller1`` 4, ``u_caller2`` 4, ``u_caller3`` 73,
       ``u_caller4`` 40, ``u_caller5`` 3, ``u_caller6`` 5, ``u_caller7`` 75)
     - ``u_caller2/u_datapath/u_normalizer/hold8932/A`` 1,165.8 ps (320 ps)
   * - func, fast corner
     - 202
     - 185
     - the same pin, 1,147.2 ps
   * - shift, slow and fast corner
     - 263 and 202
     - 244 and 185
     - as in func

The 19 pins at the top are those of the electrical row in ``signoff/pending``. The
ones inside the partitions lie behind the partitions' data inputs. The top drives
``down_data``, ``scan_in``, ``scan_en`` and the ready lines from buffers up to 200 um
away: in the flow's extraction of ``euphonium-route-11``, 264 partition inputs had
more than 300 ps at the slow corner, the worst ``u_caller2/scan_in[3]`` with 665.9 ps,
driven from ``u_caller1``'s chain output 195 um west; the ``down_data`` bits ran from
``BUFx3`` repair buffers in the middle of the spine to the partitions at both ends.
Inside the partition the port's wire then sees the top's wire resistance ahead of it,
and the gates behind the pin get up to 1,165.8 ps. Neither sign-off sees it: the
partition's sign-off drives its inputs from a ``BUFx4`` (its port constraints), and
the top's reads the partition's timing view, whose inputs carry no slew limit
(``write_timing_model`` writes none), so the top's design repair left them too.

The trial
---------

The flow changes, each for a cause named in the pending rows:

.. list-table::
   :header-rows: 1

   * - change
     - for
   * - The partition's view limits each data input to 150 ps of slew
       (``flow/common/abstract.tcl``), so that the top's repair and sign-off see it.
     - the slew behind the partitions' inputs
   * - The top's design repair aims 20% under each limit (``SLEW_MARGIN = 20``), since
       routed slew came out up to 1.6 times the estimate on the tree's nets.
     - the same
   * - The tree stage's split of slow clock nets: bound 35 ps at SS (was 40), groups of
       40 um, then 20 um, then halves; the group nearest the driver keeps the net only
       if its centre lies within 20 um of it, and one group far from its driver gets a
       buffer.
     - the clock slew row: the ``step_clk`` leaf's seven registers lay 45 um from its
       driver, all in the group that kept the net
   * - The channel runs routed as clock nets, on M6 and M7 or on the clock nets'
       M5 to M7.
     - the electrical row (the far ends of 141 um runs on M3)
   * - The last flop of a chain within 300 um of the middle channel's mouth (was
       200 um).
     - global placement moved chain 3's flops, and none lay within 200 um, so the
       scan stitch stopped (FLW-9115)

Placement then put 946 repair buffers (558 in ``euphonium-route-11``), with setup at
−94.4 ps on the placed checks (−71.2 ps before). The tree stage split 74 clock nets
with 101 buffers (47 with 52 before) and left the worst clock pin at 62.0 ps on its
estimate, at a spare flop.

Global routing stopped four times at the same place: the incremental pass after the
channel step ended with GRT-0232 (congestion too high), whether the channel runs went
as clock nets on M6 and M7, or on M5 to M7, with or without a design repair after the
channel step, or as signal nets as before. The congestion report names the foot of the
middle channel (x 384 to 386 um, y 1 to 10 um), where the AXI ports, the scan ports, the
AXI slave's nets and the channel runs meet, with an overflow of one or two tracks in
some 190 gcells. The channel-run change was therefore not the cause; what differs from
``euphonium-route-11`` there is the placement and repair that follow the partitions'
limits. With ``-allow_congestion`` on the two incremental passes from
the channel step on (overflow left to detailed routing, with M5 to M7 above nearly
empty), the stage ended. The channel runs were then routed as signal nets, as before.

At global routing (the flow's estimate at the slow corner, read in a scratch session on
``5_1_grt.odb``):

.. list-table::
   :header-rows: 1

   * - figure
     - ``euphonium-route-12`` (trial)
   * - setup WNS, TNS
     - −189.6 ps, −502.6 ps (``euphonium-route-11``: −61.0 ps, −127.6 ps)
   * - hold WNS
     - +10.0 ps
   * - partition inputs over 150 ps
     - 12 (``in_data`` of ``u_caller3`` and ``u_caller7``), worst 263.4 ps
   * - clock pins over 40, 50 ps
     - 22, 0; worst 46.5 ps (the tree stage's split)
   * - worst slew at the far end of a channel run
     - 274.4 ps (on the estimate, which reads the runs lighter than extraction did)

The worst setup path runs from the AXI slave's address register (``aclk``) through two
channel buffers to ``u_link_hub/down_valid[3]`` (``clk``); its last net, from a
``BUFx12f`` repair buffer, has 65.5 fF and 732 ps of slew at the flop, 244 ps of wire
delay. The design repair runs before the channel step, and nothing repairs slew after
it. A second global-route stage in a scratch folder, on the same tree stage, with the
design repair run again after the channel step (its incremental pass also allowed
congestion) repaired 21 nets with 17 buffers, but not this one: setup −187.7 ps, TNS
−235.7 ps, the same 732 ps at ``down_valid[3]`` and the same 12 partition inputs over
150 ps; the worst far end of a channel run read 246.7 ps.

Why the repair passes over these nets: in a scratch session on the trial's
``5_1_grt.odb`` (the state after the stage's last timing repair and incremental
route), the net to ``down_valid[3]`` has 718.2 um of route guides between a driver and
a flop 320 um apart (x 331.8 to 651.9 um). This was first read as a detour that global
routing took after the repair had run; it is not one: the guides lie within the pins'
box, and the 718.2 um count guides on several layers along one path (see
``euphonium_route_13.rst``). The net is long and, after the last incremental route,
slow on the estimate, and no repair ran after that route. A plain ``repair_design`` there found 13 slew violations and mended
them with 10 buffers: ``down_valid[3]/D`` 737.8 to 213.3 ps, ``spare_224_flop0/SI``
648.3 to 237.4 ps, ``u_caller3/in_data[30]`` 263.4 to 49.9 ps (estimate).

A third global-route stage in a scratch folder, on the trial's tree stage, with that
repair as the stage's last step (and its incremental route allowed congestion too),
left no partition input over 150 ps and two slew misses on the estimate, but setup at
−250.7 ps (TNS −634.4 ps): the repair's new buffer ``u_link_hub/wire17057`` sits on a
net that was slow again after the last incremental route, 476.8 ps at its input.
Whether the overflow at the middle channel's foot that the trial lets stand made
those nets slow was not checked net by net here; ``euphonium_route_13.rst`` relieves
it.

Detailed routing then ended with no violation (13,718 after its first pass, as
``euphonium-route-11`` had 13,682), and the ECO stages ran as in the main line:

.. code-block:: text

   eco: before: setup -215.6 ps, hold -8.4 ps, 29 slew and 0 capacitance violations
   eco: after: setup -67.1 ps, hold -7.8 ps, 30 slew and 0 capacitance violations
   eco: 234 cells changed flavour, no wire moved
   eco_top: slew, 25 drivers, 20 to SLVT: setup -67.1 ps, hold -7.8 ps, 28 slew and 0 capacitance violations
   eco_top: hold, 8 clock buffers to SLVT: setup -67.1 ps, hold 0.2 ps, 28 slew and 0 capacitance violations

The final database has 38,906 cells (37,518 in ``euphonium-route-11``) and 5,470.2
um\ :sup:`2` of cell area (5,301). Sign-off of the slack, electrical and clocks checks
alone (``signoff run signoff/euphonium.toml --only slack,electrical,clocks``), and the
project's flat timing on it with ``caller-route-3``:

.. list-table::
   :header-rows: 1

   * - figure
     - ``euphonium-route-11`` (release 1.0)
     - ``euphonium-route-12`` (trial)
   * - setup at SS (sign-off)
     - +6.6 ps
     - −84.9 ps, 4 endpoints, ``u_axi_slave/address[14]`` to ``u_link_hub/down_valid[3]``
   * - hold (sign-off)
     - +1.4 ps at FF
     - +3.7 ps
   * - clock slew at TT (60 ps)
     - 72.9 ps, 10 pins over
     - 40.8 ps, none over; every item of the clocks check passes
   * - data slew at SS (320 ps, and 150 ps at the partitions' inputs)
     - 0.369 ns, 19 pins over
     - 0.581 ns at ``down_valid[3]``, 28 pins over: 14 channel buffers' inputs, 9
       partition inputs (``in_data`` of ``u_caller3`` and ``u_caller7``, up to 226.0 ps),
       ``spare_224_flop0/SI`` 0.517 ns and 4 more
   * - flat timing, slew at SS inside the partitions
     - 244 pins over, worst 1,165.8 ps
     - none
   * - flat timing, slew at SS at the top
     - 19 pins over
     - 21 pins over
   * - flat timing, setup at SS
     - +6.6 ps
     - −84.9 ps

So the clock-net split mends the clock slew, and the inputs' limit mends the slew
inside the partitions; the setup miss and the slow nets that the repair leaves after
the channel step keep the trial from replacing the main line.

Left for the next pass of the top: the design repair after the channel step (now that
the congestion there is allowed), the 12 partition inputs that the channel runs' ends
drive, and the route to sign-off with the flat checks.

Trials on the routed database of ``euphonium-route-11``
--------------------------------------------------------

Before the trial above, the slow nets were routed again on the routed database, in a
scratch copy of the ECO stage's database and extraction:

- Global routing's incremental mode on a database read from disk routes only nets that
  it marks changed: with the wires of 233 nets destroyed and their clock layer range
  set to M6 and M7 (the nets counted as clock nets), it reported ``rerouting 0 nets``,
  and a pin disconnected and connected again marked nothing either.
- Route guides written by script for the same 233 nets (a stack at each pin, an M6 run
  from the driver's row and an M7 run down each load's column, three gcells wide):
  detailed routing's first pass stood at 15,111 violations at 70% after 11 minutes, and
  was stopped.
