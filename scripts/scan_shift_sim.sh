#!/usr/bin/env bash
# Scan shift simulation of a placed level
#
# Usage: scripts/scan_shift_sim.sh [--break FILE [--expect-fail]] [--block LEVEL=ODB]... LEVEL [ODB]
# The top is simulated with its partitions' netlists, each written from
# build/LEVEL/LEVEL.final.odb where that exists, else LEVEL.placed.odb, as
# the top's views are, or from the database that --block gives.
# With --break, the chains are traced in the database netlist but a copy
# broken as FILE says is simulated, and the check must then fail (see
# tests/cases/scan_shift_broken.txt). With --expect-fail as well, the check
# passes only when exactly the broken chains fail.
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

usage="usage: scripts/scan_shift_sim.sh [--break FILE [--expect-fail]] [--block LEVEL=ODB]... LEVEL [ODB]"
break_file=""
expect_fail=0
declare -A block_odb
while [ $# -gt 0 ]; do
  case $1 in
    --break)
      [ $# -ge 2 ] || fail "--break needs a file"
      break_file=$(realpath "$2") || fail "no file $2"
      shift 2 ;;
    --expect-fail) expect_fail=1; shift ;;
    --block)
      [[ ${2:-} == *=* ]] || fail "--block needs LEVEL=ODB"
      block_odb[${2%%=*}]=${2#*=}
      shift 2 ;;
    -*) fail "unknown option $1; $usage" ;;
    *) break ;;
  esac
done
[ $# -ge 1 ] || fail "$usage"
[ $expect_fail -eq 0 ] || [ -n "$break_file" ] || fail "--expect-fail needs --break"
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

# Write a gate netlist and list the partitions that it places, which are
# the blocks with scan pins (the SRAMs are blocks too)
write_netlist() {
  local name=$1
  local database=$2
  local netlist=$3
  echo "scan_shift: writing the netlist of $database"
  cat > $out/write_$name.tcl <<EOF
read_db $(realpath "$database")
write_verilog $(realpath $netlist)
set blocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[\$inst getMaster] isBlock] && [[\$inst getMaster] findMTerm {scan_in[0]}] ne "NULL"} {
    lappend blocks [[\$inst getMaster] getName]
  }
}
puts "partitions: [lsort -unique \$blocks]"
EOF
  timeout 600 openroad -no_init -no_splash -threads 4 -exit $out/write_$name.tcl > $out/write_$name.log 2>&1 \
    || fail "openroad could not write the netlist, see $out/write_$name.log"
  grep -q "^module $name " $netlist || fail "$netlist holds no module $name"
}
write_netlist $level "$odb" $out/netlist.v

# Write the netlist of each partition that the level places
trace_options=(--out $out)
partitions=$(sed -n 's/^partitions: //p' $out/write_$level.log)
for block in $partitions; do
  database=${block_odb[$block]:-}
  if [ -z "$database" ]; then
    database=build/$block/$block.placed.odb
    [ -f build/$block/$block.final.odb ] && database=build/$block/$block.final.odb
  fi
  [ -f "$database" ] || fail "missing file $database for $block"
  mkdir -p $out/blocks
  write_netlist $block "$database" $out/blocks/$block.v
  trace_options+=(--block $block=$out/blocks/$block.v)
done
for block in "${!block_odb[@]}"; do
  grep -qw "$block" <<< "$partitions" || fail "$level places no $block"
done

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
traced=$(cut -d' ' -f1 $out/chains.txt | sort -u | wc -l)
[ "$chains" -eq "$traced" ] || fail "the simulation reported $chains chains, the trace $traced"

# Compare the failing chains with the broken ones
if [ $expect_fail -eq 1 ]; then
  failing=$(sed -n 's/^CHAIN \([0-9]*\) .* FAIL$/\1/p' $out/sim.log | xargs)
  broken=$(cat $out/broken.txt)
  [ -n "$broken" ] || fail "the trace broke no chain"
  [ "$failing" = "$broken" ] || fail "$level: chains ${failing:-none} failed, but chains $broken were broken"
  echo "scan_shift: $level, chains $failing failed as broken, the other $((chains - $(wc -w <<< "$failing"))) passed, $((SECONDS - started)) s"
  verdict=pass
  echo "SCAN PASS: the broken chains failed"
  exit 0
fi
grep -q "^scan_shift: 0 of $chains chains failed" $out/sim.log || fail "$level: some chains failed"
[ "$(grep -c '^CHAIN .* PASS$' $out/sim.log)" -eq "$chains" ] || fail "$level: some chains failed"

echo "scan_shift: $level, $chains chains, $((SECONDS - started)) s"
verdict=pass
echo "SCAN PASS"
