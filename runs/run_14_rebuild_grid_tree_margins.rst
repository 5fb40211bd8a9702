Run 14: rebuild with the new grid and tree, gated scan outputs and repair margins
===============================================================================

Every stage rebuilt from synthesis on the flow of commit b9a0547, because the
settings file changed (M8 and M9 straps every 5.4 um). Besides the grid, the rebuild carries the tree
stage's split of wide clock nets (run 13) and four changes made from run 12's
sign-off figures:

- Stitching gates each scan output with ``scan_en`` (an AND2 after the chain's
  output buffer), so that the chain ends, which have no reset, no longer reach
  the ports outside shift.
- ``repair_design`` runs with ``scan_en`` free in the placement, global-route
  and ECO stages. Under the func mode's case analysis it passed over the scan
  enable tree: on run 12's global-route database with placement parasitics,
  28 of 31 slew misses were left with the case analysis and none without.
- Global routing repairs setup to +35 ps and hold to +20 ps, the step from
  global-route estimates to extracted wires in runs 11 and 12 (setup 35 ps
  worse, hold 13 ps worse).
- Hold repair at global routing runs on placement parasitics inside an
  incremental global route (below).

Commands, stages to global routing on ``THREADS=8`` and the router on its own
12 threads:

.. code-block:: text

   make grt THREADS=8
   make route THREADS=8
   make gds THREADS=8 DROUTE_ITERATIONS=-1 ECO_REPAIR=0
   make signoff THREADS=8 DROUTE_ITERATIONS=-1 ECO_REPAIR=0 SIGNOFF_FLAGS=--record

As in run 12, the droute stage is a copy of the pass-0 route and the ECO stage
saves it untimed, so the final database is the route stage's own.

Rebuild
-------

.. list-table:: Stage times (seconds)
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
     - route
   * - 539
     - 29
     - 145
     - 11
     - 76
     - 17
     - 232
     - 1,225
     - 2,145
     - 5,104

Synthesis gave 104,198 cells, as in run 03. The tree stage split 261 clock nets behind 608
buffers; after its balance rounds the registers of ``clk`` sit 522.2 to
601.0 ps from the root at SS (mean 554.5), and setup at SS with placement
parasitics was -1.0 ps, hold at FF -20.7 ps.

The first start of the global-route stage did not end its hold repair: with
global-route parasitics each hold buffer reroutes its nets and the router
checks the whole grid for overflow (the stack showed
``FastRouteCore::check2DEdgesUsage`` under ``RepairHold::makeHoldDelay``), and
after 30 minutes the first pass over 3,194 endpoints below the 20 ps margin had
not ended. Hold is now repaired on placement parasitics inside an incremental
global route, which took under 15 minutes for 4,422 endpoints and 3,107 hold
buffers (+2.0% area). The database then holds 15,583 hold buffers from the tree
and global-route stages, 11,853 of them driving scan inputs.

.. code-block:: text

   Layer   Resource   Demand   Usage (%)   Overflow
   M2        799826   435902     54.50%          0
   M3       1296163   498470     38.46%          0
   M4        957049   436488     45.61%          0
   M5        858376   144057     16.78%          0
   M6        653100   251352     38.49%          0
   M7        660646    11542      1.75%          0
   [INFO GRT-0018] Total wirelength: 1244792 um
   worst slack max -44.3     tns max -352.1
   worst slack min 11.0      tns min 0.0

Setup repair had reached -14.1 ps before hold repair. The worst path after it
carries a hold buffer on its endpoint, which the hold repair placed on the
optimistic placement estimate:

.. code-block:: text

   Startpoint: detect.lanes[1].lane_unit.product_sum_real[3]$_DFF_P_
   Endpoint: detect.lanes[1].lane_unit.sum_real[40]$_DFF_P_
                      614.7  614.7   clock network delay (propagated)
        1    1.0   31.8   81.3 1616.9 v hold15914/Y (HB4xp67_ASAP7_75t_L)
                      562.9 1580.2   clock network delay (propagated)
                              -44.3   slack (VIOLATED)

Detailed routing, pass 0
------------------------

Pass 0 took 1 h 15 min 34 s on 12 threads (14 h 45 min of processor time),
peaked at 37.95 GB and left 79,567 markers, against 75,013 in run 11. The
wire is 1,082,061 um (M2 213,419, M3 306,760, M4 300,224, M5 93,229, M6
159,113, M7 9,313). Fill and decap took 125,601 cells after routing.

.. code-block:: text

   Viol/Layer     M1   V1     M2   V2    M3    V3    M4   V4   M5   V5   M6  V6  M7
   CutSpcTbl       0    0      0    0     0  1212     0  790    0   93    0  24   0
   EOL             0    0   4914    0  1536     0  1032    0  124    0   16   0   0
   Metal Spacing 666    0   2302    0  4670     0  2115    0  256    0   95   0   4
   Recheck        23    0   5907    0  4064     0  1357    0  338    0   85   0   3
   Short           0    2   8461  418  2880    67  2637   73  292   36  340   7   9
   eolKeepOut      0    0  22014    0  5006     0  5006    0  606    0   87   0   0

No repair pass of the router has run on this database.

Final database
--------------

The final stage, with each scene's parasitics read from the extracted SPEF,
reported setup -57.7 ps at SS (TNS -965.3 ps) and hold +1.8 ps at FF; run 12's
route gave -63.0 ps (TNS -6.08 ns) and -7.1 ps. The worst path is the one
above, with 52 ps between the launch clock (596.8 ps) and the capture clock
(544.8 ps) and the 78.7 ps hold buffer on its endpoint.

Sign-off
--------

``make signoff`` (sign-off command on 8 jobs, about 70 minutes, beside the
project checks on 4 threads) gave ``SIGNOFF FAIL``. The checks ir and clocks
failed only on their pending rows, which had nothing left under them, and the
rows are removed. Open on the block:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 12
     - Run 14
   * - slack
     - setup -63.0 ps at SS (311 endpoints, TNS -6.08 ns); hold -7.1 ps at FF
     - setup -57.7 ps at SS (82 endpoints, TNS -0.965 ns); hold passes, +1.8 ps at FF
   * - clocks
     - clock slew 85.9 ps at TT on 43 pins
     - passes: clock slew 43.2 ps, port-register skew 50.2 ps (limit 50.9)
   * - electrical
     - 214 slew misses at SS, worst the scan enable tree at 0.996 ns
     - 165 slew misses at SS only, worst 0.408 ns on signal nets; eight scan
       outputs without a port buffer
   * - ir
     - 3.18% VDD, 3.67% VSS
     - passes: 2.94% VDD, 2.70% VSS (estimates, SRAM power typical-only)
   * - routing
     - 40 of 44 items fail
     - 38 of 42 items fail, 3,675 shorts
   * - drc
     - 15 of 18 rule items, about 2,000 shapes
     - 16 of 19 rule items, 2,264 shapes (M4 bends 652, M4 spacing 598 and
       680, M5 spacing 104)
   * - lvs
     - 3,429 shorts
     - 3,675 shorts

.. code-block:: text

   fail setup/func/SS: -0.05773 ns (at least 0), detect.lanes[1].lane_unit.product_sum_real[3]$_DFF_P_/QN
        to detect.lanes[1].lane_unit.sum_real[40]$_DFF_P_/D; 82 of 29009 endpoints miss, by 0.9653 ns in all
   fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
   SIGNOFF FAIL nith_sic (not signed off): 21 passed; failed: ir, clocks; open: routing, drc, lvs, slack,
        electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup and hold slack (ns) from the sign-off command, extracted, 5% OCV:

.. list-table::
   :header-rows: 1

   * - Mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
   * - func
     - -0.0577 / +0.0331
     - +0.1670 / +0.0169
     - +0.2465 / +0.0018
   * - shift
     - +0.6230 / +0.0331
     - +0.7369 / +0.0169
     - +0.8002 / +0.0018

The project checks: scan flush, four-state (no control output unknown after
reset, now that the scan outputs are gated), SLVT share (0%), flops behind
clock gates and power pass. Power, estimates on typical-only SRAM models: idle
14.9% and partial 27.7% of full load at SS, 6.8% and 21.8% at TT. The
cell-count check failed on a parse error, since ``make signoff`` handed it the
final netlist, whose instance lines it does not read; it now always reads the
synthesized netlist, and gives 104,198 cells (2.08 times the estimate, fail as
before) and 52.99% utilization from the synthesized cells.

The scan-out gate after the stitch buffer is what left the eight scan outputs
without a port buffer: under the func mode's case analysis the gate's output
is constant, and ``buffer_ports`` passes over constant outputs. The stitch
stage now puts the gate ahead of the buffer (tried on run 12's global-route
database), which takes a rebuild from the stitch stage.

Hand-off views
--------------

``make views`` wrote the abstract LEF and the SS, TT and FF Liberty models from
this final database, each corner in a session of its own (about 3 minutes and
2 GB each). ``make check-views`` passed: all 806 clock-to-output arcs of the FF
model are faster than the SS model's, the closest being pclk to
``apb_prdata[4]`` (233.0 ps at SS, 129.0 ps at FF).

Next
----

- Hold repair at global routing now keeps setup 60 ps clear on placement
  parasitics (``-setup_margin 60``). Rerun on this run's tree database outside
  the flow (6 threads), the global-route stage ended at setup -16.7 ps (TNS
  -113.0 ps) and hold +11.0 ps, against -44.3 ps (TNS -352.1 ps) and +11.0 ps
  above. It takes effect with the next rebuild, which the stitch change
  already calls for, and has not been routed.
- Routing is the open item that the others wait on: pass 0 leaves about 80,000
  markers, and no repair pass has run on a database of the current flow.
- Not run here: the droute and ECO stages (both saved the routed database
  unchanged), and any router pass after pass 0.
