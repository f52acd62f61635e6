The singular-fit flag from every determinant
============================================

The stepping of release 1.1 (``stepping-6``) set ``STATUS.SINGULAR`` from the OR of the
four lanes' ``kept_singular`` bits. Each lane loads that register with
``~zero_weight & (difference.sign | ~difference.mantissa[23])``, which is the D flag
of the parameter burst, so a component kept for zero weight never reached the status
bit, whatever its determinant. The requirements set the flag for any non-positive
determinant, and the solver computes the determinant of every component. On the
stepping's RTL, subtile 77 of instance 5 with one iteration (seeded through the window
with four equal components at (40000, 40000), (40000, 8000), (8000, 40000) and
(8000, 8000)) keeps component 3 for zero weight with a negative determinant, and
``STATUS`` reads 0x4 where 0xC is due.

Change
------

The patch adds ``determinant_seen`` to the solver. It is set in a cycle in which a
lane's ``determinant_ready`` is high and the shared subtractor's difference is not
positive, is cleared by ``solved``, and ``singular`` takes it at ``solved``. The
keep rule and the burst's W and D flags are unchanged. A lane's determinant is ready
at step 39 of its 86 and lane 3 starts three cycles after lane 0, whose end gives
``solved``, so every test comes more than 40 cycles before ``solved`` and none falls
in its cycle, where a set would win over the clear. The model now computes the
determinant of a zero-weight component as well (with s0 = 0 every sum is zero and the
determinant is 1) and writes ``determinants.hex``, one digit per solve. The bench
expects ``SINGULAR`` from that file, checks the vectors' D flags against it and W,
checks each corner subtile's flag when it runs alone, and runs subtile 77 in the
``corner`` run.

.. code-block:: text

   earlier RTL: FAIL cycle 13308: subtile 77, component 3 kept for zero weight with a
                non-positive determinant: STATUS expected 0000000c, seen 00000004
   new RTL:     BENCH PASS (corner), then PASS bench 16 of 16 items passed

The ECO script builds the same logic from spares. On the placement of
``euphonium-route-16``, ``log_pending`` lies 57 um from the subtractor's output flops
and 86 um from ``zero_weight``, so the set gate, ``determinant_seen`` and its next-state
gate stand beside ``log_pending``, whose D (the reset with the OR of the lanes'
``determinant_ready``) arrives last, and the flop outputs travel. The reset and
``solved`` are the two inputs of ``zero_weight``'s D gate that do not read
``kept_zero_weight``. The reset is the one whose source, behind its buffers, also feeds
``log_pending``'s D gate.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco``, benches of the patched trees
     - ``caller`` 15 of 15 items, ``euphonium`` 16 of 16 items (``bench_subtile_cycles``
       21,219), both changes together the same
   * - ``make eco``, spare count of the patch
     - 19 spare gates (NAND2x1 4, NOR2x1 2, INVx1 6, AOI21x1 3, OAI21x1 1, SDFHx1 3),
       limit 30
   * - ``make eco``, reach on the rebuilt placed top
     - every kind within 20 um of an anchor
   * - ``make eco``, faulty cases
     - the oversized change (89 gates) and the spare shortage fail, as they must
   * - mutants and coverage of the patched top (``signoff run --only mutants,coverage``
       in the patched tree)
     - both pass (1,171 s and 396 s)
   * - the ECO script on the rebuilt placed top, without routing
     - 19 spares taken, 37 nets touched, the farthest 19.6 um from its anchor

Not run: the stepping of the top with this change, its sign-off, the layer XOR and
the spare count on a stepping layout. The routed top was not ready in this session
(below). The patched RTL was also synthesized for the equivalence check
(``make stepping-synth-euphonium``), which has not run.

Rebuilt bases
-------------

The build folder was lost with the machine, and ``make caller caller-final
caller-abstract euphonium`` started from an empty one on the committed files. The
partition's detailed routing took 76 minutes on 8 threads, beside a CI trial, against
35 minutes recorded for ``caller-route-3``.

.. list-table::
   :header-rows: 1

   * - figure
     - recorded
     - rebuilt
   * - ``caller`` cells synthesized
     - 54,437
     - 54,437
   * - ``caller`` cells and area, final
     - 58,755, 8,295 um\ :sup:`2`
     - 58,755, 8,294.8 um\ :sup:`2`
   * - ``caller`` ECO step
     - nothing changed
     - setup +16.9 ps, hold +1.5 ps before, nothing changed
   * - ``euphonium`` cells synthesized
     - 28,604
     - 28,604
   * - partition clock pins, tree stage
     - 353.0 to 354.4 ps
     - 353.0 to 354.4 ps
   * - top registers after the splits, tree stage
     - 581.4 to 720.4 ps
     - 581.4 to 720.4 ps

The partition's stepping then ran on the rebuilt partition (``make stepping-caller``
on 4 threads, ``make stepping-signoff-caller`` with 4 jobs, ``make
stepping-enable-slack``). It took its 4 NOR2x1 spares, destroyed the wires of the 33
nets at risk and routed in one attempt. Its sign-off ends SIGNOFF PASS with 28 checks,
and every figure that it recorded (setup +12.16 ps, hold +1.14 ps, 54,505 cells
synthesized, 319,263 um of wire, 51.82 mW) equals the row of ``stepping-6`` in
``signoff.csv``. The enables keep 316.8 to 334.1 ps of setup slack, as in
``stepping-6``.

The top's detailed routing started at 13:47 on 8 threads and had passed three
iterations by 15:23 (14,506, 2,168 and 1,328 violations), much slower than the 51
minutes recorded for ``euphonium-route-16`` on another machine. This revision was
written before it ended, so there is no routed top yet. The top's stepping, its
sign-off and both layer XORs did not run.

Project checks
--------------

The top's floorplan check on the rebuilt placed top (``make euphonium-check-floorplan``
with ``EUPHONIUM_LAYOUT_ODB`` naming ``3_place.odb``) passes, with ``scan_in[0]`` to
``scan_in[3]`` between the middles of ``u_caller0`` and ``u_caller1``. Under the rule
before this change, which wanted every scan port between ``u_caller1`` and
``u_caller2``, it failed on the four. Its faulty case fails:

.. code-block:: text

   FAIL  u_caller5 is R0 in the north row
   FAIL  AXI, scan and reset pins between u_caller1 and u_caller2 s_axi_awvalid
   FAIL  scan_in between u_caller0 and u_caller1 scan_in[2]
   FAIL  no cells in the channels between partitions (1155 found)
   FAIL  no cells within 1.08 x 1.08 um of a macro (14979 found)

The clock tree check, now over the sinks of both clocks, ran once on the rebuilt top's
tree stage and the partition's tree stage with estimated wires (``FLAT_FROM=early``),
as a trial of the script and not as a figure of the design:

.. code-block:: text

   info  all clocks earliest 667.9 ps at spare_111_flop1/CLK (clk), latest 887.5 ps at spare_181_flop1/CLK (clk)
   FIGURE clock_insertion_ps 887.5
   FIGURE clock_skew_ps 219.6

Neither check has run on a routed top in this revision.
