#!/usr/bin/env bash
# Scan shift simulation of a placed partition
#
# Usage: scripts/scan_shift_sim.sh [--break FILE] LEVEL [ODB]
# With --break, the chains are traced in the database netlist but a copy
# broken as FILE says is simulated, and the check must then fail (see
# tests/cases/scan_shift_broken.txt).
set -uo pipefail
cd "$(dirname "$0")/.."

verdict=""
finish() {
  local status=$?
  if [ "$verdict" != "pass" ]; then
    echo "SCAN FAIL"
    [ $status -eq 0 ] && status=1
  fi
  exit $status
}
trap finish EXIT
fail() {
  echo "scan_shift: ERROR $*"
  exit 1
}

break_file=""
if [ "${1:-}" = "--break" ]; then
  [ $# -ge 2 ] || fail "--break needs a file"
  break_file=$(realpath "$2") || fail "no file $2"
  shift 2
fi
[ $# -ge 1 ] || fail "usage: scripts/scan_shift_sim.sh [--break FILE] LEVEL [ODB]"
level=$1
odb=${2:-build/$level/$level.placed.odb}
out=build/scan_sim/$level
[ -n "$break_file" ] && out=build/scan_sim/$level-broken
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram7_64x256.sv
started=$SECONDS

# Check tools and inputs
for tool in openroad iverilog vvp python3 sed timeout; do
  command -v $tool > /dev/null || fail "missing tool $tool"
done
for file in "$odb" $sram_model $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/empty.v ${break_file:+"$break_file"}; do
  [ -f "$file" ] || fail "missing file $file"
done
rm -rf $out
mkdir -p $out/models

# Write the gate netlist
echo "scan_shift: writing the netlist of $odb"
cat > $out/write_netlist.tcl <<EOF
read_db $(realpath "$odb")
write_verilog $(realpath $out)/netlist.v
EOF
timeout 600 openroad -no_init -no_splash -threads 4 -exit $out/write_netlist.tcl > $out/write_netlist.log 2>&1 \
  || fail "openroad could not write the netlist, see $out/write_netlist.log"
grep -q "^module $level " $out/netlist.v || fail "$out/netlist.v holds no module $level"

# Rename the kit models for the LVT and SLVT cells
# The flop outputs get 100 ps of clock-to-Q delay, because in a zero-delay
# run a flop on a gated clock can see its edge after an ungated flop ahead
# of it has already changed.
echo "scan_shift: building the kit cell models"
kit_files=$(ls $kit/asap7sc7p5t_*_RVT_*.v) || fail "no kit Verilog models in $kit"
for file in $kit_files $kit/empty.v; do
  name=$(basename $file .v)
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' \
    $file > $out/models/${name}_L.v
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' $file > $out/models/${name}_SL.v
done
grep -q "buf #0.1 (QN, " $out/models/asap7sc7p5t_SEQ_RVT_TT_220101_L.v || fail "the flop models took no clock-to-Q delay"

# Trace the chains and write the testbench
trace_options=(--out $out)
[ -n "$break_file" ] && trace_options+=(--break "$break_file")
python3 scripts/scan_shift_trace.py $out/netlist.v "${trace_options[@]}" || fail "the chain trace failed"
simulated=$(cat $out/simulated.txt)

echo "scan_shift: compiling with Icarus"
timeout 1800 iverilog -g2012 -gno-specify -o $out/sim.vvp -s scan_shift_tb \
  $out/scan_shift_tb.sv $simulated $sram_model $out/models/*.v > $out/compile.log 2>&1 \
  || { grep -v "sorry: ifnone" $out/compile.log | head -20; fail "Icarus could not compile, see $out/compile.log"; }

echo "scan_shift: simulating"
timeout 3600 vvp -n $out/sim.vvp > $out/sim.log 2>&1
status=$?
cat $out/sim.log
[ $status -eq 0 ] || fail "vvp stopped with status $status"
chains=$(grep -c "^CHAIN " $out/sim.log)
[ "$chains" -gt 0 ] || fail "the simulation reported no chains"
grep -q "^scan_shift: 0 of $chains chains failed" $out/sim.log || fail "$level: some chains failed"
[ "$(grep -c '^CHAIN .* PASS$' $out/sim.log)" -eq "$chains" ] || fail "$level: some chains failed"

echo "scan_shift: $level, $chains chains, $((SECONDS - started)) s"
verdict=pass
echo "SCAN PASS"
