Run 04: setup repair at placement
=================================

The placement stage now runs ``repair_timing -setup`` at the slow corner after
``repair_design`` and before legalization. Nothing else changed: the same
synthesized netlist, floorplan, grid and global placement as run 03, which
the content stamps of the make stages kept (only the placement stage ran
again). RTL of commit 5c0c867, flow of commit 2022645.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - WNS / TNS (``func``, setup)
     - -63.0 ps / -1.7 ns
     - -1.2 ps / -0.002 ns
   * - Hold (ideal clocks)
     - +10.3 ps
     - +10.3 ps
   * - Utilization after placement
     - 55%
     - 55%

The repair found 77 failing endpoints and resized 26 instances, all upward,
with 1,388 buffers inserted on 709 nets by ``repair_design`` before it. Two
endpoints still miss by 1.2 ps, both on the lanes' filter multiplier, far
inside the placement bound of -51 ps:

.. code-block:: text

   [INFO RSZ-0094] Found 77 endpoints with setup violations.
   [INFO RSZ-0051] Resized 26 instances: 26 up, 0 up match, 0 down, 0 VT
   Design area 18985 um^2 55% utilization.
   worst slack max -1.2
   tns max -2.2
   worst slack min 10.3

   Startpoint: detect.lanes[1].lane_unit.operand_x_imag[7]$_DFF_P_
   Endpoint: detect.lanes[1].lane_unit.product_sum_real[22]$_DFF_P_
   -1.2   slack (VIOLATED)

The clock tree will add skew and insertion delay that this run does not see,
and the multiplier stage of the lanes is where it will show first.

.. image:: images/place_04.png
   :width: 600

Not run: clock tree, routing, hold repair, scan stitching.
