# Nith-SIC

Nith-SIC is the uplink MMSE-SIC combiner of a massive-MIMO baseband SoC. One instance takes a PRB at a time from a
256-bit AXI4-Stream, factors its regularized Gram matrix, detects up to eight layers per resource element by
successive interference cancellation in four detection lanes, and sends the equalized symbols with per-layer SINR on
a second 256-bit stream. It is one flat ASAP7 block, `nith_sic`, at 983.04 MHz with eight SRAMs, and it carries a
512-bit beamspace bus from its west edge to its east edge through two register stages.

<img src="doc/images/nith_sic_layout.png" width="560" alt="nith_sic, run 18: units, SRAMs and M4 to M7">

The picture is the final database of run 18 (M4 to M7 over the cell regions, coloured by unit, with the eight SRAMs
labelled). The clock trees of that run, and run 17's router marker map, are in `runs/images/`.

The specification is in `doc/`: start with the Nith-SIC specification, then the chapters Interface, Arithmetic,
Design review and Integration. Run records are in `runs/`.

## Release

Release 1.1 (tag `v1.1`) is signed off: run 18 (flow commit df61f1d, RTL frozen at 5c0c867) gave `SIGNOFF PASS
nith_sic` from `make signoff THREADS=8 SIGNOFF_FLAGS=--record`, with every stage setting at its default, and
`runs/signoff.csv` comes from that run. The route left no router marker after row 9 of the router's schedule; DRC,
LVS, slack in every mode and corner, slew and load, clocks and IR drop pass. The project's own checks pass except
the cell count (row `cell-count` of `signoff/pending`): 104,198 cells, 2.08 times the original 50,000-cell estimate,
with the check's utilization item at 51.12% against 53% +- 1 (see Deviations, Known weaknesses and run 18's record).
The first `make signoff` on run 18 failed only on five rows of `signoff/pending` under which nothing failed any
more; they were removed (commit df61f1d), and the second, on the same build with every stage current, gave the pass.
The tag is on commit 346bbf4, whose hand-off manifest is clean. The hand-off
folder is `make handoff HANDOFF_RUN=18` on that build; `make check-views` and `make check-handoff` pass on it at SS,
TT and FF (run 18's record).

Release 1.0 (tag `v1.0`, run 17) was not signed off: routing, DRC, LVS, one hold path and one net's slew were open.

## Status

The specification, bit-exact model, RTL, testbench and constraints are complete at full size, and the flow runs to
GDS and the hand-off views. The RTL is frozen at commit 5c0c867 and the outline is fixed (die 237.654 x 149.310
um, 35,484 um2).

Run 18 is the first run signed off (`SIGNOFF PASS`). It took run 17's tree through global routing again with the
causes that run 17's route and sign-off pointed at removed: the clock nets are routed without the tree builder's rule
of double spacing (those 555 nets had carried 15% of run 17's markers on 1% of the wire), slew is repaired again at
the end of global routing, and scan links between two clock leaves or from a port are repaired for hold with the
functional paths. The route stage then left 50,709 markers after row 0 in 27 minutes (run 17: 54,812 in 52), 13,979
after row 3 in 38 minutes (run 17: 18,257 in 104), and none after row 9, 93 minutes in all. The ECO stage put one hold
buffer on a port's scan link and routed it again in one router pass of 13 minutes. The threshold-voltage stage now
sends back single cells that leave a slew over 300 ps at a load, in place of whole tiers: 67,847 cells went to RVT and
6 to SLVT, and idle power at SS is 12.5% of full load (run 17: 14.4%; estimates on typical-only SRAM models).

The tree is still run 17's: the clock distribution designed from the floorplan (a trunk on the upper layers to the
unit regions) has not been built, and the registers of one pipeline part near the bottom of the tree (see Known
weaknesses).

| Target | Limit | Measured | Run and commit | State |
|---|---|---|---|---|
| Throughput, eight-layer PRBs back to back | at most 3,600 cycles per PRB | 2,829 cycles (`bench_prb_cycles`) | sign-off bench, run 18 (first measured at commit 2022645) | met |
| Bit-exact output against the model | every beat | every beat of 11 runs on the RTL, and on the synthesized and globally routed netlists from four starts each | sign-off bench and gatesim (22 of 22), run 18 | met |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | sign-off mutants, run 18 | met |
| Line and branch coverage | 90% | 99.4% of lines, 98.1% of branches | sign-off coverage, run 18 and CI | met |
| Setup at SS 0.63 V 100 C after placement, scan flops, 5% OCV, 30 ps | WNS no worse than -51 ps | -2.3 ps (TNS -4 ps) | run 05, commit 8bbd65b | met |
| Setup at SS after the clock tree, global-route parasitics | no violation | -0.2 ps (TNS -0.2 ps) with the wire RC fitted to extraction (run 17: -6.3); the extraction of run 18's route read +9.0 ps before the threshold-voltage stage | run 18, commit 6bb02eb | missed by 0.2 ps at global route, met on extraction |
| Hold at FF after the clock tree, global-route parasitics | no violation | +9.9 ps, with 8,349 hold buffers, 4,415 of them driving a scan input (run 17: +4.7 ps, 8,018 and 4,080 by the same count); the extraction read -1.1 ps on one port's scan link, which the ECO repaired | run 18 | met at global route |
| Clock slew | at most 60 ps | 38.0 ps | run 18, sign-off | met |
| Port-register skew | at most 50.9 ps | 42.3 ps at SS in func (run 17: 45.3, run 14: 50.2) | run 18, sign-off | met, 8.6 ps to spare |
| Slew and load | Liberty limits | no pin over; worst slew 0.299 ns at SS (limit 0.32), worst load 18.7 fF at FF (limit 23.0); every port has a buffer | run 18, sign-off | met |
| Setup and hold at sign-off, every mode and corner | no violation | setup +12.1 ps at SS in func, +161.7 at TT, +233.4 at FF, shift +537.4 and more; hold +12.7 ps at SS, +10.1 at TT, +5.9 at FF in func and shift | run 18, commit df61f1d | met |
| Cell count | about 50,000 (ceiling 100,000) | 104,198 after synthesis | runs 03, 14, 17 and 18, commit 5c0c867 | over the estimate, corrected in the specification |
| Utilization | 53% at start | 52.9% planned; 58.6% of the core on the final database; the project check reads 51.12% from the synthesized cells left on the final database against 53% +- 1 (runs 17 and 18; 52.99% in run 14) | runs 05 and 18 | met at start; the project check's item fails (row `cell-count`) |
| Core outline, 1.6:1 | fixed at RTL freeze | core 235.494 x 147.150 um, die 237.654 x 149.310 um (35,484 um2) | fixed at commit 6302a7d | met |
| Scan chains | 8 chains, 0 to 6 on `clk` in equal lengths, 7 on `pclk` | 1,985 to 1,984 flops on `clk`, 144 on `pclk`; flush of every chain passes on the final database | run 18, project checks | met |
| SLVT share | at most 35% | 0.01% (6 cells; 67,847 RVT, 50,314 LVT) | final database of run 18 | met |
| Flip-flops behind clock gates | at least 90% | 99.75% (beam stages excluded) | final database of run 18 | met |
| No unknown control output after reset (four-state) | none | none on the final netlist | run 18 | met |
| Static IR drop | at most 3% | 2.94% VDD, 2.69% VSS with each bump a 16 um pad on its M9 straps; estimates, SRAM power typical-only | run 18, sign-off | met |
| Idle and partial power at SS | at most 15% and 40% of full load | 12.5% and 26.1% (TT: 6.4% and 21.6%; run 17: 14.4% and 27.3% at SS); estimates, typical-only SRAM models | run 18, final database with extracted parasitics, after the threshold-voltage stage | met, 2.5 points to spare |
| Detailed route | no violation | no marker after row 9 of the router's schedule (50,709 after row 0, 13,979 after row 3); the sign-off check counts no violation, short or open | run 18 | met |
| DRC and LVS | clean | DRC: no marker of the judged rules on the windows that the command samples; LVS: no short, open, port or well fault (no device extraction on ASAP7) | run 18, sign-off | met |

## Power

Run 18's final database, after the threshold-voltage stage, with extracted parasitics and the testbench's full,
partial and idle activity (`make project-power` in that run's `make signoff`, table in the specification, section
Power and test). Standard cells without the beam stages, in mW; the limits are the specification's, judged at SS.
Figures estimated, since the SRAM models are typical-only and the activity comes from the gate-level bench.

| Load | SS dynamic | SS leakage | SS total | SS ratio | TT total | TT ratio | Limit |
|---|---|---|---|---|---|---|---|
| Full | 16.890 | 0.972 | 17.862 | 100% | 21.095 | 100% | reference |
| Partial | 3.593 | 1.073 | 4.666 | 26.1% | 4.563 | 21.6% | at most 40% |
| Idle | 0.999 | 1.230 | 2.229 | 12.5% | 1.360 | 6.4% | at most 15% |

Beside them, for a budget of the whole block: the eight SRAMs draw 35.97, 9.58 and 1.05 mW at full, partial and idle
load (estimates, typical-only models, the same at SS and TT), and the beam stages 6.20 mW at SS and 7.64 mW at TT in
every load; the whole block draws 60.03, 20.44 and 9.48 mW at SS. Idle leakage at SS is 1.23 of 2.23 mW, 1.12 of it
in the 49,141 LVT cells (the flops, the clock tree and logic with little setup slack) and 0.11 in the 63,846 RVT
cells: the threshold-voltage stage cut the idle ratio from 14.9% (run 14, all LVT) to 14.4% (run 17, one RVT tier)
and 12.5% (run 18, five tiers).

## Deviations from the requirements

| Requirement | Design | Reason |
|---|---|---|
| The 256x32 RAM holds the Gram entries and the factor, in place | The 256x32 holds the received Gram of two PRBs. The factor is computed in place in a 36-entry flip-flop work file inside the factor engine (specification, section Factor engine) | A single-port RAM of one word a cycle cannot feed the ~460 complex multiply-accumulates of an eight-layer PRB within its 1,200-cycle budget (design review R11). Accepted for this release |
| A flat macro of about 50,000 cells | 104,198 cells after synthesis, 2.08 times the estimate and above the planned ceiling of 100,000 (specification, section Size) | ASAP7's scan flops have only an inverted output (about 9,800 inverters), the work file above is in flip-flops, and the lanes' multipliers are pipelined carry-save trees to close 1,017 ps at SS. Nothing was padded or cut. The cell-count row stays open in `signoff/pending` |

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
| `make project-checks` | scan flush, four-state reset run, cell count and utilization, SLVT share (on the final database, after the threshold-voltage stage), flops behind clock gates, power ratios |
| `make cts grt` | clock tree, then global routing |
| `make route droute eco vt final gds THREADS=8` | detailed routing: the router's first pass and its repair rows in one session (`route`), and, where that stage stopped at its time budget (`ROUTE_MINUTES`), the rows after it on its wires (`droute`, saved at its own budget and resumed after a stop), both on 12 threads of their own (`ROUTE_THREADS`); the ECO (slew, setup, hold, scan-out gates) on the SPEF that `flow/extract.tcl` writes in a session that never saves the database; the threshold-voltage stage (`vt`: logic cells off the clock network to RVT where setup at SS keeps 50 ps, to SLVT on paths under +10 ps up to 10% of cells, hold guarded at SS, TT and FF); the final database, netlist and SPEF; the GDS with the L, R and SL cell GDS. `ROUTE_ITERATIONS`, `DROUTE_ITERATIONS`, `ECO_REPAIR` and `ECO_ROUTE_ITERATIONS` (the router's last pass in the ECO) are part of the stages' inputs: give the same values to every make call, or the stage runs again. `ROUTE_MINUTES` and `DROUTE_MINUTES` are not inputs: `route` at its bound saves its database and the row to go on from; `droute` at its bound saves its database and next row and fails, and the next call goes on |
| `make image-final` | the layout picture of the routed block (M4 to M7) |
| `make views` | the hand-off views that the flow does not write itself: the abstract LEF and one Liberty model per corner (SS, TT, FF, mode func), each corner in an OpenROAD session of its own, in `build/flow/views`. The GDS, netlist and SPEF are `build/flow/final/nith_sic.{gds,v,spef}`, the constraints `constraints/` |
| `make check-views` | fails when the FF model's clock-to-output is not below the SS model's on every arc |
| `make handoff HANDOFF_RUN=NN` | the hand-off folder `build/flow/handoff`: GDS, LEF abstract, SS/TT/FF Liberty (func), final netlist, SPEF per corner, each mode's SDC as written by the timer, the bit-exact model, and a manifest with sizes, SHA-256, run and commit |
| `make check-handoff` | reads the LEF and each corner's Liberty into a parent with registers on `s_axis_tdata` and `m_axis_tdata`, compares the pins of LEF, netlist and Liberty, and times both buses; fails on any mismatch or negative slack |
| `DB=... openroad -exit scripts/clock_report.tcl` | insertion delay and skew per clock at SS and FF, and the common-path credit of named register pairs (`SPEF=` for extracted parasitics) |
| `$PYTHON_EXE scripts/marker_map.py` | the router's markers by unit, layer and cell kind, and their map over the placement |
| `python3 scripts/rc_fit.py --run "run NN"` | fits the layer RC of `flow/layer_rc.tcl` to the final database's extraction |
| `make bump-sites` | the IR feed points for `signoff/nith_sic.toml`, from the power grid |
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
  to the 90th-percentile arrival, which cannot pull in gates that are late. With timing-driven placement whole gate
  groups came out up to 55 ps after that target and the registers spread over 94 ps from 5 to 95% at SS (run 15).
  Neither the builder's `-balance_levels` nor clock gates cloned per register cluster narrowed the spread (run 15's
  trials); moving each gate to its registers did (64.0 ps from 5 to 95% in runs 16 and 17). The registers of one
  pipeline still sit under different gates, and the lane-1 pair's clock paths part at the last leaf of the tree
  above the unit gates, 160 to 210 ps above the registers (run 17's record); no trunk designed from the floorplan
  has been built.
- Idle power at SS is still mostly leakage (1.23 of 2.23 mW in run 18's idle run), 1.12 mW of it in LVT cells: the
  flops, latches and clock gates keep LVT, and so does every cell on the clock network, since the tree stage balanced
  LVT. The threshold-voltage stage sends a cell back to LVT when its paths fall under 50 ps of setup or a load of its
  outputs passes 300 ps of slew; only 6 cells went to SLVT, since setup was already met. The timer's running TNS
  drifted between swaps while WNS stayed right, so the stage reads TNS only before the first swap and after the SPEF
  is read again. XOR2, XNOR2 and HAxp5 stay LVT, because the kit's RVT FF Liberty times them with arcs that differ from
  the SS file's (STA-1111).
- Detailed routing converged only once the clock nets lost the tree builder's rule of double spacing (run 18): with
  it, row 0 took 52 minutes and row 3 104 and left 18,257 markers (run 17). Run 18 changed the rule and the two
  repairs of global routing together, so no run shows the effect of each alone, and run 17 stopped before row 4, so
  whether its route would also have fallen from there is not known. Row 0 still leaves 50,709 markers, 62% on M2 and
  17,304 of them M2 end-of-line keep-out, and the router's rows 1 and 2 (rip-up of every net, about two hours each on
  12 threads) are left out of the schedule. The router needs jemalloc (35.8 GB peak in run 18, 38.5 GB in the ECO's
  pass), and on a database with wires any change reroutes the whole die once (12.6 minutes for one hold buffer in run
  18's ECO).
- The router and a whole sign-off run do not fit in the machine's 47 GB side by side: twice in this work the memory
  guard stopped the router while the sign-off command ran.
- Global routing and its repair, on a tree with the same balance rounds and register arrivals, gave -19.4 ps of setup
  in run 10 and -27.9 ps in run 11, on another machine; what differs is not known.
- The ECO stage repaired a routed database for the first time in run 18 (one hold buffer on the link from `scan_in[4]`,
  -1.1 ps at FF on the extraction against +23.1 ps on global-route parasitics). Links from the scan-in ports are
  timed against a port budget referenced to a register of the tree, and two of them moved 20 ps or more between
  estimates and extraction (`scan_in[2]` at global routing, `scan_in[4]` at extraction); the flow's hold margins do
  not cover such a step, so the ECO is what catches them.
- The scan outputs left through their scan-out gate without a port buffer in run 14 (electrical). The stitch stage
  now puts the gate ahead of the stitch's buffer; run 15 was rebuilt with it, but no sign-off run has measured it.
- The chains stitched again in clock-leaf order still cross from an earlier-clocked leaf to a later one 927 times,
  with no lockup latch, and carry about 42 mm of scan wire, against 23 mm in location order (run 15). Hold buffers
  on scan chains fell only from 11,853 to 9,132, since the wider tree of run 15 took back much of the gain.
- The layer RC fitted to extraction cannot give clock nets values of their own, and every estimate still puts the
  capture clock later than extraction does.
- Hold repair at global routing runs on placement parasitics (with global-route parasitics each buffer rerouted and
  checked the whole grid, and 3,194 endpoints did not finish a pass in 30 minutes). In run 14 it put a 79 ps hold
  buffer on a setup-critical endpoint; it now keeps setup 60 ps clear on those estimates.
- Timing-driven global placement takes 34 minutes on 8 threads (76 s without timing), and `make ci` runs it.
- The project's cell-count check failed with a parse error in run 12 and run 14's `make signoff`, which handed it the
  final netlist; it now reads the synthesized netlist in every case.
- The hand-off Liberty models carry the func mode only, list VDD and VSS as plain pins, and time the SRAMs on their
  typical views (estimates). The LEF abstract has not been read into a top level.
- The flow's final report took its parasitics from the extraction in a session with two scenes and misreported
  timing (setup +105.6 ps, hold -127.5 ps at SS in run 12, against -63.0 and +22.3 from the sign-off command); the
  final and ECO stages now read the written SPEF for each scene.
- The tree builder stops dividing a net's region at 15 sinks, so small gated nets whose registers lie far apart kept
  leaves of 60 um or more and missed the clock slew limit in run 12. The tree stage splits every clock net that spans
  more than 30 um (608 buffers in run 14, where clock slew passed at 43.2 ps). Port-register skew passes with 8.6 ps
  to spare in run 18 (42.3 ps against 50.9; 50.2 in run 14).
- The project check's utilization item fails on the final database (51.12% from the synthesized cells against 53% +-
  1, runs 17 and 18; 52.99% in run 14). It counts the synthesized instances that are still in the final database:
  in run 18, 8,544 of the synthesized netlist's buffers (627 um2, 1.8 points of the core) are gone from it, and
  resizing, mostly the scan swap, added 1,036 um2 to the rest (a count by instance name after run 18). It was not
  named in run 17's record; the item would need to judge the starting utilization where it is defined, which has not
  been done.
- `scripts/project/power/power.tcl` writes `doc/power_table.rst` unless `TABLE` names another file, so a trial on
  another database must set `TABLE` (one trial in run 18's work overwrote the table and it was restored from git).
- The integration notes carry run 18's figures where a section says so; the SDC read-back figure, the abstract's
  obstruction cover and the scan-chain figures there are still run 14's.
