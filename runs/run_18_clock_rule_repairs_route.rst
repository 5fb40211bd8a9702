Run 18: clock nets at the kit's spacing, repairs ahead of routing, a clean route and SIGNOFF PASS
=================================================================================================

Run 17's route and sign-off pointed at three causes that lie ahead of the
router. The clock nets that the tree builder gives a rule of double spacing
carried far more markers than their wire; the one slew miss at sign-off (a
net of 43 loads) was already on the global-route database; and the one hold
miss was a scan link between two clock leaves that the global-route stage had
held at the tree stage's margin. This run takes run 17's tree-stage database,
which nothing before global routing changed, through global routing with
those causes removed (flow commit 6bb02eb), and routes it again with the
route stage of run 17 (12 router threads, every other stage on 8).

.. code-block:: text

   make grt THREADS=8
   make route THREADS=8 ROUTE_MINUTES=130

The threshold-voltage stage changed too (flow commit 385f90c): it was tried
on run 17's ECO database (section Threshold voltage), and takes effect on
this run's route when it goes through the stages after routing.

Why the clock nets' rule goes
-----------------------------

The tree builder puts a non-default rule (double spacing) on the nets at the
top of each tree it builds: 555 nets, most of them the net from a clock gate
to the first buffers under it, a few to nine pins each.
``scripts/rule_nets.tcl`` lists them from the tree stage's database, and
``scripts/marker_map.py --rule-nets`` counts the markers of run 17's route
after row 3 by net class:

.. list-table:: Run 17, router markers after row 3 by the nets they name
   :header-rows: 1

   * - Class
     - Markers
     - Share of markers
     - Share of the signal wire
   * - Clock nets with the builder's rule
     - 2,791
     - 15.3%
     - 1.0%
   * - Other clock nets
     - 2,950
     - 16.2%
     - 5.4%
   * - Scan-enable nets
     - 2,419
     - 13.2%
     - 2.2%
   * - Scan and hold-buffer paths
     - 3,585
     - 19.6%
     - 14.7%
   * - Other signal nets
     - 12,701
     - 69.6%
     - 76.7%

A marker between two nets counts for both. The nets with the rule carry
fifteen times the markers of their wire's share. Their span is not the
reason: counted by the router's report per net, the nets with the rule that
span 30 to 60 um carried 1,546 markers on 4,424 um of wire, the other clock
nets of that span 103 on 4,780 um. Most of their markers are spacing and
shorts on M4 (734 and 436 of them), where the double spacing has no room
beside the other wires. The rule is taken off at the start of the
global-route stage, so that the tree stage and its figures stay those of
run 17; no sign-off check reads the rule.

Repairs ahead of routing
------------------------

Two repairs moved into the global-route stage, each from a miss of run 17's
sign-off:

- Slew: the 35 pins over the 320 ps limit are the loads of one BUFx10 net
  (``net11143``, 43 loads). On run 17's global-route database they already
  read 0.399 ns on global-route parasitics: the stage's repair_design had run
  before setup and hold repair, and nothing checked slew after them. The
  stage now runs repair_design again at its end and writes
  ``grt_electrical.rpt``: no pin over a slew, capacitance or fanout limit.
- Hold: the stage holds the nets into the scan inputs while it repairs hold,
  to keep them at the tree stage's 15 ps. Run 17's miss
  (``lanes[3].sum_real[40]`` to ``beam.beam_out[180]/SI``, -1.5 ps at FF)
  is a link of 1.7 ps of wire between two clock leaves, one under the lane's
  sum gate and one under the register tree, whose skew moved 16.5 ps from
  the estimates to extraction. A link whose two flops hang on different
  leaf nets, or that starts at a port, is now repaired with the functional
  paths to the 20 ps margin: 1,799 of 14,036 links. A first run of the
  stage still held the links from ports and left ``scan_in[2]`` to
  ``detect.loader.load_vector[176]/SI`` at -6.5 ps (its wire from the port
  buffer read 20.2 ps here against 37.7 ps in run 17); with ports included
  the repair on placement parasitics still passed it by, so the stage ends
  with a hold repair on global-route parasitics to 5 ps, which found that
  one endpoint and put in one buffer.

.. list-table:: Global routing on run 17's tree (SS setup, FF hold, global-route parasitics)
   :header-rows: 1

   * - Figure
     - Run 17
     - Run 18
   * - Setup WNS at SS
     - -6.3 ps
     - -0.2 ps (TNS -0.2 ps)
   * - Hold WNS at FF
     - +4.7 ps
     - +9.9 ps
   * - Pins over a slew, capacitance or fanout limit
     - 35 (counted here for this run's record)
     - 0
   * - Cells without taps and fill / hold buffers / of them driving a scan input
     - 117,839 / 8,018 / 4,080
     - 118,166 / 8,349 / 4,415
   * - Stage time
     - 540 s
     - 837 s

The cell and hold-buffer counts of both runs are by one count on both
databases (instances named ``hold*``, and those whose output reaches an
``SI`` pin); run 17's record gave 4,148 by an earlier count. The stage took
five minutes more, mostly the second repair_design and its incremental
global route.

Detailed routing
----------------

The route stage ran as in run 17 (set-up, row 0 from the guides, then the
repair rows from row 3 in one router session, 12 threads, budget of 130
minutes for the repair rows). It left no marker after row 9, so it ran
no further, and wrote ``route/next_row`` as ``none``: the droute stage
keeps its database.

.. list-table:: Router rows, run 17 against run 18 (12 threads)
   :header-rows: 1

   * - Row
     - Run 17 markers
     - Run 17 time (min)
     - Run 18 markers
     - Run 18 time (min)
   * - Set-up (pin access, track assignment)
     -
     - 5
     -
     - 6
   * - 0 (first pass, from the guides)
     - 54,812
     - 52
     - 50,709
     - 27
   * - 3 (at markers, marker cost 32)
     - 18,257
     - 104
     - 13,979
     - 38
   * - 4
     - not run (budget)
     -
     - 803
     - 13
   * - 5
     -
     -
     - 188
     - 2
   * - 6
     -
     -
     - 37
     - 1
   * - 7
     -
     -
     - 6
     - 1
   * - 8
     -
     -
     - 6
     - 1
   * - 9
     -
     -
     - 0
     - 4

The stage took 93 minutes (5,572 s with fill and checks), against 161 in
run 17 before it stopped; peak memory was 35.8 GB as before. Row 0 took
half the time (5 h 10 min of processor time against 10 h 6 min) and left
7% fewer markers; its M4 spacing markers fell from 1,326 to 530 and its M4
shorts from 1,266 to 866, while M2 stayed where it was (end-of-line
keep-out 17,304 against 17,766). Row 3 took 38 minutes against 104 and
left 13,979 markers against 18,257. Run 17 stopped before row 4, so this
run does not show whether run 17's route would also have fallen from
row 4 on; rows 0 and 3 are the rows that compare, on the same placement
and tree. A CI run on 3 threads shared the machine during rows 0 and 3.

.. code-block:: text

   Row 0, run 18
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    436      0    150      0     29      0      6      0
   EOL                  0   3497      0    647      0    408      0     18      0      4      0      0
   Metal Spacing      555   1230      0   2397      0    530      0     21      0     19      0      0
   Recheck              8   6680      0   4189      0    892      0    149      0     32      0      1
   Short                0   4997    174   1206     39    866     17     44     12    102      2      0
   eolKeepOut           0  17304      0   2105      0   1838      0     84      0     21      0      0

   Row 3, run 18
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Corner Spacing       0      3      0      0      0      0      0      0      0      0      0      0
   CutSpcTbl            0      0      0      0    474      0    141      0     24      0      7      0
   EOL                  0    617      0    244      0    193      0     10      0      4      0      0
   Metal Spacing      185    358      0    682      0    165      0     17      0     20      0      1
   Recheck              3    343      0    428      0     94      0      4      0      0      0      0
   Short                0   3010    125    868     17    512      2     57      0     88      0      0
   eolKeepOut           0   3129      0   1000      0   1049      0     90      0     15      0      0

The routed block has 854,419 um of wire (M2 172,161, M3 256,496, M4
273,451, M5 44,683, M6 106,446, M7 1,180) and 1,380,799 vias, and 139,654
fill and decap cells went in after routing.

Threshold voltage
-----------------

Run 17's threshold-voltage stage took the RVT tier from 250 ps back whole,
since it added 16 slew misses, and so ran no later tier (23,631 RVT cells).
The misses were at loads of long nets whose drivers stayed under the
stage's driver limit. The stage now sends a cell back to LVT when a load of
its outputs passes 300 ps (20 ps under the kit's limit), and takes a tier
back whole only if misses are still added. Trial on run 17's ECO database
and extraction, in a build folder of its own (``BUILD`` set to it):

.. list-table:: Threshold-voltage stage on run 17's ECO database
   :header-rows: 1

   * - Figure
     - Run 17's stage
     - This stage (trial)
   * - RVT tiers kept (cells)
     - 400 ps (23,631); 250 ps taken back
     - 400 ps (23,631), 250 (16,426), 160 (13,786), 110 (10,645), 80 (2,839)
   * - RVT / SLVT cells
     - 23,631 / 36
     - 67,327 / 29 (SLVT 0.02%)
   * - Setup WNS at SS after the stage
     - +12.0 ps
     - +12.3 ps
   * - Slew misses (all on ``net11143``)
     - 35
     - 35
   * - Idle / partial at SS (power check, testbench activity)
     - 14.4% / 27.3%
     - 12.5% / 26.1%
   * - Idle leakage at SS
     - 1.679 mW
     - 1.235 mW

Incremental and fresh timing agreed to 0.00 ps in the trial; the stage took
814 s against 403 s. The power figures are estimates (typical-only SRAM
models) from ``scripts/project/power/power.tcl`` on the trial's database with
its own extraction, and are not the figures of a sign-off run.

ECO, threshold voltage and final database
-----------------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` (every stage setting at its
default: ``ROUTE_ITERATIONS``, ``DROUTE_ITERATIONS`` and
``ECO_ROUTE_ITERATIONS`` 64, ``ECO_REPAIR=1``) found every stage up to the
route current and ran the rest. The droute stage had no row to run
(``route/next_row`` ``none``) and kept the routed database (3 s).

The ECO stage read the extraction of the routed database: setup +9.0 ps at
SS, hold -1.1 ps at FF, no slew or capacitance miss. The hold miss was
another link from a port, ``scan_in[4]`` to ``input_stage.head_data[208]/SI``
(+23.1 ps on global-route parasitics; capture clock 349.5 ps against the
input's reference at 301.9 ps, as extracted). The stage put in one hold
buffer, took the wires off the six nets whose pins changed, and ran the
router on the routed database: one pass over the whole die in 12.6 minutes
(peak 38.5 GB on 12 threads) with no violation left. The stage took 1,256 s
with its extraction, refill and save.

The threshold-voltage stage, on the ECO database's extraction, ran every
RVT tier (400 ps: 23,961 cells, 250: 16,735, 160: 14,015, 110: 10,448, 80:
2,688) and one SLVT round (6 cells), and ended with 50,314 LVT, 67,847 RVT
and 6 SLVT cells (SLVT 0.01%): setup +12.1 ps at SS, hold +12.7 ps at SS,
+10.1 at TT and +5.9 at FF, no slew or capacitance miss, incremental and
fresh timing equal to 0.00 ps (772 s). Final 267 s, GDS 19 s.

Sign-off
--------

The first ``make signoff`` gave ``SIGNOFF FAIL nith_sic (not signed off): 23
passed; failed: routing, drc, lvs, slack, electrical``: each of the five
failed only on its row of ``signoff/pending``, under which nothing failed
any more ("remove the row"). The rows were removed (commit df61f1d), with
``runs/signoff.csv`` and the power table from that run, and ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` ran again on the same build from a clean
tree at that commit, every stage current, for the verdict below.

The second run (20:26 to 21:08 on this machine, the sign-off command on 8
jobs beside the project checks on 4 threads and a CI run on 3) gave:

.. code-block:: text

   SIGNOFF PASS nith_sic: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   project-checks: 5 passed, 1 failed

The one failed project check is ``cell-count``, the listed miss (row
``cell-count`` of ``signoff/pending``). ``runs/signoff.csv`` and the power
table, written again by this run, came out byte for byte as the first run's.
The command samples DRC on 72 of the die's 360 windows of 10 um, as it does
on any ASAP7 die of this size.

.. list-table:: Run 17 against run 18, sign-off command
   :header-rows: 1

   * - Figure
     - Run 17 (row 3, no ECO)
     - Run 18 (no marker, ECO of one hold buffer)
   * - Router violations / shorts / opens (routing)
     - 15,605 / 4,243 / 0
     - 0 / 0 / 0
   * - DRC, rules that stock blocks keep, sampled windows
     - 13 of 16 items fail, 426 shapes
     - 0 markers (258 rules ran); 75,766 markers of the rules that stock
       blocks break, counted by the command and not judged
   * - LVS
     - 1,969 shorts
     - no short, no open, ports and wells pass
   * - Setup WNS at SS / TT / FF, func
     - +5.3 / +177.6 / +247.0 ps
     - +12.1 / +161.7 / +233.4 ps
   * - Hold WNS at SS / TT / FF, func and shift
     - +15.5 / +5.3 / -1.5 ps
     - +12.7 / +10.1 / +5.9 ps (``counters.hold_count[1]`` to
       ``lanes[1].product_sum_imag[19]/SI``)
   * - Worst slew / capacitance
     - 35 pins over 320 ps (0.391 ns)
     - 0.299 ns at SS, 0.294 at FF; 18.7 fF against 23.0
   * - Clock slew / port-register skew at SS (func)
     - 38.0 / 45.3 ps
     - 38.0 / 42.3 ps (limit 50.9)
   * - IR drop VDD / VSS (estimates, SRAM power typical-only)
     - 2.94 / 2.69%
     - 2.94 / 2.69%
   * - Cell area / utilization
     - 16,716 um2, 58.5%
     - 16,749 um2, 58.6%
   * - Wire / vias
     - 857,375 um
     - 854,422 um / 1,380,805
   * - Block power on the workload at SS (estimate)
     - 76.8 mW
     - 75.9 mW

.. list-table:: Standard-cell power without the beam stages, final database (mW, estimates, power check of the first run)
   :header-rows: 1

   * - Load
     - SS total
     - SS leakage
     - SS ratio
     - TT total
     - TT ratio
   * - Full
     - 17.862
     - 0.972
     - 100%
     - 21.095
     - 100%
   * - Partial
     - 4.666
     - 1.073
     - 26.1%
     - 4.563
     - 21.6%
   * - Idle
     - 2.229
     - 1.230
     - 12.5%
     - 1.360
     - 6.4%

Idle at SS is 12.5% of full load (run 17: 14.4%), 2.5 points under the
specification's 15%, so the margin of a point that was aimed at is met.

The project checks: scan flush, four-state, SLVT share (0.01%), flops behind
clock gates and power pass. cell-count fails, as the listed miss: 104,198
cells, 2.08 times the estimate; its utilization item fails too, at 51.12%
from the synthesized cells on the final database against 53% +- 1. That
item read the same on run 17's threshold-voltage database (checked with the
same script after this run) and 52.99% in run 14; run 17's record did not
name it. Counted by instance name on this run's final database afterwards,
8,544 of the synthesized netlist's buffers (627 um2, 1.8 points of the
core) are no longer there, and resizing (mostly the scan swap) added
1,036 um2 to the synthesized cells that are; the item counts the missing
buffers as lost area. Both stand in the ``cell-count`` row.

Pictures: the README's layout picture is now this run's final database
(``flow/readme_image.py layout``), and the clock trees by level are
``runs/images/run_18_clock_tree.png``. No marker map was drawn, since the
router left no marker.

.. image:: images/run_18_clock_tree.png
   :width: 640
   :alt: run 18, clk and pclk trees by level from the port

Hand-off
--------

``make handoff HANDOFF_RUN=18`` built the folder from the final database
(views 140 s a corner, each mode's SDC about 210 s); its manifest was written
again on the landing commit with a clean tree. ``make check-views`` passed
(806 clock-to-output arcs, smallest margin at ``pclk`` to ``apb_prdata[5]``:
252.2 ps slow, 136.6 ps fast). ``make check-handoff`` passed at every corner:
the LEF, netlist and Liberty agree on 1,645 signal pins, the pins lie where
run 17's did, and a parent with registers on both streams met timing.

.. list-table:: Parent-level slack through the views (ps)
   :header-rows: 1

   * - Corner
     - ``s_axis_tdata`` setup / hold
     - ``m_axis_tdata`` setup / hold
   * - SS
     - 567.6 / 290.0
     - 666.3 / 178.1
   * - TT
     - 716.0 / 199.1
     - 776.6 / 119.8
   * - FF
     - 794.9 / 146.5
     - 840.3 / 81.5

What was not run
----------------

The tree stage and everything before it are run 17's, so item 1 of the
closure plan (a trunk designed from the floorplan) has not changed the tree,
and insertion delay and skew are run 17's. No run separates the effect of
the clock rule from that of the two repairs on the router; the repairs added
about 330 cells. The utilization item of the cell-count check had no
attempt.
