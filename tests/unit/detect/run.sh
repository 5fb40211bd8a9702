#!/usr/bin/env bash
# Detection unit bench

set -euo pipefail

repo=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD:-$repo/build/detect}/unit
jobs=${JOBS:-3}
cd "$repo"
mkdir -p "$out"

rtl=(
  rtl/nith_detect.sv
  rtl/nith_detect_loader.sv
  rtl/nith_detect_scheduler.sv
  rtl/nith_detect_adder.sv
  rtl/nith_detect_multiplier.sv
  rtl/nith_lane.sv
  rtl/nith_decision.sv
  rtl/nith_output.sv
  rtl/nith_clock_gate.sv
  rtl/nith_bank_rf.sv
  rtl/nith_coef_rf.sv
  rtl/nith_out_ram.sv
)

# Write the stimulus from the reference model
echo "run: writing stimulus to $out/stimulus"
python3 tests/unit/detect/make_stimulus.py "$out/stimulus" > "$out/stimulus.log"
grep "make_stimulus:" "$out/stimulus.log"

# Build the bench
echo "run: building with Verilator"
verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j "$jobs" --top-module nith_detect_tb \
  --Mdir "$out/obj" -o detect_tb tests/unit/detect/nith_detect_tb.sv "${rtl[@]}" tb/macros/*.sv \
  > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; echo "run: FAIL, build"; exit 1; }

# Run every stimulus with four traffic patterns
failures=0
declare -A cycles
for run in mixed corner synthetic uniform1 uniform2 uniform3 uniform4 uniform5 uniform6 uniform7 uniform8; do
  prbs=$(wc -l < "$out/stimulus/$run/layers.hex")
  for options in "+stalls=0" "+stalls=1" "+stalls=2" "+stalls=1 +factor_cycles=60"; do
    log="$out/$run.${options//[ +=]/_}.log"
    if "$out/obj/detect_tb" +dir="$out/stimulus/$run" +prbs="$prbs" +seed=11 $options > "$log" 2>&1 && grep -q "detect bench: PASS" "$log"; then
      echo "run: $run $options: $(grep -o 'PASS.*' "$log")"
    else
      echo "run: $run $options: FAIL, see $log"
      grep -E "differs|expected|got|Error|Fatal" "$log" | head -4
      failures=$((failures + 1))
    fi
    if [ "$options" = "+stalls=0" ]; then
      cycles[$run]=$(sed -n 's/.*cycles per PRB \([0-9]*\).*/\1/p' "$log")
    fi
  done
done

# Report sustained cycles per PRB by layer count
echo "run: cycles per PRB, back to back, factor engine 1200 cycles"
for layers in 1 2 3 4 5 6 7 8; do
  echo "run:   $layers layers  ${cycles[uniform$layers]:-none}"
done

# Repeat a short run in four states, where unknown control outputs are visible
echo "run: four-state run with Icarus"
if iverilog -g2012 -o "$out/detect_tb.vvp" -s nith_detect_tb tests/unit/detect/nith_detect_tb.sv "${rtl[@]}" tb/macros/*.sv > "$out/icarus_build.log" 2>&1 \
  && vvp -n "$out/detect_tb.vvp" +dir="$out/stimulus/uniform2" +prbs=2 > "$out/icarus.log" 2>&1 \
  && grep -q "detect bench: PASS" "$out/icarus.log"; then
  echo "run: icarus uniform2: $(grep -o 'PASS.*' "$out/icarus.log")"
else
  echo "run: icarus uniform2: FAIL, see $out/icarus.log"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "run: FAIL, $failures runs failed"
  exit 1
fi
echo "run: PASS"
