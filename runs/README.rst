Runs
====

Every run that decided something has a record beside this table. Timing is
setup at SS 0.63 V 100 C in ``func``, with scan flip-flops, clock gates, 5%
OCV and 30 ps of setup uncertainty, at the last stage reached: placement
parasitics and ideal clocks up to run 05, global-route parasitics and the
built tree from run 06, extracted parasitics in the sign-off command from run
12. Hold is at SS with ideal clocks up to run 05 and at FF
from run 06. DRC is the detailed router's marker count. Every run uses
``THREADS=8`` from run 07, and the detailed router ``ROUTE_THREADS=12`` from
run 11.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL / flow commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 first placement
     - before 1d05a6e
     - placement
     - -274.4
     - -71.3
     - +10.8
     - not run
     - not run
     - 12,148
   * - 02 prefix adders
     - ed1ee09 / 1d05a6e
     - placement
     - -160.5
     - -23.8
     - +10.5
     - not run
     - not run
     - 13,840
   * - 03 lane round stage
     - 5c0c867 / 1d05a6e
     - placement
     - -63.0
     - -1.7
     - +10.3
     - not run
     - not run
     - 13,899
   * - 04 placement repair
     - 5c0c867 / 2022645
     - placement
     - -1.2
     - -0.002
     - +10.3
     - not run
     - not run
     - 13,899
   * - 05 scan stitched
     - 8bbd65b
     - placement, 8 chains
     - -2.3
     - -0.004
     - +10.3
     - not run
     - not run
     - 13,899
   * - 06 clock tree, global route
     - 8bbd65b (run 04's placement)
     - global route
     - -59.5
     - -4.17
     - +3.2 (FF)
     - 0
     - not run
     - 20,549 placed
   * - 07 stitched tree
     - 51fc275 (run 05's placement)
     - clock tree; global route stopped in hold repair
     - +0.8 (tree)
     - 0
     - -104.1 (FF, tree)
     - 0
     - not run
     - not recorded
   * - 08 balanced tree, first route
     - 2f5aa5d
     - detailed route, first pass, stopped
     - -9.3
     - -0.031
     - +5.2 (FF)
     - 0
     - 104,589 after the first pass
     - 20,804 placed after the tree (60%)
   * - 09 M2 held back 40%
     - 9c61f96 (run 08's tree)
     - global route
     - -60.0
     - -1.66
     - +4.8 (FF)
     - 0
     - not run
     - not recorded
   * - 10 M2 held back 25%
     - 9c61f96 with M2 at 0.25 (run 08's tree)
     - global route
     - -19.4
     - -0.049
     - +5.8 (FF)
     - 0
     - not run
     - not recorded
   * - 11 clean rebuild, route pass 0
     - 2bc40b3 (rebuilt from an empty build folder)
     - detailed route, pass 0
     - -27.9 (global route)
     - -0.080
     - +5.5 (FF)
     - 0
     - 75,013 after pass 0
     - not recorded
   * - 12 first whole sign-off run
     - e9ff3db (run 11's pass-0 route, no ECO)
     - final, GDS, ``make signoff`` in both modes
     - -63.0 (sign-off)
     - -6.08
     - -7.1 (FF, sign-off)
     - 0
     - GDS: 15 of 18 rule items, about 2,000 shapes; LVS 3,429 shorts
     - 17,274
   * - 13 repair steps, grid and tree trials
     - ecc72d1 to 8fb7046 (droute), trials on runs 11 and 12
     - droute's incremental step, stopped on pins without an access point
     - not timed
     - not timed
     - not timed
     - 0
     - 109,708 counted at 90% of the step
     - not recorded
   * - 14 rebuild: grid, split tree, gated scan outputs, repair margins
     - b9a0547 (pass-0 route, no ECO)
     - every stage from synthesis, final, GDS, ``make signoff`` in both modes
     - -57.7 (sign-off)
     - -0.965
     - +1.8 (FF, sign-off)
     - 0
     - 79,567 after pass 0; GDS: 16 of 19 rule items, 2,264 shapes; LVS 3,675 shorts
     - 17,800
   * - 15 timing-driven placement, fitted RC, leaf-order chains
     - 5c0c867 / e6912f5
     - every stage from synthesis to pass 0 of the route
     - +5.9 (global route, fitted RC)
     - 0
     - +0.2 (FF, global route)
     - 0
     - 60,188 after pass 0
     - 20,146 (tree stage)
   * - 16 gates at their registers, scan links held
     - 2a2c0e9 (from run 15's placement)
     - tree and global routing; pass 0 cut off by a machine shutdown
     - -3.7 (global route, fitted RC)
     - -0.004
     - +4.6 (FF, global route)
     - 0
     - none (pass 0 not finished)
     - not recorded
   * - 17 rebuild on a new machine, route in one router session, release sign-off
     - 5c0c867 / b011576 (route after repair row 3, no ECO)
     - every stage from synthesis, final, GDS, ``make signoff`` in both modes
     - +5.3 (sign-off)
     - 0
     - -1.5 (FF, sign-off, one scan link)
     - 0
     - 18,257 after repair row 3 (54,812 after row 0); GDS: 13 of 16 sampled rule items, 426 shapes; LVS 1,969 shorts
     - 16,716
   * - 18 clock nets at the kit's spacing, repairs ahead of routing, route to no marker; first SIGNOFF PASS
     - 5c0c867 / df61f1d (from run 17's tree; ECO of one hold buffer)
     - global routing, route, ECO, threshold voltage, final, GDS, ``make signoff`` in both modes
     - +12.1 (sign-off)
     - 0
     - +5.9 (FF, sign-off)
     - 0
     - 0 after row 9 (50,709 after row 0, 13,979 after row 3); GDS: no marker of the judged rules; LVS clean
     - 16,749
   * - 19 planned clk distribution in place of the stock tree; SIGNOFF FAIL
     - 5c0c867 / 7d723f6 (every stage rebuilt)
     - every stage to GDS, ``make signoff`` in both modes
     - +12.2 (sign-off)
     - 0
     - +4.9 (FF, sign-off)
     - 0
     - 0 after row 18 (51,911 after row 0, 15,841 after row 3); 134 markers of M6.W.3 and M7.W.3 on the trunk; LVS clean
     - 16,607
   * - 20 planned clk with run 19's fixes, same-leaf scan hold, slew-driver sizing; SIGNOFF FAIL (clock slew, signal slew open)
     - 5c0c867 / 7126637 to the route, 10cce08 from the ECO (fresh clone)
     - every stage to GDS, ``make signoff`` in both modes
     - +16.4 (sign-off)
     - 0
     - +7.7 (FF, sign-off)
     - 0
     - 0 after row 9 (50,077 after row 0, 14,744 after row 3); DRC and LVS clean
     - 16,343
   * - 21 release 1.2: planned clk with ICGx3 unit gates, split wide nets, RVT margin 25 ps, hold ECO stage; SIGNOFF PASS
     - 5c0c867 / bf20b22 to the swap, a6aa97a from the hold ECO (fresh clone)
     - every stage to GDS, ``make signoff`` in both modes
     - +20.7 (sign-off)
     - 0
     - +6.1 (FF, sign-off)
     - 0
     - 0 after row 9 (50,877 after row 0, 15,293 after row 3); DRC and LVS clean
     - 16,361
   * - 22 mended counter crossing and scan-mode checks; HB cells barred in the second slew repair; stopped in the ECO's route on clock slew at the copies of the root gate
     - eca0faa / eb0e6a0 (first start to global routing: 78d8fa7)
     - ECO (its route stopped in the second pass)
     - -92.7 (route extracted, before the ECO's repairs)
     - -3.5
     - -3.2 (SS, route extracted)
     - 0
     - 0 after row 9 (50,058 after row 0, 14,381 after row 3)
     - not measured
   * - 23 mended RTL, tap buffer on every spoke, ICGx5 on direct gates of over 16 registers; SIGNOFF FAIL (electrical: ten enable pins at 340.6 ps; stale clocks row), idle power 17.6%
     - eca0faa / 2bb219a to placement, 89e0d19 for the tree, dc92830 from the hold ECO (main checkout, empty build folder)
     - every stage to GDS, ``make signoff`` in both modes
     - +22.3 (sign-off)
     - 0
     - +7.3 (FF, sign-off)
     - 0
     - 0 after row 8 (49,515 after row 0, 14,473 after row 3); sign-off drc (72 windows) and routing passed
     - 16,445
   * - 24 release 1.3: free-running clock cells cut (one BUFx8 level below taps of root-gate copies, BUFx12f taps and spokes, balance below the copies), buffer for logic nets over their slew limit in the hold ECO; SIGNOFF PASS, idle power 14.5%
     - eca0faa / 4ad6c23 from the tree stage, 6af0bbe from the hold ECO (main checkout, run 23's build folder)
     - every stage to GDS, ``make signoff`` in both modes
     - +21.0 (sign-off)
     - 0
     - +6.7 (FF, sign-off)
     - 0
     - 0 after row 8 (50,142 after row 0, 14,361 after row 3); DRC and LVS clean
     - 16,408

Release figures
---------------

These are the figures by stage behind run 18's sign-off results (release 1.1); release 1.2's are in run 21's record and release 1.3's in run 24's.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured
     - Run
   * - Throughput (``bench_prb_cycles``)
     - 2,829 cycles per eight-layer PRB, first measured at commit 2022645
     - sign-off bench, run 18
   * - Gate-level simulation
     - every beat of 11 runs on the RTL, and on the synthesized and
       globally routed netlists from four starts each (22 of 22)
     - run 18
   * - Setup after placement, against a budget of -51 ps
     - -2.3 ps (TNS -4 ps)
     - run 05, commit 8bbd65b
   * - Setup after the tree, global-route parasitics
     - -0.2 ps (TNS -0.2 ps) with the wire RC fitted to extraction (run 17:
       -6.3 ps). The extraction of the route read +9.0 ps before the
       threshold-voltage stage.
     - run 18, commit 6bb02eb
   * - Hold at FF after the tree, global-route parasitics
     - +9.9 ps with 8,349 hold buffers, 4,415 of them driving a scan input
       (run 17: +4.7 ps, 8,018 and 4,080). The extraction read -1.1 ps on
       one port's scan link, which the ECO repaired.
     - run 18
   * - Setup at sign-off
     - +12.1 ps at SS in ``func``, +161.7 at TT, +233.4 at FF, +537.4 or
       more in ``shift``
     - run 18, commit df61f1d
   * - Hold at sign-off
     - +12.7 ps at SS, +10.1 at TT, +5.9 at FF, in ``func`` and ``shift``
     - run 18
   * - Port-register skew at SS in ``func``
     - 42.3 ps against 50.9 (run 17: 45.3, run 14: 50.2)
     - run 18
   * - Slew and load
     - no pin over, worst slew 0.299 ns at SS (limit 0.32), worst load
       18.7 fF at FF (limit 23.0), every port buffered
     - run 18
   * - Utilization with every cell
     - 58.6% of the core on the final database
     - run 18
   * - Threshold voltage
     - 67,847 cells RVT, 50,314 LVT, 6 SLVT
     - run 18
   * - Static IR drop (estimate)
     - 2.94% VDD, 2.69% VSS with each bump a 16 um pad on its M9 straps
     - run 18
   * - Idle and partial power (estimates)
     - 12.5% and 26.1% of full load at SS, 6.4% and 21.6% at TT (run 17:
       14.4% and 27.3% at SS)
     - run 18
   * - Detailed route
     - 50,709 markers after row 0 in 27 minutes (run 17: 54,812 in 52),
       13,979 after row 3 in 38 minutes (run 17: 18,257 in 104), none after
       row 9, 93 minutes in all. The ECO's one hold buffer took one router
       pass of 13 minutes.
     - run 18
   * - DRC and LVS
     - no marker of the judged rules on the windows that the command
       samples, and no short, open, port or well fault (ASAP7 has no device
       extraction)
     - run 18

Open weaknesses
---------------

Three mutants survive with no test that the ports can show: a counter
snapshot retaken until the acknowledge (only a real crossing shows the mixed
bits), write-backs issued for lane 3's inactive layers (only bank port
cycles change), and the filter RAM's read enable stuck on (only power
changes). The scaled inverse saturates on badly conditioned Grams at high
SNR (design review R15). The symbol reaches the lanes exactly at the end of
the 14-cycle loop window, with one cycle to spare before use
(specification, section SIC schedule and loop).

The testbench's ``fail`` ends the simulation with ``$finish``, but the
calling process runs on until it next waits, so a failing run can print
further check lines after its ``BENCH FAIL`` line (the sign-off command
fails the run on that line). No run checks that ``scan_out`` is 0 outside
shift. The ``scan_shift`` run meets the RTL's own checks only on the RTL: on
the netlists and under mutants it judges only the traffic after the resets,
and it cannot show that the clock gates are open or that the SRAMs are left
alone in shift.

The clock tree builder leaves clock-gate branches up to 80 ps apart at SS.
The flow delays early gates with BUFx2 to the 90th-percentile arrival, which
cannot pull in late gates. With timing-driven placement whole gate groups
came out up to 55 ps after that target, and the registers spread over 94 ps
from 5 to 95% at SS (run 15). Neither ``-balance_levels`` nor gates cloned
per register cluster narrowed it (run 15's trials), while moving each gate
to its registers did (64.0 ps in runs 16 and 17). The registers of one
pipeline still sit under different gates, and the lane-1 pair's clock paths
part at the last leaf above the unit gates, 160 to 210 ps above the
registers (run 17). Run 18 kept run 17's tree, and no trunk designed from
the floorplan has been built.

Hold repair stops on some scan-in pins (``RSZ-0064``) in the tree stage, and
global routing repairs what is left, so the stage order matters (run 08).
Hold repair at global routing runs on placement parasitics, because with
global-route parasitics each buffer rerouted and checked the whole grid and
3,194 endpoints did not finish a pass in 30 minutes (run 14). In run 14 it
put a 79 ps hold buffer on a setup-critical endpoint, and it now keeps setup
60 ps clear on those estimates. The links from the scan-in ports are timed
against a port budget referenced to a register of the tree, and two of them
moved 20 ps or more between estimates and extraction (``scan_in[2]`` at
global routing, ``scan_in[4]`` at extraction in run 18, -1.1 ps at FF
against +23.1 ps). The flow's hold margins do not cover such a step, so the
ECO is what catches them. The layer RC fitted to extraction cannot give
clock nets values of their own, and every estimate still puts the capture
clock later than extraction does.

The chains stitched again in clock-leaf order still cross from an
earlier-clocked leaf to a later one 927 times with no lockup latch, and
carry about 42 mm of scan wire against 23 mm in location order (run 15).
Hold buffers on the chains fell only from 11,853 to 9,132, since the wider
tree of run 15 took back much of the gain.

Idle power at SS is mostly leakage, 1.23 of 2.23 mW in run 18's idle run,
and 1.12 mW of it is in the 49,141 LVT cells (flops, latches, clock gates,
the clock network and logic with little setup slack) against 0.11 mW in the
63,846 RVT cells. The threshold-voltage stage took the idle ratio from
14.9% (run 14, all LVT) to 14.4% (run 17, one RVT tier) and 12.5% (run 18).
It sends a cell back to LVT when its paths fall under 50 ps of setup or a
load of its outputs passes 300 ps of slew, and only 6 cells went to SLVT
because setup was already met. The timer's running TNS drifted between
swaps while WNS stayed right, so the stage reads TNS only before the first
swap and after the SPEF is read again. XOR2, XNOR2 and HAxp5 stay LVT,
because the kit's RVT FF Liberty times them with arcs that differ from the
SS file's (``STA-1111``).

Detailed routing converged only once the clock nets lost the tree builder's
rule of double spacing (run 18). With it, row 0 took 52 minutes and row 3
took 104 and left 18,257 markers (run 17). Run 18 changed the rule and the
two repairs of global routing together, so no run shows the effect of each
alone, and run 17 stopped before row 4. Row 0 still leaves 50,709 markers,
62% of them on M2 and 17,304 of them M2 end-of-line keep-out, and the
router's rows 1 and 2 (rip-up of every net, about two hours each on 12
threads) are left out of the schedule. The router needs jemalloc (35.8 GB
peak in run 18, 38.5 GB in the ECO's pass), and on a database with wires
any change reroutes the whole die once (12.6 minutes for one hold buffer in
run 18's ECO). The router and a whole sign-off run do not fit in the
machine's 47 GB side by side, and twice the memory guard stopped the router
while the sign-off command ran. Timing-driven global placement takes 34
minutes on 8 threads (76 s without timing), and ``make ci`` runs it.

The hand-off Liberty models carry the ``func`` mode only, list VDD and VSS
as plain pins, and time the SRAMs on their typical views (estimates). The
LEF abstract has not been read into a top level. The integration notes
carry run 18's figures where a section says so, and the SDC read-back
figure, the abstract's obstruction cover and the scan-chain figures there
are still run 14's. ``scripts/project/power/power.tcl`` writes
``doc/power_table.rst`` unless ``TABLE`` names another file, so a trial on
another database must set ``TABLE`` (one trial in run 18's work overwrote
the table, and it was restored from git).
