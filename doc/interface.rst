Interface
=========

Nith-SIC is one flat block, ``nith_sic``. It takes one PRB at a time from a
256-bit AXI4-Stream, detects up to eight layers per resource element (RE) by
MMSE successive interference cancellation, and sends the equalized symbols
with per-layer SINR on a second 256-bit AXI4-Stream. A 512-bit beamspace bus
passes through the block in exactly two register stages. This page gives
everything that is seen at the ports. The arithmetic behind the output values
is given in the specification (section Arithmetic).

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk``
     - Core clock, 983.04 MHz in ``func``, 100 MHz in ``shift``
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low, synchronized inside
   * - ``pclk``
     - in
     - 1
     - ``pclk``
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low, synchronized inside
   * - ``s_axis_tdata``
     - in
     - 256
     - ``clk``
     - Input stream data
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Input stream valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a PRB
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Input stream ready, from a flop
   * - ``m_axis_tdata``
     - out
     - 256
     - ``clk``
     - Output stream data, from flops
   * - ``m_axis_tvalid``
     - out
     - 1
     - ``clk``
     - Output stream valid, from a flop
   * - ``m_axis_tlast``
     - out
     - 1
     - ``clk``
     - Last beat of a PRB, from a flop
   * - ``m_axis_tready``
     - in
     - 1
     - ``clk``
     - Output stream ready
   * - ``apb_psel``
     - in
     - 1
     - ``pclk``
     - APB select
   * - ``apb_penable``
     - in
     - 1
     - ``pclk``
     - APB enable
   * - ``apb_pwrite``
     - in
     - 1
     - ``pclk``
     - APB write
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - APB byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - APB write data
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - APB read data, from flops
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - APB ready, from a flop
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - APB error, from a flop
   * - ``irq``
     - out
     - 1
     - ``pclk``
     - Interrupt, active high, level, from a flop
   * - ``beam_in``
     - in
     - 512
     - ``clk``
     - Beamspace bus from the west neighbour
   * - ``beam_out``
     - out
     - 512
     - ``clk``
     - ``beam_in`` delayed by exactly two ``clk`` cycles
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Scan shift enable, 0 in ``func``
   * - ``scan_in``
     - in
     - 8
     - ``clk``/``pclk``
     - Scan chain inputs, chain 7 on ``pclk``
   * - ``scan_out``
     - out
     - 8
     - ``clk``/``pclk``
     - Scan chain outputs, meaningful only while ``scan_en`` is 1

Number formats
--------------

A complex word is 32 bits with the real part in bits 15:0 and the imaginary
part in bits 31:16. Each part is a two's complement integer. The value of a
part depends on its format, written Qm.f for a signed number with m integer
bits including the sign and f fraction bits (Q1.15 spans -1 to 1 - 2^-15).

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
   * - Gram entries, matched-filter vectors
     - Q1.15 complex
   * - Noise variance
     - ``noise_var`` * 2^-(16 + ``noise_exp``), 16-bit unsigned mantissa and
       5-bit exponent
   * - Equalized output symbols
     - Q2.14 complex, unit average energy
   * - Per-layer SINR
     - unsigned Q10.6, linear, saturating at 1023.984

Gram entries, noise variance and vectors share one scale. The detector is
invariant to that scale, so the block does not apply the shared exponent. It
passes it to the output header for the demapper.

Input stream
------------

Every PRB is exactly 150 beats: one header beat, five Gram beats and 144
vector beats, with ``s_axis_tlast`` on beat 149 (counting from 0). The layer
count n (1 to 8) selects layers 0 to n-1. Fields of absent layers are ignored,
and the source should send them as zeros.

Header beat (beat 0)
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - ``noise_var``, noise variance mantissa, unsigned
   * - 23:16
     - ``exponent``, shared exponent, passed to the output header
   * - 26:24
     - ``layers_m1``, layer count minus one
   * - 31:27
     - ``noise_exp``, noise variance exponent
   * - 55:32
     - ``mod``, 3 bits per layer, layer j in bits 34+3j:32+3j
   * - 79:64
     - ``tag``, PRB tag, passed to the output header
   * - others
     - ignored

Modulation codes are 0 for QPSK, 1 for 16-QAM, 2 for 64-QAM and 3 for
256-QAM. Codes 4 to 7 are unknown. A present layer with an unknown code is
detected as QPSK, the PRB's ``mod_error`` flag is set in its output header,
and ``MOD_ERR_COUNT`` counts the PRB once.

Gram beats (beats 1 to 5)
~~~~~~~~~~~~~~~~~~~~~~~~~

The 36 entries of the upper triangle G(i,j), i <= j, are sent row by row:
(0,0), (0,1), ... (0,7), (1,1), ... (7,7). Entry e lies in beat 1 + e/8, bits
32(e mod 8)+31 to 32(e mod 8). The index of G(i,j) is
e = 8i - i(i-1)/2 + j - i. Bits 255:128 of beat 5 are ignored. The imaginary
part of a diagonal entry is ignored. G(j,i) is taken as the conjugate of
G(i,j).

Vector beats (beats 6 to 149)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Beat 6 + r carries the matched-filter vector of RE r (0 to 143), with layer j
in bits 32j+31 to 32j. REs are detected in groups of eight: group g holds REs
8g to 8g+7.

Framing errors
~~~~~~~~~~~~~~

Framing follows the beat count, so the block never waits for a ``tlast``.

- ``tlast`` on beat k < 149 ends the PRB early. The remaining beats of the PRB
  are taken as zeros without being read from the stream, and the PRB is
  detected and sent in full. The next beat is the next PRB's header.
- No ``tlast`` on beat 149 still ends the PRB there. The next beat is the next
  PRB's header.

Each case counts one framing error in ``FRAME_ERR_COUNT``. A zero Gram with a
nonzero noise variance is a valid input, so a PRB cut short in its Gram beats
is still detected, with meaningless results.

Output stream
-------------

For every PRB the block sends one header beat and then, for each group g from
0 to 17, one beat per present layer j from 0 to n-1, in layer order. That is
1 + 18n beats, with ``m_axis_tlast`` on the last one. PRBs leave in the order
in which they arrived.

Output header beat
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 127:0
     - SINR of layer j in bits 16j+15:16j, unsigned Q10.6, 0 for absent layers
   * - 143:128
     - ``tag`` from the input header
   * - 151:144
     - ``exponent`` from the input header
   * - 154:152
     - ``layers_m1``
   * - 183:160
     - modulation codes as detected, 3 bits per layer (unknown codes read 0),
       0 for absent layers
   * - 184
     - ``mod_error``, a present layer had an unknown modulation code
   * - others
     - 0

Data beats
~~~~~~~~~~

The beat of group g and layer j carries the equalized symbols of REs 8g to
8g+7 of layer j, RE 8g+r in bits 32r+31 to 32r, each a Q2.14 complex word.

Handshakes
----------

Both streams follow AXI4-Stream. ``m_axis_tvalid`` never falls without a
handshake once it is high, and ``m_axis_tdata`` and ``m_axis_tlast`` hold
while it waits. ``s_axis_tready`` may rise and fall at any time, and the block
takes a beat at every clock edge where both ``s_axis_tvalid`` and
``s_axis_tready`` are high.

``s_axis_tready`` is low while a PRB's Gram beats are written (each Gram beat
is held for eight cycles), while the factor engine has not yet taken the
previous PRB, when no working-bank buffer is free, and in every cycle in
which the bank write port is busy with a write-back. Sustained throughput is
given in the specification (section Throughput).

When no PRB is in flight, the block stops its core clock to save power.
``s_axis_tready`` falls at the 17th ``clk`` edge after the handshake of the
last output beat, or after the end of a core reset, when no beat is taken in
that time, and stays low while the block sleeps. A beat offered then wakes
the block, which takes it at the latest at the third ``clk`` edge at which
``s_axis_tvalid`` is high. With ``CTRL.ENABLE`` at 0 an offered header does
not wake the block.

Registers
---------

The APB register file runs on ``pclk``. Every access takes one wait state:
``apb_pready`` is high in the second access cycle. A write takes effect at
the edge at which ``apb_pready`` rises, and a read returns the registers as
they were before that edge. Reads of unmapped addresses return 0 with
``apb_pslverr`` high, and writes to them are ignored with ``apb_pslverr``
high. Writes to read-only registers are ignored without
an error.

.. list-table::
   :header-rows: 1
   :widths: 10 20 8 12 50

   * - Offset
     - Register
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x00000001
     - bit 0 ``ENABLE``: when 0, no new PRB is taken. A PRB already begun
       completes. From the ``pclk`` edge that completes a write,
       ``s_axis_tready`` follows the new value.
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``BUSY``: a PRB is between its header and its last output beat,
       at most 4 ``pclk`` periods late
   * - 0x008
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - bit 0 ``FRAME_ERR``, bit 1 ``MOD_ERR``: set when the matching counter
       copy changes
   * - 0x00C
     - ``IRQ_ENABLE``
     - RW
     - 0
     - bits 1:0, enable for the ``IRQ_STATUS`` bits
   * - 0x010
     - ``PRB_COUNT``
     - RO
     - 0
     - PRBs whose last output beat has been sent, modulo 2^32
   * - 0x014
     - ``FRAME_ERR_COUNT``
     - RO
     - 0
     - PRBs with a framing error, modulo 2^32
   * - 0x018
     - ``MOD_ERR_COUNT``
     - RO
     - 0
     - PRBs with an unknown modulation code, modulo 2^32
   * - 0x01C
     - ``ID``
     - RO
     - 0x4E534943
     - Block identifier

Bits without a name read as 0, and writes to them are ignored.

``irq`` is high while any bit of ``IRQ_STATUS`` is set together with its
bit of ``IRQ_ENABLE``. It comes from a flop, one ``pclk`` cycle after the
status changes.

A framing error is counted when the input stage reaches the beat that ends
the PRB, and a modulation-code error when it reaches the header. The input
stage holds up to two beats that the port has taken, so a count can follow
the handshake by as long as detection and the output stream hold the input
stage back. It always comes before the PRB's first output beat for a
modulation-code error and before its last output beat for a framing error.
``PRB_COUNT`` counts at the handshake of the PRB's last output beat. Because
the status bits follow the copies, a reset of either domain alone, which
moves a copy, can set them.

The counters are kept in the ``clk`` domain and copied to ``pclk`` by a
request and acknowledge handshake that repeats continuously on the ungated
core clock, so a copy is never more than 12 ``pclk`` periods old, even when
the block is idle. After a reset of either domain the copies are true within
12 ``pclk`` periods after the reset ends. The three copies are taken together
in one transfer.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - APB write of 1 to an ``IRQ_STATUS`` bit in the cycle in which the same
       bit is set by a counter change
     - The bit stays set. A set is never lost.
   * - APB read of a counter in the cycle in which its copy is updated
     - The read returns the value held before that edge.
   * - Bank write-back and input load on one bank write port
     - The write-back wins and ``s_axis_tready`` is low in that cycle.
   * - Output-buffer write by detection and read for streaming in one cycle
     - The write wins. The read is issued in the next cycle, and the stream
       pauses for at most one beat.
   * - Gram RAM written by the input stage while the factor engine reads it
     - Cannot happen. The input stage writes a PRB's Gram only while the
       factor engine is idle.
   * - Coefficient slot written while read
     - Cannot happen. The factor engine writes the slot of the next PRB while
       detection reads that of the current PRB, and a slot is reused only
       after its PRB's last output beat.
   * - ``CTRL.ENABLE`` cleared in the middle of a PRB
     - The PRB completes. The next header is not taken.

Resets
------

``rst_n`` and ``presetn`` are asynchronous to everything. Each is synchronized
in its own domain by three flops, and the domain is in reset while its third
stage is asserted. ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are
cleared from the second stage, one cycle ahead of the domain's reset, and
stay low until the third stage has released, so no port takes or offers a
transfer at an edge where the logic behind it is in reset. Both resets must be
held low for at least 4 cycles of their own clock. Every clock gate is open
while its domain is in reset.

Reset of ``clk`` alone
~~~~~~~~~~~~~~~~~~~~~~

- Every PRB in flight is dropped. An output PRB that was partly sent ends
  without its ``tlast``, and the demapper must discard it.
- ``s_axis_tready`` falls one cycle after the second synchronizer stage
  asserts. After the reset the block expects a header beat. The source must
  restart at a PRB boundary.
- The counters clear to 0. The ``pclk`` copies follow at the next transfer.
- The beam pipe has no reset and keeps running.
- If ``CTRL.ENABLE`` is 1, ``s_axis_tready`` rises at the first ``clk`` edge
  after the reset ends, so a header can be taken from the second.

Reset of ``pclk`` alone
~~~~~~~~~~~~~~~~~~~~~~~

- The registers take their reset values. ``CTRL.ENABLE`` resets to 1, so
  traffic in the ``clk`` domain goes on undisturbed.
- The counter copies read 0 until the next transfer, which carries the true
  counts.
- An access whose setup phase lies in the first cycle after the reset ends
  completes normally, with one wait state.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``pclk``
   * - ``func``
     - 0
     - 983.04 MHz
     - 100 MHz
   * - ``shift``
     - 1
     - 100 MHz
     - 100 MHz

In ``shift`` every RAM's enables are forced low and every clock gate is open.
