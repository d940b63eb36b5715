#!/bin/bash
# Build and run the combine unit bench: run.sh [LANES] [SEED]
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
lanes=${1:-}
seed=${2:-1}
build=${BUILD:-$root/build/unit/combine}
package=$root/rtl/common/txe_pkg.sv

# Other lane counts build against an edited copy of the package.
if [ -n "$lanes" ]; then
  build=$build/lanes$lanes
  mkdir -p "$build"
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$package" > "$build/txe_pkg.sv"
  package=$build/txe_pkg.sv
else
  build=$build/default
  mkdir -p "$build"
fi

verilator --binary --timing --assert --timescale 1ns/1ps -j "${JOBS:-3}" -Wno-INITIALDLY -CFLAGS -O1 \
  --top-module tb_combine --Mdir "$build/obj" -o tb_combine \
  "$package" \
  "$root/rtl/port/txe_bf16_mul.sv" \
  "$root/rtl/port/txe_fp32_add.sv" \
  "$root/rtl/port/txe_comb_out.sv" \
  "$root/rtl/port/txe_combine.sv" \
  "$root/tests/unit/combine/tb_combine.sv" \
  "$root/tests/unit/combine/ref_fp.cpp" > "$build/build.log" 2>&1 || { cat "$build/build.log"; exit 1; }

"$build/obj/tb_combine" +seed="$seed" | tee "$build/run.log"
grep -q "^[0-9]* passed, 0 failed$" "$build/run.log"
