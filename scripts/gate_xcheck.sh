#!/usr/bin/env bash
# Four-state reset check of a gate-level netlist in Icarus
#
# Usage: scripts/gate_xcheck.sh [--from BUILD] [--synth] [--netlist LEVEL=FILE] [--edit SED] LEVEL
# Reads each needed level's 6_final.v under BUILD (default build), or
# 1_2_yosys.v with --synth. The top needs the partitions' netlists too.
# With --edit, a copy of LEVEL's netlist is changed by the sed script SED
# and checked instead; the check must then fail (see
# tests/cases/gate_xcheck_no_reset.sed).
set -uo pipefail
cd "$(dirname "$0")/.."

verdict=""
finish() {
  local status=$?
  if [ "$verdict" != pass ]; then
    echo "GATE_XCHECK FAIL${verdict:+: $verdict}"
    [ $status -eq 0 ] && status=1
  fi
  exit $status
}
trap finish EXIT
fail() {
  verdict="$*"
  exit 1
}

from=build
stage=6_final.v
edit=""
declare -A netlist
while [ $# -gt 1 ]; do
  case $1 in
    --from) from=${2:?}; shift 2 ;;
    --synth) stage=1_2_yosys.v; shift ;;
    --netlist) netlist[${2%%=*}]=${2#*=}; shift 2 ;;
    --edit) edit=$(realpath "${2:?}") || fail "no file $2"; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ $# -eq 1 ] || fail "usage: scripts/gate_xcheck.sh [--from BUILD] [--synth] [--netlist LEVEL=FILE] [--edit SED] LEVEL"
level=$1
case $level in
  imem_slice | imem_adu) levels=$level ;;
  zeolite_imem) levels="imem_slice imem_adu zeolite_imem" ;;
  *) fail "no level $level" ;;
esac
out=build/gate_xcheck/$level${edit:+-edited}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
kit=$flow_home/platforms/asap7/verilog/stdcell
sram_model=tb/models/fakeram7_64x256.sv
for tool in iverilog vvp python3 sed timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
rm -rf $out
mkdir -p $out/models

# Gather the netlists, the edited one last
files=()
for part in $levels; do
  file=${netlist[$part]:-$from/$part/orfs/results/asap7/$part/base/$stage}
  [ -f "$file" ] || fail "no netlist $file for $part"
  grep -q "^module $part\b" "$file" || fail "$file holds no module $part"
  echo "gate_xcheck: $part from $file"
  if [ "$part" = "$level" ] && [ -n "$edit" ]; then
    sed -f "$edit" "$file" > $out/$part.edited.v
    cmp -s "$file" $out/$part.edited.v && fail "$edit changed nothing in $file"
    echo "gate_xcheck: $part edited by $edit ($(diff "$file" $out/$part.edited.v | grep -c '^>') lines)"
    file=$out/$part.edited.v
  fi
  files+=("$file")
done

# Rename the kit models for the LVT and SLVT cells
# The flop outputs get 100 ps of clock-to-Q delay, because in a zero-delay
# run a flop on a gated clock can see its edge after an ungated flop ahead
# of it has already changed.
echo "gate_xcheck: building the kit cell models"
for file in $kit/asap7sc7p5t_*_RVT_*.v $kit/empty.v; do
  [ -f "$file" ] || fail "no kit models in $kit"
  name=$(basename $file .v)
  sed -e 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' \
    $file > $out/models/${name}_L.v
  sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' \
    -e 's/^\(\s*\)buf (\(QN\?\), /\1buf #0.1 (\2, /' $file > $out/models/${name}_SL.v
done
[ -f $sram_model ] || fail "no SRAM model $sram_model"

echo "gate_xcheck: writing the testbench"
python3 scripts/gate_xcheck_tb.py "${files[-1]}" $level --out $out/gate_xcheck_tb.sv || fail "no testbench for $level"

echo "gate_xcheck: compiling with Icarus"
timeout 1800 iverilog -g2012 -gno-specify -o $out/sim.vvp -s gate_xcheck_tb \
  $out/gate_xcheck_tb.sv "${files[@]}" $sram_model $out/models/*.v > $out/compile.log 2>&1 \
  || { grep -v "sorry: ifnone" $out/compile.log | head -20; fail "Icarus could not compile, see $out/compile.log"; }

echo "gate_xcheck: simulating"
timeout 3600 vvp -n $out/sim.vvp > $out/sim.log 2>&1
status=$?
cat $out/sim.log
[ $status -eq 0 ] || fail "vvp stopped with status $status"
result=$(grep "^gate_xcheck: .* cycles checked" $out/sim.log) || fail "the simulation gave no count"
grep -q "^GATE_XCHECK cycles clean" $out/sim.log || fail "$level: ${result#gate_xcheck: }"
verdict=pass
echo "GATE_XCHECK PASS: $level, ${result#gate_xcheck: } (limit 0)"
