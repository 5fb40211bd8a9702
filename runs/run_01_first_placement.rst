Run 01: first placement
=======================

The first pass of the whole block through synthesis, floorplan, grid, scan
swap and placement, with the stock ABC mapping and Yosys's default adders.
Timing is at SS 0.63 V 100 C with LVT cells, scan flops, clock gates, 5% OCV,
30 ps of setup uncertainty, placement parasitics and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis
     - 85,470 (12,148 um2)
   * - Utilization after placement
     - 56%
   * - WNS / TNS (``func``, setup)
     - -274.4 ps / -71.3 ns
   * - Hold (ideal clocks)
     - +10.8 ps

Almost every failing endpoint was in the lanes. The worst path ran from the
filter product's sign bit through the 41-bit rounding adder into the
saturation of the lane's filter term:

.. code-block:: text

   Startpoint: detect.lanes[3].lane_unit.sum_real[40]$_DFF_P_
   Endpoint: detect.lanes[3].lane_unit.filtered_real[2]$_SDFF_PN1_
       5998 ... 20 levels of OR2/OR3 (the rounding carry)
   -274.4   slack (VIOLATED)

ABC had mapped the adders' carries as ripple chains of OR gates. The next run
maps adders to Han-Carlson prefix trees ahead of ABC and gives ABC a
restructuring script.

Not run: clock tree, routing, hold repair, scan stitching.
