Euphonium-BC specification
==========================

Euphonium-BC is the base caller of the sequencing chip. For every subtile of up to
1,024 clusters it fits a four-component bivariate Gaussian mixture to the corrected
two-channel intensities by expectation-maximization, seeded with the subtile's mixture
from the previous sequencing cycle, and then calls each cluster's base with a 6-bit
quality. The block is built in ASAP7 at 1.0 GHz as two levels: the hardened partition
``caller``, placed eight times as ``u_caller0`` to ``u_caller7``, and the top level
``euphonium``, which holds the stream dispatcher, the shared solver, the AXI4-Lite
registers, the call output registers and the reset distribution.

This document is the plan of record. Ports, registers and the behaviour seen at them
are given in :doc:`interface`, and clock pins, resets and views for chip integration
in :doc:`integration`. The reference model in ``model/`` computes exactly what this
document describes, bit for bit.

The RTL is frozen at commit df4f131. Later changes to the logic go into the metal
stepping as patches in ``eco/``, applied to a copy, while the base RTL and flow stay as
they are so that the base database can be rebuilt.

Components and bases
--------------------

Channel x is the red dye and channel y the green dye. The two-dye code gives one
mixture component per base, and the component index is the base code on the call
outputs.

.. list-table::
   :header-rows: 1

   * - component
     - channels
     - base
     - code
   * - 0
     - red and green
     - A
     - 0
   * - 1
     - red only
     - C
     - 1
   * - 2
     - green only
     - T
     - 2
   * - 3
     - dark
     - G
     - 3

Data flow
---------

The intensity stream carries one subtile at a time: a header word, then the data
words, two clusters to a word. The dispatcher sends subtile *s* to instance *s* mod 8.
The instance's loader writes it into whichever of its two intensity buffers is free,
while the sequencer works on the other.

The sequencer reads the seed mixture from the mixture store at address *s* div 8 and
latches that address. It then runs ``ITER`` iteration passes (normally four). In each
pass every cluster goes through the E-step, whose posteriors are summed by the
accumulator bank. After each pass the bank's 24 sums go to the solver at the top over
the uplink, and the new parameters come back over the downlink. After the last solve
the sequencer writes the mixture back to the latched address, and then runs the call
pass, which emits one call per cluster and accumulates nothing. The buffer is freed
after the call pass's last read.

With ``ITER`` = 0 the call pass runs directly on the seed, and the unchanged seed is
still written back.

Number formats
--------------

All arithmetic is on integers. Shifts of signed values are arithmetic (they round
toward minus infinity), and "saturates to" means clamping to the given range.

Intensities
~~~~~~~~~~~

Each cluster has two unsigned 16-bit intensities, *x* (red) and *y* (green).

Mixture parameters
~~~~~~~~~~~~~~~~~~

The E-step works in units of 1/256 bit (log base 2, Q.8). Each component carries seven
fields, packed into 128 bits:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - format
     - meaning
   * - 15:0
     - ``mx``
     - unsigned 16
     - red mean
   * - 31:16
     - ``my``
     - unsigned 16
     - green mean
   * - 47:32
     - ``A``
     - unsigned 16
     - red quadratic coefficient
   * - 63:48
     - ``C``
     - unsigned 16
     - green quadratic coefficient
   * - 81:64
     - ``B``
     - signed 18
     - cross coefficient
   * - 87:82
     - ``SH``
     - unsigned 6
     - coefficient shift
   * - 107:88
     - ``K``
     - signed 20
     - log-weight constant, Q.8 bits
   * - 127:108
     -
     - zero
     - reserved, written as zero, ignored on read

With the inverse covariance Λ of the component, ``A``, ``B`` and ``C`` hold
Λxx·κ, 2Λxy·κ and Λyy·κ scaled by 2\ :sup:`SH`, where κ = 128/ln 2 = 184.665 converts
half the quadratic form from nats to 1/256 bit. ``K`` is
256·log2(*w*) − 128·log2(det Σ) with the weight *w* taken without its common
normalization, which cancels in the posteriors.

E-step
~~~~~~

For component *k* with parameters as above:

.. code-block:: text

   dx  = x - mx                                  signed 17
   dy  = y - my                                  signed 17
   Pxx = dx * dx                                 unsigned 32
   Pxy = dx * dy                                 signed 33
   Pyy = dy * dy                                 unsigned 32
   S   = A*Pxx + B*Pxy + C*Pyy                   signed 51
   Q   = 0                       if S < 0
         min(S >> SH, 2^20 - 1)  otherwise       unsigned 20
   l   = K - Q                                   signed 22

Normalization
~~~~~~~~~~~~~

The four log-likelihoods l0 to l3 are normalized into posteriors p0 to p3:

.. code-block:: text

   M    = max(l0, l1, l2, l3);  kmax = lowest k with lk = M
   dk   = M - lk                                  unsigned 22
   ek   = 0 if (dk >> 8) >= 17, else ET[dk & 255] >> (dk >> 8)    unsigned 17
   E    = min(e0 + e1 + e2 + e3, 262143)          unsigned 18
   g    = 1 if E >= 131072, else 0
   n    = E >> g                                  65536 to 131071
   i    = (n >> 10) & 63;  f = n & 1023
   R    = (RT[i] - ((RD[i] * f) >> 10)) >> g      unsigned 17
   pk   = min((ek * R) >> 16, 65535)              unsigned 16

The tables are fixed. Each entry is rounded to nearest, with halves rounded up:

.. code-block:: text

   ET[f] = round(65536 * 2^(-f/256))             f = 0..255, ET[0] = 65536
   RT[i] = round(2^32 / (65536 + 1024*i))        i = 0..64, RT[0] = 65536, RT[64] = 32768
   RD[i] = RT[i] - RT[i+1]                       i = 0..63

R approximates 2\ :sup:`32`/E by a chord between table points, so the largest posterior
is ``min(R, 65535)``. It lies below one half exactly when R < 32768.

Call and quality
~~~~~~~~~~~~~~~~

The call is ``kmax``. With p1 = p\ :sub:`kmax` and p2 the largest posterior of the
other three components, the quality is ``(p1 - p2) >> 10``, from 0 to 63. The call
byte is ``{base[1:0], quality[5:0]}``.

Accumulation
~~~~~~~~~~~~

In an iteration pass each cluster adds six terms to each component's sums. The
centred products of the E-step are reused, so the first and second moments are taken
about the component's current mean.

.. list-table::
   :header-rows: 1

   * - sum
     - term
     - term range
     - bound over 1,024 clusters
   * - ``s0``
     - p
     - below 2\ :sup:`16`
     - below 2\ :sup:`26`
   * - ``sx``
     - (p·dx) >> 3
     - magnitude below 2\ :sup:`29`
     - magnitude below 2\ :sup:`39`
   * - ``sy``
     - (p·dy) >> 3
     - magnitude below 2\ :sup:`29`
     - magnitude below 2\ :sup:`39`
   * - ``sxx``
     - (p·Pxx) >> 19
     - below 2\ :sup:`29`
     - below 2\ :sup:`39`
   * - ``sxy``
     - (p·Pxy) >> 19
     - magnitude below 2\ :sup:`29`
     - magnitude below 2\ :sup:`39`
   * - ``syy``
     - (p·Pyy) >> 19
     - below 2\ :sup:`29`
     - below 2\ :sup:`39`

Every sum is a 40-bit two's complement register. The bounds follow from p < 2\ :sup:`16`,
|dx| ≤ 65535 and Pxx < 2\ :sup:`32`, so that no sum can overflow with 1,024 clusters at
full-scale intensity, whatever the parameters. The sums are cleared at the start of
each iteration pass. Truncating the second moments by 19 bits costs at most 8
intensity² per cluster, far below any fitted variance.

Solver
~~~~~~

The solver works on a small floating-point format: a sign, a 24-bit magnitude *m* and
an integer exponent *e*, for the value ±\ *m*·2\ :sup:`e`. A non-zero value is
normalized, 2\ :sup:`23` ≤ *m* < 2\ :sup:`24`; zero has *m* = 0 and *e* = 0. Every
operation truncates the magnitude toward zero.

.. list-table::
   :header-rows: 1

   * - operation
     - result
   * - ``NORM(s, M, E)``
     - zero if M = 0; else with b = bit length of M, m = M >> (b − 24) and e = E + b − 24 when b > 24, or m = M << (24 − b) and e = E − (24 − b) when b < 24
   * - ``F(v)``
     - ``NORM(v < 0, |v|, 0)`` for an integer v
   * - ``MUL(a, b)``
     - ``NORM(sa xor sb, ma·mb, ea + eb)``
   * - ``ADD(a, b)``
     - with E = max(ea, eb), each magnitude is shifted right by E minus its exponent (to zero at 24 places or more) and signed, the two are added, and the sum is ``NORM(sum < 0, |sum|, E)``; a zero operand is the other operand
   * - ``SUB(a, b)``
     - ``ADD(a, −b)``
   * - ``SCALE(a, n)``
     - a with e + n, zero stays zero
   * - ``RECIP(a)``
     - ``NORM(sa, floor(2^47 / ma), −47 − ea)``
   * - ``LOG2Q8(a)``, a > 0
     - (ea + 23)·256 + LT[(ma >> 15) & 255], with LT[i] = round(256·log2(1 + i/256))
   * - ``FIX(a, n)``
     - a·2\ :sup:`n` truncated toward zero to an integer
   * - ``MAXONE(a)``
     - a if a ≥ 1, else ONE

The constants are ONE = (+, 2\ :sup:`23`, −23) and KAPPA = (+, 12102203, −16), which
is 128/ln 2 rounded to 24 bits.

For each component the solver receives the six sums and the component's current mean,
and computes:

.. code-block:: text

   W   = s0 < 65536                          zero weight: keep the component
   n   = F(s0)
   r   = RECIP(n)
   dmx = SCALE(MUL(F(sx), r), 3)             mean shift, red
   dmy = SCALE(MUL(F(sy), r), 3)
   exx = SCALE(MUL(F(sxx), r), 19)           second moments about the old mean
   exy = SCALE(MUL(F(sxy), r), 19)
   eyy = SCALE(MUL(F(syy), r), 19)
   cxx = MAXONE(SUB(exx, MUL(dmx, dmx)))     variance, floored at 1
   cyy = MAXONE(SUB(eyy, MUL(dmy, dmy)))
   cxy = SUB(exy, MUL(dmx, dmy))
   det = SUB(MUL(cxx, cyy), MUL(cxy, cxy))
   D   = not W and det <= 0                  non-positive determinant: keep the component
   rd  = RECIP(det)
   a   = MUL(MUL(cyy, rd), KAPPA)
   c   = MUL(MUL(cxx, rd), KAPPA)
   b   = SCALE(MUL(MUL(cxy, rd), KAPPA), 1) with its sign inverted
   SH  = -9 - max(ea, ec), saturated to 0..63
   A   = FIX(a, SH) saturated to 0..65535
   C   = FIX(c, SH) saturated to 0..65535
   B   = FIX(b, SH) saturated to -131072..131071
   K   = LOG2Q8(n) - (LOG2Q8(det) >> 1), saturated to 20 bits signed
   mx' = mx + FIX(dmx, 0), saturated to 0..65535
   my' = my + FIX(dmy, 0), saturated to 0..65535

A component with W or D keeps its previous parameters, and the parameter burst says
which. SH puts the larger of ``A`` and ``C`` between 2\ :sup:`14` and 2\ :sup:`15`, so that
|B| stays below 2\ :sup:`16` for any positive-definite fit. The determinant test has
a pipeline register of its own, apart from the zero-weight test, so that a later
status bit can be taken from it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - memory
     - macro
     - count
     - contents
   * - intensity buffers
     - ``fakeram_256x64``
     - 4
     - two ping-pong buffers of 512 words, two macros each; word *w* of a buffer is in
       its first macro for *w* < 256 and in its second for *w* ≥ 256
   * - mixture store
     - ``fakeram7_64x256``
     - 2
     - 64 subtile mixtures; the first macro holds components 0 (bits 127:0) and 1, the
       second components 2 and 3

Cluster 2\ *w* is in bits 31:0 of buffer word *w* (x in 15:0, y in 31:16) and cluster
2\ *w* + 1 in bits 63:32. Every macro stands behind a wrapper module, and the project
writes its own behavioural models of both: a write stores the word, a read returns the
word as it was before any write in the same cycle, and the output is only used in the
cycle after a read. Neither macro has a write mask, so a 32-bit window write is a read,
a merge and a write of the whole row.

Partition ``caller``
--------------------

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - loader
     - ``caller_loader``
     - takes the subtile from ``in_`` into the free buffer and keeps each buffer's subtile index and cluster count
   * - sequencer
     - ``caller_sequencer``
     - runs the passes, reads the seed, sends the statistics, loads the new parameters, writes the mixture back, and serves host requests while idle
   * - E-step
     - ``caller_estep``
     - one component's log-likelihood per cycle
   * - normalizer
     - ``caller_normalizer``
     - maximum, exponentials, sum, reciprocal and posteriors, one component per cycle
   * - call unit
     - ``caller_call_unit``
     - base and quality
   * - accumulator bank
     - ``caller_accumulator_bank``
     - 24 sums of 40 bits
   * - link endpoints
     - ``caller_uplink``, ``caller_downlink``
     - burst framing on ``up_`` and ``down_``

``EVALUATORS`` is a parameter of the package ``euphonium_pkg`` and sets the component
evaluators per instance. This revision builds ``EVALUATORS`` = 1, in which one
component passes each stage per cycle and a cluster takes four cycles. The value 2,
with the normalizer, product stage and bank two components wide and two cycles per
cluster, is not built, and the RTL is written for the value 1 alone.

Each accumulator register is updated by exactly one 40-bit adder and its enable. The
products p·dx, p·dy, p·Pxx, p·Pxy and p·Pyy are formed and registered ahead of the
adders, so the loop's slack does not depend on the E-step. The enable of component
*k*'s six sums is one signal, held through the cluster's four cycles, and the
normalizer keeps R in a register for those cycles.

Schedule
~~~~~~~~

Every pass reads the intensity word once per cluster, at the cluster's first cycle,
and the four components follow in the next four cycles. A pass over *N* clusters
issues its reads in 4\ *N* consecutive cycles, with no stall.

.. list-table::
   :header-rows: 1

   * - step
     - cycles
   * - buffer read to data register
     - 1
   * - cluster select, differences
     - 1
   * - four components through one evaluator
     - 3 after the first
   * - log-likelihood
     - 4
   * - maximum
     - 1
   * - four exponentials, one per cycle
     - 4
   * - sum, reciprocal
     - 3
   * - margin and quality
     - 2
   * - partition output register
     - 1
   * - top-level pipeline to the east edge
     - 2
   * - total
     - 22

The call latency is fixed at 20 cycles at the partition: a cluster whose buffer read
is issued at clock edge *t* (the macro captures ``ce_in`` and the address at *t*) has
its ``call_valid`` high at the partition port from edge *t* + 20 to edge *t* + 21.
At the top the call appears at ``call_valid[i]`` two edges later, 22 cycles after the
read, against the limit of 24. Calls of one instance are four cycles apart within a
pass.

A full subtile (1,024 clusters, four iterations) takes 5 × 4,096 = 20,480 cycles of
passes. Between passes come the pipeline drain, the statistics burst (27 words), the
solve and the parameter burst (9 words). The solver's budget is 120 cycles a request,
so that the time between passes stays within 1,000 cycles when no other instance
holds the solver.

Sequencer
~~~~~~~~~

The sequencer is idle when no subtile is in progress. While idle it takes, in order of
priority, a host request from the downlink and then a full buffer. A host request
taken while idle holds off the next subtile's start until its reply has been sent. A
host request that arrives while a subtile is in progress is answered busy at once,
and the store is not touched. The subtile starts with the seed read, at which the
sequencer samples ``iter`` and latches the mixture address.

Link bursts
~~~~~~~~~~~

Both links carry bursts of 64-bit words, and the first word of a burst names its kind
in bits 63:60. ``up_`` is a valid/ready link, and a burst on it is never interleaved.
``down_`` has no back-pressure, and the partition accepts a word in every cycle. At most one host request is outstanding on a downlink: the top sends the next only after the reply to the last has arrived.

.. list-table::
   :header-rows: 1

   * - link
     - kind
     - words
     - contents
   * - up
     - 1, statistics
     - 27
     - header, then for k = 0 to 3 the sums s0, sx, sy, sxx, sxy, syy sign-extended to
       64 bits, then the current means: word 25 is {my1, mx1, my0, mx0} and word 26
       {my3, mx3, my2, mx2}, 16 bits each, mx0 in bits 15:0
   * - up
     - 2, read reply
     - 1
     - bit 59 busy, bits 31:0 the data (zero when busy)
   * - up
     - 3, write reply
     - 1
     - bit 59 busy
   * - down
     - 1, parameters
     - 9
     - header bits 3:0 the W flags and bits 7:4 the D flags of components 0 to 3,
       then for k = 0 to 3 the parameter bits 63:0 and 127:64; a kept component's
       words are zero and are ignored
   * - down
     - 2, read request
     - 1
     - bits 37:32 the mixture address, bits 43:40 the 32-bit word of the 512-bit row
   * - down
     - 3, write request
     - 1
     - as a read request, with the data in bits 31:0

Row word *j* of a mixture address holds bits 32\ *j* + 31 to 32\ *j* of the row
{component 3, component 2, component 1, component 0}, so words 4\ *k* to 4\ *k* + 3 are
component *k*. The last word of every burst has ``_last`` set. All bits not named are
zero.

Top level ``euphonium``
-----------------------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - dispatcher
     - ``euphonium_dispatcher``
     - registers the stream at the west edge, checks each header, and forwards each subtile to its instance with back-pressure from that instance only
   * - solver
     - ``euphonium_solver``
     - serves the eight uplinks round-robin, solves statistics bursts, and returns parameter bursts
   * - AXI4-Lite slave and registers
     - ``euphonium_axi_slave``, ``euphonium_registers``, ``euphonium_window``
     - the register map and the mixture window of :doc:`interface`
   * - call output
     - ``euphonium_call_output``
     - two register stages per instance toward the east edge
   * - reset control
     - ``euphonium_reset_control``
     - the reset pipelines of both domains

The solver has four lanes, one per component, each with its own multiplier and
reciprocal divider, so that a request is solved in well under the 120-cycle budget.
It takes a burst from one uplink at a time, round-robin from the instance after the
last one served. A statistics burst is solved and answered on that instance's downlink
before the next uplink burst is taken. A reply burst goes to the mixture window. Host
requests and parameter bursts share each downlink, and the top never interleaves
them.

Resets
------

Both resets come from the chip's reset controller already synchronized to their
clocks, and are timed as ordinary inputs. ``rst_n`` reaches every register of the
``clk`` domain through a register pipeline of four stages: two at the top and two
inside each partition, and four for the top's own units. If ``rst_n`` is first
sampled low at edge *n*, every register of the domain takes its reset value at edge
*n* + 4, and leaves reset at the edge *n* + 4 after ``rst_n`` is first sampled high
again. ``s_axi_aresetn`` reaches the ``aclk`` domain through two ``aclk`` stages in
the same way. The minimum length of either reset is one cycle of its own clock, since
every register of the domain is reset in the same cycle. The memories keep their
contents through a reset.

.. list-table::
   :header-rows: 1

   * - reset
     - effect
   * - ``rst_n`` alone
     - every subtile in progress, loaded or in flight on the stream is lost, the solver and links are cleared, ``STATUS`` and the subtile counter are cleared, and ``ITER`` and ``CTRL`` keep their values. The row of a subtile lost to the reset holds its seed or the whole mixture that the subtile wrote back. A window transfer accepted before edge *n* + 2 and not yet answered ends with SLVERR, with read data zero, and a write so ended may or may not have been stored. One accepted at edge *n* + 2 or *n* + 3 ends so, or is served after the reset and answered OKAY
   * - ``s_axi_aresetn`` alone
     - the AXI slave drops any transfer in progress and ``ITER`` and ``CTRL`` return to their reset values; a window request already sent to an instance completes in the ``clk`` domain and its reply is discarded
   * - both
     - both of the above

Every handshake output of a port is inactive from the edge at which its domain
enters reset until the domain is out of reset. The AXI ``AWREADY``, ``WREADY`` and
``ARREADY`` are also low while the ``clk`` domain is in reset, and while a window
request sent before an AXI reset is still outstanding.

Clocks
------

``clk`` is the core clock at 1.0 GHz. The AXI clock ``aclk`` runs at 500 MHz from the
same source, rises with every other rising edge of ``clk`` and enters at the pin
``s_axi_aclk`` beside ``clk``. Paths between the two are timed as synchronous paths.
A write strobe from the ``aclk`` domain into the ``clk`` domain is seen at two
``clk`` edges, so it is reduced to a single ``clk`` cycle, the first, by the phase
of an ``aclk`` toggle register sampled in the ``clk`` domain.

Floorplan
---------

The eight partitions stand in two rows of four with the top's logic in a horizontal
spine between them, in data-flow order from west to east: dispatcher, solver, call
registers. Every partition has its signal pins on the edge that faces the spine, in
the order ``in_``, ``down_``, ``up_``, clock, reset and ``iter``, ``call_`` from west
to east. The north row is placed R0 and the south row MX. Inside a partition the six
macros stand in two columns along the side edges, pins facing the logic, with the
mixture macro at the far end of each column.

The sizes are derived from the first synthesis in :doc:`floorplan`.
