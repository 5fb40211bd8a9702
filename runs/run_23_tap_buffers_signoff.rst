Run 23: the mended RTL with a tap buffer on every spoke, to SIGNOFF FAIL
========================================================================

Run 22 built the RTL of commit eca0faa (the mended counter crossing and
scan-mode checks) and was stopped in its ECO: 110 of the 201 copies of the
root gate read over 60 ps of clock slew at TT on the route's extraction,
because a spoke drove its copies from the hub with no tap buffer. This run
carries that fix and one more, each tried first on run 22's databases:

- Every spoke ends on a tap buffer at the centre of its loads, and the
  balance loop allows 16 region rounds (commit dd862df; run 22's record,
  section Trial).
- A clock gate that drives more than 16 registers directly is an ICGx5 in
  place of an ICGx3 (``flow/clock_plan.tcl``, commit 89e0d19). In run 22
  the ICGx3 of ``factor.g_files[5].pivot_gate`` drove 24 registers over 17
  by 5 um, and its registers read 77.5 ps of clock slew at TT on the
  global-route estimates and 70.0 ps on the route's extraction, against the
  limit of 60.

The RTL is that of eca0faa.

How it was run
--------------

The build folder began empty in the main checkout at commit 2bb219a, and
``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` built every stage. The
clock plan's change for the direct gates (89e0d19, with its comment wrapped
in the next commit) was committed while placement ran, before the tree stage
began; no stage before the tree stage reads that file.

Clock slew at the direct gates
------------------------------

On this run's tree database, timed at TT on global-route estimates in a
scratch session (a full global route at the flow's layer adjustments), the
worst clock pin is ``factor.g_files[5].stored_pivot[14]`` at 56.8 ps, behind
the ICGx5 of the same gate (run 22: 77.5 ps behind its ICGx3), and the next
gate, ``factor.g_files[4].pivot_gate``, gives 54.1 ps.

Sign-off's clock check read the worst clock slew at TT, on the final
extraction, as 49.8 ps at the same register, against the limit of 60.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 23
   * - Synthesis
     - 104,314 cells
   * - Tree stage, clk registers at SS (placement parasitics)
     - 362.1 to 395.8 ps, mean 376.7; at FF 216.5 to 248.0
   * - Global routing
     - setup -116.5 ps at SS (TNS -7.6 ns), hold +5.2 ps at FF; 5,655 hold
       buffers (2,817 functional, 1,271 scan input, 1,567 port); 130 pins
       over a slew, capacitance or fanout limit (two BUFx2 fanout splits of
       64 loads, up to 390 ps on this stage's estimates)
   * - Route
     - 91 min, 0 markers after row 8 (49,515 after row 0, 14,473 after row
       3, 576 after row 4)
   * - ECO
     - route extraction: setup -108.6 ps, hold -9.6 ps, 160 pins over their
       slew limit; after ``repair_design`` (7 buffers) setup -14.6 ps on 9
       endpoints, setup repair +3.1 ps on its view, 11 hold buffers, 59 slew
       drivers raised; one pin left over the limit on the ECO's view
       (``scan_out[6]``, 340.2 ps, its BUFx2 port buffer 177 um from the
       port); 357 nets routed again, 0 markers; 4,158 s in all
   * - Threshold-voltage swap, on its new extraction
     - before: setup -6.8 ps, hold +5.0 ps at FF, 12 slew misses; after:
       setup +22.3 ps, hold +7.3 ps at FF, 10 slew misses; 45,494 LVT, 69,949
       RVT, 384 SLVT cells
   * - Hold ECO stage
     - no endpoint under 6 ps, no output port over 95% of its slew limit:
       database kept
   * - Stage times (s): synthesis to placement, tree, global routing, route,
       ECO, swap, hold ECO, final
     - about 1,600 to the end of placement (global placement 1,104), 981,
       705, 5,518, 4,158, 450, 130, 146

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ended with::

   SIGNOFF FAIL nith_sic (not signed off): 26 passed; failed: clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

- ``clocks`` passed all 16 of its own items (clock slew 49.8 ps at TT, port
  skew 26.4 ps at SS against 50.9) and failed only on its pending row from
  run 22, which had nothing left to fail on. The row is removed.
- ``electrical`` failed at SS in both modes on ten pins, all enable inputs of
  the copies of ``detect.output_stage.buffer.rdata_gate``::

     10 pins over; worst detect.output_stage.buffer.rdata_gate.icg_part_7/ENA 0.3406 ns (at most 0.32),
     detect.output_stage.buffer.rdata_gate.icg_part_5/ENA 0.3406 ns (at most 0.32)

  Their net ``detect.output_stage.buffer.rdata_gate.enable`` is driven by
  ``_156734_``, an INVx1 (LVT). The threshold-voltage stage's extraction
  already read 12 slew misses before its swap and 10 after it, while the
  ECO's own count after its sizing rounds, on the parasitics it held then,
  was one pin (``scan_out[6]``); the ECO's slew rounds never listed this
  net. (An earlier version of this record named ``_159641_``, an OAI21x1;
  that cell drives ``factor.mac.resolve_gate.enable``, which the ECO left
  at 276.7 ps, under the limit.) The
  pending row ``nith_sic:electrical`` names it. The mend planned is a BUFx12f
  at the driver, in the hold ECO stage; a first version stopped in a scratch
  test on a missing command and was not committed or run.
- Every other check passed: setup +22.3 ps at SS, hold +7.3 ps at FF
  (+22.7 at SS, +15.1 at TT), IR drop 2.94%, DRC on 72 windows and routing
  clean, gate-level simulation 24 of 24, mutants as on the RTL.
- The project checks passed 5 of 6. The power check failed::

     power: ss: idle/full 17.6% (at most 15%), partial/full 30.9% (at most 40%)
     power: tt: idle/full 12.5% (at most 15%), partial/full 27.1% (at most 40%)

.. list-table:: Power at SS, standard cells without the beam stages (mW, estimates)
   :header-rows: 1

   * - Figure
     - Run 21 (release 1.2)
     - Run 23
   * - Full / partial / idle
     - 17.173 / 4.573 / 2.191
     - 18.910 / 5.834 / 3.331
   * - Clock network, full / partial / idle
     - 4.873 / 2.029 / 1.191
     - 6.485 / 3.243 / 2.284
   * - Idle and partial ratios
     - 12.8% and 26.6%
     - 17.6% and 30.9%

The clock network's idle power rose by about 1.1 mW (1.191 to 2.284). The free-running part of
the tree (hub, spokes, taps and the clock inputs of the root gate's copies)
is what switches at idle, and the tap buffer on every spoke is this run's
change there; the cause has not been analysed cell by cell. The clock
network rows are the project power check's total column. ``runs/signoff.csv`` and
``doc/power_table.rst`` stay those of release 1.2: this run's figures are
here only.

Port buffers far from their ports
---------------------------------

On run 22's routed database, timed at SS in a scratch session, the port
buffers of ``scan_out[2]`` to ``scan_out[7]`` stand 70 to 180 um from their
ports, beside the last flops of their chains. The hold ECO stage now moves
such a buffer to the fill site nearest the midpoint between its driver and
the port when the port passes 95% of its slew limit (``flow/port_buffers.tcl``);
in that trial the six buffers moved to within 6.2 um of their midpoints and
stayed legal with every other cell held. In this run no port passed 95% on the
swap's extraction, so nothing moved. The placement that leaves the buffers
there is unchanged.

.. image:: images/run_23_layout.png

Not done
--------

- No SIGNOFF PASS on the current RTL: the ten enable pins stand over the slew
  limit, and the buffer that should mend them has not been run.
- The idle power ratio misses its limit, and its cause in the clock network
  has not been analysed.
- No hand-off views were written from this build.
