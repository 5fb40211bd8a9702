Run 24: the free-running clock cells cut back, and a buffer for logic nets over their slew limit
==============================================================================================

Run 23 built the RTL of commit eca0faa to sign-off and failed on two items:
ten pins over the 320 ps slew limit at SS on one net, and idle power at
17.6% of full load at SS against the limit of 15%. This run carries a mend
for each.

Idle power of the clock network in run 23
-----------------------------------------

The project power check's idle load leaves only the free-running cells of
the clock network switching: the cells above the copies of the root gate,
and the copies' own clock inputs. With the check's own idle activity (its
SAIF, SS, run 23's final database and extraction), the per-cell power of the
clock network outside the beam stages was, in uW:

.. list-table:: Run 23, clock network at SS in the idle load (dynamic power)
   :header-rows: 1

   * - Cells
     - Count
     - uW
   * - Branch buffers below the taps, BUFx8
     - 105
     - 566.6
   * - Branch buffers below the taps, BUFx12f
     - 36
     - 245.5
   * - Spoke drivers at the hub, BUFx16f
     - 40
     - 448.8
   * - Tap buffers, BUFx16f
     - 40
     - 428.2
   * - Balance BUFx2 ahead of the spokes
     - 123
     - 177.2
   * - Balance BUFx2 ahead of the copies' clock pins
     - 127
     - 157.5
   * - Copies of the root gate, ICGx4 (clock input)
     - 201
     - 76.8
   * - Root and hub buffers, BUFx24
     - 2
     - 37.5

These add to 2.138 of the network's 2.157 mW of dynamic power (leakage
0.127 mW). Run 22's tree stage had no branch level below a tap that held only
copies of the root gate, and tap buffers only where free-running registers
hang; commit dd862df put a tap on every spoke and clustered every tap's loads
like a gate's, which gave the 141 branch buffers and 38 more taps. The
balance BUFx2 ahead of a copy's clock pin runs free because the copy sits
below it.

Changes
-------

- The hold ECO stage buffers a net whose pins stand over their slew limit
  and whose driver is a logic cell: a BUFx12f in the place of the fill cell
  nearest the driver drives every load (``flow/port_buffers.tcl``, commit
  6d4f5a4). In run 23 the enable net of
  ``detect.output_stage.buffer.rdata_gate`` (nine clock-gate enable pins and
  the driver's output) is driven by ``_156734_``, an INVx1; the ECO's slew
  rounds never listed it on their own parasitics, and the swap's extraction
  read 340.6 ps. Tried on run 23's swap database with the ECO's extraction at
  SS in a scratch session: the buffer took a DECAPx10's site, no pin stayed
  over the limit on the estimates, and the loads kept 542.1 ps of setup.
- The clock plan cuts the free-running cells (commits 270cbe8 and 4ad6c23):

  - a tap whose loads are all copies of the root gate gets one level of
    BUFx8 at most, one for each group of two or more copies within 50 um
    (half perimeter); a copy alone in its group hangs on the tap within
    25 um of it and behind a BUFx8 halfway beyond that; such a tap is a
    BUFx12f;
  - the spoke drivers at the hub are BUFx12f in place of BUFx16f;
  - the balance loop delays an early copy of the root gate by BUFx4s ahead
    of its groups of registers, below the copy, in place of a BUFx2 at its
    clock pin.

  The first start of this run (commit 270cbe8, without the reach rule and
  with BUFx16f taps) was stopped in its route: in its tree stage a lone copy
  hung 68.4 um from its tap at 59.4 ps of clock slew at TT on the placement
  estimates, against the limit of 60.

The tree stage, against run 23's
--------------------------------

Both tree databases were timed in a scratch session at SS on placement
parasitics with the timer's own clock activity, over every cell reached
from the ``clk`` port through buffers up to the clock gates (the beam
stages' clock cells included, the gates' output switching left out, since
it stops in idle):

.. list-table:: Free-running clock cells at the tree stage (uW, scratch estimate)
   :header-rows: 1

   * - Cells
     - Run 23
     - Run 24
   * - Branch buffers below the taps (beam stages' included)
     - 172 BUFx8 and 46 BUFx12f, 1,350.5
     - 133 BUFx8 and 10 BUFx12f, 1,021.9
   * - Spoke drivers
     - 42 BUFx16f, 512.4
     - 42 BUFx12f, 446.9
   * - Tap buffers
     - 42 BUFx16f, 491.8
     - 38 BUFx12f and 4 BUFx16f, 417.6
   * - Balance BUFx2 ahead of the spokes
     - 137, 190.4
     - 126, 175.5
   * - Balance BUFx2 ahead of copies' clock pins
     - 127, 158.1
     - 1, 1.7
   * - Total with the copies' clock inputs and the trunk
     - 3,045.1
     - 2,405.0

The worst clock slew at TT on the tree database's placement estimates is
49.8 ps, at unit gates below a copy of the root gate
(``factor.magnitude_gate.icg``); no copy reads over 40 ps. Run 23's tree
database read 52.6 ps at the same kind of pin on the same estimates.

How it was run
--------------

In the main checkout, with run 23's build folder, ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` at commit 4ad6c23 reused synthesis to placement
(their inputs unchanged) and built the tree stage and every stage after it;
commit 6af0bbe (an error message of the output-port reader) was committed
before the hold ECO stage began. The RTL is that of eca0faa. The sign-off
command failed only on the pending row ``nith_sic:electrical``, with
nothing left under it; the row was removed and the command alone run again
(``make signoff-command THREADS=8 SIGNOFF_FLAGS=--record``) on the same
build.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 24
     - Run 23
   * - Tree stage, clk registers at SS (placement parasitics)
     - 348.2 to 375.8 ps, mean 360.6, target 365.4; 126 BUFx2 ahead of
       spokes in 9 region rounds
     - 362.1 to 395.8 ps, mean 376.7
   * - Global routing
     - setup -111.4 ps at SS (TNS -7.3 ns), hold +5.1 ps at FF; 5,422 hold
       buffers (2,551 functional, 1,255 scan input, 1,616 port); 138 pins
       over a slew, capacitance or fanout limit
     - -116.5 ps (TNS -7.6 ns), +5.2 ps; 5,655 (2,817, 1,271, 1,567); 130
   * - Route
     - 88 min, 0 markers after row 8 (50,142 after row 0, 14,361 after row
       3, 561 after row 4)
     - 91 min, 0 after row 8 (49,515, 14,473, 576)
   * - ECO
     - route extraction: setup -94.6 ps, hold -10.5 ps, 182 pins over their
       slew limit; setup repair +7.2 ps on its view (4 cells sized), 21 hold
       buffers, 64 slew drivers raised, no pin over the limit after; 852
       nets routed again; 4,591 s in all
     - -108.6 ps, -9.6 ps, 160 pins; +3.1 ps, 11 hold buffers, 59 drivers,
       one pin left (``scan_out[6]``); 4,158 s
   * - Threshold-voltage swap, on its new extraction
     - before: setup +7.1 ps, hold +4.9 ps at FF, no slew miss; after:
       setup +21.0 ps, hold +5.8 ps at FF, no slew miss; 44,977 LVT,
       70,353 RVT, 243 SLVT cells
     - before -6.8 ps, +5.0 ps, 12 slew misses; after +22.3 ps, +7.3 ps, 10
       misses
   * - Hold ECO stage
     - two endpoints under 6 ps at FF (``factor.init1_re[16]`` D at 5.8 ps,
       ``factor.column_im[50]`` SI at 5.9 ps), each given an HB1xp67 (18.2
       and 22.2 ps after, keeping 69.3 and 789.0 ps of setup); no output
       port over 95% of its slew limit and no logic-driven net over its
       limit, so the new buffer for such nets was not used; 4 nets routed
       again, 0 markers; 4,108 s
     - database kept
   * - Final database at SS / FF
     - setup +21.0 ps, hold +15.2 ps at SS and +6.7 ps at FF
     - +22.3, +22.7 and +7.3
   * - Stage times (s): tree, global routing, route, ECO, swap, hold ECO,
       final
     - 978, 572, 5,319, 4,591, 535, 4,108, 176
     - 981, 705, 5,518, 4,158, 450, 130, 146

Sign-off
--------

The first sign-off, from ``make signoff``, ended with::

   SIGNOFF FAIL nith_sic (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``electrical`` passed 13 of its 14 items and failed only on its pending
row: "nothing fails under the pending row nith_sic:electrical: remove the
row". Its figures: no pin over the slew or capacitance limit in either mode
at any corner, worst slew 0.294 ns at SS
(``factor.g_work[26].entry_gate.icg/SE``, limit 0.32), worst load 18.27 fF
at FF (limit 23.04). The row was removed and the sign-off command run again
alone on the same build::

   SIGNOFF PASS nith_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the sign-off command (report of the first run; the second read
the same build): setup +21.0 ps at SS, +174.7 at TT, +245.2 at FF in
``func``; hold +15.2 ps at SS, +13.2 at TT, +6.7 at FF; clock slew 48.0 ps at
TT; port-register skew 31.4 ps; IR drop 2.94% VDD, 2.70% VSS; cell area
16,408 um2; wire 862,708 um. The project checks passed 6 of 6: scan flush
of 8 chains (14,036 flops), four-state reset, 104,314 cells against the
planned 104,198, SLVT share 0.21%, 99.75% of the flops behind clock gates,
and power.

.. list-table:: Power at SS, standard cells without the beam stages (mW, estimates)
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.2)
     - Run 23
     - Run 24
   * - Full / partial / idle
     - 17.173 / 4.573 / 2.191
     - 18.910 / 5.834 / 3.331
     - 18.474 / 5.243 / 2.682
   * - Clock network, full / partial / idle
     - 4.873 / 2.029 / 1.191
     - 6.485 / 3.243 / 2.284
     - 6.077 / 2.670 / 1.658
   * - Idle and partial ratios
     - 12.8% and 26.6%
     - 17.6% and 30.9%
     - 14.5% and 28.4%

The clock network's idle power fell by 0.626 mW against run 23, in line
with the tree-stage estimate of 0.640 mW; it stays 0.467 mW above release
1.2's, whose plan had no tap buffer on spokes that drive only copies of the
root gate; with that plan, run 22 (the mended RTL) read up to 318.9 ps of
clock slew at TT at its copies.

Clock figures on the final extraction
-------------------------------------

``scripts/clock_report.tcl`` on the final database and its extraction: clk
at SS, 13,892 registers, insertion 299.2 to 381.4 ps, mean 347.9, spread
from 5% to 95% 36.7 ps (target 40; run 21: 52.9); at FF mean 210.0 and
spread 26.6 ps; the group furthest from the mean sits -44.7 ps from it
(``detect.lanes[3].lane_unit.cancel_product_gate.icg``, 84 registers). The
lane-1 pair ``product_sum_real[3]`` to ``sum_real[40]`` shares 6 of its
clock levels and parts below ``clock_tap_lane_1_1`` (target 7). The script
then stopped with ``clock_report: FAIL`` on its second pair, because
``detect.lanes[2].lane_unit.load_write`` is not an instance of the current
netlist; the script was not changed. Hold buffers after global routing
(``scripts/hold_buffers.tcl``): 5,422. The pending row ``clock-plan:spread`` was
removed, since the spread meets its target; the rows for hold buffers and
the pair's levels carry this run's figures.

Hand-off
--------

``make handoff HANDOFF_RUN=24`` wrote the folder with the manifest naming
commit 3884315 (clean). ``make check-views`` (806 arcs, the fast model
faster on every one), ``make check-handoff`` (0 of 3 corners failed),
``make sdc-readback`` (setup +21.0 ps, hold +15.2 ps at SS from the
hand-off SDC) and ``make abstract-cover`` passed.

.. image:: images/run_24_layout.png

Not done
--------

- The buffer for logic-driven nets over their slew limit ran only in the
  scratch session on run 23's database; in this run the stage found no such
  net.
- Standard-cell power stays above release 1.2's and above run 18's (the
  target of the planned clock); the idle ratio is 0.5 points under its
  limit.
- The clock report's second register pair names a register that the
  current netlist no longer holds.
