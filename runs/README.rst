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
