Run 02: prefix adders and a restructuring ABC script
====================================================

Synthesis now maps Yosys's adders to Han-Carlson prefix trees before ABC, and
ABC runs a restructuring script for delay. Flow at commit 1d05a6e, on the RTL
of commit ed1ee09. Same corner and derates as run 01.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 01
     - Run 02
   * - Cells after synthesis
     - 85,470
     - 103,977
   * - Cell area after synthesis
     - 12,148 um2
     - 13,840 um2
   * - Core
     - 
     - 235.01 x 146.88 um
   * - Utilization after placement
     - 56%
     - 55%
   * - WNS / TNS (``func``, setup)
     - -274.4 ps / -71.3 ns
     - -160.5 ps / -23.8 ns
   * - Hold (ideal clocks)
     - +10.8 ps
     - +10.5 ps

352 of the 354 failing endpoints were still in the lanes, on the same stage.
The carry into bit 16 of the rounding adder is an OR of the 15 low bits and
the sign, and ABC still builds it as a chain before the saturation test:

.. code-block:: text

   Startpoint: detect.lanes[0].lane_unit.sum_imag[40]$_DFF_P_
   ...
       3    2.7   36.3   59.6  469.0 v _157169_/Y (OR4x1_ASAP7_75t_L)
       4    3.6   40.1   52.7  521.7 v _157170_/Y (OR3x1_ASAP7_75t_L)
       (nine more OR3 stages)
       7    4.5   66.6   35.4  994.1 ^ _157186_/Y (NAND2x1_ASAP7_75t_L)
   Endpoint: detect.lanes[0].lane_unit.filtered_imag[2]$_SDFF_PN1_
   -160.5   slack (VIOLATED)

The other two failing endpoints were ``counters.prb_count[31]`` (-8.7 ps)
and ``decision.z_imag[3]`` (-1.0 ps). Lowering ABC's delay target did not
change the chain. The fix is in the RTL: the lane rounds in one stage and
saturates in the next, and the saturation tests the bits above the result
instead of comparing (run 03).

.. image:: images/place_02.png
   :width: 600

Not run: clock tree, routing, hold repair, scan stitching.
