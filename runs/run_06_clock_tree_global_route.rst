Run 06: first clock tree and global route
=========================================

The first runs of the clock-tree and global-route stages, on the placed
database of run 04 (chains not stitched), with the FF libraries loaded as a
second scene for hold. The tree is built through the 251 clock gates with LVT
BUFx4, BUFx8 and BUFx12 buffers and clock wires estimated on M5. The SRAMs'
clock pins are taken off the tree before it is built and hung on it after,
so that the tree builder does not put them on a macro tree of their own.
Then ``::clock_tree_built`` is set, the SDC is read again so that the port
budgets follow the tree, and setup (no margin) and hold (15 ps margin, both
corners) are repaired. Flow of commit 8bbd65b.

.. list-table:: Where the SRAM clock pins hang
   :header-rows: 1

   * - Try
     - SRAM clock pins on
     - Hold buffers
     - Setup WNS at SS after repair
     - Hold WNS at FF
   * - 1
     - register-tree leaves
     - 11,684
     - +0.6 ps
     - +12.1 ps
   * - 2
     - leaves that feed clock gates
     - 4,993
     - +0.3 ps
     - +12.1 ps
   * - 3
     - as 2, each through a BUFx4 at its pins
     - 13,315
     - +0.5 ps
     - +12.1 ps

In try 1 an SRAM was clocked 117 ps after its address flop, because its leaf
had been delayed for balancing, and hold at FF was -123 ps before repair.
Moving the pins one gate level up cut the hold buffers by 57%. The BUFx4 of
try 3 brought the SRAM clock slew at TT from 150 ps to 81 ps, still over the
kit's 60 ps, and it delays the SRAM clock, so the hold buffers went back up.
The buffer must be stronger or sized by load.

Clock arrivals at the registers on ``clk`` average 492 ps at SS (447 to 543)
and 285 ps at FF. Every port register lies within 51 ps (5% of the period)
of the mean, and 25 lie beyond 30 ps, the worst ``core_reset_sync.stage[0]``
at +50.2 ps. Utilization rose from 55% to 59% with the tree and the hold
buffers.

Global routing on M2 to M7 (M1 is left to the cells' pins) with the clock on
M4 to M7 had no overflow after 6 extra iterations, in 232 s, with 1,195,761
um of wire. Usage was M2 49%, M3 37%, M4 39%, M5 13%, M6 33% and M7 1%.

.. code-block:: text

   setup at SS with global-route parasitics:  WNS -59.5 ps  TNS -4.17 ns
   hold at FF:                                 WNS +3.2 ps
   Startpoint: detect.lanes[1].lane_unit.operand_x_real[8]
   Endpoint:   detect.lanes[1].lane_unit.product_sum_real[19]

The worst paths are the lane multipliers' operand flip-flops to the
carry-save rows. About 280 ps of each is a four-deep buffer tree, because
every operand bit fans out across the partial products, and the launching
flop is clocked about 90 ps after the capturing one. Duplicated operand
registers per multiplier, or useful skew, are the next step. No congestion
picture was made, because ``save_image`` needs the GUI here.

Not run: detailed routing, antennas, extraction, shift mode, sign-off.
