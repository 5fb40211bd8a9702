# Nith-SIC

Nith-SIC is the uplink MMSE-SIC combiner of a massive-MIMO baseband SoC. One instance takes a PRB at a time from a
256-bit AXI4-Stream, factors its regularized Gram matrix, detects up to eight layers per resource element by
successive interference cancellation in four detection lanes, and sends the equalized symbols with per-layer SINR on
a second 256-bit stream. It is one flat ASAP7 block, `nith_sic`, at 983.04 MHz with eight SRAMs, and it carries a
512-bit beamspace bus from its west edge to its east edge through two register stages.

<img src="doc/images/nith_sic_layout.png" width="480" alt="nith_sic, run 24: units, SRAMs and M4 to M7">

The picture is the final database of run 24 (M4 to M7 over the cell regions, coloured by unit). The specification
and its chapters Interface, Arithmetic, Design review and Integration are in `doc/`, and the run records in `runs/`.

## Results

Figures are from run 24, release 1.3 (RTL commit eca0faa, flow commit 6af0bbe), with release 1.2's (run 21, built
from the RTL before the mend below) beside them, except for the testbench rows, which are from the current RTL and
testbench. Figures that rest on the typical-only SRAM models are estimates. The figures by stage are in run 24's
record.

The current RTL (commit eca0faa) mends two faults of the RTL that releases 1.1 and 1.2 were built from: after a reset
of `pclk` alone, the first counter transfer carried a snapshot taken during the reset, and the RTL's own checks stopped
a simulation in scan shift. Release 1.3 is its layout.

| Target | Limit | Run 24 (1.3) | Run 21 (1.2) | State |
|---|---|---|---|---|
| Throughput, eight-layer PRBs back to back | at most 3,600 cycles per PRB | 2,829 cycles | 2,829 | met |
| Bit-exact output against the model | every beat | every beat of 12 runs on the current RTL; the netlists of run 24 (the sign-off command's gate-level check, 24 of 24 items) | 22 of 22 on run 21's netlists | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 (current RTL and testbench) | 29 of 30, 18 of 20 | met |
| Line and branch coverage | 90% | 99.7% and 99.0% (current RTL and testbench) | 99.4% and 98.1% | met |
| Setup and hold at sign-off, 5% OCV | no violation | setup +21.0 ps at SS, hold +6.7 ps at FF | +20.7 and +6.1 ps | met |
| Clock slew | at most 60 ps | 48.0 ps at TT | 54.7 ps | met |
| Port-register skew | at most 50.9 ps | 31.4 ps | 31.0 ps | met |
| Slew and load | Liberty limits | slew 0.294 ns at SS, load 18.3 fF at FF (limits 0.32 ns, 23.0 fF) | 0.294 ns, 18.0 fF | met |
| Route, DRC and LVS | clean | no router marker, DRC and LVS clean | the same | met |
| Static IR drop | at most 3% | 2.94% VDD, 2.70% VSS (estimate) | 2.94%, 2.68% | met |
| Idle and partial power at SS | at most 15% and 40% of full load | 14.5% and 28.4% (estimate) | 12.8% and 26.6% | met, worse than 1.2 |
| Standard-cell power at SS, idle and full | below run 18's (2.229 and 17.862 mW) | 2.682 and 18.474 mW (estimate) | 2.191 and 17.173 mW | missed, see Open items |
| SLVT share | at most 35% | 0.21% (243 cells) | 0.10% | met |
| Scan chains | 8, chain 7 on `pclk` | 1,984 or 1,985 flops on `clk`, 144 on `pclk`, flushed on the final netlist | the same | met |
| No unknown control output after reset | none | none on the final netlist | the same | met |
| Outline, 1.6:1 | fixed at RTL freeze | die 237.654 x 149.310 um (35,484 um2) | the same | met |
| Starting utilization | 53% +- 1 | 52.89% | 52.89% | met |
| Cell count | about 50,000 | 104,314 after synthesis | 104,198 | missed, see Deviations |
| Planned clock: mean insertion, 5-95% spread at SS | at most 380 and 40 ps | 347.9 and 36.7 ps (largest group -44.7 ps) | 317.7 and 52.9 ps | met |
| Planned clock: hold buffers after global routing | at most 4,000 | 5,422 (2,551 functional, 1,255 scan, 1,616 port) | 6,419 | missed, listed |
| Planned clock: lane-1 pair shares all but the last two levels | 7 of 9 | 6 of 9 | 6 of 9 | missed, listed |

## Release

Release 1.3 (tag `v1.3`) is the release: run 24 built the current RTL with `make signoff THREADS=8
SIGNOFF_FLAGS=--record`, and the sign-off command, run again alone on the same build once the stale pending row
`nith_sic:electrical` was removed, gave `SIGNOFF PASS nith_sic: 28 passed`, with the project checks 6 of 6 passed
(run 24's record). `runs/signoff.csv` and the power table come from that run. Against release 1.2 it is better on
clock slew, the clock's spread and hold buffers, and equal or within a few picoseconds on setup, hold, skew and IR
drop; its standard-cell power is higher (idle 2.682 against 2.191 mW, full 18.474 against 17.173 mW at SS). The tag
is on the commit that records the run. Its hand-off folder is `make handoff HANDOFF_RUN=24` on that build: its
manifest names commit 3884315 with a clean tree, and `make check-views`, `make check-handoff` (SS, TT and FF), `make
sdc-readback` and `make abstract-cover` passed on it. The commits after 3884315 change only the records and documents.

Release 1.2 (tag `v1.2`, run 21) and release 1.1 (tag `v1.1`, run 18, commit 346bbf4) were built from the RTL before
the mend and carry both faults; they stay buildable from their tags. Runs 19, 20, 22 and 23 did not sign off.
Release 1.0 (tag `v1.0`, run 17) was not signed off.

## Build

    make signoff THREADS=8

This builds every stage to GDS in `build/flow` and then runs the sign-off command and the project checks side by
side, which takes hours (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). A stage runs again only when the content
of its inputs changes, and the settings of the route, droute and ECO stages (see the Makefile) count as inputs. The
records use `THREADS=8` and the router's own `ROUTE_THREADS=12`, since results depend on the thread count.

At one thread count, the tree stage of release 1.1 did not repeat: its `optimize_mirroring` visits nets of equal
wire length in heap-address order, so three runs on one placed database mirrored 38,512 to 38,515 cells, and global
routing spread those few cells into setup of -0.2, -0.5 and -2.1 ps at global routing in run 18 and two rebuilds of
its commit, with different routes, ECOs and threshold-voltage swaps after them. The tree stage no longer mirrors
cells. Since then the placed, tree and global-route databases repeated byte for byte at 4 and 8 threads, and in run
21 synthesis to the fourth row of the route repeated on two machines (same tree database, same slacks at global
routing, same router markers after rows 0, 3 and 4). The placement stage still calls `optimize_mirroring`. Stages
after the route's fourth row have not been run twice.

| Command | What it does |
|---|---|
| `make place`, `make grt`, `make gds` | the flow up to placement, global routing or GDS |
| `make project-checks` | scan flush, four-state reset, cell count and starting utilization, SLVT share, gated flops, power ratios |
| `make views`, `make check-views` | LEF abstract and SS, TT and FF Liberty of the final database, and their check |
| `make handoff HANDOFF_RUN=NN`, `make check-handoff` | the hand-off folder, and its read-back in a parent level |

## Test

    make ci

This runs the sign-off command on the lock, the design description, the testbench, coverage and the mutants, the flow
through global placement, the sign-off command's early check on the placed database, and the floorplan check. It
ends with a line that counts the passed and failed steps. `python3 tests/test_model.py` runs the reference model's
own checks.

## Tools

The project needs these tools on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, the
OpenROAD flow scripts' ASAP7 platform (used where it lies, at `$FLOW_HOME/platforms/asap7`), KLayout, Verilator,
Python 3 with NumPy, Debian's `libjemalloc2` (the detailed router runs on jemalloc), and the `signoff` command, which
is the project's sign-off. Only `SIGNOFF PASS` from `signoff run signoff/nith_sic.toml` counts as signed off.

## Deviations from the requirements

| Requirement | Design | Reason |
|---|---|---|
| The 256x32 RAM holds the Gram entries and the factor, in place | The RAM holds the Gram of two PRBs, and the factor is in a flip-flop work file (specification, section Factor engine) | One RAM word a cycle cannot feed the ~460 complex multiply-accumulates of a PRB in 1,200 cycles (design review R11) |
| A flat macro of about 50,000 cells | 104,198 cells after synthesis, above the ceiling of 100,000 (specification, section Size) | Scan flops with an inverted output only, the work file in flip-flops, and multipliers pipelined to close 1,017 ps at SS. Nothing was padded or cut |

## Open items

These are weak or not yet measured. Runs, section Open weaknesses, and the run records give each with the runs that
showed it.

- Standard-cell power at SS in release 1.3 is above release 1.2's (idle 2.682 against 2.191 mW, full 18.474 against
  17.173): the clock network's idle power is 1.658 mW against 1.191, from the tap buffer on every spoke and its
  buffers, which the tree needs for clock slew at the copies of the root gate (runs 22 to 24), and the idle ratio,
  14.5%, is close to its limit of 15%. The target below run 18's power, met by release 1.2, is missed.
- In runs 22 to 24 the port buffers of scan_out[2] to scan_out[7] stand 70 to 180 um from their ports, beside the
  ends of their chains; the hold ECO stage moves such a buffer when its port comes near the slew limit, but the
  placement that leaves them there has not been changed. The stage's buffer for a logic-driven net over its slew
  limit was tried only in a scratch session on run 23's database; run 24 had no such net.
- `scripts/clock_report.tcl` stops on its second register pair, `detect.lanes[2].lane_unit.load_write`, which the
  current netlist does not hold; the first pair and the insertion, spread and group figures above were printed
  before it stopped (run 24's record).
- Three mutants survive, with no test that the ports can show.
- The scaled inverse saturates on badly conditioned Grams at high SNR (design review R15).
- The SIC loop's symbol reaches the lanes exactly at the end of the 14-cycle window.
- Planned clock targets missed after three recorded attempts (runs 19, 20 and 21 with its trials) and still missed
  in run 24: hold buffers after global routing (5,422 against 4,000; best 4,376 with both stages' hold margins at
  10 ps, trial D, not routed) and the lane-1 pair's shared levels (6 of 9 against 7). Each is a row of
  `signoff/pending`. The tree is balanced at SS, and its groups part again at FF. The spread from 5 to 95%, missed
  in runs 19 to 21, is 36.7 ps in run 24 (target 40).
- The ECO's hold repair can leave an endpoint that its later slew sizing and routing move: in run 21 the hold ECO
  stage after the threshold-voltage swap mended three (one scan-in port link at -9.6 ps at SS).
- The ECO repairs setup by sizing only, and runs on glibc's malloc; the router needs up to 44 GB.
- Idle power at SS is about half leakage, most of it in LVT cells.
- Scan chains cross from earlier- to later-clocked leaves with no lockup latch.
- The hand-off Liberty covers the func mode only, and no top level has read the LEF abstract.
