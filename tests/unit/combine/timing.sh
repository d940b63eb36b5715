#!/bin/bash
# Unit synthesis and unplaced SS timing of txe_combine: timing.sh [LANES]
set -euo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
lanes=${1:-}
build=${BUILD:-$root/build/unit/combine}/timing${lanes:+_lanes$lanes}
platform=/opt/orfs/flow/platforms/asap7/lib/NLDM
package=$root/rtl/common/txe_pkg.sv

mkdir -p "$build/lib"

# Run-time copies of the RVT libraries at SS
for group in SIMPLE AO OA INVBUF; do
  if [ ! -s "$build/lib/${group}_RVT_SS.lib" ]; then
    zcat "$platform"/asap7sc7p5t_${group}_RVT_SS_nldm_*.lib.gz > "$build/lib/${group}_RVT_SS.lib"
  fi
done
cp "$platform/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" "$build/lib/SEQ_RVT_SS.lib"

if [ -n "$lanes" ]; then
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$package" > "$build/txe_pkg.sv"
else
  cp "$package" "$build/txe_pkg.sv"
fi
ln -sfn "$root/rtl" "$build/rtl"
cp "$here/synth.ys" "$here/sdfh_map.v" "$here/abc_speed.script" "$here/sta.tcl" "$here/groups.tcl" "$build/"

cd "$build"
yosys -q -l synth.log synth.ys
openroad -no_init -exit -threads "${THREADS:-4}" sta.tcl > sta.log 2>&1

grep -E "Number of cells|Chip area|SDFHx1" synth_stat.txt | head -3
grep -E "^worst slack|^tns|^Design area|^cells" sta.log
