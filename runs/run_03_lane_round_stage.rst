Run 03: rounding and saturation in separate lane stages
========================================================

The lane now registers the rounded filter term before it saturates it, and
every 24-bit saturation tests the bits above the result instead of
comparing. That adds one cycle to the lane. The symbol still reaches every
lane before the same RE is read again, which the RTL assertions check, and
the testbench is bit-exact with the same ``prb_cycles`` (2,829). RTL of commit
5c0c867, flow of commit 1d05a6e, same corner and derates as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Cells after synthesis
     - 103,977
     - 104,206
   * - Cell area after synthesis
     - 13,840 um2
     - 13,899 um2
   * - Utilization after placement
     - 55%
     - 55%
   * - WNS / TNS (``func``, setup)
     - -160.5 ps / -23.8 ns
     - -63.0 ps / -1.7 ns
   * - Hold (ideal clocks)
     - +10.5 ps
     - +10.3 ps

The rounding stage no longer fails. The worst paths now start at the filter
coefficient's operand register, whose weak scan flip-flop drives the Booth
encoder and its buffer tree before the carry-save tree:

.. code-block:: text

   Startpoint: detect.lanes[0].lane_unit.operand_w_imag[1]$_DFF_P_
        1   14.7  192.0  130.7  130.7 ^ .../QN (SDFHx1_ASAP7_75t_L)
       10   11.3   72.2   49.4  368.8 ^ _145622_/Y (BUFx2_ASAP7_75t_L)
       (three more BUFx2 levels, then the Booth select and the tree)
   Endpoint: detect.lanes[0].lane_unit.product_sum_imag[8]$_DFF_P_
   -63.0   slack (VIOLATED)

The placement stage ran ``repair_design`` only, so the x1 flip-flop and its
fanout were never sized for delay. The next run adds ``repair_timing`` at the
slow corner after ``repair_design``.

.. image:: images/place_03.png
   :width: 600

Not run: clock tree, routing, hold repair, scan stitching.
