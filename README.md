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

The specification, bit-exact model, RTL, testbench, constraints and the flow through placement are complete at full
size, with the scan chains stitched. The placed block meets the placement bound on setup at SS. The clock-tree and
global-route stages have run once (run 06) and miss setup by 59.5 ps at global route. Detailed routing, GDS and a
whole sign-off run are not done yet, and the RTL is not frozen, so the block is **not signed off**. Every open item
is listed in `signoff/pending`.

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, eight-layer PRBs back to back | at most 3,600 cycles per PRB | 2,829 cycles (`bench_prb_cycles`) | sign-off bench, commit 2022645 | met |
| Bit-exact output against the model | every beat | every beat of 11 runs | sign-off bench, commit 2022645 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, commit 2022645 | met |
| Setup at SS 0.63 V 100 C after placement, scan flops, 5% OCV, 30 ps | WNS no worse than -51 ps | -2.3 ps (TNS -4 ps) | run 05, commit 8bbd65b | met |
| Setup at SS after the clock tree, global-route parasitics | no violation | -59.5 ps (TNS -4.2 ns) | run 06, commit 8bbd65b | open |
| Hold at FF after the clock tree | no violation | +3.2 ps | run 06, commit 8bbd65b | met at global route |
| Setup and hold at sign-off, every mode and corner | no violation | not run (no detailed routing) | | open |
| Cell count | about 50,000 (ceiling 100,000) | 104,198 after synthesis | run 03, commit 5c0c867 | over the estimate, corrected in the specification |
| Utilization | 53% at start | 52.9% planned, 54.8% placed | run 05 | met |
| Core outline, 1.6:1 | fixed at RTL freeze | core 235.49 x 147.15 um, die 237.65 x 149.31 um (not frozen) | run 05 | open |
| Scan chains | 8 chains, 0 to 6 on `clk` in equal lengths, 7 on `pclk` | 1,985 to 1,984 flops on `clk`, 144 on `pclk`; flush of every chain passes | run 05, `make scan-flush` | met |
| SLVT share | at most 35% | 0% (every cell LVT) | placed database of run 04 | met |
| Flip-flops behind clock gates | at least 90% | 99.75% (beam stages excluded) | placed database of run 04 | met |
| No unknown control output after reset (four-state) | none | none in 3,921 samples | synthesized netlist of run 04 | met |
| Static IR drop | at most 3% | not run | | open |
| Idle and partial power | at most 15% and 40% of full load | not run | | open |
| DRC and LVS | clean | not run | | open |

## Tools

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, the
OpenROAD flow scripts' ASAP7 platform (used where it lies, at `$FLOW_HOME/platforms/asap7`), KLayout, Verilator,
Python 3 with NumPy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from
`signoff run signoff/nith_sic.toml` counts as signed off.

## Test

    make ci

This runs the sign-off command on the lock, the design description, the testbench and the mutants, the flow through
global placement, the sign-off command's early check on the placed database, and the floorplan check. It ends with
a line that counts the passed and failed steps.

Other targets:

| Command | What it does |
|---|---|
| `make place THREADS=8` | synthesis, floorplan, grid, scan swap, global and detailed placement in `build/flow` |
| `make image` | the layout picture of the placed block |
| `make check-floorplan` | the floorplan and scan check on the placed database |
| `make scan-flush` | a shift simulation through all eight chains of the placed netlist |
| `make project-checks` | SLVT share, flops behind clock gates, cell count and utilization, four-state reset run |
| `make cts grt` | clock tree, then global routing |
| `python3 tests/test_model.py` | the reference model's own checks |
| `python3 model/accuracy.py` | fixed point against double precision |

Each make stage saves its database and runs again only when the content of its inputs changes.

## Known weaknesses

- Three mutants survive with no test that the ports can show: a counter snapshot retaken until the acknowledge
  (only a real crossing shows the mixed bits), write-backs issued for lane 3's inactive layers (only bank port
  cycles change), and the filter RAM's read enable stuck on (only power changes).
- The scaled inverse saturates on badly conditioned Grams at high SNR (design review R15).
- The symbol reaches the lanes exactly at the end of the 14-cycle loop window, with one cycle to spare before use
  (specification, section SIC schedule and loop).
