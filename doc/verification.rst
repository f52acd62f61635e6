Verification
============

The reference model in ``model/euphonium_model`` computes what :doc:`specification`
describes, bit for bit, and ``model/gen_vectors.py`` writes the vector cases under
``tests/cases/`` from it. The two testbenches replay those cases and check every
call, every statistics burst and every mixture written back. Both were written from
the specification and the interface notes, not from the RTL.

Model tests
-----------

``model/tests`` holds worked examples of each floating-point operation and of the
normalizer, the bounds of the sums at full-scale intensity over 1,024 clusters, a
worked solve, a check that expectation-maximization raises the mixture
log-likelihood on synthetic data, and a check that the committed vectors equal what
the generator writes now. They run under pytest in a few seconds.

Vector cases
------------

.. list-table::
   :header-rows: 1

   * - case
     - subtiles
     - clusters each
     - iterations
     - purpose
   * - ``caller_short``
     - 3 (one instance)
     - 64, 33, 1
     - 2, 1, 0
     - partition bench, odd counts, a single cluster, ``ITER`` = 0
   * - ``caller_edge``
     - 5 (one instance)
     - 1, then 48
     - 2, then 0
     - partition bench, a single cluster through two solves, and four seeds whose largest log-likelihood leads the next by one or two steps of 1/256 bit
   * - ``top_short``
     - 8
     - 40 to 61
     - 2
     - every instance once
   * - ``top_pair``
     - 16
     - 24 to 40
     - 1
     - two back-to-back subtiles on each instance
   * - ``corner``
     - 10
     - 32
     - 2
     - full-scale intensities, zero weight, a non-positive determinant, tied posteriors, saturated Q, negative quadratic form, clusters exactly on their means, exact halves
   * - ``workload``
     - 16
     - 1,024
     - 4
     - sustained throughput on all eight instances

The synthetic data is well separated, and the model calls every cluster of the
ordinary cases with its true base. The ``corner`` case is built to break the fit, so
its accuracy is not a measure of the caller.

Two ``corner`` subtiles reach the solver's exact cases. In subtile 8 every cluster
sits on its component's mean, so each variance is floored at one and each
determinant is exactly one. In subtile 9 components 0 and 1 are equal and their
eight clusters are exact ties, so each takes p = 32768, s0 is 2\ :sup:`18` and the
reciprocal of the weight is exact. The cluster offsets sum to eight times (31, 45),
so the first solve moves that mean by exactly (31, 45), and a reciprocal one step
low moves it by (30, 44). The model tests check that both subtiles and the near
ties of ``caller_edge`` still reach these values after any change to the generator.

Top-level bench
---------------

``tb/euphonium_tb.sv`` drives ``clk`` and ``s_axi_aclk`` from one process, writes
the seeds through the mixture window, streams the subtiles and checks each
instance's calls in order. Each run is one entry of ``designs/euphonium.json``.
Subtiles with ``ITER`` = 0 that the bench makes for itself take their calls from its
own model of the E-step and normalizer. One cluster in four of them lies between two
clouds, where the runner-up's posterior is neither one nor zero.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``smoke``
     - ``top_short`` with random stream gaps, calls and the final mixtures read back, and ``BUSY`` = 0xFF while every instance is in its iterations
   * - ``workload``
     - the ``workload`` case, and ``FIGURE subtile_cycles``
   * - ``pair``
     - back-to-back subtiles with the next header waiting, then window reads of both addresses, and a one-cluster subtile held at the dispatcher for an instance with both buffers full, with the next header (for another instance) behind it
   * - ``corner``
     - the ``corner`` case and ``STATUS.ZERO_WT``
   * - ``registers``
     - every register, SLVERR cases, write-before-read ordering, the four malformed-stream cases
   * - ``window``
     - a window write as a subtile's last word arrives, and accesses to a busy instance
   * - ``iter``
     - ``ITER`` written mid-subtile
   * - ``core_reset``
     - ``rst_n`` alone in mid-traffic at one cycle and longer, from a random start, with the edge counts of :doc:`interface`
   * - ``axi_reset``
     - ``s_axi_aresetn`` alone in each cycle of a write and of a read, and an old window reply after an AXI reset
   * - ``both_resets``
     - both resets together, released in each of the two ``clk`` cycles of an ``aclk`` cycle
   * - ``status_clear``
     - a ``STATUS`` event at each of the two ``clk`` edges of the clearing write

Partition bench
---------------

``tb/caller_tb.sv`` plays the top's part for one ``caller``: it streams the
subtiles, checks each statistics burst, answers with the model's parameter burst
after a random solve delay, serves window requests on the downlink, and checks the
calls and the final mixture. With ``+stalls`` the solve delay is random (2 to 120
cycles) and ``up_ready`` drops in one cycle in four, and ``+gaps`` adds gaps to the
stream. Each run is one entry of ``designs/caller.json``.

.. list-table::
   :header-rows: 1

   * - run
     - checks
   * - ``short`` (two runs)
     - ``caller_short`` streamed back to back, seeds and finals through the window
   * - ``window``
     - every mixture address, busy answers in each phase of a subtile, and a request taken while idle holding off the next start
   * - ``reset`` (two runs)
     - ``rst_n`` at one cycle and longer in mid-traffic, then a header and a request in the first cycle after the reset
   * - ``corner`` (two runs)
     - the ``corner`` case, one subtile at a time
   * - ``short_all``
     - ``top_short``, one subtile at a time
   * - ``pair`` (two runs)
     - ``top_pair``, one subtile at a time
   * - ``full``
     - two ``workload`` subtiles of 1,024 clusters, the second loaded while the first runs
   * - ``edge``
     - ``caller_edge``: the statistics of a single cluster, and the maximum and its lowest-index rule at leads of one and two steps

Planted faults
--------------

``make test-faults`` shows that the edge cases above fail on a design with the
matching fault planted. Each fault is a patch in ``tests/cases/bench_faults``,
applied to a copy of the RTL under ``build/tests-mut/faults``, and the target passes
only when the named run ends in ``BENCH FAIL`` with the expected message. A crash or
a time-out (120 s) is a miss. The model tests are run in the same way on
``tests/cases/flat_edges``, whose near ties, on-mean clusters and tie have been
removed.

.. list-table::
   :header-rows: 1

   * - fault
     - run
     - failure
   * - ``busy_skips_stage``: the datapath reads idle 21 cycles after a read
     - partition ``edge``
     - statistics burst word 1 (s0 of component 0) is zero
   * - ``near_tie_carry``: one carry of the maximum comparison inverted
     - partition ``edge``
     - calls of the near-tie subtiles
   * - ``dropped_header``: a header popped while the instance side is full
     - top ``pair``
     - the 20 calls of instance 5 are missing
   * - ``busy_bit_zero``: ``BUSY`` bit 0 never set
     - top ``smoke``
     - ``BUSY`` reads 0xFE
   * - ``exp_address``: bit 7 of the exponential table address lost
     - top ``window``
     - calls of the synthetic subtiles
   * - ``reciprocal_power``: an exact power of two not handled by the reciprocal
     - top ``corner``
     - final mixture of subtile 9

Simulation checks of the project
--------------------------------

Three simulations cover what the benches cannot see at the ports. Each must also fail
on a faulty input in ``tests/cases/``, for the fault planted there.

.. list-table::
   :header-rows: 1

   * - target
     - what it holds
     - faulty input
   * - ``four-state``
     - Each level is simulated in Icarus Verilog from a state in which every register
       and memory is unknown, with the clocks running. Each reset is applied once for
       its minimum length of one cycle of its own clock, at the top both together and
       apart in both orders. Every control output must be 0 or 1 in each of 400 idle
       cycles from the edge at which the level enters reset. At the top ``call_data``
       is checked as well, because it must be zero while its valid is low.
     - ``four_state_caller_loader.patch`` (``in_ready`` without reset),
       ``four_state_euphonium_axi_slave.patch`` (``s_axi_bvalid`` without reset)
   * - ``latency``
     - The ``top_short``, ``top_pair``, ``corner`` and ``workload`` cases run at the top
       level in Verilator, and every call at ``call_valid`` is paired with its cluster's
       read at the pins of the intensity buffer macro in the call pass. Every call must
       have the same latency, at most 24 cycles, printed as ``FIGURE call_latency``.
     - ``latency_call_output.patch`` (a third register stage on instance 3)
   * - ``caller-scan-shift``, ``euphonium-scan-shift``
     - The chains are traced in the netlist that the flow writes, from ``scan_in[k]``
       through buffers, lockup latches and the partitions' chains, and a pattern of runs,
       alternating bits and a pseudo-random sequence is shifted through every chain with
       ``scan_en`` high at the shift period. ``scan_out[k]`` must equal ``scan_in[k]``
       delayed by the chain's length and inverted by its parity, since every SDFH stage
       inverts. The longest chain is printed as ``FIGURE scan_chain_length_max``.
     - ``scan_shift_broken_chain.tcl`` (one flop skipped in chain 1, ``SE`` tied low
       on a flop of chain 2)

The four-state check runs RTL semantics in idle and functional mode only, so an unknown
condition of an ``if`` or ``case`` takes one branch and can hide an unknown. The latency
check runs without stream gaps, register traffic or resets during the measurement. The
scan shift runs in two-state Verilator on models built from the Liberty functions, with
no delays, so it checks connection and order, not shift timing. A build whose compiler
dies on a signal gives no verdict on the design, so the check builds once more with one
job and says so; a second failure of any kind fails it. ``make scan-shift-crash-case``
runs the partition's check with a compiler wrapper from ``tests/cases/crashing_compiler``
that dies on its first call, and must see the second build and a verdict. A second crash
is not planted.

Known weaknesses
~~~~~~~~~~~~~~~~

These mutants survive the benches. The partition's are from the draw of
``signoff run --seed 2``, the top's from the default draw.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - reason
   * - ``caller``
     - ``caller_booth_recoder``, digit 7 of ``u_recode_a``: ``negative`` set for the triple 111
     - Equivalent. The digit's magnitude is zero, so the row becomes all ones from bit 14 up, and the carry that the next row takes for a negative digit adds 2\ :sup:`14`. The two cancel modulo 2\ :sup:`51`, whatever the coefficient and the product.
   * - ``caller``
     - ``caller_uplink``, ``pending_busy`` loaded in every cycle except that of ``reply_valid``
     - Not observable within the link rules. The reply word is built at least two cycles after ``reply_valid``, and the sequencer's reply flags change only with the next host request, which the top sends only after the reply has arrived (:doc:`specification`, Link bursts). A second request before the reply would show it.
   * - ``caller``
     - ``caller_uplink``, ``pending_write`` loaded in every cycle
     - As above.
   * - ``euphonium``
     - ``euphonium_solver``, ``reciprocals_ready`` with lane 0 waiting for a reciprocal that has one cycle left
     - Only timing. A solve can end a cycle later, with the same parameters. The specification gives the solver a budget of 120 cycles, not an exact time, so no port check can tell.
   * - ``euphonium``
     - ``caller_loader`` of ``u_caller7``, a header counted as a data word
     - Equivalent at the top. The header is written into the buffer being filled, at the address that follows the previous subtile's last word, and the new subtile's data either overwrites it or ends before it. It would show only with ``in_last`` on a header, which the dispatcher never forwards.
   * - ``euphonium``
     - ``float_multiplier`` of lane 2, ``third_pass`` inverted at the result registers
     - Equivalent under the lane's schedule. The inverted enable loads the exponent and sign in every cycle but the third pass. The lane issues at least three steps apart and reads each product four steps after its issue, and in that step both versions hold the operands of that issue.

