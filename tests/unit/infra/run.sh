#!/bin/sh
# Infrastructure unit testbench
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/infra/unit"
mkdir -p "$work"

# Build with Verilator
echo "infra: building in $work"
verilator --binary --timing --assert -j 3 -Wno-fatal -Wno-lint -Wno-style \
  --top-module infra_tb -Mdir "$work/obj" -o infra_tb \
  "$root"/rtl/nith_*.sv "$root"/tb/macros/*.sv "$root/tests/unit/infra/infra_tb.sv" > "$work/build.log" 2>&1 || {
  cat "$work/build.log"
  echo "infra: FAIL, build"
  exit 1
}

# Run and keep the log
echo "infra: running"
"$work/obj/infra_tb" +verilator+seed+${SEED:-1} +verilator+rand+reset+2 | tee "$work/run.log"
grep -q "^infra: PASS" "$work/run.log"
