Nith-SIC specification
======================

Nith-SIC is the uplink MMSE-SIC combiner of the massive-MIMO baseband SoC. The
SoC serves four 100 MHz NR carriers on 64 antennas and holds eight instances of
this block, two per carrier, each taking alternate PRBs. One instance detects up
to eight layers per resource element (RE) by MMSE successive interference
cancellation (SIC). It takes one PRB at a time from a 256-bit AXI4-Stream,
factors the PRB's regularized Gram matrix once, runs the cancellation loop over
the PRB's 144 REs in four detection lanes, and sends the equalized symbols with
per-layer SINR on a second 256-bit stream.

The block is one flat level, ``nith_sic``, built on ASAP7 at 983.04 MHz (eight
times the 122.88 Msps sample rate) with about 50,000 cells and eight SRAMs.

The chapters that follow this one are:

.. toctree::
   :maxdepth: 1

   interface
   arithmetic
   design_review
   integration

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 6 16 78

   * - Step
     - Unit
     - Function
   * - 1
     - Input stage
     - Checks the PRB framing (150 beats), writes the 36 Gram words into the
       Gram RAM, and hands each vector beat to the detection side, which
       splits it over the four working banks.
   * - 2
     - Factor engine
     - Forms A = G + sigma^2 I, factors it as L D L^H in place, inverts the
       factor into a scaled inverse of A, picks the leaving
       layer by post-detection SINR at each stage, writes the filter row,
       bias correction and cancellation column of that stage into the
       coefficient RAMs, and downdates Q by the leaving layer.
   * - 3
     - Lanes and decision unit
     - For each group of 8 REs and each stage, every lane cancels the previous
       stage's symbol from its two layers, filters them, and sends a partial
       sum. The decision unit adds the four partials, applies the bias
       correction, slices the symbol and broadcasts it to every lane.
   * - 4
     - Output stage
     - Writes each stage's 8 equalized symbols into the output buffer at the
       position of the leaving layer, which restores layer order, and streams
       one header beat and then, per group, one beat per layer.
   * - 5
     - APB register file
     - Enable, status, error and PRB counters, and the interrupt, on the
       asynchronous APB clock.
   * - side
     - Beam pipe
     - Carries the 512-bit beamspace bus from the west edge to the east edge
       through exactly two register stages, with no other connection.

The parameter ``LANES`` (default 4) sets the lane count. Lane l handles layers
l and l+4 of every RE, one per cycle, and an RE-stage takes a slot of 2 cycles.
Only ``LANES = 4`` is supported. Other values build, but a lane then sums
layers l and l + ``LANES``, which is not bit-exact to the model.

Four lanes are also the only count that meets the requirement. Three lanes
would need 24 cycles per eight-layer RE, 3,456 cycles per PRB before the factor
engine runs, against the 3,601 cycles that a PRB may take. Five or six lanes
still need 2-cycle slots, because a lane handles two layers, so they add area
without throughput.

Algorithm
---------

For the layers still present, the MMSE estimate of layer k is row k of
A^-1 times the matched-filter vector y = H^H r, where A = G + sigma^2 I is
the regularized Gram of those layers. With P = A^-1, its post-detection
SINR is 1 / (sigma^2 P(k,k)) - 1, and its unbiased estimate is the MMSE
estimate divided by 1 - sigma^2 P(k,k). At every stage the layer with the
highest SINR, which is the one with the smallest P(k,k), is detected, sliced,
and cancelled from the matched-filter vector (y loses G(:,k) times the
symbol). Removing it from A changes P by the Schur complement of P(k,k), so
the engine downdates P in place rather than factoring again.

The engine keeps the scaled inverse Q = s P instead of P, where s is the
noise variance with its exponent removed (the 16-bit mantissa in Q4.20). The
entries of Q stay of the order of 1 whatever the noise variance, while those
of P grow without bound as it falls. The factor L D L^H gives Q as
W^H (s D^-1) W with W = L^-1. Every bit of these steps is defined in the
chapter Arithmetic.

Symbols are sliced as odd integers. The engine writes each cancellation
coefficient as the Gram entry times the leaving layer's constellation scale
a (1/sqrt(2), 1/sqrt(10), 1/sqrt(42) or 1/sqrt(170)), and folds 1/a into that
stage's bias word for the slicer. The equalized output symbol is scaled back
by a to unit average energy.

Factor engine
-------------

The engine holds the matrix in a work file of 36 complex entries of 24 bits
per part (the lower triangle of an 8 x 8 Hermitian matrix), and all its
steps run in place there. It has one complex multiply-accumulate datapath,
a scaling path for the reciprocal, and a reciprocal unit. The Gram RAM keeps
the received Gram of two PRBs, which the engine reads to load the work file
and, at each stage, to read the leaving layer's Gram column for the
cancellation coefficients.

The work file is in flip-flops rather than in the Gram RAM. The factor, the
inverse of L, the scaled inverse and the seven downdates of an eight-layer
PRB take about 460 complex multiply-accumulates, each reading two matrix
entries and writing one. A single-port RAM of one 32-bit word a cycle would
need well over 1,200 cycles for the accesses alone. This departs from the
requirements, which place the factor in the 256x32 RAM in place, and is
accepted for this release.

The Gram RAM holds only received Gram entries, never the factor. Slot s
(0 or 1, the parity of the PRB count since reset) takes the 36 entries of
its PRB from input beats 1 to 5, at word 8r + w for row r and word w of the
beat, which is entry e in stream order. Because the RAM has one port, these
writes go in only while the engine is idle, and the input stalls otherwise.
Once the PRB's job starts, the engine reads its slot to load the work file
and, at each stage, to fetch the leaving layer's Gram column. The slot is
free when that job ends, and the PRB after next overwrites it. Words 36 to
127 of each slot are never written.

.. list-table:: Work of an eight-layer PRB
   :header-rows: 1

   * - Step
     - Complex products
     - Reciprocals
   * - L D L^H factorization
     - 112
     - 8
   * - Inverse of L
     - 84
     - 0
   * - Scaled inverse Q
     - 148
     - 0
   * - Eight stages (filter rows, bias, cancellation, downdates)
     - 112 plus 64 Gram reads
     - 16

Accuracy
--------

The bit-exact model was run against a double-precision MMSE-SIC with the
same leaving order on the same integer inputs, 24 PRBs of 144 REs per row,
on flat i.i.d. Rayleigh channels with 64 receive antennas, every layer of a
PRB with one modulation (``python3 model/accuracy.py --prbs 24 --seed 2024
--snr 20 25 30 35 40 45 50``). The SNR is the matched-filter SNR of one layer.
The table gives eight-layer PRBs. The last column is the difference between
the two equalized outputs, relative to unit symbol energy.

.. list-table:: Fixed point against double precision, eight layers
   :header-rows: 1

   * - Modulation
     - SNR (dB)
     - EVM fixed (dB)
     - EVM double (dB)
     - Fixed vs double (dB)
   * - QPSK
     - 20 / 35 / 50
     - -19.6 / -34.7 / -49.7
     - -19.6 / -34.7 / -49.7
     - -78.7 / -78.6 / -78.5
   * - 16-QAM
     - 20 / 35 / 50
     - -19.6 / -34.8 / -49.7
     - -19.6 / -34.8 / -49.7
     - -73.3 / -73.6 / -73.1
   * - 64-QAM
     - 20 / 35 / 50
     - -19.5 / -34.8 / -49.6
     - -19.5 / -34.8 / -49.7
     - -55.1 / -66.6 / -66.5
   * - 256-QAM
     - 20 / 35 / 50
     - -19.4 / -34.6 / -49.2
     - -19.4 / -34.7 / -49.7
     - -50.9 / -60.0 / -58.9

Symbol error rates of the two models are equal to three digits in every row,
and the leaving order agrees in every PRB. The SINR error is below 0.001 dB
where the Q10.6 SINR is not saturated. The SINR saturates at 30.1 dB, which
most layers reach from 30 dB of SNR on. The 256-QAM difference settles near
-59 dB because each 16-bit cancellation coefficient of 256-QAM is 13 times
smaller than its Gram entry, and its rounding error builds up over seven
stages. That is still 29 dB below the EVM that 256-QAM needs.

SIC schedule and loop
---------------------

A group is 8 consecutive REs of one PRB. For a PRB with n layers, a group
runs n stages of 16 cycles (8 REs times a 2-cycle slot), so an eight-layer
RE costs 16 cycles and the detection of an eight-layer PRB
18 x 8 x 16 = 2,304 cycles. Within a slot, lane l reads layer l in the first
cycle and layer l+4 in the second.

The cancellation is fused with the next stage's filter. At stage s a lane
reads its entry, subtracts the cancellation coefficient times the symbol
decided at stage s-1, writes the result back, and multiplies it by the
stage-s filter coefficient. Stage 0 has no cancellation and the last stage
needs no write-back. The same RE is read again 16 cycles later, which sets
the loop budget below. Cycles count from the bank read request of layer l.
Layer l+4 follows one cycle behind.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Event
   * - 0
     - Bank read requested (registered by the RAM wrapper)
   * - 1
     - Macro read, at the end of the cycle. Symbol and cancellation
       coefficient selected
   * - 2
     - Coefficient times odd-integer symbol, as carry-save rows
   * - 3
     - Bank data in the lane. Cancel (24-bit subtract and saturation),
       operand registered
   * - 4
     - Write-back requested (macro write at the end of cycle 5). Filter
       multiply, 16 x 24 complex, carry-save tree
   * - 5 to 7
     - Carry propagation, rounding, saturation
   * - 8 and 9
     - Both layers summed in the lane, partial registered at the lane edge
       at the end of cycle 9
   * - 10
     - Four-way sum at the decision unit
   * - 11 to 13
     - Bias correction, 24 x 16 real times complex, and its shift
   * - 14
     - Slice, symbol registered
   * - 15
     - Symbol written into every lane's symbol buffer, at the RE's slot
   * - 17 and 18
     - The next stage's cancels of layers l and l+4 select the symbol from
       that slot

The symbol is in every lane's buffer at the end of cycle 15, 14 cycles after
the macro read, which is exactly the 14-cycle window, and one cycle ahead of
its use. The filter multiply takes three register stages instead of the
plan's two, and rounding and saturation one each, because they did not close
1,017 ps at SS in fewer (run records 02 and 03). A new symbol arrives every 2
cycles, so a single broadcast register would be overwritten before use
(design review R1). Each lane keeps an 8-entry symbol buffer indexed by the
RE's slot in the group, written by the broadcast and read by the
cancellation. A bank address is never read in the cycle in which it is
written. Assertions in the RTL check that no symbol arrives after its slot
has been read again, which would make a cancellation use another RE's or
another stage's symbol, and the read and write rule.

Coefficients are fetched once per stage round. Each coefficient RAM read
returns two complex words, so 4 reads of each RAM give the 8 filter and 8
cancellation coefficients of a round, and each lane keeps its own in
double-buffered registers. The cancellation RAM is indexed by the round that
uses it (design review R2).

Absent layers and idle slots contribute exactly zero. Their operand registers
are clock-gated to save power, so they hold stale values. The lane therefore
forces an absent layer's product to zero after the multiplier's last
register, and the decision unit forces an idle lane's partial to zero. Both
gates sit outside the multiplier path (design review R6).

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - RAM
     - Kit macro
     - Port
     - Contents
   * - Gram
     - fakeram7_256x32
     - 1RW
     - Two PRB slots of 128 words. Word e of a slot is Gram entry e (0 to 35,
       the order of the input stream). The rest of each slot is unused.
   * - Filter coefficients
     - fakeregfile_128x64
     - 1R1W
     - Four PRB slots of 32 words (8 stages of 4 words)
   * - Cancellation coefficients
     - fakeregfile_128x64
     - 1R1W
     - Four PRB slots of 32 words (8 rounds of 4 words), with the bias words
   * - Working bank 0 to 3
     - fakeregfile_64x64
     - 1R1W
     - Four group buffers of 8 REs and 2 layers, so 32 REs in flight
   * - Output buffer
     - fakeram7_64x256
     - 1RW
     - Eight group slots of 8 layers, each word the 8 REs of one layer

A coefficient address is the PRB slot (2 bits), the stage (3 bits) and the word
(2 bits). A working-bank address is the group buffer (2 bits), the RE's slot
in the group (3 bits) and the half (layer l or l+4). A bank word holds a 24-bit
real part in bits 23:0 and a 24-bit imaginary part in bits 47:24. An output
buffer address is the group slot (3 bits) and the layer (3 bits).

The stream is serialized per PRB, so at most two PRBs are live in detection:
one whose groups are detected and the next, whose header and factorization
run while the last groups of the first are detected. The layer count,
modulations, order and SINR of a PRB are therefore held in two register sets,
which switch at the PRB boundary (design review R3). A set is released after
its PRB's last output beat. The port can run further ahead, because the input
stage holds up to two beats that the port has taken. Behind a PRB cut short,
the port can take the header of a third PRB before the first one's last
output beat.

Each RAM sits behind a wrapper with registered inputs and outputs, which
forces its enables low while ``scan_en`` is high. A read requested in cycle c
returns its data in cycle c+3. The kit ships no usable simulation model for
these macros, so the project keeps its own behavioural models with the LEF's
pin names. Their Liberty views are typical-only, so their timing figures are
estimates and carry a 10% derate.

The bank write port carries the write-backs of stages 1 to n-2 and the loading
of later groups. Loading a group takes 16 writes per bank, and the stage-0 and
last-stage rounds of every group leave 32 cycles free. The write-back always
wins, so ``s_axis_tready`` drops instead. For n = 1 the single round gives
exactly the 16 writes needed.

Throughput
----------

A PRB's factorization cannot start until its Gram has arrived, and its Gram
follows the previous PRB's vectors in the stream. With four group buffers the
input can run at most three groups ahead of detection, which sets the overlap.

.. list-table:: Cycles per eight-layer PRB, back to back
   :header-rows: 1

   * - Item
     - Cycles
   * - Detection, 18 groups of 8 stages of 16 cycles
     - 2,304
   * - Factor engine, all stages written
     - 1,200 (budget)
   * - Header and Gram beats (1 + 5 x 8)
     - 41
   * - Overlap with the last three loaded groups
     - -384
   * - Total
     - 3,161
   * - Allowed at 39.3 M RE/s (144 REs per PRB)
     - 3,601

A 100 MHz carrier at 30 kHz subcarrier spacing has 273 PRBs of 12
subcarriers, and a 0.5 ms slot holds 12 data symbols, which is 78.6 M RE/s. Each
of the two instances of a carrier takes half, 39.3 M RE/s, so a PRB of 144 REs
may take 3.664 us, or 3,601 cycles. The measured figure is the testbench's
``FIGURE prb_cycles``, which the sign-off goal holds to 3,600.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Domain
   * - ``clk``
     - 983.04 MHz (1017.25 ps), 100 MHz in ``shift``
     - Everything but the APB register file
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``
     - APB register file

ASAP7's scan flip-flops have no asynchronous reset, so every reset is
synchronous. ``rst_n`` and ``presetn`` reach only their three-stage
synchronizers. What a reset of one domain does is given in the chapter
Interface (section Resets).

The only crossings are these:

- ``CTRL.ENABLE`` crosses from ``pclk`` to ``clk`` through a two-flop
  synchronizer and is sampled only at PRB boundaries.
- ``STATUS.BUSY`` crosses from ``clk`` to ``pclk`` through a two-flop
  synchronizer.
- The PRB, framing-error and modulation-error counters cross from ``clk`` to
  ``pclk`` by a four-phase request and acknowledge handshake that repeats
  continuously. After its own reset the sending side waits for the
  acknowledge to be low and for 4 ``pclk`` periods before its first request,
  so a reset of either domain alone can neither capture mixed bits nor leave a
  stale value for good (design review R8).

The snapshot registers, the handshake and its synchronizers run on the
ungated core clock, so the last count of a burst reaches the APB side after
the root clock gate has closed.

Power and test
--------------

Every register group with an enable sits behind a clock gate (ASAP7's ICG,
test enable on ``scan_en``). A root gate over the whole core tree, the beam
stages excepted, closes when no PRB is in flight and the input is idle, and
opens when ``s_axis_tvalid`` rises. Every gate is open while its domain's
synchronized reset is asserted, because a synchronous reset needs clock edges
(design review R5). Enables from the scheduler that fan out across the lanes
are computed one cycle early and registered beside each lane's gates.

Full scan has eight chains. Chains 0 to 6 hold the ``clk`` flip-flops in equal
lengths and chain 7 holds the ``pclk`` flip-flops, so no chain changes clock.
``scan_in`` enters on the north edge and ``scan_out`` leaves on the south edge.
In ``shift`` mode ``scan_en`` is 1 and both clocks run at 100 MHz.
Each ``scan_out`` bit is the AND of its chain's end and ``scan_en``, so the
scan outputs are 0 outside shift, known from the first cycle after reset and
quiet in ``func`` mode. The gates go in when the chains are stitched, ahead
of each output's port buffer (the chains' last flip-flops have no reset, and
the ungated outputs were unknown after reset in run 12).

The chains are stitched by location after global placement, and again in the
clock-tree stage, leaf by leaf of the built tree, so that consecutive
flip-flops mostly share a clock buffer and a chain passes from a
later-clocked leaf to an earlier one where it can. Every ASAP7 scan
flip-flop has only an inverted output, so the data inverts at every flop of a
chain. Each synchronizer's first stage shifts into its own second stage, so
no chain ends on a first stage. The stitched block of run 05 has seven
``clk`` chains of 1,984 or 1,985 flip-flops and one ``pclk`` chain of 144.
In ``func`` the scan ports carry nothing that is sampled outside, so they
get a token budget of 100 ps that only keeps their paths timed.

The standard-cell power of run 21's final database (after the threshold-voltage
stage) at the three loads is below, with the testbench's activity and extracted
parasitics. Every figure
resting on the SRAM models is an estimate, because their Liberty views are
typical-only. The idle and partial ratios are judged at SS.

.. include:: power_table.rst

Size
----

The plan estimated about 50,000 cells: 7,300 scan flip-flops and 43,000 other
cells, 7,400 um2 in all. The first complete synthesis (run 02 in the run
records) is about twice that, with every unit at its full size.

.. list-table:: Cells per unit, each unit mapped on its own (run 02)
   :header-rows: 1

   * - Unit
     - Cells
   * - Four lanes (11,600 each)
     - 46,400
   * - Factor engine
     - 27,302
   * - Decision unit
     - 10,421
   * - Output stage
     - 2,697
   * - Input stage
     - 2,133
   * - Beam pipe
     - 2,048
   * - Detection control (scheduler, loader, register sets)
     - 2,088
   * - Counters and their handshake
     - 1,070
   * - Coefficient RAM wrappers
     - 588
   * - APB register file
     - 224
   * - Total
     - 95,016

The flat netlist of the same run has 103,977 cells and 13,840 um2, of which
13,821 are flip-flops. The estimate missed three things. Every ASAP7 scan
flip-flop has only an inverted output, so about 9,800 inverters come with
them. The factor engine needs its work file in flip-flops (design review
R11), 1,536 of them with two read ports. The lanes' multipliers are pipelined
as carry-save trees with their rows registered, which doubles their
flip-flops but is what closes 1,017 ps at SS. The design is neither padded
nor cut to meet the estimate.

The corrected planned size is the measured one, 104,198 cells and 13,899 um2
after synthesis of the frozen RTL (runs 03 and 14). It lies 4% above the
planned ceiling of 100,000 cells, twice the first estimate, and the block is
reported as missing the estimate.

The project's cell-count check compares the synthesized netlist with this
planned size. It also compares the synthesized cells and the macros on the
database after the scan swap, ahead of placement, with the 53% starting
utilization, and fails when a synthesized cell is missing from that
database. The utilization is read there because the repair in
timing-driven global placement removes synthesized buffers. On run 18's
final database 8,544 of them (627 um2, or 1.8 points of the core) were gone,
and the same count read 51.12% there.

Floorplan
---------

The outline is a rectangle of 1.6:1, long side east-west, sized for 53%
utilization (standard cells at the size of their scan flip-flops, plus
macros, over the core) from the trial netlist's area. With 14,922 um2 of
cells and 3,405 um2 of macros, the core is 235.494 x 147.150 um (4,361 sites
by 545 rows) and the die 237.654 x 149.310 um, or 35,484 um2, with a 1.08 um
margin on every side. The outline was fixed at RTL freeze and no longer
follows the netlist.

.. code-block:: text

             north: APB, irq, pclk     s_axis, clk, rst_n             scan_en, scan_in
   +------+--------------------------------------------------+----------------------+------+
   | beam |  APB   input stage   factor engine               | GRAM  COEF_F  COEF_C |beam  |
   | west |--------------------------------------------------+----------------------|east  |
   | 10um |   lane 0    lane 1     decision     lane 2    lane 3                     | 10um |
   |      |------------------------------------------------------------------------|      |
   |      | BANK0 <   BANK1 <  output stage  OUTBUF<  >BANK2     >BANK3               |      |
   +------+------------------------------------------------------------------------+------+
             south: scan_out            m_axis

Macros sit on the north and south edges, so no row is cut in the middle of
the die. All pins of a kit RAM are on one M4 edge, which faces the logic that
uses it (``<`` and ``>`` above mark the pin edges). The north row holds the
Gram and both coefficient RAMs in the north-east, next to the factor engine,
with pins facing west. The south row holds the four working banks, each under
its lane, and the output buffer at the centre. The output buffer's 521 pins
face west into a channel of 30 um that holds the output stage and the
``m_axis`` registers, and no bank pin edge faces it (design review R10). Banks
2 and 3 are mirrored so that their pins face east, away from it. Macros keep
a 2 um halo and channels of 14 um or more.

The beam stages are fenced in 10 um strips along the west and east edges, and
the bus between them crosses the die on the upper routing layers. The grid
uses M1 and M2 rails, M5 and M6 straps with macro grids over the RAMs, M7
straps to carry the vias up, and an M8 and M9 mesh at 5.4 um per rail, twice
as dense as M7 (at 10.8 um the drop at the SRAMs on the die's edges was 3.2%
to 3.7%, run 12). Signals use M1 to M7.

Clocking
--------

``clk`` reaches the registers through a planned trunk, and the tree builder
builds only ``pclk``. The flow's clock-tree stage lays out the trunk from the
placement, by query, in the following order.

#. Every clock gate whose registers lie in more than one unit is cloned, one
   gate per unit. The root gate, which clocks every unit but the beam stages
   and the counters' handshake, thus gets a copy in each unit, and the trunk
   above the copies carries the free-running clock that the beam stages need
   anyway.
#. A unit gate whose registers spread over more than 50 um (half perimeter)
   is cloned once for each part, so that no branch crosses a unit.
#. Each copy of the root gate is copied again for every group of at most 16
   loads within 40 um, and once for every SRAM. The unit gates, registers and
   SRAMs below it then hang on a gate beside them.
#. Every gate is moved to the centre of its loads.
#. A root buffer sits under the ``clk`` pin on the north edge and drives a hub
   buffer at the centre of the core. The hub drives one spoke for each tap.
   A unit's loads form one tap, or one for each part where they span more than
   100 um, so that no tap net crosses the die.
#. Every spoke ends on a tap buffer at the centre of its loads: the unit's
   copies of the root gate and its free-running registers (the beam strips
   and the counters). Spokes that drove the copies straight from the hub
   gave them up to 318.9 ps of clock slew at TT in run 22, where one spoke
   reached 15 copies 100 um away.
#. The loads of every unit gate, and of every tap with free-running
   registers, are clustered bottom up: a buffer at the centre of every group
   of at most 24 loads within 30 um, then of at most 8 buffers within 60 um,
   until the driver's loads fit one group. A tap whose loads are all copies
   of the root gate gets one level at most: a BUFx8 at the centre of every
   group of two or more copies within 50 um, while the copies of a tap that
   fits one group hang on the tap directly, and so does a copy alone in its
   group within 25 um of the tap; one farther away gets a BUFx8 halfway.
   These buffers and the taps run free while the block idles.
   A gate that drives one level of branch buffers, or its registers
   directly, is an ICGx3, one that drives two levels an ICGx5. The kit's
   ICGx2 has the output tables of the ICGx1, and an ICGx1 on at most six
   registers up to 50 um apart gave 92.7 ps of clock slew at TT in run 20.
#. The taps, then the gates, are balanced to the arrival that nine tenths of
   the registers reach, by a BUFx2 ahead of an early spoke or at an early
   unit gate's clock pin, or a BUFx4 ahead of a group of registers, while the
   branch is more than 14 ps early. A copy of the root gate is delayed by
   BUFx4s ahead of its groups of registers, below it, since its clock pin
   runs free while the block idles.

.. list-table:: Cells of the distribution
   :header-rows: 1

   * - Level
     - Cell
     - Placed at
   * - Root buffer
     - BUFx24
     - under the ``clk`` pin
   * - Hub buffer
     - BUFx24
     - centre of the core
   * - Spoke driver, one per tap
     - BUFx12f
     - at the hub
   * - Tap buffer, one per spoke
     - BUFx16f, or BUFx12f where its loads are all copies of the root gate
     - centre of the tap's loads
   * - Copy of the root gate
     - ICGx4
     - centre of its loads
   * - Unit gate
     - ICGx3 or ICGx5 by its branch depth
     - centre of its loads
   * - Branch buffer
     - BUFx8 at the registers, BUFx12f above
     - centre of its group

The trunk (port net, root to hub, hub to the spokes' drivers and the spokes)
is routed on M6 and M7. The global router gives one layer range to all clock
nets, so the global-routing stage routes the branch nets with the signals while
the trunk alone is a clock net, and restores them before it saves. The trunk
carries a rule of double spacing (0.064 um on M6 and M7) for the detailed
router, which halves its coupling to neighbouring wires on the only nets that
every register shares. The width stays at the minimum, because the deck
forbids M6 and M7 wires of an even multiple of it (M6.W.3, M7.W.3), which run
19's trunk at double width broke 134 times. With the rule, the global router did
not finish in six minutes on the trial of this plan and gave the rule up on
some spokes (GRT-0273), so the rule is put on after global routing. In run 19,
at double width, the extracted trunk was faster than the estimates. The spokes differ in length
from 6 to 138 um, so the taps come out a few picoseconds apart after
extraction even where the estimates balanced them.

The insertion delay follows from the levels below. The arrivals are those of
run 19's clock-tree stage at SS, with placement parasitics and every clock
wire estimated at M5's resistance.

.. list-table:: Insertion-delay budget, clk at SS (run 19, tree stage)
   :header-rows: 1

   * - Level
     - Arrival at its output (ps)
     - Note
   * - Root buffer
     - 35
     - port driver BUFx2 and the pin
   * - Hub buffer
     - 90
     - 75 um of trunk from the north edge
   * - Spoke driver
     - 123 to 151
     - balance buffers ahead of early spokes included
   * - Copy of the root gate
     - 171 to 256
     - the spoke's wire, up to 138 um to lane 3
   * - Unit gate
     - 250 to 362
     - ICGx1 on direct loads is the slowest stage
   * - Registers
     - 325.7 to 344.6 (5% to 95%), mean 334.7
     - after balancing to the 90th percentile, 338.2 ps

The skew budget is the balance tolerance: a tap or gate stays within 14 ps,
half a BUFx2, of the target, so nine tenths of the registers lie within about
20 ps of each other on the stage's estimates. Registers of one unit share the
trunk down to their copy of the root gate, so a path inside a unit loses the
5% derate only on the levels below the copy, about a third of the insertion
delay, where the stock tree parted paths near the root. The estimates and the
extraction differ most on the long spokes (section above), so the spread is
judged again on the final database.

An SRAM's two clock pins load a gate with 50 fF, so every SRAM has a copy of the
root gate to itself. It is clocked about one branch level ahead of its wrapper
registers, which covers the macro's 50 ps of input hold and adds that much to
its read path.

``pclk`` and the scan-shift clock are unchanged: ``pclk`` keeps the tree
builder's tree, and scan shift uses ``clk`` itself.

Timing plan
-----------

Every RAM input and output is registered. The filter multiplier has three
register stages and the bias multiplier three, with the shift in a stage of
its own. Flip-flops and clock buffers are LVT. Other cells may be RVT, LVT or
SLVT as slack allows. Synthesis and the stages up to the ECO use LVT only.
The threshold-voltage stage then swaps logic cells to RVT, in tiers of falling
setup slack from 400 to 45 ps, keeping each swap only where the cell's paths
keep 25 ps of setup at SS on the extraction. It takes SLVT only on paths under
20 ps of setup, and for at most 10% of the cells, because SLVT leakage at SS
100 C is about six times that of LVT. Release 1.2 (run 21) has 110 SLVT cells
(0.10%), well inside the 35% limit. The flow's
extraction read the same setup and hold at SS as sign-off's in runs 19 and 20,
so the 25 ps is margin, not a correction. A hold ECO after the swap puts the
kit's hold cells in front of any endpoint left under 6 ps of hold at SS, TT or
FF, one or two in series, where its setup keeps 25 ps; 6 ps is above release
1.1's signed-off hold of +5.9 ps at FF, which a later release may not fall
below. After placement the setup slack at SS 0.63 V 100 C must
be no worse than 5% of the period (-51 ps) with scan flip-flops, clock gates,
5% OCV and 30 ps of setup uncertainty.

The block is one flat level, so flat timing is the sign-off timing itself.

RTL freeze
----------

The RTL is frozen at commit 5c0c867, the last change to ``rtl/``, and the
outline is fixed with it. A later change to the RTL needs a reason from a
report, a review or a failing test, given in its commit and in the run record
that follows it.
