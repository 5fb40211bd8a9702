Run 19: a planned clk distribution in place of the stock tree
==============================================================

Run 18's ``clk`` came from the tree builder over the whole block: 21 levels,
registers 527.8 to 634.2 ps from the port at SS, and paths whose clocks part
near the root. This run replaces it with the planned distribution of the
specification (section Clocking): copies of the root gate per unit and per
group of loads, a root buffer at the pin, a hub at the core's centre, a spoke
per unit tap, own branch clustering below the gates, and balancing by taps
and gates. ``pclk`` keeps the builder's tree. The RTL is unchanged
(5c0c867). The build folder began empty, and every stage ran from the
committed files in one ``make signoff THREADS=8 SIGNOFF_FLAGS=--record``
(flow commit 7d723f6, settings at their defaults). The placed database was
byte for byte the one of a first build of the same stages earlier on this
machine.

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--record

How the plan came about
-----------------------

Each version was judged at the tree stage on run 19's placement, with
placement parasitics and the ``M5`` clock wire estimate that the stage uses.

.. list-table:: Trials of the plan (SS, registers of clk before balancing)
   :header-rows: 1

   * - Trial
     - Mean (ps)
     - Range (ps)
     - What limited it
   * - Trunk and one root-gate copy per unit, tree builder below
     - 424.8
     - 257.9 to 576.2
     - three builder levels below each copy (126 ps) and below each unit gate
   * - Hub buffer, spokes straight to the copies, one level of buffers below them
     - 371.6 (factor engine)
     - up to 578.4
     - one copy over the factor engine's 207 loads reached them 274 ps late
   * - A copy per group of 16 loads, taps split over 100 um, own branches
     - 343.5
     - 246.3 to 454.2
     - a unit gate over 100 um of output registers (132 ps), SRAM pins of 25 fF each on a copy
   * - Unit gates cloned per 50 um part, each SRAM on a copy of its own
     - 297.9
     - 171.5 to 386.2
     - taken to the flow

Tree stage and global routing
-----------------------------

The tree stage cloned 341 gates per unit or part (9 of them the root gate's
copies for the units beyond the factor engine), copied the root gate per
group of loads to 172 copies in all, and clustered 582 tap and gate nets (209 direct, 369 with one level of branch buffers, 4 with two). It took
14 balance rounds, 9 of them at the taps. Global routing then put the 42
trunk nets (198 with the balance buffers ahead of the spokes) on M6 and M7.

.. code-block:: text

   flow: balance round 14, 13892 registers, spread 211.8 to 364.1 ps, mean 333.8, target 338.2 ps, delayed 0 taps and 48 clock gates
   flow: clk at ss, 13892 registers, arrival mean 334.8 ps, min 211.7, max 364.4
   flow: clk at ff, 13892 registers, arrival mean 211.0 ps, min 143.7, max 248.1
   flow: 198 trunk nets routed on M6 and M7, 2842 branch nets with the signals

.. list-table:: Tree stage and global routing, run 18 against run 19
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - clk registers at SS after the tree, stage's estimate (ps)
     - 527.8 to 634.2, mean 574.6
     - 211.7 to 364.4, mean 334.8 (5% to 95%: 325.7 to 344.6)
   * - The same with the layer RC fitted to extraction (``scripts/clock_report.tcl``, global-route database)
     - not measured
     - mean 379.1, 5% to 95% 65.0 ps, largest group -122.6 ps from the mean
   * - Tree stage setup / hold (placement parasitics)
     - not recorded here
     - -0.6 / +12.9 ps
   * - Global routing setup / hold (global-route parasitics)
     - -0.2 / +9.9 ps
     - -107.8 / -10.8 ps
   * - Hold buffers after global routing: functional, scan input, port, total
     - total 8,349, of them 4,415 on scan inputs
     - 2,942, 4,466, 1,570, 8,978
   * - Tree and global routing stage time
     - 837 s (global routing)
     - 851 s and 414 s

The estimates disagree on the new tree. The stage balances on M5's
resistance for every clock wire, and on it nine tenths of the registers lie
within 19 ps. The layer RC fitted to run 14's extraction gives clock wires
twice that resistance, and the long spokes to lane 3 (138 um) then arrive
77 ps late, while the extracted trunk, at double width on M6 and M7, should
be faster than either. The final database decides (section Sign-off).

Global routing ended at -107.8 ps of setup, where its setup repair had
reached +12.3 ps: the last hold repair put a hold buffer of 143.8 ps on a
factor-engine path (``factor.rounding.increment_q[0][1]`` to
``result_im[2]``) whose capture clock arrives 66 ps before its launch clock.
The capture register's gate was still early when the balance rounds ran out
(the stage allows 14 rounds, and the taps took 9). The hold miss of -10.8 ps
is on the same estimates.

The hold buffers did not fall. 1,525 of the 1,570 port buffers are on the
beam and input-stream buses, whose minimum input delay of 0 ps counts from
the mean arrival, so each flop needs about one buffer whatever the tree. The
4,466 on scan inputs follow the 742 links that pass from an earlier-clocked
leaf to a later one, and the one register group 122 ps early (9 registers of
the counters' handshake on their tap) that the balance rounds could not reach,
because the stage delays only whole taps or gates.

Detailed routing
----------------

The route stage ran as in run 18 (12 router threads, rows 0 and 3 on in one
session). The trunk's rule of double width and spacing was on its nets.

.. list-table:: Router rows, run 18 against run 19 (12 threads)
   :header-rows: 1

   * - Row
     - Run 18 markers
     - Run 18 time (min)
     - Run 19 markers
     - Run 19 time (min)
   * - 0 (first pass, from the guides)
     - 50,709
     - 27
     - 51,911
     - 16
   * - 3
     - 13,979
     - 38
     - 15,841
     - 33
   * - 4
     -
     -
     - 812
     - 18
   * - 5
     -
     -
     - 211
     - 10
   * - 6
     -
     -
     - 89
     - 9
   * - last row
     - 0 after row 9
     -
     - 0 after row 18 (3 markers from row 12 to 17)
     -
   * - Route stage in all
     - 93 min
     -
     - 111 min
     -

The tree on extracted parasitics
--------------------------------

``scripts/clock_report.tcl`` on the routed database with the ECO stage's
extraction (before the ECO), at SS:

.. code-block:: text

   clock_report: clk at ss, 13892 registers, mean insertion 313.9 ps, 5% 284.6 ps, 95% 335.6 ps, spread from 5% to 95% 51.0 ps
   clock_report: clk at ss, 642 register groups, largest distance from the mean -136.8 ps (group free in counters, registers 9)
   clock_report: ...product_sum_real\[3\]... -> ...sum_real\[40\]...  clock levels launch 9  capture 9  shared 5  parting below clock_spoke_lane_1_1
   clock_report: ...lanes\[2\]...load_write... -> ...lanes\[0\]...bank.wen_q...  clock levels launch 11  capture 8  shared 2  parting below clock_trunk_hub
   clock_report: ...lanes\[1\]...bank.wdata_q\[0\]... -> ...lanes\[1\]...bank.macro  clock levels launch 8  capture 5  shared 4  parting below clock_spoke_lane_1

The extracted trunk is faster than the estimates, as the specification
expects, and most on the longest spokes: lane 3's groups, the latest on the
fitted estimate (+77 ps), are now among the earliest (-40 to -52 ps). Apart
from the counters' nine free registers (-136.8 ps), every group lies within
54.2 ps of the mean. The lane-1 pair parts below its spoke, because its two
registers hang on different copies of the root gate (groups of 16 loads
within 40 um), so the pair shares 5 of 9 levels, not all but two; its
capture clock arrives 56.5 ps before its launch clock.

ECO, threshold voltage and sign-off
-----------------------------------

The ECO stage read setup -73.1 ps and hold -22.3 ps on the extraction, with
22 pins over their slew limit, changed 56 cells and routed clean again. The
threshold-voltage stage ended at setup +12.2 ps at SS with 69,032 RVT and 22
SLVT cells, and 34 slew misses. ``make signoff`` then gave:

.. code-block:: text

   SIGNOFF FAIL nith_sic (not signed off): 22 passed; failed: power, ir, drc, parasitics, clocks, electrical
   fail SS: 637 of 119557 loaded nets have no or partial parasitics (unrouted or open?): scan_en_1_93, ...
   error run: the parasitics do not fit the layout (net factor.g_work\[3\].entry_gate.icg_part_2 not found)
   fail rule/M6.W.3: 114 of 'M6 vertical width may not be an even integer multiple of its minimum width' ...
   fail rule/M7.W.3: 20 of 'M7 horizontal width may not be an even integer multiple of its minimum width' ...
   fail slew/func/TT: 151.34 ps (at most 60), factor.a1_im[4]$_DFF_P_/CLK; 1046 of 14036 pins over
   fail slew/func/SS: 34 pins over; worst _183926_/A1 0.3577 ns (at most 0.32)
   project-checks: 5 passed, 1 failed   (power)

Each failure has a cause in this run's tree, and each has a fix in the flow
since (flow commits 2376594 and the one after it), run at the tree stage only:

- Parasitics, power and IR: the clones were named with bare brackets
  (``factor.g_work[3].entry_gate.icg_part_2``), which the SPEF reader takes
  for bus bits, so the nets on their pins lost part of their parasitics. The
  clones now keep the escaped brackets of the synthesized names.
- DRC: the trunk's double width is an even multiple of the minimum width,
  which the deck forbids on M6 and M7. The trunk rule is now double spacing
  at the minimum width.
- Clock slew: unit gates left at ICGx1 on up to 24 registers, and the
  BUFx2 that balanced groups of up to 16 registers, gave 151 ps at TT. Gates
  on more than 6 registers are now ICGx3, and register groups are delayed by
  a BUFx4.
- Signal slew: the 34 pins are the loads of two placement buffers
  (``place11954`` and ``place11961``, BUFx6f on 80 and 82 loads), which the
  ECO's repair left at 22 pins over and the threshold-voltage swaps took to
  34. No fix has been made for them.

The power check stopped after "1 pins outside the beam pipe load its nets".
That pin is the A input of ``scan_out_gate_0``, the scan-out gate of a chain
that now ends on a beam register (``beam.west_stage[395]``). The check counts
that gate's input as a scan load since, like SI, and was run again on this
run's final database (``make project-power``, after the record, with its own
extraction of that database):

.. list-table:: Standard-cell power without the beam stages at SS (mW), run 19's final database
   :header-rows: 1

   * - Load
     - Standard cells
     - Run 18
     - Clock network within it
     - Share
   * - Full
     - 17.193
     - 17.862
     - 4.721
     - 27.5%
   * - Partial
     - 4.567 (26.6% of full)
     - 26.1% of full
     - 1.966
     - 43.1%
   * - Idle
     - 2.198 (12.8% of full)
     - 2.229
     - 1.149
     - 52.3%

The clock network is 3,224 cells (2,462 buffers, 754 clock gates) on 3,212
nets. Both power targets are met on this database, which did not sign off;
the SRAMs' power, and so the block's, is an estimate from typical-only models.

Before and after
----------------

.. list-table:: Run 18 (release 1.1) against run 19, sign-off figures unless a row says otherwise
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 19
   * - Mean clk insertion at SS (ps)
     - 574.6 (stage estimate)
     - 313.9 (extracted, before the ECO)
   * - clk registers from 5% to 95% at SS (ps)
     - 64.0 (tree stage)
     - 51.0 (extracted, before the ECO)
   * - Largest register group from the mean (ps)
     - not measured
     - -136.8 (9 free registers of the counters), next -54.2
   * - Levels the lane-1 pair shares
     - parting 160 to 210 ps above the registers
     - 5 of 9
   * - Hold buffers after global routing (functional, scan, port)
     - 8,349 (scan 4,415)
     - 8,978 (2,942, 4,466, 1,570)
   * - Setup at SS / TT / FF (ps)
     - +12.1 / +161.7 / +233.4
     - +12.2 / +163.2 / +229.7
   * - Hold at SS / TT / FF (ps)
     - +12.7 / +10.1 / +5.9
     - +16.9 / +10.7 / +4.9
   * - Port-register skew (ps, limit 50.9)
     - 42.3
     - 41.7
   * - Clock slew (ps, limit 60)
     - 38.0
     - 151.3 (fails)
   * - Signal slew
     - 0 pins over
     - 34 pins over (fails)
   * - DRC, judged rules
     - clean
     - 134 markers of M6.W.3 and M7.W.3 (fails)
   * - Parasitics, IR, sign-off power
     - pass, 2.94%, idle 12.5% and partial 26.1%
     - fail, not run, not run
   * - Project power at SS, idle / full (mW)
     - 2.229 / 17.862
     - 2.198 / 17.193 (rerun after the record)
   * - Cell area (um2)
     - 16,749
     - 16,607
   * - Route stage
     - 93 min, 0 markers after row 9
     - 111 min, 0 markers after row 18

Not done
--------

- The targets of the planned clock are met in part: the mean insertion is
  313.9 ps against 380, but the spread from 5 to 95% is 51.0 ps against 40,
  one group of 9 registers lies 136.8 ps from the mean, the lane-1 pair
  shares 5 of 9 levels, and the hold buffers rose to 8,978 against at most
  4,000. This is one routed attempt; no target has had three.
- The power figures above come from a rerun of the corrected power check on
  this run's final database, not from the recorded ``make signoff``.
- The fixes above have run at the tree stage only.
- The hand-off folder, views and pictures were not made from this run, which
  did not sign off. Release 1.1 (run 18) stays the release.
