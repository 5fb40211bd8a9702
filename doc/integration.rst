Integration
===========

Nith-SIC is delivered as one hard macro, ``nith_sic``: a rectangle of
237.654 x 149.310 um on ASAP7 with its pins on all four edges, its own power
grid up to M9, one core clock at 983.04 MHz and an asynchronous 100 MHz APB
clock. The SoC places eight instances, two per carrier. This chapter gives
what you need to place, connect, time and power the macro in the chip. The
behaviour at the ports is specified in the chapter Interface, and the clocks
and modes in the specification (section Clocks, resets and modes).

The block is signed off: the views of release 1.3 come from run 24, whose
sign-off ended in ``SIGNOFF PASS`` (routing with no violation, DRC and LVS
clean, setup +21.0 ps at SS and hold +6.7 ps at FF in every mode, no slew
or load miss) with every project check passing, and its hand-off folder
passed ``make check-views``, ``make check-handoff`` at SS, TT and FF (stream
ports: setup +578.2 ps and hold +98.6 ps at worst), ``make
sdc-readback`` (setup +21.0 ps, hold +15.2 ps at SS) and ``make
abstract-cover``. The detailed figures of the sections below were not
measured again on run 24: they are run 21's (release 1.2, built from the RTL
before the counter-crossing mend, with the same outline and pin names and
the clock plan before the tap buffers), or run 19's where a section says so. Figures
that rest on the SRAM models are estimates (section Estimates and open
items).

Hand-off views
--------------

``make handoff HANDOFF_RUN=21`` collects the views of the final database in
``build/flow/handoff`` (set ``HANDOFF_DIR`` to change the folder). It reuses
every stage whose inputs are unchanged and writes a manifest with the size
and SHA-256 of each file, the run, and the commit with the state of the tree.
You can check the files with
``awk 'length($1) == 64 {print $1 "  " $2}' manifest.txt | sha256sum -c``.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``nith_sic.gds``
     - Layout, with the kit's standard-cell GDS merged in. The eight SRAMs are
       empty cells, because the kit ships no GDS for its ``fakeram7`` and
       ``fakeregfile`` macros.
   * - ``nith_sic.lef``
     - Abstract: outline, signal pins, the VDD and VSS pins on M9, and the
       block's shapes on M1 to M9 as obstructions.
   * - ``nith_sic_{ss,tt,ff}.lib``
     - Timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
       0 C), mode ``func`` only, written without the ports' driving cell.
   * - ``nith_sic.v``
     - Final netlist, without fill, decap and tap cells.
   * - ``nith_sic_{ss,tt,ff}.spef``
     - Parasitics of the final extraction. The kit has one RC model, so the
       three files are the same extraction.
   * - ``nith_sic_{func,shift}.sdc``
     - Constraints of each mode as signed off, times in ps and loads in fF.
   * - ``model/``
     - Bit-exact model (``python3 nith_model.py run INPUT.hex OUTPUT.hex``)
       and its accuracy comparison.

The constraint files are written by the timer from the mode files in
``constraints/`` on the final database with the clock tree built. The mode
files take each port budget against the register nearest the mean clock
arrival, which the sign-off command's procedures pick on the built tree. The
written files hold that choice as a plain ``-reference_pin``, so that they can
be read by any timer with the netlist and the SPEF and need no other file.
Read back on the final database of run 21 with its SPEF at SS, without the
sign-off command's procedures (``make sdc-readback``), the ``func`` file gives
the signed-off worst setup slack of +20.7 ps (TNS 0) and hold slack of +14.5
ps.

``make check-handoff`` reads the abstract and each corner's model into a
small parent with a register driving every ``s_axis_tdata`` bit and a
register capturing every ``m_axis_tdata`` bit, on ``clk`` with the period and
uncertainty of the ``func`` constraints. It fails when a pin of the LEF, the
netlist and the Liberty is missing from another or has another direction,
when an input is missing or cannot be read, or when a path misses. With the
views of run 21 it gave these slacks, with ideal wires and clocks in the
parent:

.. list-table:: Parent-level slack, run 21 views (ps)
   :header-rows: 1

   * - Corner
     - ``s_axis_tdata`` setup / hold
     - ``m_axis_tdata`` setup / hold
   * - SS
     - 665.5 / 205.5
     - 665.5 / 197.2
   * - TT
     - 783.5 / 147.0
     - 785.5 / 137.9
   * - FF
     - 849.4 / 111.7
     - 847.6 / 96.0

With an ideal clock, the timer takes the models' clock tree path (391 to
559 ps at SS in run 17's models; not read out for run 21's) as the block's own clock latency and takes it out of the
block's arcs, so the slacks hold for a parent whose clock tree is balanced to
the block's registers. Every SRAM arc in the models rests on the kit's
typical-only SRAM Liberty, so all model figures are estimates.

Pins
----

Signal pins are 0.024 um wide and 0.084 um deep, on M5 on the north and
south edges and on M4 on the west and east edges. The table was printed by
``make check-handoff`` from the abstract of run 21, whose pins lie where
runs 14, 17 and 18 put them. Positions are the pin
centres in um along the edge, from the west corner on the north and south
edges and from the south corner on the west and east edges. The bits of a bus
are not in order along the edge, so take each bit's position from the LEF.
A rebuild of the floorplan places the pins again on the same edges and
layers.

.. list-table:: Pins by edge, run 21 abstract
   :header-rows: 1
   :widths: 12 30 8 8 42

   * - Edge
     - Pins
     - Layer
     - Count
     - Position (um)
   * - north
     - ``apb_*``, ``irq``, ``pclk``, ``presetn``
     - M5
     - 84
     - 58.572 to 66.540
   * - north
     - ``s_axis_tdata``
     - M5
     - 256
     - 108.972 to 133.932
   * - north
     - ``rst_n``, ``clk``
     - M5
     - 2
     - 127.980 and 128.076
   * - north
     - ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tready``
     - M5
     - 3
     - 133.644 to 133.836
   * - north
     - ``scan_en``
     - M5
     - 1
     - 204.396
   * - north
     - ``scan_in``
     - M5
     - 8
     - 227.436 to 228.108
   * - south
     - ``scan_out``
     - M5
     - 8
     - 34.956 to 35.628
   * - south
     - ``m_axis_tdata``
     - M5
     - 256
     - 104.076 to 128.844
   * - south
     - ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tready``
     - M5
     - 3
     - 104.172 to 104.364
   * - west
     - ``beam_in``
     - M4
     - 512
     - 50.412 to 99.468
   * - east
     - ``beam_out``
     - M4
     - 512
     - 49.836 to 98.892

The block has 1,645 signal pins. VDD and VSS are pins on M9 (section Power).

Clocks and resets
-----------------

``clk`` runs at 983.04 MHz (1017.25 ps) in ``func`` and at 100 MHz in
``shift``. ``pclk`` runs at 100 MHz in both modes and is asynchronous to
``clk``. Neither clock is divided or generated inside the block. The clock
trees of run 21 reach the registers at these mean latencies from the ports.
Balance your tree so that the parent's registers that exchange data with the
block see about the same latency.

.. list-table:: Mean clock latency at the registers, run 21 sign-off (ps)
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk``
     - 317.7
     - 242.1
     - 199.2
   * - ``pclk``
     - 140.8
     - 103.6
     - 82.3

Port registers lie within 31.0 ps of the mean on ``clk`` at SS in ``func``
(the limit is 50.9 ps).

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are active low and asynchronous, and each passes through a three-flop
synchronizer in its own domain, so every reset inside the block is
synchronous. Hold each reset low for at least 4 cycles of its own clock, with
the clock running, because the synchronizers and the clock gates need edges.
The path from each reset pin to the first synchronizer stage is bounded at
1,000 ps and has no hold check, so the reset can come from any domain.

.. list-table:: A reset of one domain alone
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - Effect
     - First access after it
   * - ``rst_n``
     - Every PRB in flight is dropped. An output PRB that was partly sent
       ends without its ``tlast``, and the demapper must discard it. The
       counters clear and the ``pclk`` copies follow at the next transfer.
       The beam pipe has no reset and keeps running.
     - If ``CTRL.ENABLE`` is 1, ``s_axis_tready`` rises at the first ``clk``
       edge after the reset ends, so a header can be taken from the second.
       The source must restart at a PRB boundary.
   * - ``presetn``
     - The registers take their reset values. ``CTRL.ENABLE`` resets to 1, so
       traffic on ``clk`` goes on. The counter copies read 0 until the next
       transfer, which carries the true counts.
     - An access whose setup phase lies in the first ``pclk`` cycle after the
       reset ends completes normally, with one wait state.

``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are cleared one cycle
before their domain's reset takes effect, so no port takes or offers a
transfer while the logic behind it is in reset. The details are in the
chapter Interface (section Resets). After a reset of either domain the counter
copies are true within 12 ``pclk`` periods after the reset ends.

``pclk`` may stop between APB accesses. The counter copies are true within 12
``pclk`` periods after it runs again.

Port budgets
------------

Each budget is the part of the ``clk`` or ``pclk`` cycle that the parent may
use outside the block. It counts from the mean clock arrival at the block's
registers, so the block uses the rest of the cycle, its own clock latency
included. The block was timed with a ``BUFx2_ASAP7_75t_L`` driving every
input and 5 fF on every output. Your driver must be at least as strong and
your load no larger, or you must time the block again with your own.

.. list-table:: Budgets outside the block, mode ``func``
   :header-rows: 1
   :widths: 40 12 16 16

   * - Ports
     - Clock
     - Input (ps)
     - Output (ps)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast`` in,
       ``s_axis_tready`` out
     - ``clk``
     - 400
     - 400
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast`` out,
       ``m_axis_tready`` in
     - ``clk``
     - 460
     - 460
   * - ``beam_in``
     - ``clk``
     - 510
     -
   * - ``beam_out``
     - ``clk``
     -
     - 510
   * - ``apb_*`` and ``irq``
     - ``pclk``
     - 5,000
     - 5,000
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 100
     - 100
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 100
     - 100

Every minimum delay is 0. The block meets hold when an input changes no
earlier than the mean clock arrival at its registers, and its outputs change
no earlier than that arrival, so the parent's hold at the boundary must be
met from that point. The scan ports carry a token budget of 100 ps in
``func`` only to keep their paths timed, because nothing samples them in that
mode. In ``shift`` the functional ports keep the budgets above and the scan
ports get 5,000 ps on their own clock.

Beam bus
--------

The 512-bit beamspace bus of the FFT neighbour enters on the west edge
(``beam_in``) and leaves on the east edge (``beam_out``) two ``clk`` cycles
later, through exactly two register stages and no other logic. The first
stage is placed in a 10 um strip along the west edge and the second in one
along the east edge, and the bus between them crosses the block on its upper
routing layers. The stages have no reset and no clock gate, so the bus runs
during a reset of ``clk`` and while the core sleeps. You get 510 ps of the cycle on each side:
the west neighbour's register to ``beam_in``, and ``beam_out`` to the east
neighbour's register. ``beam_out`` follows ``beam_in`` without a valid, so
the neighbours must agree on the two-cycle latency.

The stages are scan flip-flops in the chains like every other register, so
``beam_out`` carries chain data while ``scan_en`` is 1.

Scan
----

The block has eight scan chains. Chains 0 to 6 hold the ``clk`` registers and
chain 7 the ``pclk`` registers, so no chain changes clock. In run 21's
final netlist chains 0 to 3 hold 1,985 flip-flops, chains 4 to 6 hold
1,984, and chain 7 holds 144.

To shift, drive ``scan_en`` to 1 and run both clocks at 100 MHz. Change
``scan_in[n]`` between rising edges of the chain's clock. A bit driven before
edge t leaves on ``scan_out[n]`` after edge t + L - 1 for a chain of L
flip-flops, inverted when L is odd, because every ASAP7 scan flip-flop has an
inverted output. Each ``scan_out`` bit is its chain's end ANDed with
``scan_en``, so the scan outputs are 0 in ``func`` and known from the first
cycle after reset. While ``scan_en`` is 1, every clock gate is open and every
SRAM's enables are held low, so the SRAMs are neither read nor written.
``make scan-flush`` shifts a pattern through every chain of the netlist and
passed on run 21's final netlist (4,034 shift cycles, 18,236 bits compared).

``scan_en`` is timed only as a constant (0 in ``func`` and 1 in ``shift``).
In run 19, clock-tree stage, it reaches the 14,036 scan flip-flops and the
754 clock gates through a tree of 511 buffers. Change it with the clocks
stopped or at the 100 MHz shift rate, never at the functional rate.

Power
-----

VDD and VSS are the only supply pins, each a set of vertical M9 straps
1.6 um wide over the full height of the block. The straps alternate, with
each rail every 5.4 um. The grid below them runs M8 horizontal straps at the
same pitch and width, M7 straps every 10.8 um, M5 and M6 straps every 5.4 um
and rails on M1 and M2 in every row. You connect the chip grid to the M9
straps from above.

The block's static IR drop was analysed with its supply fed at bump sites on
M9: a 50 um array per rail, VDD and VSS offset by 25 um in both directions,
15 bumps a rail, each a 16 um pad feeding its rail's straps at points 2 um
apart. At SS in ``func``, with 2 mW counted for each SRAM, run 21 gave
2.94% on VDD and 2.68% on VSS, against the specification's 3% per rail.
These figures are estimates, because the SRAM power rests on typical-only
models.

The drops of the levels add, so the chip's limit must be shared between them.
The block's figure counts only from its M9 straps down, with the bump sites
held at the full supply. Whatever your bumps, package and upper grid lose
before the block's M9 comes on top. If the chip's limit at the cells is
also 3%, the levels above the block get only what the block leaves, 0.06% on
VDD with run 21's figures, so the block's share must then be set lower and
the block closed to it. If your bumps are sparser than the 50 um
array or land elsewhere on the straps, the block's figure does not hold, and
the block must be analysed again with your bump map.

The project's power check (``make project-power``) gave these figures on
the final database of run 21 with its extracted parasitics, from the
testbench's full, partial and idle runs:

.. list-table:: Standard-cell power, run 21 (mW)
   :header-rows: 1

   * - Load
     - SS
     - TT
   * - Full
     - 17.17
     - 20.44
   * - Partial
     - 4.57
     - 4.62
   * - Idle
     - 2.19
     - 1.49

The table leaves out the SRAMs (35.97, 9.58 and 1.05 mW at full, partial and
idle load) and the beam stages, whose power follows the neighbour's traffic
(6.58 mW at SS with the testbench's beam activity). All
power figures rest on typical-only SRAM models and are estimates.

Routing and keep-outs
---------------------

Signals inside the block are routed on M2 to M7, and clocks on M4 to M7. M8
and M9 carry only the power grid. The block was timed and its IR drop
analysed with no wire of the chip above it, so nothing of the chip may be
routed over the outline on any layer.

The abstract does not ensure that by itself. Its obstructions are the
block's own shapes, which cover 97% of the outline on M9 and 94% on M8, but
only 33% on M5 and 18% on M7 (run 21, ``make abstract-cover``), so a chip router would find free
tracks over the block. Put a routing blockage over the whole outline on M1 to
M9 in your floorplan, and route to the pins from outside the outline on the
pin's layer, M5 on the north and south edges and M4 on the west and east
edges.

The outermost 1.08 um of the block is a margin without cells. The 256
``s_axis_tdata`` pins share 25 um of the north edge, the 256
``m_axis_tdata`` pins 25 um of the south edge, and each 512-bit beam bus
49 um of its edge, so leave room outside those edges for the parent's
registers and the buses to fan out.

Estimates and open items
------------------------

The following figures rest on the kit's typical-only SRAM Liberty models and
are estimates:

- every arc of the timing models that passes through an SRAM,
- the block's setup and hold slack on SRAM paths, which carry a 10% derate
  for that reason,
- the IR drop,
- the power.

The views of run 24 come from the signed-off database. The outline and the
pin names are fixed. The pin positions are placed
again whenever the floorplan is rebuilt, within the same edge regions, so
take them from the new abstract.
