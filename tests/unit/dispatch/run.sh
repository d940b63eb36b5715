#!/bin/bash
# Lint the partition and run the dispatch unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit/dispatch}
mkdir -p "$build"

sources=(
  "$root/rtl/common/txe_pkg.sv"
  "$root/rtl/common/txe_sync.sv"
  "$root/rtl/common/txe_reset_sync.sv"
)
for file in "$root"/rtl/port/*.sv; do
  sources+=("$file")
done

verilator --lint-only -Wall "$root/tests/unit/dispatch/lint.vlt" "${sources[@]}" --top-module txe_port

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
  --top-module tb_dispatch -Mdir "$build/obj" \
  "${sources[@]}" "$root/tests/unit/dispatch/tb_dispatch.sv" > "$build/build.log" 2>&1 \
  || { tail -40 "$build/build.log"; exit 1; }

"$build/obj/Vtb_dispatch" +verilator+seed+${SEED:-1} | tee "$build/sim.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/sim.log"
