Run 21: the planned clock with ICGx3 unit gates, split wide nets and the RVT margin
===================================================================================

Run 20 built the planned ``clk`` distribution from a fresh clone and failed
sign-off on two items: clock slew on ICGx1 clones of the factor engine's
work-file gates, and signal slew at FF on one 92-load placement buffer. This
run carries four changes, each tried on run 20's databases first:

- Every clock gate that drives its registers directly is an ICGx3
  (``flow/clock_plan.tcl``; run 20 kept ICGx1 on up to six registers).
- Global routing splits every signal net of more than 64 loads
  (``set_max_fanout 64`` ahead of its repairs, ``flow/grt.tcl``).
- The threshold-voltage swap keeps an RVT cell while its paths keep 25 ps of
  setup at SS (was 50), with tiers down to 45 ps, and takes SLVT on paths
  under 20 ps (was 10) (``flow/vt_swap.tcl``).
- The ECO runs with glibc limited to four arenas (Makefile).

The RTL is unchanged (5c0c867).

How it was run
--------------

The build folder began empty in a fresh clone of commit bf20b22 on a new
machine, and ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built every
stage to sign-off. Sign-off failed on one hold path (section First
sign-off). The clone was then moved to commit b761f08, which adds the hold
ECO stage between the threshold-voltage stage and the final stage, and on to
the stage's fixes up to a6aa97a; ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` ran from that stage on each time, since no earlier
stage reads a file that those commits changed. The record's figures are
those of the last run, on a6aa97a.

An earlier start of the same commit on another machine was cut off in
detailed routing by the machine's shutdown. Its tree stage database had the
same checksum as this run's (``27affa4592c0f7ac650f715e80f342be``), its
global routing read the same slacks and repairs, and its route the same
markers after rows 0, 3 and 4 (50,877, 15,293 and 800): synthesis to the
route's fourth row repeated across two machines at ``THREADS=8``. That
earlier start's placed database was byte-identical to runs 19 and 20's; this
run's (``bcbb3fb133db6db481c061fe99c1d195``) was not compared with them
byte for byte, but its tree stage gave the database of trial E below, which
was built at 4 threads from run 20's placed database.

Trials at the tree stage and global routing
-------------------------------------------

Each trial ran the tree stage and global routing on run 20's placed
database in a scratch folder at 4 threads (both stages gave byte-identical
databases at 4 and 8 threads). Hold buffers are counted by
``scripts/hold_buffers.tcl`` (functional, scan input, port, total); arrivals
are the stage's own report of the ``clk`` registers after its repairs, on
placement parasitics.

.. list-table:: Trials on run 20's placement
   :header-rows: 1

   * - Version
     - clk at SS, min to max, mean (ps)
     - clk at FF, min to max (ps)
     - Hold buffers after the tree stage
     - Hold buffers after global routing
     - Setup at global routing, SS (ps)
   * - Run 20 (balanced at SS, ICGx1 on up to 6 registers)
     - 317.0 to 352.3, 334.1
     - 191.9 to 245.7
     - 2,064, 899, 1,486, 4,449
     - 3,710, 1,223, 1,487, 6,420
     - -108.1
   * - A: balance on the mean of each group's earliness at SS and at FF
     - 241.5 to 360.5, 331.6
     - 158.1 to 246.0
     - 2,073, 877, 1,538, 4,488
     - 3,656, 1,226, 1,553, 6,435
     - -88.5
   * - B: balance on the smaller of the two
     - 299.8 to 356.0, 333.3
     - 190.7 to 247.9
     - 2,107, 903, 1,502, 4,512
     - not run
     - not run
   * - E: ICGx3 on direct loads, global routing's hold margin 15 ps (was 20)
     - 317.1 to 351.9, 333.7
     - 190.7 to 245.5
     - 2,060, 897, 1,502, 4,459
     - 3,113, 1,009, 1,503, 5,625
     - -83.2
   * - D: as E, both stages' hold margins 10 ps
     - 317.1 to 351.9, 333.5
     - 190.9 to 245.5
     - 1,465, 526, 1,341, 3,332
     - 2,384, 612, 1,380, 4,376
     - -108.3
   * - F2: as E with margins 15 and 20, and repeaters on the spokes
     - 326.8 to 355.2, 339.8
     - 193.9 to 226.2
     - 1,807, 898, 1,521, 4,226
     - 2,454, 1,151, 1,640, 5,245
     - -4.1
   * - F3: as F2 with BUFx8 spoke drivers and repeaters
     - 331.2 to 378.9, 345.3
     - 195.8 to 231.6
     - 1,544, 886, 1,501, 3,931
     - 2,338, 1,145, 1,733, 5,216
     - -1.3
   * - Run 21 (E's tree stage, global routing's margin 20 ps)
     - 317.1 to 351.9, 333.7
     - 190.7 to 245.5
     - 2,060, 897, 1,502, 4,459
     - 3,682, 1,234, 1,503, 6,419
     - -93.7

What the trials showed:

- Balancing on both corners (A, B) does not help. The late end at FF (246
  ps) is set by the far taps, whose wire delay does not shrink at FF, and the
  balance can only delay early groups; A padded less and left early groups at
  SS, B padded as before. This was the third attempt at the hold-buffer and
  spread targets through the balance, and is not taken.
- The hold margins are most of the count: at 10 ps on both stages (D) the
  count after global routing falls to 4,376, still above 4,000, and the ECO
  would have to repair on the extraction whatever the estimates miss. Run 20
  ended at +7.7 ps of hold at FF with the margins of 15 and 20 ps, and its
  ECO already left -3.0 ps at FF that the threshold-voltage stage took back.
  The margins are kept.
- Repeaters on the spokes (F2: a BUFx16f every 60 um from the hub to the
  farthest load, 43 in all, and a balance loop that lets the gates' rounds
  go on after the taps' ten) cut the late end at FF from 245.5 to 226.2 ps,
  the hold buffers after global routing to 5,245 and took setup at global
  routing from about -100 ps to -4.1 ps. The spokes' drivers already switch
  in 10 to 37 ps, but in run 20 the unrepeated wires (up to 168 um from the
  hub to the farthest load) brought up to 218 ps of slew at TT to the clock
  pins of the root gate's copies on the extraction. The repeaters sit on the
  free-running trunk, which switches in the idle load too: from the kit's
  SS Liberty a BUFx16f takes about 3.2 fJ of internal energy a cycle and
  2.26 fF of input, so 43 of them would add about 0.17 mW to the idle power
  (estimate, not measured), above the margin to run 18's 2.229 mW. With
  BUFx8 for the spokes' drivers and repeaters alike (F3), which take about
  1.6 fJ a cycle and 0.82 fF of input each, the 85 drivers and repeaters would take
  about what its 42 BUFx16f drivers took alone (estimate, not measured); the
  tree stage left 3,931 hold buffers and global routing 5,216, with setup
  at -1.3 ps there. Neither version is in this run, since neither was
  routed or measured for power before this run's tree stage began (section
  Not done).

The threshold-voltage change was tried on run 20's ECO database and
extraction: the stage kept 71,522 RVT and 99 SLVT cells (run 20: 65,728
and 17) and ended at setup +24.1 ps at SS (run 20: +16.4), hold +7.5 ps at
FF as before. ``scripts/project/power/power.tcl`` on that database read
2.193 mW idle and 17.135 mW full at SS (run 20: 2.250 and 17.252), the
leakage at idle falling from 1.132 to 1.075 mW.

Tree stage and global routing
-----------------------------

The tree stage took 606 s and built the plan of run 20 with ICGx3 unit
gates on direct loads: 16 balance rounds (8 at the taps, then the gates)
left the ``clk`` registers at 316.8 to 352.1 ps at SS on the stage's
estimate, mean 333.5 ps. Global routing (357 s) routed 214 trunk nets on M6
and M7 and 2,754 branch nets with the signals, split 48 nets of more than 64
loads (49 buffers) and repaired slew on 28 more (45 buffers), and left no
pin over a slew, capacitance or fanout limit on its estimates (run 20: the
92-load net that failed sign-off). It read setup -93.7 ps at SS and hold
+6.1 ps at SS and +6.2 ps at FF. ``scripts/hold_buffers.tcl`` on its
database counts 6,419 hold buffers: 3,682 functional, 1,234 on scan inputs
and 1,503 on ports (run 18: 8,349, 4,415 on scan inputs).

Detailed routing
----------------

.. list-table:: Router rows (12 threads)
   :header-rows: 1

   * - Row
     - Run 18 markers / min
     - Run 20 markers / min
     - Run 21 markers / min
   * - Set-up (pin access, track assignment)
     - 6
     - not recorded
     - 2
   * - 0 (first pass, from the guides)
     - 50,709 / 27
     - 50,077 / 17
     - 50,877 / 17
   * - 3
     - 13,979 / 38
     - 14,744 / 36
     - 15,293 / 33
   * - 4
     - 803 / 13
     - 741 / 20
     - 800 / 18
   * - 5
     - 188 / 2
     - 143 / 8
     - 49 / 10
   * - 6
     - 37 / 1
     - 23 / 1
     - 11 / 1
   * - 7 and 8
     - 6 and 6
     - not recorded
     - 10 and 10
   * - last
     - 0 after row 9
     - 0 after row 9
     - 0 after row 9

The stage took 4,916 s, 81 minutes of routing.

ECO and threshold voltage
-------------------------

On the extraction of the routed database the ECO read setup -65.1 ps and
hold -18.6 ps, with 15 pins over their slew limit and 407 over 85% of it.
``repair_design`` added one buffer, the setup repair resized 5 cells, the
hold repair added 29 hold buffers and ended at +5.4 ps on its view, and the
slew sizing raised 44 drivers in four rounds, which left no pin over the
limit; 379 nets were routed again (3,188 s in all, on glibc's malloc with
four arenas, peak about 43 GB).

The threshold-voltage stage read setup +6.8 ps and hold -29.4 ps at SS,
-21.2 at TT and -17.6 at FF on the ECO's extraction, and ended with 43,868
LVT, 71,617 RVT and 110 SLVT cells (SLVT 0.10%), setup +20.7 ps at SS and
hold -17.7 ps at SS, -15.4 at TT and -14.4 at FF on one endpoint (357 s).

First sign-off
--------------

.. code-block:: text

   SIGNOFF FAIL nith_sic (not signed off): 24 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row nith_sic:electrical: remove the row
   fail hold/func/SS: -0.009631 ns (at least 0), scan_in[2] to factor.mac.kept_q[1][20]$_DFF_P_/SI; 1 of 29506 endpoints miss
   fail hold/func/TT: -0.007232 ns ...   fail hold/func/FF: -0.004057 ns ...   (the same in shift)
   fail pending/*: nothing fails under the pending row nith_sic:clocks: remove the row

Clock slew and signal slew, run 20's two misses, pass; their pending rows
are removed. One hold path missed in every mode and corner: the input
``scan_in[2]`` reaches the first flop of chain 2, ``factor.mac.kept_q[1][20]``,
through its port buffer alone (``input13949``, BUFx2, on 121 um of wire from
the east end of the north edge), with no hold buffer. Its budget takes
``detect.lanes[1].lane_unit.filter_current[62]`` as reference (clock at
290.2 ps at SS), while the capture flop's clock comes at 355.5 ps. The same
link moved by 20 ps or more between the estimates and the extraction in run
18 (Runs, section Open weaknesses). Global routing met it on its estimates,
the ECO's repair did not list it, and it missed after the ECO's slew sizing
and routing.

Swapping flavours alone could not mend it: on the final database the capture
flop as RVT gained 6.1 ps at SS and its leaf buffer as SLVT 7.4 ps, which
together would have left about 2 to 4 ps in sign-off's terms, and the leaf
buffer clocks 15 other flops.

Hold ECO stage
--------------

The new stage (``flow/hold_eco.tcl``, between the threshold-voltage stage
and the final stage) times the swapped database on the ECO's extraction at
SS, TT and FF, and puts hold cells in front of each endpoint under 5 ps, with
fill taken out only around the endpoint, every other cell held by the
detailed placer and only the touched nets routed again. Its first five starts
stopped on errors in the script within two minutes (instance and net names,
fixed in commits 05c8633 to bfe8201). The sixth stopped on its own check:
HB4xp67 alone left +3.8 ps on its view, under the 5 ps margin (commit
023f1fd allows two cells in series). The seventh stopped after its route,
which had ended with no violation in 52 minutes, when the whole-die fill of
LVT cells found no fill for the RVT rows (DPL-0050; commit e2bf2a0 takes
fill out only around the endpoint and fills the gaps with every flavour,
which a scratch session of the stage without its route then ran through).

It found one endpoint and put HB4xp67 and HB1xp67 (RVT) in front of it. On
the stage's view, where the touched nets lose their extracted wires, hold
there rose from -17.7 to +15.9 ps, and setup fell from 730.0 to 628.9 ps.

The eighth start, with the margin at 5 ps and the fill fixed, was stopped in
the router's set-up, since the first
sign-off had read the next two endpoints at +5.1 and +5.3 ps at FF, under
release 1.1's +5.9 ps, which a new release may not fall below. With the
margin at 6 ps (commit a6aa97a) the stage mended three endpoints: the port
link (HB4xp67 and HB1xp67), and ``detect.decision.output_sum_real[8]`` and
``detect.lanes[1].lane_unit.operand_w_real[15]`` (SI, one HB1xp67 each). A
scratch session at 8 ps found nine endpoints and stopped on the fourth, a D
input at +6.1 ps with 17.2 ps of setup left after a hold cell, under the
stage's setup margin of 25 ps. The stage's route (7 nets) took 52 minutes,
all of it the router's pass over the whole die (11 violations after the
first pass, none after the second).

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS nith_sic: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   project-checks: 6 passed, 0 failed

The tree on extracted parasitics (``scripts/clock_report.tcl`` on the final
database with the final stage's extraction):

.. code-block:: text

   clock_report: clk  ss  13892 pins  insertion min  276.4  mean  317.7  max  348.7 ps  skew  72.3 ps  (5% to 95%: 52.9 ps)
   clock_report: clk  ff  13892 pins  insertion min  174.0  mean  199.2  max  226.5 ps  skew  52.5 ps  (5% to 95%: 33.9 ps)
   clock_report: clk at ss, 642 register groups, largest distance from the mean -35.9 ps (group under detect.lanes[3].lane_unit.bank.write_gate.icg, registers 27)
   clock_report: ...lanes[1]...product_sum_real[3] -> ...sum_real[40]  launch 358.1 ps  capture 299.8 ps  common-path credit 29.8 ps; levels launch 9  capture 9  shared 6  parting below clock_spoke_lane_1_1
   clock_report: ...lanes[2]...load_write -> ...lanes[0]...bank.wen_q  common-path credit 12.7 ps; levels launch 10  capture 7  shared 2  parting below clock_trunk_hub
   clock_report: ...lanes[1]...bank.wdata_q[0] -> ...lanes[1]...bank.macro  common-path credit 25.6 ps; levels launch 8  capture 6  shared 5  parting below clock_spoke_lane_1

.. list-table:: Run 18 (release 1.1) against run 21 (release 1.2), sign-off figures unless a row says otherwise
   :header-rows: 1

   * - Figure
     - Run 18
     - Run 21
   * - Mean clk insertion at SS, extracted (ps, target 380)
     - 574.6
     - 317.7
   * - clk registers from 5% to 95% at SS (ps, target 40)
     - 64
     - 52.9 (run 20: 42.4)
   * - Largest register group from the mean (ps, target 60)
     - not measured
     - -35.9
   * - Levels the lane-1 pair shares (target 7 of 9)
     - parts at the last leaf above the unit gates
     - 6 of 9
   * - Hold buffers after global routing: functional, scan input, port, total (target 4,000)
     - 8,349 in all, 4,415 on scan inputs
     - 3,682, 1,234, 1,503, 6,419
   * - Setup at SS / TT / FF, func (ps)
     - +12.1 / +161.7 / +233.4
     - +20.7 / +172.4 / +240.9
   * - Hold at SS / TT / FF, func and shift (ps)
     - +12.7 / +10.1 / +5.9
     - +14.5 / +11.5 / +6.1
   * - Port-register skew at SS, func (ps, limit 50.9)
     - 42.3
     - 31.0
   * - Clock slew at TT (ps, limit 60)
     - 38.0
     - 54.7 (``factor.a1_re[7]``)
   * - Worst slew / load
     - 0.299 ns at SS, 18.7 fF
     - 0.294 ns at FF, 18.0 fF
   * - IR drop VDD / VSS (estimates)
     - 2.94 / 2.69%
     - 2.94 / 2.68%
   * - Standard-cell power at SS, full / partial / idle (mW, estimates)
     - 17.862 / 4.666 / 2.229
     - 17.173 / 4.573 / 2.191
   * - Clock network at SS, full / partial / idle (mW, estimates, project power check)
     - not reported as a line
     - 4.873 / 2.029 / 1.191
   * - Standard-cell power at TT, full / partial / idle (mW, estimates)
     - 21.095 / 4.563 / 1.360
     - 20.437 / 4.621 / 1.491
   * - Idle and partial ratios at SS
     - 12.5% and 26.1%
     - 12.8% and 26.6%
   * - Cells RVT / LVT / SLVT
     - 67,847 / 50,314 / 6
     - 71,617 / 43,868 / 110 after the swap, and 4 RVT hold cells of the hold ECO
   * - Cell area (um2) / wire (um)
     - 16,749 / 854,422
     - 16,361 / 849,526
   * - Route stage
     - 93 min, 0 markers after row 9
     - 81 min, 0 markers after row 9
   * - Stage times (s): synthesis, placement stages, tree, global routing, route, ECO, swap, hold ECO, final and GDS
     - see run 18's record
     - 199, 1,050, 606, 357, 4,916, 3,228, 395, 3,148, 132

The partial and idle ratios rise while their power falls, because full load
fell more. The TT idle figure rose (1.360 to 1.491 mW), where the SS one fell.
The worst clock slew is at ``factor.a1_re[7]``; its cause was not analysed.
``runs/signoff.csv`` and ``doc/power_table.rst``
are this run's.

.. image:: images/run_21_layout.png
   :width: 480
   :alt: run 21, final database, M4 to M7 over the cell regions

Not done
--------

- Targets with three recorded attempts and missed, listed in
  ``signoff/pending``: hold buffers after global routing (6,419 against
  4,000), the spread from 5 to 95% (52.9 ps against 40), and the lane-1
  pair's shared levels (6 of 9 against 7).
- The spoke repeaters of trials F2 and F3 were not routed, and their
  patches were not kept; their figures above are from the tree stage and
  global routing only.
- No clock-tree picture was drawn for this run.
- Stages after the route's fourth row ran once.

Hand-off
--------

``make handoff HANDOFF_RUN=21`` built the folder from the final database in
the clone (manifest: 16 files, commit a6aa97a, clean tree). ``make
check-views`` passed (806 arcs, every fast arc faster), ``make
check-handoff`` passed at SS, TT and FF (the LEF, netlist and Liberty agree
on 1,645 signal pins; the pins lie where run 18's did; parent slacks in the
chapter Integration), ``make sdc-readback`` read setup +20.7 ps and hold
+14.5 ps at SS from the written ``func`` constraints, and ``make
abstract-cover`` read 33.3% on M5, 17.7% on M7, 94.2% on M8 and 97.0% on M9.
