#!/usr/bin/env bash
# Four-state reset check of the top in Icarus
#
# Usage: scripts/reset_xcheck.sh [PATCH]
# With a patch, the RTL is copied, patched and checked instead; the check
# must then fail (see tests/cases/xcheck_lost_reset.patch).
set -euo pipefail
cd "$(dirname "$0")/.."

out=build/xcheck
flow_home=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $out
rm -rf $out/rtl

# Take the kit's clock-gate model under the LVT name that the RTL uses
echo "reset_xcheck: building the kit cell models"
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $flow_home/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $out/seq_models.v

# Use the design's file list, patched if asked
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zeolite_imem.json"))["files"]))')
if [ $# -gt 0 ]; then
  echo "reset_xcheck: applying $1 to a copy of the RTL"
  patch_file=$(realpath "$1")
  mkdir -p $out/rtl
  cp -r rtl $out/rtl/
  (cd $out/rtl && patch -s -p1 < "$patch_file")
  files=$(for f in $files; do echo $out/rtl/$f; done)
fi

echo "reset_xcheck: compiling with Icarus"
iverilog -g2012 -gno-specify -o $out/sim.vvp -s reset_xcheck_tb \
  $files tb/models/fakeram7_64x256.sv $out/seq_models.v tests/reset_xcheck_tb.sv

echo "reset_xcheck: simulating"
vvp -n $out/sim.vvp | tee $out/sim.log | grep -v "^XCHECK register" || true
grep -q "^XCHECK PASS" $out/sim.log
