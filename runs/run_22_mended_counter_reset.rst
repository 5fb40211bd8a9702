Run 22: the mended counter crossing and scan-mode checks, stopped in the ECO on clock slew
==========================================================================================

Two faults of the RTL that release 1.2 was built from (5c0c867) were mended
in commit eca0faa. The receiving side of the counter crossing now holds its
acknowledge high while ``pclk`` is in reset, so a request pending at an APB
reset is refused and the first transfer after the reset carries a fresh
snapshot (before, it carried a snapshot taken during the reset). The RTL's
own checks in detection, the scheduler and the lanes are qualified by
``scan_en`` low, so a scan shift no longer stops a simulation. The
testbench's ``apb_reset`` run gained ten APB resets of 8 to 20 ``pclk``
periods in which a count moves, and a new run ``scan_shift`` shifts three
times with the checks on (commit 78d8fa7). On the old RTL the first fails
at its first round (``PRB_COUNT reads 13 in read 1 after the APB reset,
expected 0 before the next transfer and 14 after it``) and the second on
the scheduler's check, about 14 shift cycles in. On the mended RTL the bench
passes 16 of 16, with coverage 99.7% of lines and 99.0% of branches, and the
mutants check passes with the same three survivors as before.

The mended RTL synthesizes to 104,322 cells (104,198 before). The layout was
built from an empty build folder at ``THREADS=8`` with ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` in the main checkout.

First start: a hold buffer as a fanout buffer
---------------------------------------------

Global routing read setup -228.4 ps at SS (run 21: -93.7 ps), all of the
worst paths from ``detect.lanes[0].lane_unit.operand_w_*`` to the lane's
product registers:

.. code-block:: text

      2   15.6   54.9   47.6  538.6 v place11625/Y (BUFx3_ASAP7_75t_L)
      6   10.8   23.9   58.4  597.0 v place11624/Y (BUFx10_ASAP7_75t_L)
      2    2.7   10.8   32.6  629.6 v fanout21963/Y (BUFx6f_ASAP7_75t_L)
      2    1.5   33.8   65.4  695.0 v fanout24348/Y (HB3xp67_ASAP7_75t_L)
      7    6.5   25.2   36.8  731.7 v load_slew24359/Y (BUFx3_ASAP7_75t_L)
      ... six more slew buffers of 32 to 34 ps each ...
     24   22.0   25.4   32.3  996.5 v place11623/Y (BUFx16f_ASAP7_75t_L)
                            -228.4   slack (VIOLATED)

The stage's setup repair had ended at -37.3 ps. The kit's hold buffers are
freed for the hold repair that follows it, and stayed free for the second
slew repair, which took an HB3xp67 as the driver of a 64-load split and
strung eight slew buffers behind it. Commit eb0e6a0 bars the hold buffers
again for that repair. The route of this start was stopped in its set-up.

The stage was then run again from the tree database. Since ``design.json``
is an input of synthesis and the testbench commit had changed its list of
bench runs, the synthesized netlist was kept by its date (synthesis reads
only the RTL files that the list names).

Second start
------------

Global routing read setup -109.0 ps at SS (TNS -5.6 ns) and hold +5.0 ps at
FF, with 6,992 hold buffers (4,096 functional, 1,358 scan input, 1,538
port; run 21: 6,419). The fanout split now has a BUFx2 on its 64 loads,
which neither slew repair sized, so 65 pins stood over the slew limit
(401.6 ps at SS on these estimates). The router ended with no marker after
row 9 in 106 minutes (run 21: 81).

.. list-table:: Router rows (12 threads)
   :header-rows: 1

   * - Row
     - Run 21 markers / min
     - Run 22 markers / min
   * - 0
     - 50,877 / 17
     - 50,058 / 22
   * - 3
     - 15,293 / 33
     - 14,381 / 45
   * - 4
     - 800 / 18
     - 532 / 23
   * - 5
     - 49 / 10
     - 38 / 11
   * - 9
     - 0
     - 0

On the extraction of the routed database the ECO read setup -92.7 ps and
hold -3.2 ps, with 111 pins over their slew limit. ``repair_design`` added
6 buffers, the setup repair resized 14 cells and ended at +1.1 ps on its
view, the hold repair added 7 hold buffers, and the slew sizing raised 57
drivers in four rounds. Five pins stayed over the limit, all clock inputs
of copies of the root gate:

.. code-block:: text

   root.root_gate.icg_8/CLK              320.0  331.6  -11.6 (VIOLATED)
   root.root_gate.icg_12/CLK             320.0  330.3  -10.3 (VIOLATED)
   root.root_gate.icg_13/CLK             320.0  329.2   -9.2 (VIOLATED)
   root.root_gate.icg_14/CLK             320.0  325.6   -5.6 (VIOLATED)
   root.root_gate.icg_15/CLK             320.0  321.5   -1.5 (VIOLATED)

Clock slew at the copies of the root gate
-----------------------------------------

A region whose loads are all clock gates has no tap buffer: its spoke
buffer stands at the hub and drives the copies of the root gate directly.
In this placement the spoke ``clock_spoke_factor_3`` drives 15 copies whose
centre lies 100 um from the hub and which spread over 98 by 45 um. Timed at
TT on the route's extraction, 110 of the 201 copies have more than 60 ps of
slew at their clock input, up to 318.9 ps (``icg_8``, on that spoke), with
lane 0's spoke at 190 ps and the output stage's at 143 ps. On the
global-route estimates of the same database the figures are 110 copies and
264.9 ps, and a register (``factor.g_files[5].stored_pivot[14]``) reads
77.5 ps, over the sign-off limit of 60 ps at TT. Run 21's worst clock slew
at sign-off was 54.7 ps, so its spokes stood shorter. The BUFx24 that the
slew sizing gave the spoke cannot drive that wire, and a sizing ECO cannot
mend it.

The ECO's route was stopped in its second pass, since sign-off would have
failed on this slew and the stages after it take two more hours. No
threshold-voltage, hold ECO, final or sign-off stage ran on this RTL.

Trial: a tap buffer on every spoke
----------------------------------

The tree stage and global routing ran again on this run's placed database
in scratch folders (8 and 6 threads), with every spoke ending on a tap buffer
at the centre of its loads and the taps' loads clustered like a gate's
(``flow/clock_plan.tcl``). In the first trial the balance loop stopped at
its limit of 10 region rounds, one round after its first gate round, and
left groups 106 ps early (274.6 ps against a target of 380.4). The second
allows 16 region rounds (``flow/cts.tcl``), and converged in 18 rounds.
Clock slew is timed at TT on the global-route estimates.

.. list-table:: Run 22's tree against the trial, on the same placement
   :header-rows: 1

   * - Figure
     - Run 22
     - Trial
   * - clk registers at SS after the tree stage, min / mean / max (ps)
     - 352.4 / 366.3 / 383.4
     - 362.0 / 376.6 / 395.8
   * - Copies of the root gate over 60 ps of clock slew at TT, worst
     - 110, 264.9 ps
     - 0, worst clock gate 50.8 ps
   * - Worst register clock pin at TT
     - 77.5 ps (``factor.g_files[5].stored_pivot[14]``)
     - 77.4 ps, the same pin
   * - Hold buffers after global routing: functional, scan input, port, total
     - 4,096, 1,358, 1,538, 6,992
     - 2,812, 1,279, 1,546, 5,637
   * - Setup at global routing, SS (ps), TNS (ns)
     - -109.0, -5.6
     - -121.1, -9.0
   * - Pins over a slew limit after global routing
     - 65 (one BUFx2 on 64 loads)
     - 130 (two such nets, up to 487 ps)
   * - Trunk nets on M6 and M7
     - 360
     - 181

The trial's tree is in the flow from this record's commit on. It has been
judged at global routing only, not routed or signed off. The register clock
pin at 77.4 ps and the BUFx2 splits of global routing's fanout repair stand
in both trees and were not analysed.

Not done
--------

- No sign-off of the mended RTL: the layout stopped in the ECO's route.
  Release 1.2 (run 21) stays the signed-off layout, built from the RTL
  before the mend.
- The 64-load BUFx2 splits of global routing are left to the ECO's slew
  sizing, and the register clock pin at 77.4 ps at TT on the estimates was
  not analysed.
- The tree with a tap buffer on every spoke ran to global routing only.
- Stages after the route ran once, and the second start's global routing
  and route were not repeated.
