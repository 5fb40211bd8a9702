# Nith-SIC

Nith-SIC is the uplink MMSE-SIC combiner of a massive-MIMO baseband SoC. One instance takes a PRB at a time from a
256-bit AXI4-Stream, factors its regularized Gram matrix, detects up to eight layers per resource element by
successive interference cancellation in four detection lanes, and sends the equalized symbols with per-layer SINR on
a second 256-bit stream. It is one flat ASAP7 block, `nith_sic`, at 983.04 MHz with eight SRAMs, and it carries a
512-bit beamspace bus from its west edge to its east edge through two register stages.

<img src="doc/images/nith_sic_layout.png" width="480" alt="nith_sic, run 18: units, SRAMs and M4 to M7">

The picture is the final database of run 18 (M4 to M7 over the cell regions, coloured by unit). The specification
and its chapters Interface, Arithmetic, Design review and Integration are in `doc/`, and the run records in `runs/`.

## Results

The release is 1.1 (run 18). Run 21 is the planned clock distribution of the specification (section Clocking),
signed off from a fresh clone but not released (section Release). Figures that rest on the typical-only SRAM models
are estimates. The figures by stage are in Runs, section Release figures, and run 21's record.

| Target | Limit | Release 1.1, run 18 | Run 21 | State of 1.1 |
|---|---|---|---|---|
| Throughput, eight-layer PRBs back to back | at most 3,600 cycles per PRB | 2,829 cycles | 2,829 cycles | met |
| Bit-exact output against the model | every beat | every beat on the RTL and the netlists | the same (22 of 22) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | check passed | met |
| Line and branch coverage | 90% | 99.4% and 98.1% | check passed | met |
| Setup and hold at sign-off, 5% OCV | no violation | setup +12.1 ps at SS, hold +5.9 ps at FF | setup +20.7 ps at SS, hold @HOLD@ | met |
| Clock slew | at most 60 ps | 38.0 ps | 54.7 ps | met |
| Port-register skew | at most 50.9 ps | 42.3 ps | 31.0 ps | met |
| Slew and load | Liberty limits | slew 0.299 ns at SS (limit 0.32), load 18.7 fF at FF (limit 23.0) | slew 0.294 ns at FF, load 18.0 fF at FF | met |
| Route, DRC and LVS | clean | no router marker, DRC and LVS clean | the same | met |
| Static IR drop | at most 3% | 2.94% VDD, 2.69% VSS (estimate) | 2.94% VDD, 2.68% VSS (estimate) | met |
| Idle and partial power at SS | at most 15% and 40% of full load | 12.5% and 26.1% (estimate) | 12.8% and 26.6% (estimate) | met |
| Standard-cell power at SS, idle and full | (run 18's for 1.2) | 2.229 and 17.862 mW (estimate) | 2.191 and 17.173 mW (estimate) | met |
| SLVT share | at most 35% | 0.01% (6 cells) | 0.10% (110 cells) | met |
| Flip-flops behind clock gates | at least 90% | 99.75% | check passed | met |
| Scan chains | 8, chain 7 on `pclk` | 1,984 or 1,985 flops on `clk`, 144 on `pclk` | the same, flushed on the final netlist | met |
| No unknown control output after reset | none | none on the final netlist | the same | met |
| Outline, 1.6:1 | fixed at RTL freeze | die 237.654 x 149.310 um (35,484 um2) | the same | met |
| Starting utilization | 53% +- 1 | 52.9% (run 05) | 52.89% | met |
| Cell count | about 50,000 | 104,198 after synthesis | the same | missed, see Deviations |

## Release

Release 1.1 (tag `v1.1`) is the release: run 18 (flow commit df61f1d, RTL frozen at 5c0c867) gave `SIGNOFF PASS
nith_sic` from `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, and `runs/signoff.csv` comes from that run. The tag
is on commit 346bbf4, whose hand-off manifest is clean; `make handoff HANDOFF_RUN=18` on a build of that tag gives
its hand-off folder, and `make check-views` and `make check-handoff` passed on it at SS, TT and FF.

Run 21 was to be release 1.2, with the `clk` distribution planned from the floorplan. Built from a fresh clone of
bf20b22 with the hold ECO stage of @FINALCOMMIT@, it gave @VERDICT@. Against run 18 it has more setup margin
(+20.7 against +12.1 ps at SS), less port-register skew (31.0 against 42.3 ps), a mean `clk` insertion of
@MEAN@ ps (574.6), 6,419 hold buffers after global routing (8,349), and less standard-cell power at SS (idle 2.191
against 2.229 mW, full 17.173 against 17.862; estimates). It is worse on two signed-off figures: hold at FF
(@HOLDFF@ against +5.9 ps) and clock slew at TT (54.7 against 38.0 ps, limit 60), both under ICGx3 unit gates
that drive up to 24 registers directly. By the rule for this release, a release worse than run 18 on any signed-off
figure does not replace it, so release 1.1 stays and 1.2 is not tagged; both items are rows of `signoff/pending`.

Runs 19 and 20 did not sign off (their records). Release 1.0 (tag `v1.0`, run 17) was not signed off: routing,
DRC, LVS, one hold path and one net's slew were open.

## Build

    make signoff THREADS=8

This builds every stage to GDS in `build/flow` and then runs the sign-off command and the project checks side by
side, which takes hours (`SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`). A stage runs again only when the content
of its inputs changes, and the settings of the route, droute and ECO stages (see the Makefile) count as inputs. The
records use `THREADS=8` and the router's own `ROUTE_THREADS=12`, since results depend on the thread count.

At one thread count, the tree stage of release 1.1 did not repeat. Its `optimize_mirroring` visits nets of equal
wire length in heap-address order, so three runs on one placed database mirrored 38,512 to 38,515 cells, and global
routing, which repeats byte for byte on one input, spread those few cells into setup of -0.2, -0.5 and -2.1 ps and
hold of +9.9, +9.5 and +7.2 ps at global routing in run 18 and two rebuilds of its commit, with different routes,
ECOs and threshold-voltage swaps after them. The tree stage no longer mirrors cells, and two runs of it and of global
routing then gave byte-identical databases. The placement stage still calls `optimize_mirroring` and gave the same
database in four runs, but carries the same risk. Stages from detailed routing on have not been run twice.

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

These are weak or not yet measured. Runs, section Open weaknesses, gives each with the runs that showed it.

- Three mutants survive, with no test that the ports can show.
- The scaled inverse saturates on badly conditioned Grams at high SNR (design review R15).
- The SIC loop's symbol reaches the lanes exactly at the end of the 14-cycle window.
- Release 1.1's clock tree is the builder's. The planned distribution (specification, section Clocking) was routed
  in runs 19 and 20. In run 20 its extracted mean insertion was 315.2 ps (574.6 in run 18), every register group lay
  within 36.9 ps of the mean, but the spread from 5 to 95% was 42.4 ps against 40, the lane-1 pair shared 6 of 9
  levels against 7, and 6,420 hold buffers stood after global routing against at most 4,000 (run 19: 8,978). Nearly
  all of them sit on paths whose capture clock is 30 ps or more later than the launch clock at FF, where the tree
  balanced at SS spreads again (run 20's record). Idle power at SS was 2.250 mW against run 18's 2.229 (run 19:
  2.198). Each of these targets has had two routed attempts.
- The ECO's detailed sizing cannot reach a net whose driver is already a BUFx24: run 20 signed off with 18 pins over
  the slew limit on one such net of 92 loads. The ECO runs on glibc's malloc, since it stopped with signal 11 on the
  router's jemalloc, and repairs setup by sizing only, since its buffer moves stopped on RSZ-0074 on one net.
- Idle power at SS is mostly leakage of LVT cells.
- The router needs up to 38.5 GB and skips its rows 1 and 2.
- Scan chains cross from earlier- to later-clocked leaves with no lockup latch.
- Hold on the scan-in links can step past the flow's margins at extraction, and only the ECO catches it.
- The hand-off Liberty covers the func mode only, and no top level has read the LEF abstract.
- The cell-count check with the corrected planned size passed in run 19's `make signoff` (104,198 cells, 52.89%).
- `signoff/pending` lists run 20's open sign-off items and the rows that run 20 no longer needed are gone.
