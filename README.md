# Nith-SIC

Nith-SIC is the uplink MMSE-SIC combiner of a massive-MIMO baseband SoC. One instance takes a PRB at a time from a
256-bit AXI4-Stream, factors its regularized Gram matrix, detects up to eight layers per resource element by
successive interference cancellation in four detection lanes, and sends the equalized symbols with per-layer SINR on
a second 256-bit stream. It is one flat ASAP7 block, `nith_sic`, at 983.04 MHz with eight SRAMs, and it carries a
512-bit beamspace bus from its west edge to its east edge through two register stages.

<img src="runs/images/place_05.png" width="480" alt="Placed nith_sic, run 05">

The picture is the placed block of run 05: SRAMs in blue, flip-flops in green, clock gates in red, other logic in
grey, and the two beam stages fenced in orange along the west and east edges.

The specification is in `doc/`: start with the Nith-SIC specification, then the chapters Interface, Arithmetic and
Design review. Run records are in `runs/`.

## Status

The specification, bit-exact model, RTL, testbench and constraints are complete at full size, and the flow is written
to GDS, with a timing ECO stage between detailed routing and the final database. The RTL is frozen at commit 5c0c867
and the outline is fixed (die 237.654 x 149.310 um). Run 11 rebuilt every stage from an empty build folder: the
balanced clock tree of run 08 came back unchanged, global routing had no overflow at -27.9 ps of setup at SS, and the
detailed router's first pass left 75,013 markers (55% on M2) in 72 minutes on 12 threads, where run 08 left 104,589.
No detailed route has reached zero markers, so no routed database has been through the final and GDS stages and no
whole sign-off run has been made. On the globally routed netlist of run 08 the sign-off command passes gate
simulation, equivalence, the RTL comparison, structure, crossings, placement, macros and grid. The block is **not
signed off**: every open item is listed in `signoff/pending`.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, eight-layer PRBs back to back | at most 3,600 cycles per PRB | 2,829 cycles (`bench_prb_cycles`) | sign-off bench, commit 2022645 | met |
| Bit-exact output against the model | every beat | every beat of 11 runs on the RTL, and on the synthesized and globally routed netlists from four starts each | sign-off bench and gatesim (22 of 22) | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants | met |
| Line and branch coverage | 90% | passes (3 of 3 items) | sign-off coverage, in CI | met |
| Setup at SS 0.63 V 100 C after placement, scan flops, 5% OCV, 30 ps | WNS no worse than -51 ps | -2.3 ps (TNS -4 ps) | run 05, commit 8bbd65b | met |
| Setup at SS after the clock tree, global-route parasitics | no violation | -9.3 ps (TNS -31 ps) with M2 whole; -19.4 ps (TNS -49 ps) and, rebuilt, -27.9 ps (TNS -80 ps) with a quarter of M2 held back, the flow's setting | runs 08, 10 and 11 | open |
| Hold at FF after the clock tree, global-route parasitics | no violation | +5.2 ps, +5.8 ps, +5.5 ps | runs 08, 10 and 11 | met at global route |
| Setup and hold at sign-off, every mode and corner | no violation | not run (no finished detailed route) | run 11 | open |
| Cell count | about 50,000 (ceiling 100,000) | 104,198 after synthesis | run 03, commit 5c0c867 | over the estimate, corrected in the specification |
| Utilization | 53% at start | 52.9% planned, 60% after the tree | runs 05 and 08 | met at start |
| Core outline, 1.6:1 | fixed at RTL freeze | core 235.494 x 147.150 um, die 237.654 x 149.310 um (35,484 um2) | fixed at commit 6302a7d | met |
| Scan chains | 8 chains, 0 to 6 on `clk` in equal lengths, 7 on `pclk` | 1,985 to 1,984 flops on `clk`, 144 on `pclk`; flush of every chain passes | run 05, `make scan-flush` | met |
| SLVT share | at most 35% | 0% (every cell LVT) | placed database of run 04 | met |
| Flip-flops behind clock gates | at least 90% | 99.75% (beam stages excluded) | placed database of run 04 | met |
| No unknown control output after reset (four-state) | none | none in 3,921 samples | synthesized netlist of run 04 | met |
| Static IR drop | at most 3% | not run (needs the routed database) | | open |
| Idle and partial power at SS | at most 15% and 40% of full load | estimates 15.7% and 28.1% | global-route database of run 06, placement parasitics | open |
| Detailed route | no violation | 75,013 markers after pass 0 (104,589 in run 08) | run 11 | open |
| DRC and LVS | clean | not run (no GDS) | | open |

## Tools

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, the
OpenROAD flow scripts' ASAP7 platform (used where it lies, at `$FLOW_HOME/platforms/asap7`), KLayout, Verilator,
Python 3 with NumPy, Debian's `libjemalloc2` (the detailed router runs on jemalloc, see the Makefile), and the `signoff`
command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/nith_sic.toml` counts as signed off.

## Test

    make ci

This runs the sign-off command on the lock, the design description, the testbench, coverage and the mutants, the flow through
global placement, the sign-off command's early check on the placed database, and the floorplan check. It ends with
a line that counts the passed and failed steps.

Other targets:

| Command | What it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, grid, scan swap, global and detailed placement in `build/flow` |
| `make image` | the layout picture of the placed block |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-flush` | a shift simulation through all eight chains of the placed netlist |
| `make project-checks` | scan flush, four-state reset run, cell count and utilization, SLVT share, flops behind clock gates, power ratios |
| `make cts grt` | clock tree, then global routing |
| `make route eco final gds THREADS=8` | detailed routing (12 threads of its own, `ROUTE_THREADS`), the timing ECO on the extracted routed database, the final database, netlist and SPEF, then the GDS |
| `make image-final` | the layout picture of the routed block (M2 to M7) |
| `make signoff THREADS=8` | every stage to GDS, then the whole sign-off command and the project checks on the final database side by side (hours); `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv` |
| `make project-power` | standard-cell power at full, partial and idle load on the routed database, SS and TT |
| `python3 tests/test_model.py` | the reference model's own checks |
| `python3 model/accuracy.py` | fixed point against double precision |

Each make stage saves its database and runs again only when the content of its inputs changes. Runs repeat exactly only
at one thread count: the records in `runs/` use `THREADS=8`, and from run 11 the detailed router's own `ROUTE_THREADS=12`.

## Known weaknesses

- Three mutants survive with no test that the ports can show: a counter snapshot retaken until the acknowledge
  (only a real crossing shows the mixed bits), write-backs issued for lane 3's inactive layers (only bank port
  cycles change), and the filter RAM's read enable stuck on (only power changes).
- The scaled inverse saturates on badly conditioned Grams at high SNR (design review R15).
- The symbol reaches the lanes exactly at the end of the 14-cycle loop window, with one cycle to spare before use
  (specification, section SIC schedule and loop).
- Hold repair stops on some scan-in pins (`RSZ-0064`) in the clock-tree stage. Global routing repairs what is left,
  so the stage order matters (run 08).
- The clock tree builder leaves clock-gate branches up to 80 ps apart at SS. The flow delays early gates with BUFx2
  to the 90th-percentile arrival, which leaves registers 479 to 565 ps from the root at SS (run 08).
- Idle power is dominated by leakage at SS, and the estimate is just over the 15% limit. A threshold-voltage swap on
  paths with slack was tried on the global-route database, but incremental timing after the swaps was not
  consistent, so it is not part of the flow.
- Detailed routing has not finished. With a quarter of M2 held back and fill placed after routing, pass 0 takes 72
  minutes on 12 threads and leaves 75,013 markers, 55% on M2 and 41% of them end-of-line keep-out; pass 1 runs at
  about 13 minutes a tenth (run 11). On glibc's malloc the router's memory grew with its thread count until it would
  exhaust the 47 GB machine, so the route stage runs on jemalloc (35.9 GB peak). Holding back more of M2 costs setup
  through clock skew, since the tree is balanced before global routing (run 09).
- Global routing and its repair, on a tree with the same balance rounds and register arrivals, gave -19.4 ps of setup
  in run 10 and -27.9 ps in run 11, on another machine; what differs is not known.
- The ECO stage has not run on a routed database.
