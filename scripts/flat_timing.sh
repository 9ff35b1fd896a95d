#!/usr/bin/env bash
# Flat timing of the top over the partitions' netlists
#
# Usage: scripts/flat_timing.sh [--estimate] [--corner SS|FF] [--mode func|scan_shift]
#          [--sdc FILE] [--from BUILD] [--netlist LEVEL=FILE] [--spef LEVEL=FILE]
# Without --estimate, each level's 6_final.v and 6_final.spef under BUILD
# (default build) are read. With --estimate, the netlists and placement
# parasitics are written from each level's placed database. Every corner
# and mode runs in a session of its own, SS and FF in both modes unless
# --corner or --mode narrow them. --sdc replaces the mode's SDC.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "FLAT_TIMING FAIL: $*"
  exit 1
}

estimate=0
corners="SS FF"
modes="func scan_shift"
sdc=""
from=build
declare -A netlist spef
while [ $# -gt 0 ]; do
  case $1 in
    --estimate) estimate=1; shift ;;
    --corner) corners=${2:?}; shift 2 ;;
    --mode) modes=${2:?}; shift 2 ;;
    --sdc) sdc=${2:?}; shift 2 ;;
    --from) from=${2:?}; shift 2 ;;
    --netlist) netlist[${2%%=*}]=${2#*=}; shift 2 ;;
    --spef) spef[${2%%=*}]=${2#*=}; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
for corner in $corners; do
  [[ $corner == SS || $corner == FF ]] || fail "no corner $corner (SS or FF)"
done
for tool in sta openroad timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
out=build/flat_timing
mkdir -p $out
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

# Find or write each level's netlist and parasitics
for level in imem_slice imem_adu zeolite_imem; do
  results=$from/$level/orfs/results/asap7/$level/base
  if [ $estimate -eq 1 ]; then
    odb=$from/$level/$level.placed.odb
    [ -f "$odb" ] || fail "no placed database $odb"
    if [ ! $out/$level.spef -nt "$odb" ] || [ ! $out/$level.v -nt "$odb" ]; then
      echo "flat_timing: writing the netlist and placement parasitics of $odb"
      LEVEL=$level ODB=$(realpath "$odb") OUT=$PWD/$out/$level REPOSITORY=$PWD timeout 1200 \
        openroad -no_init -no_splash -threads 4 -exit scripts/flat_parasitics.tcl > $out/$level.parasitics.log 2>&1 \
        || { rm -f $out/$level.v $out/$level.spef; tail -5 $out/$level.parasitics.log; fail "could not write the parasitics of $level, see $out/$level.parasitics.log"; }
    fi
    netlist[$level]=${netlist[$level]:-$out/$level.v}
    spef[$level]=${spef[$level]:-$out/$level.spef}
  fi
  netlist[$level]=${netlist[$level]:-$results/6_final.v}
  spef[$level]=${spef[$level]:-$results/6_final.spef}
  for file in "${netlist[$level]}" "${spef[$level]}"; do
    [ -f "$file" ] || fail "no file $file for $level"
  done
  export NETLIST_$level=$(realpath "${netlist[$level]}") SPEF_$level=$(realpath "${spef[$level]}")
done
if [ $estimate -eq 1 ]; then
  export PROPAGATED=0 PARASITICS="placement parasitics"
else
  export PROPAGATED=1 PARASITICS="extracted parasitics"
fi

# Time each corner and mode in a fresh session
failed=()
summary=()
for corner in $corners; do
  for mode in $modes; do
    file=${sdc:-constraints/zeolite_imem.$mode.sdc}
    [ -f "$file" ] || fail "no SDC $file"
    log=$out/$corner.$mode.log
    echo "flat_timing: $corner $mode with $file, log $log"
    started=$SECONDS
    CORNER=$corner MODE=$mode SDC=$(realpath "$file") timeout 3600 \
      sta -no_init -no_splash -threads 4 -exit scripts/flat_timing.tcl > $log 2>&1
    status=$?
    grep -v "Warning 1212" $log | sed -n '/^== zeolite_imem flat/,/^clock insertion/p' | head -40
    verdict=$(grep "^FLAT_TIMING \(PASS\|FAIL\)" $log | tail -1)
    [ -n "$verdict" ] || verdict="FLAT_TIMING FAIL: sta stopped with status $status before a verdict, see $log"
    [ $status -eq 0 ] || [[ $verdict == *FAIL* ]] || verdict="FLAT_TIMING FAIL: sta stopped with status $status, see $log"
    echo "  $verdict ($((SECONDS - started)) s)"
    summary+=("${verdict#FLAT_TIMING }")
    [[ $verdict == "FLAT_TIMING PASS"* ]] || failed+=("$corner $mode")
  done
done

echo "flat_timing: ${#summary[@]} sessions"
printf '  %s\n' "${summary[@]}"
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#summary[@]} sessions failed (${failed[*]})"
fi
echo "FLAT_TIMING PASS: ${#summary[@]} sessions, setup at SS and hold at every corner at 0 ps or more"
