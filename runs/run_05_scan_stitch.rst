Run 05: scan chains stitched
============================

A stitch stage now runs between global placement and the placement repair.
It builds eight chains by location: seven on ``clk`` and one on ``pclk``,
each synchronizer's first stage shifting into its second, ``scan_in`` on the
north edge and ``scan_out`` on the south. The scan ports get a token budget in
``func``, where nothing outside samples them, and the scan-enable buffers
get instance names of their own, which the written netlist needs. Commit
8bbd65b, same corner and derates as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Chains
     - not stitched
     - 1,985 1,985 1,985 1,985 1,984 1,984 1,984 (``clk``), 144 (``pclk``)
   * - Wire between flops per ``clk`` chain
     - 
     - 2,763 to 3,135 um
   * - WNS / TNS (``func``, setup)
     - -1.2 ps / -0.002 ns
     - -2.3 ps / -0.004 ns
   * - Hold (ideal clocks)
     - +10.3 ps
     - +10.3 ps
   * - Placed cell area
     - 18,985 um2
     - 18,988 um2

The floorplan check passes all 12 items on the stitched database, the chain
trace included:

.. code-block:: text

   check_floorplan: PASS     utilization  54.8% of 34653 um2 against 53% +- 5
   check_floorplan: PASS     outline      core 235.49 x 147.15 um, ratio 1.600
   check_floorplan: PASS     chains       8 chains of 1985 1985 1985 1985 1984 1984 1984 144 flops
   check_floorplan: 12 passed, 0 failed, 0 pending

The scan flush simulation shifts a pattern through all eight chains of the
placed netlist in ``shift`` and compares every bit at ``scan_out``, which is
given in the README with its result. It cannot see two flops swapped within
one chain, because the length and the polarity stay the same.

.. image:: images/place_05.png
   :width: 600

Not run: shift-mode timing, clock tree, routing.
