Run 20: the planned clock with run 19's fixes, same-leaf scan hold and slew-driver sizing
=========================================================================================

Run 19 built the planned ``clk`` distribution of the specification (section
Clocking) and failed sign-off on five causes that the flow had fixed since,
at the tree stage only: clone names, the trunk rule, clock-gate sizes, tap
balancing of free registers, and 34 signal-slew pins. This run takes those
fixes through routing and sign-off, with three changes made in this run:

- The tree stage repairs scan links within one clock leaf to 5 ps of hold,
  and the rest to 15 ps as before (``flow/scan_links.tcl``).
- The ECO sizes up the drivers of pins above 85% of their slew limit on the
  extraction, in up to four rounds, since its ``repair_design`` reads no
  extracted parasitics.
- The ECO runs on glibc's malloc, runs ``repair_design`` always, and
  repairs setup by sizing and pin swaps only (section ECO).

The RTL is unchanged (5c0c867).

How it was run
--------------

The build folder began empty in a fresh clone of commit 28a863e, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran in it. The clone was
moved forward to later commits while the build stood between stages:

.. list-table:: Commits of the clone and the stages each one built
   :header-rows: 1

   * - Commit
     - Stages
     - What it changed
   * - 28a863e
     - synthesis to detailed placement
     - (start)
   * - 7126637
     - tree stage, global routing, route, detailed route
     - the same-leaf scan hold margin (``flow/cts.tcl``, ``flow/grt.tcl``,
       ``flow/scan_links.tcl``), pulled during the placement stage
   * - 604529c to 3986a2e
     - ECO, stopped six times
     - see section ECO
   * - 10cce08
     - ECO to sign-off
     - the ECO's setup repair by sizing and pin swaps only

No stage before the ECO read a file that these commits changed. The
Makefile of 7126637 also lists ``flow/scan_links.tcl`` among the inputs of
the tree stage and global routing, which ``make`` read at the first restart
(604529c). Those two stages' stamps were then written again and their
databases marked current (``touch``) instead of rebuilt, since the files they
read were byte-identical to the ones they had run on. The first start of the
tree stage under the new stamp was stopped within seconds, but it had
overwritten the stage's log, so the tree-stage figures below come from the
same stage run on the same placed database in a scratch folder, whose
database was byte-identical to the release build's
(``f808569475990cca9798885fbe87a90d``).

The placed database was byte-identical to run 19's, so the placement,
floorplan and scan stitching are run 19's. Global routing gave the same
database at 4 and at 8 threads.
Tree stage and global routing
-----------------------------

The tree stage built the same plan as run 19 with the fixes carried since:
341 gates cloned per region or part, 172 copies of the root gate, 582 tap
and gate nets clustered (209 direct, 369 with one level of branch buffers, 4
with two), 42 trunk nets. The balance rounds now delay the taps' free
registers at their own nets and count tap and gate rounds apart; they took
16 rounds (9 at the taps) and ended with the ``clk`` registers at 316.8 to
352.1 ps at SS on the stage's estimate (run 19: 211.8 to 364.1 ps, the
counters' 9 free registers at the low end). At FF the same registers spread
from 191.9 to 245.7 ps.

The scan links within one clock leaf (12,646 of 14,036) were held while
hold was repaired to 15 ps and then repaired to 5 ps. On the same placed
database the tree stage with the old rule had left 6,820 hold buffers, 4,000
of them on scan inputs; with the new rule it left 4,449 (899 on scan
inputs), and setup at the stage read +1.1 ps against -0.6.

.. list-table:: Tree stage and global routing, run 19 against run 20
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - clk registers at SS after the tree, stage's estimate (ps)
     - 211.7 to 364.4, mean 334.8
     - 317.0 to 352.3, mean 334.1
   * - Tree stage setup / hold (placement parasitics, ps)
     - -0.6 / +12.9
     - +1.1 / +8.3
   * - Global routing setup / hold (global-route parasitics, ps)
     - -107.8 / -10.8
     - -108.1 / +5.8
   * - Hold buffers after the tree stage: functional, scan input, port, total
     - 1,331, 4,000, 1,489, 6,820
     - 2,064, 899, 1,486, 4,449
   * - Hold buffers after global routing: functional, scan input, port, total
     - 2,942, 4,466, 1,570, 8,978
     - 3,710, 1,223, 1,487, 6,420
   * - Trunk nets on M6 and M7 / branch nets with the signals
     - 198 / 2,842
     - 214 / 2,718

Global routing again ended near -108 ps of setup on the factor engine's
rounding path, behind a hold buffer whose capture clock arrives early, as in
run 19; the ECO took it back to +14.4 ps by sizing.

Detailed routing
----------------

The route stage ran as in run 19 (12 router threads, rows 0 and 3 on in one
session) and left no marker after row 9 in 87 minutes (run 19: row 18, 111
minutes).

.. list-table:: Router rows (12 threads)
   :header-rows: 1

   * - Row
     - Run 19 markers / min
     - Run 20 markers / min
   * - 0 (first pass, from the guides)
     - 51,911 / 16
     - 50,077 / 17
   * - 3
     - 15,841 / 33
     - 14,744 / 36
   * - 4
     - 812 / 18
     - 741 / 20
   * - 5
     - 211 / 10
     - 143 / 8
   * - 6
     - 89 / 9
     - 23 / 1
   * - last
     - 0 after row 18
     - 0 after row 9

Where the hold buffers are
--------------------------

Each of the 6,420 hold buffers on the global-route database was traced to
the worst hold path through it at FF (placement parasitics, scan enable
free), and the path's clock skew read from the timer (capture clock arrival
less launch clock arrival, with the 10 ps of hold uncertainty):

.. list-table:: Hold buffers by kind and by the clock skew of their path at FF
   :header-rows: 1

   * - Kind
     - Buffers
     - Skew 20 to 40 ps
     - 40 to 80 ps
     - 80 ps or more
   * - Register or SRAM data input
     - 3,833
     - 163
     - 1,996
     - 1,672
   * - Scan input
     - 1,049
     - 28
     - 367
     - 652
   * - Input port (skew from the budget's reference register)
     - 1,538
     - 0
     - 0
     - 1,538

Almost every buffer sits on a path whose capture clock arrives 30 ps or more
after its launch clock at FF, although the tree stage balanced the registers
to 316.8 to 352.1 ps at SS. At FF the same registers spread from 191.9 to
245.7 ps. The balance rounds pad early taps and gates with BUFx2 and BUFx4
cells (1,123 gate delays over six rounds in this run). A likely cause,
not yet measured, is that a cell's delay falls more from SS to FF than a
wire's, so groups that are late by wire and groups that are late by padding
part again at FF. The largest shares are the
lanes' bank SRAM data inputs (305), the output buffer's write data (254), the
lanes' filter and cancel operands (392) and the loader (186).
ECO
---

The ECO stage stopped seven times before it ran through. Each stop came
within three minutes of its start, before any database was written:

.. list-table:: ECO starts on the routed database
   :header-rows: 1

   * - Commit
     - Stop
     - Change for the next start
   * - 28a863e
     - signal 11 right after the second slew list, on 12 threads with the
       router's jemalloc
     - slew lists through report files (604529c)
   * - 604529c
     - the same
     - the sizing on one thread (a87cb3d)
   * - a87cb3d
     - the same
     - the ECO on glibc's malloc (3882391)
   * - 3882391
     - RSZ-0074 in the setup repair's first pass: no tree from the global
       routes for the net of hold buffer ``hold21391`` (route to 1 of 3 pins)
     - the slew sizing after the repairs (ebe1c25)
   * - ebe1c25
     - the same
     - ``repair_design`` always, as in run 19 (cf53912)
   * - cf53912
     - the same
     - setup repair without buffering and cloning (3986a2e)
   * - 3986a2e
     - the same
     - setup repair without buffer removal as well (10cce08)

Two scratch sessions of the ECO's first part on this database settled the
first cause: on glibc's malloc it passed on 4 and on 12 threads, with the
router's jemalloc it stopped with signal 6 and 11 on 4 threads. The second
cause is the setup repair's buffer-removal move on one hold buffer whose
global route does not reach its pins; with sizing and pin swaps only the
repair ran through.

On 10cce08 the ECO read setup -72.8 ps and hold -5.4 ps on the extraction
of the routed database, with no pin over its slew limit and 390 over 85% of
it. ``repair_design`` added two buffers for two slew misses on its wire-load
view; the setup repair resized 5 cells (WNS +14.4 ps), the hold repair added
13 hold buffers (WNS +5.4 ps), and the slew sizing raised 57 drivers in four
rounds, which left no pin over the limit on the extraction. 187 nets were
routed again.

The tree on extracted parasitics
--------------------------------

``scripts/clock_report.tcl`` on the final database with the final stage's
extraction, at SS:

.. code-block:: text

   clock_report: clk at ss, 13892 registers, mean insertion 315.2 ps, 5% 293.0 ps, 95% 335.5 ps, spread from 5% to 95% 42.4 ps
   clock_report: clk  ff  13892 pins  insertion min  171.1  mean  196.2  max  215.2 ps  skew  44.1 ps  (5% to 95%: 26.6 ps)
   clock_report: clk at ss, 642 register groups, largest distance from the mean -36.9 ps (group under detect.lanes[3].lane_unit.cancel_copy_gate.icg, registers 64)
   clock_report: ...lanes\[1\]...product_sum_real\[3\]... -> ...sum_real\[40\]...  clock levels launch 9  capture 9  shared 6  parting below clock_spoke_lane_1_1
   clock_report: ...lanes\[2\]...load_write... -> ...lanes\[0\]...bank.wen_q...  clock levels launch 10  capture 7  shared 2  parting below clock_trunk_hub
   clock_report: ...lanes\[1\]...bank.wdata_q\[0\]... -> ...lanes\[1\]...bank.macro  clock levels launch 8  capture 6  shared 5  parting below clock_spoke_lane_1

The counters' free registers, 136.8 ps early in run 19, now lie 15.0 ps
early, and no group is more than 36.9 ps from the mean (target 60). The
spread from 5 to 95% is 42.4 ps against the target of 40 (run 19: 51.0).
Lane 3's groups are still the earliest (-34 to -37 ps): its spoke is the
longest (137.6 um), and the extracted trunk on M6 and M7 is faster than the
M5 estimate on which the stage balances. The lane-1 pair now shares 6 of 9
levels (target 7): its two registers hang on different copies of the root
gate, which part below the lane's tap. The cross-lane pair parts below the
hub, as two lanes' taps must, and the register-to-SRAM pair shares 5 levels
(8 to the register, 6 to the SRAM).

The clock trees by level (``flow/readme_image.py clock-tree``):

.. image:: images/run_20_clock_tree.png
   :width: 640
   :alt: run 20, clk and pclk trees by level from the port

.. image:: images/run_20_layout.png
   :width: 480
   :alt: run 20, final database, M4 to M7 over the cell regions

Threshold voltage and sign-off
------------------------------

The threshold-voltage stage read setup +7.9 ps and 20 slew misses on the
ECO's extraction, and ended at setup +16.4 ps at SS, hold +7.5 ps at FF,
with 18 slew misses. ``make signoff`` then gave:

.. code-block:: text

   SIGNOFF FAIL nith_sic (not signed off): 21 passed; failed: power, ir, drc, parasitics; open: clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   fail pending/*: nothing fails under the pending row nith_sic:parasitics: remove the row     (the same for power, ir and drc)
   fail slew/func/TT: 92.653 ps (at most 60), factor.g_work[23].stored_re[11]$_DFF_P_/CLK; 83 of 14036 pins over
   fail slew/func/FF: 18 pins over; worst _149347_/A1 0.3255 ns (at most 0.32), _149583_/A1 0.3255 ns (at most 0.32)
   project-checks: 6 passed, 0 failed

Parasitics, power, IR and DRC pass: their failures are only the pending rows
that run 19 left, which are removed now. Two items stay open:

- Clock slew: 92.7 ps at TT on 83 pins (run 19: 151.3 ps on 1,046). The
  gates with more than 6 registers are ICGx3 now; the pins left hang on the
  factor engine's work-file gate clones, ICGx1 on up to 6 registers, which
  the global-route estimate had put at up to 95.7 ps at TT.
- Signal slew: 18 pins 5.5 ps over the limit at FF, all loads of
  ``place11683``, a placement buffer on 92 loads that the ECO had already
  raised to BUFx24 and the threshold-voltage stage swapped to SLVT. Sizing
  cannot go further there; the net needs splitting.

.. list-table:: Run 19 against run 20, sign-off figures unless a row says otherwise
   :header-rows: 1

   * - Figure
     - Run 19
     - Run 20
   * - Mean clk insertion at SS (ps, target 380)
     - 313.9 (extracted, before the ECO)
     - 315.2 (final database)
   * - clk registers from 5% to 95% at SS (ps, target 40)
     - 51.0
     - 42.4
   * - Largest register group from the mean (ps, target 60)
     - -136.8
     - -36.9
   * - Levels the lane-1 pair shares (target 7 of 9)
     - 5 of 9
     - 6 of 9
   * - Hold buffers after global routing (target 4,000)
     - 8,978
     - 6,420
   * - Setup at SS / TT / FF (ps)
     - +12.2 / +163.2 / +229.7
     - +16.4 / +165.4 / +231.1
   * - Hold at SS / TT / FF (ps)
     - +16.9 / +10.7 / +4.9
     - +14.8 / +14.4 / +7.7
   * - Port-register skew (ps, limit 50.9)
     - 41.7
     - 36.9
   * - Clock slew at TT (ps, limit 60)
     - 151.3, 1,046 pins
     - 92.7, 83 pins
   * - Signal slew
     - 34 pins over at SS
     - 18 pins over at FF
   * - DRC, parasitics, IR, sign-off power
     - fail, fail, not run, not run
     - pass, pass, 2.94%, pass
   * - Project power at SS, idle / full (mW; run 18: 2.229 / 17.862)
     - 2.198 / 17.193 (rerun after the record)
     - 2.250 / 17.252
   * - Clock network power at SS, idle / full (mW)
     - 1.149 / 4.721
     - 1.193 / 4.831
   * - Cell area (um2)
     - 16,607
     - 16,343
   * - Route stage
     - 111 min, 0 markers after row 18
     - 87 min, 0 markers after row 9

The record file ``runs/signoff.csv`` that ``--record`` rewrote in the clone
is not kept, since the run did not sign off; the power table of the project
check is given above and ``doc/power_table.rst`` stays release 1.1's.

Not done
--------

- Release 1.2 is not tagged; release 1.1 (run 18) stays the release, and no
  hand-off folder, views or integration figures were made from this run.
- Targets of the planned clock with two routed attempts each (runs 19 and
  20) and not met: the spread from 5 to 95% (42.4 ps against 40), the
  lane-1 pair's shared levels (6 of 9 against 7), hold buffers after global
  routing (6,420 against 4,000), and idle power (2.250 mW against 2.229,
  where run 19 read 2.198). The idle rise from run 19 was not analysed.
- The next fixes, not yet made: ICGx3 for the work-file gate clones below 7
  registers, a split of nets whose driver is the largest buffer, and a
  balance that holds at FF as well as at SS (section Where the hold buffers
  are).
- The ECO's buffer moves are off for setup; a database whose setup needs a
  buffer at the ECO would stay short.
