Design review
=============

The plan was reviewed before design work by reviewers who had no part in it, working
concrete cases through it. Each row is a fault that was shown with a failing case,
its severity, what was changed, and the test or run that covers it. Rows S1 to S5
come from a second reading of the plan and requirements. A run or test named in the
last column is described in :doc:`verification` and in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 8 35 30 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - A busy check at the top let a window write reach an instance that started a one-cluster subtile three cycles later, so the host got OKAY and the write was lost to the write-back.
     - The sequencer alone arbitrates its mixture store. It takes a host request only while idle and holds off its next start until the reply is sent; otherwise it answers busy, returned as SLVERR.
     - top bench run ``window``
   * - R2
     - serious
     - A pipelined core reset released the dispatcher before the partitions, so a header could be taken while every partition was still in reset, and a window read could go to a partition in reset and never be answered.
     - Each reset reaches every unit of its domain through a pipeline of equal depth (four stages for ``rst_n``), handshake outputs stay inactive until the whole domain is out of reset, and a window transfer pending at a core reset ends with SLVERR.
     - top bench runs ``core_reset`` and ``both_resets``
   * - R3
     - serious
     - With synchronizers and a synchronous reset, ``RVALID`` and ``in_ready`` stayed active for two to three cycles after the reset pin fell, so transfers completed inside reset.
     - Both resets arrive synchronized and are timed as inputs. Every handshake output is gated by its domain's last reset stage, and the interface counts the edges from the pin.
     - top bench runs ``core_reset``, ``axi_reset`` and ``both_resets``
   * - R4
     - serious
     - ``s_axi_aclk`` entered about 275 um from ``clk``, so the chip route between them went unseen while crossings were timed as synchronous.
     - ``s_axi_aclk`` stands beside ``clk`` at the south-west corner, the allowed pin-to-pin skew is stated in :doc:`integration` and added as inter-clock uncertainty, and the ``aclk`` tree is matched to ``clk``.
     - sign-off hold at FF on the crossing paths (met in ``euphonium-route-6``); ``clock-tree-check`` on the routed levels: ``aclk`` 615.1 to 654.7 ps against ``clk``'s 539.8 to 653.8 ps (``euphonium-route-6``)
   * - R5
     - serious
     - The insertion budget left out the 5% late derate and the 25 ps that a timing view counts for the clock port's driving cell, so top registers balanced to the view landed near 614 ps.
     - The budget is 567 ps without derate (250 ps in a partition, 290 ps to a partition's clock pin), and partition views are written from an SDC without a driving cell on ``clk``, one corner per session.
     - ``clock-tree-check``: the top's insertion is 653.8 ps in ``euphonium-route-6``, the partitions' registers alone 613.3 ps, against a trunk of 350 ps to their pins where the budget allows 290 ps; a miss listed in ``signoff/pending``
   * - R6
     - serious
     - The cell budget left out about five hold buffers on each of 824 SRAM inputs, shift hold buffers and spine repeaters, about 31,000 placed cells per partition against 26,000.
     - SRAM input hold is met by design: the registers that drive SRAM pins sit in the wrappers beside the macros, and the SRAM clock pins are hung on the register tree. Cells are counted at synthesis and after placement.
     - placement and routing runs in ``runs/``: 3,357 hold buffers after the tree in ``caller-route-2``
   * - R7
     - serious
     - The base did not keep what the two metal-only changes need: the determinant sign had no register of its own, a spare flop behind a component's clock gate would stop once the floor gates that enable, and a constant reserved bit is swept by synthesis.
     - The determinant test has its own pipeline register in each solver lane, the reciprocal R is held in a register through a cluster's four updates, and spare flops sit on free-running leaves. Both changes are to be mapped onto the base database as a trial before freeze.
     - ``make eco``: floor 16 and flag 14 spare gates, both within reach (:doc:`metal_stepping`)
   * - R8
     - serious
     - A 25 um spare grid leaves cells up to 25 um from a group, and grid sites beside SRAM pin faces and port rows fall inside macros or outside the core.
     - Spare groups are placed by query at a pitch of 20 um or less, with further groups along every macro pin face, channel and port row, and a script measures every cell's distance to its nearest group.
     - ``caller-check-layout``: worst cell 14.2 um from a group in the partition, 15.3 um at the top
   * - R9
     - minor
     - The latency table counted the four serial exponentials as part of two cycles, so the call path was 22 cycles and not 19.
     - The table is recounted to 22 of 24, and the specification gives the exact latency for ``EVALUATORS`` = 1.
     - ``make latency``: 22 cycles on every call
   * - R10
     - minor
     - With two evaluators the bank still took one component a cycle, so passes stayed at four cycles per cluster.
     - With two evaluators the normalizer, product stage and bank are two components wide. Only ``EVALUATORS`` = 1 is built in this revision.
     - workload run (``FIGURE subtile_cycles``)
   * - R11
     - minor
     - A buffer freed at the call pass's last read let the next header rewrite its subtile index before the write-back, so the mixture went to the wrong address.
     - The sequencer latches the address at the seed read and writes the mixture back before the call pass, and a buffer is freed only after its last read.
     - top bench run ``pair``
   * - R12
     - minor
     - Statistics after every pass implied a fifth solve after the call pass, about 180 cycles that the throughput budget did not count.
     - The call pass accumulates and sends nothing.
     - workload run (``FIGURE subtile_cycles``)
   * - R13
     - minor
     - ``caller`` had no configuration input, so an ``ITER`` change reached an instance only through a header, up to a subtile late.
     - ``iter[3:0]`` input on ``caller``, sampled at each subtile's start.
     - top bench run ``iter``
   * - R14
     - minor
     - With ``scan_en`` held at 1 in the flow, OpenSTA passes no edge through the clock gates, so shift hops into gated registers get no hold repair but are timed at sign-off.
     - The flow's SDC leaves ``scan_en`` free, and the sign-off SDCs hold it by case analysis in each mode.
     - sign-off hold in ``shift`` at FF: +1.1 ps in ``caller-route-2``
   * - R15
     - serious
     - A single wire setting for every clock net would estimate the trees below the roots, the channel runs to the margin roots, the ``aclk`` trunk and the clock pin's net as 0.16 um wires. The ``aclk`` spine registers would then arrive about 74 ps late after routing, with the skew near 115 ps and every crossing between the two clocks short of hold by as much.
     - Only the named wide trunk nets would be estimated as wide wires, and their estimate is compared with extraction before the budget relies on it. The comparison showed that the platform's extraction rules hold one width a layer, so a 0.16 um M6 run extracts exactly as a 0.032 um one (2,377.8 against 2,376.3 ohm for 200 um). The wide trunk therefore gains nothing at sign-off, and the flow keeps the default width.
     - ``make rcx-width``; flat clock check of ``euphonium-route-9``
   * - R16
     - serious
     - A partition tree cut to 200 ps leaves the top's leaves behind, since they arrive 204 ps (median) to 262 ps (latest) after the partitions' pins before any delay, and the delay steps can only add delay. About 230 leaves would be late and the skew about 103 ps.
     - The partition keeps its tree, and its latency is never set below what the top's trees reach on the placed top.
     - flat clock check (insertion and skew over both clocks and both levels) of ``euphonium-route-9`` with ``caller-route-3``
   * - R17
     - minor
     - The west margin's 164 um run is the clock pin's own net at the default width, so there is no wide run to gain on M7, and a buffer at the pin costs 24 ps.
     - Wide runs would be the spine's alone, on M6. With R15's finding none is used.
     - ``make rcx-width``
   * - R18
     - minor
     - The flow's clock figures already carry the 5% late derate, so a budget stated without derate counted it twice and understated the allowance.
     - Every clock budget is stated in derated figures, as the flow and the flat check measure them.
     - flat clock check at SS with derate, ``euphonium-route-9``
   * - S1
     - serious
     - With the clock defined at its port and top registers delayed by about 567 ps to match the partitions, a ``call_`` output budget of 500 ps counted from the pin cannot be met.
     - The port budgets count from the mean clock arrival at the port registers, as the integration notes state, and the chip's clock tree is balanced to the published insertion delay. No change to the plan.
     - sign-off port budgets (``sdc`` and ``clocks`` checks) in ``caller-route-2``; the top's run follows its routed pass
   * - S2
     - serious
     - The top's IR-drop analysis represents each partition by its views, which carry no power, so the M7 grid would be loaded with the top's cells alone.
     - The top's sign-off counts each partition's power from the partition's own run, as a hardened block's default, including its six SRAMs at 3 mW each.
     - the top's ``ir`` check follows its routed pass; the partition reads 0.30% in ``caller-route-2``
   * - S3
     - serious
     - After an AXI-only reset, the reply to a window read held up behind the solver could answer the next read, of another instance, with OKAY.
     - The request-outstanding state is kept in the ``clk`` domain. A reply to a request sent before an AXI reset is discarded, and ``AWREADY`` and ``ARREADY`` stay low until it has come back.
     - top bench run ``axi_reset``
   * - S4
     - serious
     - With only the core in reset, the AXI slave still accepted accesses whose logic was in reset, so a window read could hang and a ``STATUS`` write was lost.
     - ``AWREADY``, ``WREADY`` and ``ARREADY`` are low while the ``clk`` domain is in reset. Transfers accepted before finish, window transfers with SLVERR.
     - top bench run ``core_reset``
   * - S5
     - serious
     - A ``STATUS`` clear strobe from the half-rate AXI domain is seen at two ``clk`` edges, so an event at the first edge was set and then cleared at the second.
     - The strobe is cut to the first ``clk`` cycle by the phase of an ``aclk`` toggle register, and a set wins over a clear in the same cycle.
     - top bench run ``status_clear``
