Run 11: the first full pass, from a clean build to a whole sign-off run
=======================================================================

Every stage rebuilt on a new machine from the committed files alone (empty
build folder), flow of commit 2bc40b3: synthesis to global routing as in run
10, then detailed routing in one pass, the final database, GDS and
``make signoff`` with the sign-off command and the project checks. Stages to
global routing on ``THREADS=8``; the detailed router on its own
``ROUTE_THREADS=12``.

Rebuild to global routing
-------------------------

.. list-table:: Stage times on 8 threads (seconds)
   :header-rows: 1

   * - synth
     - floorplan
     - pdn
     - scan
     - gpl
     - stitch
     - place
     - cts
     - grt
   * - 453
     - 22
     - 115
     - 11
     - 113
     - 25
     - 225
     - 1,080
     - 1,026

The balance rounds of the clock tree and the register arrivals repeat
run 08 line for line (clk at SS: mean 524.2 ps, 479.0 to 564.8; hold at FF
-20.8 ps after the tree stage). Global routing with a quarter of M2 held back
had no overflow and 1,231,808 um of wire (M2 54%, M3 38%, M4 45%, M5 16%, M6
40%, M7 1.5% of their resource). After its repair, with global-route
parasitics:

.. code-block:: text

   setup at SS:  WNS -27.9 ps  TNS -80.3 ps
   hold at FF:   WNS +5.5 ps   TNS 0

Run 10 reached -19.4 ps (TNS -49 ps) on a tree with the same balance rounds
and arrivals, on another machine; what differs is not known.

Detailed routing
----------------

Starts of the route stage on the same global-route database, each on 12
threads:

.. list-table::
   :header-rows: 1

   * - Start
     - Allocator, passes
     - Pin access
     - First pass (pass 0)
     - Memory
     - Outcome
   * - a
     - glibc, up to 64
     - 8 min 44 s
     - 20% in 6 min 41 s
     - 9 GB more at each tenth (22.7 GB at 20%, 27 GB resident)
     - stopped: would exhaust the 47 GB machine halfway
   * - b
     - glibc with two arenas, up to 64
     - not done after 20 min
     - not reached
     - 1.4 GB
     - stopped: a fifth of the time in system calls
   * - c
     - jemalloc, up to 64
     - 5 min 42 s
     - 90% in 60 min 31 s, 49,362 markers so far
     - up to 35 GB resident
     - stopped to bound the passes (below)
   * - d
     - jemalloc, up to pass 1
     - 5 min 42 s
     - done in 72 min 4 s, 75,013 markers
     - peak 35.9 GB
     - pass 1 reached 10% in 12 min 56 s; stopped, as it would need two hours
   * - e
     - jemalloc, pass 0 only
     - 5 min 11 s
     - done in 70 min 40 s, 75,013 markers
     - peak 35.8 GB
     - saved: 128,471 fill and decap cells placed after it, every net routed; the stage took 4,705 s

The router's memory rises through each batch of its workers and falls at the
batch's end. On glibc it grew at twice the rate on 12 threads that run 08 saw
on 8, which points at the allocator's per-thread arenas rather than at the
design; on jemalloc the same pass peaked at 35.9 GB. The route stage now runs
on jemalloc and places fill and decap cells after routing (they carry only M1
rails and obstructions). Start d shows that ``ROUTE_ITERATIONS`` (the router's
``-droute_end_iter``) names the last pass, counted from 0.

Markers after pass 0 (start d), against run 08's first pass with M2 whole and
fill placed before routing (run 08's kinds summed over M1 to M6, the columns
its record keeps, 27 markers short of its total):

.. list-table::
   :header-rows: 1

   * - Run
     - Markers
     - On M2
     - eolKeepOut
     - Short
     - Recheck
     - Metal spacing
     - EOL
     - Cut spacing
     - Wire (um)
   * - 08
     - 104,589
     - 61,768 (59%)
     - 42,616
     - 25,305
     - 11,900
     - 11,799
     - 10,305
     - 2,637
     - 1,028,812
   * - 11
     - 75,013
     - 41,539 (55%)
     - 30,560
     - 14,102
     - 11,876
     - 9,413
     - 7,051
     - 2,011
     - 1,049,562

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 75013.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   1121      0    742      0    127      0     21      0
   EOL                  0      0   4564      0   1416      0    948      0    103      0     17      0      3
   Metal Spacing      718      0   2133      0   4282      0   1961      0    231      0     81      0      7
   Recheck             13      0   6089      0   4074      0   1312      0    318      0     67      0      3
   Short                0      3   8035    364   2478     62   2427     68    270     26    362      4      3
   eolKeepOut           0      0  20718      0   4607      0   4611      0    549      0     63      0     12
   Total wire length = 1049562 um  (M2 209,041, M3 298,410, M4 289,426, M5 87,113, M6 158,140, M7 7,431)

Holding back a quarter of M2 in global routing took a third of the M2 markers
away, but M2 still holds more than half of them, and end-of-line keep-out is
the largest kind. At 72 minutes for pass 0 and over two hours for pass 1, a
route to no markers takes several hours on this machine, which one session
cannot hold together with final, GDS and a whole sign-off run.

Not run in this session
-----------------------

Start e ended at the six-hour mark of the session, so its routed database
(``build/flow/route``, made with ``ROUTE_ITERATIONS=0``) has not been through
the ECO, final and GDS stages: there is no DRC or LVS count, no extracted
timing, no IR drop, no routed power figure and no whole sign-off run. The ECO
stage (``flow/eco.tcl``) has not run. The route stage's progress line reads
"in at most 0 passes" for pass 0 alone; its wording is to be corrected with
the stage's next change.
