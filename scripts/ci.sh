#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-4}
out=build/ci
mkdir -p $out
passed=0
failed=0
listed=0
missed=()

# Steps that fail as listed misses, from the project's own pending file.
# A row gives, in quotes, patterns of whole lines that the step's log must
# hold, so that a listed step failing for another reason still fails CI.
listed_misses=$(sed -n 's/^ci:\([A-Za-z0-9_]*\).*/\1/p' tests/pending)
is_listed() {
  grep -qx "$1" <<< "$listed_misses"
}
failed_as_listed() {
  local row
  row=$(grep "^ci:$1 " tests/pending)
  grep -q '"' <<< "$row" || return 1
  local pattern
  while IFS= read -r pattern; do
    grep -qxE -- "$pattern" $out/$1.log || return 1
  done < <(grep -o '"[^"]*"' <<< "$row" | sed 's/^"//; s/"$//')
}

# Run one step, count it, and keep its log
step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > $out/$name.log 2>&1; then
    if is_listed $name; then
      echo "   FAIL ($name): passed, but tests/pending lists it as a miss; remove its row"
      failed=$((failed + 1))
      missed+=("$name")
    else
      echo "   pass ($name): $(tail -1 $out/$name.log)"
      passed=$((passed + 1))
    fi
  else
    if is_listed $name && failed_as_listed $name; then
      echo "   MISS ($name), listed in tests/pending; last lines of $out/$name.log:"
      listed=$((listed + 1))
    else
      echo "   FAIL ($name), last lines of $out/$name.log:"
      failed=$((failed + 1))
      missed+=("$name")
    fi
    tail -15 $out/$name.log | sed 's/^/     /'
  fi
}

# Expect a check to fail on a bad input and say so
step_fails() {
  local name=$1
  local says=$2
  shift 2
  echo "== $name (must fail)"
  if "$@" > $out/$name.log 2>&1; then
    echo "   FAIL ($name): the check passed a bad input"
    failed=$((failed + 1))
    missed+=("$name")
  elif grep -q "$says" $out/$name.log; then
    echo "   pass ($name): failed as it should, with '$says'"
    passed=$((passed + 1))
  else
    echo "   FAIL ($name): failed without '$says'"
    tail -15 $out/$name.log | sed 's/^/     /'
    failed=$((failed + 1))
    missed+=("$name")
  fi
}

# lock, design, bench, coverage and mutants at each level
for level in imem_slice imem_adu zeolite_imem; do
  step function_$level signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j $jobs --out $out/signoff/$level.function
done

# four-state reset check, and its failing case
step reset_xcheck bash scripts/reset_xcheck.sh
step_fails reset_xcheck_bad "XCHECK FAIL" bash scripts/reset_xcheck.sh tests/cases/xcheck_lost_reset.patch

# one capture flop behind each asynchronously asserted reset, and its failing cases
step reset_fanout python3 tests/reset_fanout.py
step_fails reset_fanout_bad "RESET FANOUT FAIL" python3 tests/reset_fanout.py tests/cases/reset_async_fanout.patch
step_fails reset_xcheck_fanout "XCHECK FAIL" bash scripts/reset_xcheck.sh tests/cases/reset_async_fanout.patch

# flow of the partitions through placement, then the top's synthesis
step flow_partitions make -j 2 place NUM_CORES=$jobs
step flow_top_synth make synth-zeolite_imem NUM_CORES=$jobs

# own sign-off scripts: a failing case of each that CI can afford, and the
# four-state check of each synthesized netlist
step_fails slvt_bad "SLVT_SHARE FAIL" bash scripts/odb_check.sh slvt_share tests/cases/slvt_heavy.def
step_fails bench_latency_bad "BENCH_LATENCY FAIL" bash scripts/bench_latency.sh --log tests/cases/bench_latency_slow.log
step_fails macro_power_bad "MACRO_POWER FAIL" bash scripts/macro_power.sh --table tests/cases/macro_power_over.tsv
step_fails utilization_bad "UTILIZATION FAIL" bash scripts/odb_check.sh utilization build/imem_slice/imem_slice.placed.odb tolerance=1
step_fails gate_xcheck_bad "GATE_XCHECK FAIL" bash scripts/gate_xcheck.sh --synth --edit tests/cases/gate_xcheck_no_reset.sed imem_slice
step_fails eco_rehearsal_bad "ECO_REHEARSAL FAIL" env ODB=build/imem_slice/imem_slice.placed.odb \
  SDC=constraints/imem_slice.func.sdc PERIOD_PS=700 FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
  openroad -no_init -exit scripts/eco_rehearsal.tcl
for level in imem_slice imem_adu zeolite_imem; do
  step gate_xcheck_$level bash scripts/gate_xcheck.sh --synth $level
done

# floorplan, scan, macro and supply targets on the placed partitions
step floorplan_imem_slice make check-imem_slice
step floorplan_imem_adu make check-imem_adu
step_fails floorplan_bad_layer "MAX_ROUTING_LAYER is M6" \
  env LEVEL=imem_slice ODB=build/imem_slice/imem_slice.placed.odb CONFIG=tests/cases/check_floorplan_m6.mk \
  openroad -no_init -exit scripts/check_floorplan.tcl

# scan shift through every chain of the placed partitions, and a broken copy
step scan_shift_imem_slice bash scripts/scan_shift_sim.sh imem_slice
step scan_shift_imem_adu bash scripts/scan_shift_sim.sh imem_adu
step_fails scan_shift_bad "SCAN FAIL" bash scripts/scan_shift_sim.sh --break tests/cases/scan_shift_broken.txt imem_slice

# constraints, taps and exceptions before routing
step early_imem_slice signoff run signoff/imem_slice.toml --early build/imem_slice/imem_slice.placed.odb --out $out/signoff/imem_slice.early
step early_imem_adu signoff run signoff/imem_adu.toml --early build/imem_adu/imem_adu.placed.odb --out $out/signoff/imem_adu.early
step early_zeolite_imem signoff run signoff/zeolite_imem.toml --early build/zeolite_imem/zeolite_imem.synth.v --out $out/signoff/zeolite_imem.early

if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
if [ $listed -gt 0 ]; then
  echo "listed misses (tests/pending): $(tr '\n' ' ' <<< "$listed_misses")"
fi
echo "$passed passed, $failed failed, $listed listed misses"
[ $failed -eq 0 ]
