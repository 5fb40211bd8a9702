Design review
=============

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. Each fault found is a row below, with the
fix that the design carries and the test or run that covers it. Rows R11 and
later were found while the plan was made exact in this specification, or by a
second reading of the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 25 25

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A single broadcast symbol register is rewritten every 2 cycles. The
       symbol of RE r lands 13 cycles after its read, but its next cancels
       come at cycles 18 and 19, when the register holds the symbol of RE r+2,
       so every stage from 1 on cancels with another RE's decision.
     - high
     - An 8-entry symbol buffer per lane, indexed by the RE's slot in the
       group.
     - RTL assertions on the symbol's RE, stage and arrival window, and on
       bank read and write collisions, active in every testbench run.
       Bit-exact compare of eight-layer PRBs (``workload``, ``full``).
   * - R2
     - A round needs the cancellation column of stage s-1 and the bias of
       stage s, which sat in two different rows of the cancellation RAM, so 4
       reads and a plain double buffer could not serve a round.
     - medium
     - The cancellation RAM is indexed by the round that uses it. Row s holds
       the column of the layer that left at stage s-1 and, at that layer's
       position, the bias word of stage s.
     - Bit-exact compare with random layer orders, including a PRB whose
       first leaving layer is not layer 0 (``mixed``).
   * - R3
     - One set of layer count, modulation and order registers, while the next
       PRB's header and factorization run during the last groups of the
       current PRB. An eight-layer 256-QAM PRB followed by a four-layer QPSK
       PRB would finish with 4 stages, QPSK slicing and wrong positions.
     - medium
     - Two register sets, one per live PRB, switched at the PRB boundary.
     - Back-to-back PRBs of 8, 4, 1 and 8 layers with different modulations,
       bit-exact (``mixed``, ``stalls``).
   * - R4
     - The lane subtracts coefficient times an odd-integer symbol. With the
       raw Gram column as coefficient, a 16-QAM layer is over-cancelled by
       sqrt(10) and a 256-QAM layer by sqrt(170).
     - medium
     - Cancellation coefficients are the Gram entry times the leaving layer's
       constellation scale, and 1/a is folded into the bias word.
     - Bit-exact compare with every modulation, mixed within one PRB
       (``mixed``).
   * - R5
     - A core reset alone with ``s_axis_tready`` low stops a gated beat
       counter's clock, so it keeps its count and the first PRB after reset is
       misframed. At power-up gated control flops stay unknown.
     - high
     - Every clock gate is open while its domain's synchronized reset is
       asserted. The minimum reset width is 4 cycles.
     - Core reset alone in mid-PRB, then a correct PRB offered in the first
       cycle after the reset (``core_reset``). Random initial values in every
       run.
   * - R6
     - Absent layers with clock-gated operand registers keep a stale product.
       After an eight-layer PRB whose last leaving layer is 5, every RE of a
       following four-layer PRB gets lane 1's stale term in its sum.
     - high
     - An absent layer's product is forced to zero after the multiplier's last
       register, and an idle lane's partial at the four-way sum.
     - Eight-layer PRBs whose last leaving layer is 4 or above, followed by
       four-layer and one-layer PRBs (``mixed``). The partial-load run from
       reset with only four-layer PRBs (``partial``).
   * - R7
     - Handshake outputs forced low by the raw reset pins change
       asynchronously, and the raw reset would reach ordinary logic.
     - medium
     - The raw pins reach only the synchronizers. ``s_axis_tready``,
       ``m_axis_tvalid`` and ``apb_pready`` come from flops cleared by the
       synchronized reset.
     - The sign-off crossings check. Reset of each domain alone in
       mid-traffic (``core_reset``, ``apb_reset``).
   * - R8
     - The counter handshake with one domain reset: a short core reset can
       raise a request again inside the receiver's synchronizer window, and an
       APB reset alone can leave a counter reading 0 until the next event.
     - medium
     - The handshake repeats continuously. After its reset the sender waits
       for the acknowledge to be low and for 4 ``pclk`` periods. In its own
       reset the receiver holds the acknowledge high, so a request pending at
       the reset is refused and the first transfer after it carries a fresh
       snapshot.
     - ``apb_reset``: ten APB resets of 8 to 20 ``pclk`` periods in which a
       count changes, each followed by reads from the first access after the
       reset that accept only 0 or the true count. ``core_reset``: core
       resets in traffic and in idle, then reads of every counter against
       the testbench's own count.
   * - R9
     - Idle power at SS 100 C: with 35% SLVT, leakage and the clock trunk
       make idle about 18% of full load.
     - medium
     - Power ratios at SS 100 C and TT. A root clock gate closes the core tree
       when idle. SLVT only on paths under 20 ps of setup (110 cells, 0.10%,
       in release 1.2). Beam stages excluded from the power
       and gating figures.
     - The power check on the final database for the ``full``, ``partial``
       and ``idle`` runs (runs 18 and 21), and the SLVT share check.
   * - R10
     - The output buffer has 521 pins on one 46.8 um edge. About 520 wrapper
       flops and their hold buffers fill 61% of a 14 um channel, and the pin
       escapes take 84% of the tracks across it.
     - medium
     - A channel of about 30 um on the output buffer's pin side holds the
       output stage and the ``m_axis`` registers, and no bank pin edge faces
       it.
     - Global route with no overflow at that edge (run 06 routed the whole
       block with none), and the floorplan check of macro orientation and
       channel widths, in CI.
   * - R11
     - The factor work area in the single-port Gram RAM: the factorization,
       inversion and downdates of an eight-layer PRB need about 460 complex
       multiply-accumulates, each reading two entries and writing one, which
       at one 32-bit word a cycle exceeds the 1,200-cycle budget on the
       accesses alone.
     - high
     - The engine works in place in a 36-entry work file of flip-flops. The
       Gram RAM keeps the received Gram for the cancellation columns.
     - The ``workload`` run's ``prb_cycles`` figure against 3,600.
   * - R12
     - The counter handshake stops with the root gate. The last PRB of a burst
       has a framing error, its counter increments, the PRB leaves and the
       root gate closes before the transfer completes, so APB reads the old
       count for good. Likewise an APB reset alone during idle is never
       refreshed.
     - high
     - The counter snapshot, the handshake and its synchronizers run on the
       ungated core clock.
     - Counters read after the block has gone idle (``framing``) and after an
       APB reset during idle (``apb_reset``).
   * - R13
     - Ports still accept one transfer in the first cycle of reset. With
       ``s_axis_tvalid`` and ``s_axis_tready`` high, the edge that asserts the
       domain's reset also counts a beat as delivered, which the reset then
       loses. An APB write completing at that edge is lost the same way.
     - medium
     - ``s_axis_tready``, ``m_axis_tvalid`` and ``apb_pready`` are cleared
       from the second synchronizer stage, one cycle ahead of the domain's
       reset, and stay cleared until that reset has ended.
     - Port checks at every edge of each reset, with the handshake held
       active across the reset (``core_reset``, ``apb_reset``).
   * - R14
     - A framing-error flag in the output header of its own PRB: the error is
       known only when the input stage reaches the PRB's last beat, which
       needs free group buffers, which need detection, which needs free
       output-buffer slots, which need the header to have been sent. The
       output stalls for good.
     - high
     - Framing errors are reported by counter and interrupt only. The output
       header carries the modulation-code error, which is known from the
       input header.
     - ``framing`` with every error case followed by a clean PRB.
   * - R15
     - The scaled inverse Q overflows its Q4.20 format when the regularized
       Gram is badly conditioned at high SNR. Its entries are bounded by
       2^(E-4) and by s / lambda_min(A), so they saturate only when both
       ``noise_exp`` exceeds 7 and the smallest eigenvalue of A is below
       about 2^-8 of the Gram's full scale. With layers correlated at 0.98 the
       equalized EVM is then lost entirely.
     - low
     - None. With 64 receive antennas the Gram of 8 layers is well
       conditioned, and a correlation of 0.98 is far outside the operating
       range. The limit is stated in the chapter Arithmetic.
     - A model probe on correlated channels, which is not a committed test.
       Listed as a known weakness.
