# Nith-SIC

Nith-SIC is the uplink MMSE-SIC combiner of a massive-MIMO baseband SoC: one flat ASAP7 block, `nith_sic`, that
detects up to eight layers per resource element at 983.04 MHz with four detection lanes, a factor engine and eight
SRAMs. The specification is in `doc/` (start with the Nith-SIC specification, then the chapters Interface,
Arithmetic and Design review).

## Status

The specification is written. RTL, testbench, model and flow are in progress, and no target has been measured yet.

## Tools

The project needs the tools installed on the build machine: Yosys (with `read_slang`), OpenROAD and OpenSTA, the
OpenROAD flow scripts' ASAP7 platform (used where it lies, at `$FLOW_HOME/platforms/asap7`), Verilator, Python 3
with NumPy, and the `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from `signoff run
signoff/nith_sic.toml` counts as signed off.

## Test

    make ci
