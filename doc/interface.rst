Interface
=========

This is what the outside of ``euphonium`` and of each ``caller`` partition sees: the
ports, the stream format, the registers and the order of events wherever two
requests can meet. Times are counted in edges of the named clock from the pin.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - edge
     - function
   * - ``clk``
     - in
     - 1
     -
     - south-west corner
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - south
     - core reset, active low, synchronous
   * - ``in_valid``
     - in
     - 1
     - ``clk``
     - west
     - intensity word valid
   * - ``in_ready``
     - out
     - 1
     - ``clk``
     - west
     - intensity word accepted when both are high
   * - ``in_data``
     - in
     - 64
     - ``clk``
     - west
     - header or data word
   * - ``in_last``
     - in
     - 1
     - ``clk``
     - west
     - last word of a subtile
   * - ``call_valid``
     - out
     - 8
     - ``clk``
     - east
     - a call of instance *i* on bit *i*
   * - ``call_data``
     - out
     - 64
     - ``clk``
     - east
     - instance *i*'s call byte on bits 8\ *i* + 7 to 8\ *i*
   * - ``s_axi_aclk``
     - in
     - 1
     -
     - south-west, beside ``clk``
     - AXI clock, 500 MHz
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``aclk``
     - south
     - AXI reset, active low, synchronous
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - 
     - 
     - ``aclk``
     - south
     - AXI4-Lite slave: ``awaddr`` and ``araddr`` 16 bits, ``wdata`` and ``rdata`` 32, ``wstrb`` 4, ``bresp`` and ``rresp`` 2; no ``prot`` signals
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4 each
     - ``clk``
     - south
     - scan chains

Intensity stream
----------------

A word is transferred at a rising ``clk`` edge at which ``in_valid`` and ``in_ready``
are both high. A subtile is a header word followed by ⌈count/2⌉ data words, the last
of which has ``in_last`` set. ``in_valid`` may rise and fall freely between words.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - 8:0
     - subtile index, 0 to 511
   * - 26:16
     - cluster count, 1 to 1,024
   * - all others
     - zero

A data word holds cluster 2\ *w* in bits 31:0 and cluster 2\ *w* + 1 in bits 63:32,
red in the low 16 bits of each half. With an odd count the upper half of the last
word is ignored.

Subtile *s* goes to instance *s* mod 8 and uses mixture address *s* div 8.
``in_ready`` follows the readiness of that instance only, so a subtile for a busy
instance holds the stream until one of its two buffers is free.

The dispatcher can hold up to two words after their handshake while it waits for a
full instance or for ``RUN``. A word's ``STATUS`` bit is set, and its subtile passed
on, when the dispatcher reaches it, so a malformed header that waits behind a full
instance sets its bit up to a subtile's time after its handshake.

Malformed input is handled at the dispatcher:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - header without ``in_last``, with a count of 0 or over 1,024, or a reserved bit set
     - the header is dropped, words are discarded up to and including the next word with ``in_last``, and ``STATUS.HDR_ERR`` is set
   * - header with ``in_last`` set
     - the header alone is dropped, the next word is taken as a header, and ``STATUS.LAST_ERR`` is set (with ``HDR_ERR`` too if its fields are malformed)
   * - ``in_last`` on a data word before the last one
     - ``STATUS.LAST_ERR`` is set and the instance receives zero words for the missing clusters, which the stream does not supply
   * - no ``in_last`` on the last data word
     - ``STATUS.LAST_ERR`` is set, the subtile ends at its counted word, and words are discarded up to and including the next word with ``in_last``

Calls
-----

Each instance emits one call per cluster in cluster order during its call pass, as
``call_valid[i]`` high for one cycle with the call byte on ``call_data``. There is no
back-pressure. The call byte is ``{base[1:0], quality[5:0]}`` with the base codes of
the specification. ``call_data`` of an instance is zero while its ``call_valid`` is
low. A call leaves exactly 22 ``clk`` cycles after its intensity word was read from
the buffer, and calls of one instance are four cycles apart.

Registers
---------

The AXI4-Lite slave takes one transfer at a time. A write needs both the address
and the data: ``AWREADY`` and ``WREADY`` rise together for one cycle once both are
valid, and ``BVALID`` follows. A read raises ``ARREADY`` for one cycle and
``RVALID`` follows. If a write and a read are both valid in the same idle cycle, the
write is taken first. A write with ``WSTRB`` other than 4'hF is answered SLVERR and
has no effect. Unmapped addresses read as zero with SLVERR, and writes to them are
answered SLVERR. Writes to read-only registers are ignored and answered OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x0000
     - ``ID``
     - RO
     - 0x4542_4301
     - identification
   * - 0x0004
     - ``CTRL``
     - RW
     - 0x0000_0001
     - bit 0 ``RUN``: 0 holds off the next header after the current subtile. The dispatcher can still take that header and the word after it at the port, and passes them on when ``RUN`` is 1
   * - 0x0008
     - ``ITER``
     - RW
     - 0x0000_0004
     - bits 3:0, iterations per subtile, 0 to 15
   * - 0x000C
     - ``STATUS``
     - W1C
     - 0
     - bit 0 ``HDR_ERR``, bit 1 ``LAST_ERR``, bit 2 ``ZERO_WT``, bit 3 reserved (reads 0)
   * - 0x0010
     - ``BUSY``
     - RO
     - 0
     - bit *i*: instance *i* is receiving a subtile, holds one loaded or has one in progress. The bit falls at most 12 ``clk`` cycles after the instance's last call
   * - 0x0014
     - ``SUBTILES``
     - RO
     - 0
     - well-formed headers passed to their instance, modulo 2\ :sup:`32`. A header is counted when the dispatcher passes it on, and a header with ``in_last`` is not counted
   * - 0x8000 to 0xFFFF
     - mixture window
     - RW
     -
     - instance bits 14:12, mixture address bits 11:6, row word bits 5:2

Bits that the table does not name read as zero, and writes to them are ignored.
Address bits 1:0 are ignored.

``CTRL`` and ``ITER`` are held in the ``aclk`` domain and reset by
``s_axi_aresetn``. ``STATUS``, ``BUSY`` and ``SUBTILES`` are held in the ``clk``
domain and reset by ``rst_n``.

``ZERO_WT`` is set when a solve keeps a component for zero weight. A ``STATUS`` bit
is set by its event and cleared by writing one to it. The clear takes effect in a
single ``clk`` cycle, and an event in that same cycle wins, so an event is never lost
to a clear, whichever of the two ``clk`` cycles of the write it meets.

Each instance samples ``ITER`` when it starts a subtile. A write to ``ITER`` while a
subtile is in progress changes the next subtile on each instance, not the current one.
A write to ``CTRL`` or ``ITER`` takes effect in the ``clk`` domain by the ``clk`` edge
after ``BVALID`` rises, and a header or a subtile start that meets the write sees
either value.

Mixture window
~~~~~~~~~~~~~~

A window access goes to the instance's sequencer, which serves it only while idle.
A subtile is in progress from its seed read until its last call.
An access to an instance that has a subtile in progress is answered SLVERR, and a
write then leaves the store unchanged; a read returns zero. A window access takes
tens of ``clk`` cycles, longer when the solver is serving other instances.

Window access and subtile start on one instance meet at the sequencer, and the order
is free: either the access is served first, and the subtile is seeded with what a
write stored, or the subtile starts first and the access is answered SLVERR. A
subtile never starts between the read and the write of a window write.

The reply to a window request sent before an AXI reset is discarded. Until it has
come back, ``AWREADY`` and ``ARREADY`` stay low, so a new access never receives an
old reply.

Resets
------

.. list-table::
   :header-rows: 1

   * - event
     - outcome at the ports
   * - ``rst_n`` first sampled low at ``clk`` edge *n*
     - the ``clk`` domain enters reset at edge *n* + 4: ``in_ready`` is low at edge *n* + 4 and later, so no stream word is taken there, and ``call_valid`` is low from the cycle after; ``AWREADY``, ``WREADY`` and ``ARREADY`` are low at every ``aclk`` edge from then on while the domain is in reset. A window transfer accepted before edge *n* + 2 and not yet answered ends with SLVERR, with read data zero, and a write so ended may or may not have been stored. One accepted at edge *n* + 2 or *n* + 3 ends so, or is served after the reset and answered OKAY
   * - ``rst_n`` first sampled high at ``clk`` edge *m*
     - the ``clk`` domain leaves reset at edge *m* + 4, at which every register takes its first value out of reset and an AXI access can be taken; ``in_ready`` is a register, so the first stream word can be taken at edge *m* + 5
   * - ``s_axi_aresetn`` first sampled low at ``aclk`` edge *n*
     - the AXI slave enters reset at ``aclk`` edge *n* + 2: every AXI READY and VALID output is low at that edge and later, and the transfer in progress is dropped
   * - ``s_axi_aresetn`` first sampled high at ``aclk`` edge *m*
     - the AXI slave leaves reset at ``aclk`` edge *m* + 2, and the first access can be taken at edge *m* + 3

The minimum length of either reset is one cycle of its clock. The intensity stream
and the AXI bus may be active in any cycle around a reset.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - core reset from the top's pipeline, active low
   * - ``iter``
     - in
     - 4
     - ``ITER``, sampled at each subtile's start
   * - ``in_valid``, ``in_ready``, ``in_data``, ``in_last``
     - in, out, in, in
     - 1, 1, 64, 1
     - this instance's subtiles from the dispatcher, always well formed
   * - ``up_valid``, ``up_ready``, ``up_data``, ``up_last``
     - out, in, out, out
     - 1, 1, 64, 1
     - statistics bursts and window replies
   * - ``down_valid``, ``down_data``, ``down_last``
     - in
     - 1, 64, 1
     - parameter bursts and window requests
   * - ``call_valid``, ``call_data``
     - out
     - 1, 8
     - calls
   * - ``busy``
     - out
     - 1
     - a subtile in progress or loaded
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains
