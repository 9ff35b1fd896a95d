#!/usr/bin/env bash
# Continuous integration checks
set -u
cd "$(dirname "$0")/.."

cores=${CI_JOBS:-4}
out=build/ci
mkdir -p $out
rm -f $out/steps.txt $out/times.txt $out/*.verdict $out/*.report
started=$SECONDS
trap 'trap - INT TERM; kill 0' INT TERM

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

# Keep a step's verdict and time, and print its report in one piece.
# Steps run side by side, so the lock keeps their reports apart.
finish() {
  local name=$1
  local verdict=$2
  local start=$3
  echo $verdict > $out/$name.verdict
  echo "$name $((SECONDS - start))" >> $out/times.txt
  flock $out/print.lock cat $out/$name.report
}

# Run one step and keep its log
step() {
  local name=$1
  shift
  local start=$SECONDS
  local verdict
  echo $name >> $out/steps.txt
  {
    echo "== $name"
    if "$@" > $out/$name.log 2>&1; then
      if is_listed $name; then
        echo "   FAIL ($name): passed, but tests/pending lists it as a miss; remove its row"
        verdict=fail
      else
        echo "   pass ($name): $(tail -1 $out/$name.log)"
        verdict=pass
      fi
    else
      if is_listed $name && failed_as_listed $name; then
        echo "   MISS ($name), listed in tests/pending; last lines of $out/$name.log:"
        verdict=listed
      else
        echo "   FAIL ($name), last lines of $out/$name.log:"
        verdict=fail
      fi
      tail -15 $out/$name.log | sed 's/^/     /'
    fi
  } > $out/$name.report
  finish $name $verdict $start
}

# Expect a check to fail on a bad input and say so
step_fails() {
  local name=$1
  local says=$2
  shift 2
  local start=$SECONDS
  local verdict
  echo $name >> $out/steps.txt
  {
    echo "== $name (must fail)"
    if "$@" > $out/$name.log 2>&1; then
      echo "   FAIL ($name): the check passed a bad input"
      verdict=fail
    elif grep -q "$says" $out/$name.log; then
      echo "   pass ($name): failed as it should, with '$says'"
      verdict=pass
    else
      echo "   FAIL ($name): failed without '$says'"
      tail -15 $out/$name.log | sed 's/^/     /'
      verdict=fail
    fi
  } > $out/$name.report
  finish $name $verdict $start
}

# Start a step in the background, two at most in one lane
spawn() {
  while [ "$(jobs -rp | wc -l)" -ge 2 ]; do
    wait -n
  done
  "$@" &
}

# lock, design, bench, coverage and mutants at each level
function_lane() {
  for level in imem_slice imem_adu zeolite_imem; do
    step function_$level signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants -j $cores --out $out/signoff/$level.function
  done
}

# Reset checks, the multicycle check and the failing cases that need nothing
# built. The reset checks share build/xcheck and the multicycle checks
# build/multicycle, so they run one after the other.
source_lane() {
  step reset_xcheck bash scripts/reset_xcheck.sh
  step_fails reset_xcheck_bad "XCHECK FAIL" bash scripts/reset_xcheck.sh tests/cases/xcheck_lost_reset.patch
  step multicycle_check env MULTICYCLE_JOBS=$cores bash scripts/multicycle_check.sh
  step_fails multicycle_check_bad "MULTICYCLE errors:" env MULTICYCLE_JOBS=$cores bash scripts/multicycle_check.sh \
    tests/cases/multicycle_early_use.patch
  step reset_fanout python3 tests/reset_fanout.py
  step_fails reset_fanout_bad "RESET FANOUT FAIL" python3 tests/reset_fanout.py tests/cases/reset_async_fanout.patch
  step_fails reset_xcheck_fanout "XCHECK FAIL" bash scripts/reset_xcheck.sh tests/cases/reset_async_fanout.patch
  step_fails slvt_bad "SLVT_SHARE FAIL" bash scripts/odb_check.sh slvt_share tests/cases/slvt_heavy.def
  step_fails bench_latency_bad "BENCH_LATENCY FAIL" bash scripts/bench_latency.sh --log tests/cases/bench_latency_slow.log
  step_fails macro_power_bad "MACRO_POWER FAIL: 1 of 3 SRAMs charged less than 3 mW" \
    bash scripts/macro_power.sh --table tests/cases/macro_power_under.tsv
  step_fails m6_columns_bad "M6_COLUMNS FAIL" bash scripts/odb_check.sh m6_columns tests/cases/m6_columns_unrouted.def
  step_fails pin_order_bad "PIN_ORDER FAIL" env ODB=tests/cases/pin_order_swapped.def OUT=$out/pin_order_bad.txt \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} openroad -no_init -no_splash -exit scripts/pin_order.tcl
}

# Write a copy of the patch whose first context line no longer matches the
# sources, then build the revision from it in a folder of its own
eco_rtl_stale() {
  local bad=$out/eco_bad
  rm -rf $bad
  mkdir -p $bad
  awk '/^@@/ { hunk = 1 }
    hunk && !changed && /^ / { $0 = $0 " /* stale */"; changed = 1 }
    { print }' eco/parity_squash.patch > $bad/parity_squash.patch
  if cmp -s eco/parity_squash.patch $bad/parity_squash.patch; then
    echo "eco_rtl_stale: eco/parity_squash.patch has no context line to change"
    return 2
  fi
  diff eco/parity_squash.patch $bad/parity_squash.patch
  make --no-print-directory eco-rtl ECO_OUT=$bad ECO_PATCH=$bad/parity_squash.patch
}

# The parity-squash revision: its copy, a stale patch that must not apply,
# and the function checks of both of its configurations
eco_lane() {
  step eco_rtl make --no-print-directory eco-rtl
  step_fails eco_rtl_bad "eco-rtl: .* does not apply to the sources" eco_rtl_stale
  for level in imem_slice zeolite_imem; do
    step function_${level}_eco signoff run signoff/${level}_eco.toml --only lock,design,bench,coverage,mutants \
      -j $cores --out $out/signoff/${level}_eco.function
  done
}

# The slice through placement, then its checks and the failing cases on it
slice_lane() {
  step flow_imem_slice make place-imem_slice NUM_CORES=$cores
  spawn step gate_xcheck_imem_slice bash scripts/gate_xcheck.sh --synth imem_slice
  spawn step_fails gate_xcheck_bad "GATE_XCHECK FAIL" bash scripts/gate_xcheck.sh --synth --edit tests/cases/gate_xcheck_no_reset.sed imem_slice
  spawn step_fails utilization_bad "UTILIZATION FAIL" bash scripts/odb_check.sh utilization build/imem_slice/imem_slice.placed.odb tolerance=1
  spawn step_fails eco_rehearsal_bad "ECO_REHEARSAL FAIL" env ODB=build/imem_slice/imem_slice.placed.odb \
    SDC=constraints/imem_slice.func.sdc PERIOD_PS=700 FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} \
    openroad -no_init -exit scripts/eco_rehearsal.tcl
  spawn step floorplan_imem_slice make check-imem_slice
  spawn step_fails floorplan_bad_layer "MAX_ROUTING_LAYER is M6" \
    env LEVEL=imem_slice ODB=build/imem_slice/imem_slice.placed.odb CONFIG=tests/cases/check_floorplan_m6.mk \
    openroad -no_init -exit scripts/check_floorplan.tcl
  spawn step scan_shift_imem_slice bash scripts/scan_shift_sim.sh imem_slice
  spawn step_fails scan_shift_bad "imem_slice: some chains failed" bash scripts/scan_shift_sim.sh --break tests/cases/scan_shift_broken.txt imem_slice
  spawn step early_imem_slice signoff run signoff/imem_slice.toml --early build/imem_slice/imem_slice.placed.odb \
    -j $cores --out $out/signoff/imem_slice.early
  wait
}

# The action-data unit through placement, then its checks
adu_lane() {
  step flow_imem_adu make place-imem_adu NUM_CORES=$cores
  spawn step gate_xcheck_imem_adu bash scripts/gate_xcheck.sh --synth imem_adu
  spawn step floorplan_imem_adu make check-imem_adu
  spawn step scan_shift_imem_adu bash scripts/scan_shift_sim.sh imem_adu
  spawn step early_imem_adu signoff run signoff/imem_adu.toml --early build/imem_adu/imem_adu.placed.odb \
    -j $cores --out $out/signoff/imem_adu.early
  wait
}

# The top's synthesis once both partitions are placed, since it reads
# their views, then its checks
top_lane() {
  until [ -f $out/flow_imem_slice.verdict ] && [ -f $out/flow_imem_adu.verdict ]; do
    sleep 5
  done
  step flow_top_synth make -j $cores synth-zeolite_imem NUM_CORES=$cores
  spawn step gate_xcheck_zeolite_imem bash scripts/gate_xcheck.sh --synth zeolite_imem
  spawn step early_zeolite_imem signoff run signoff/zeolite_imem.toml --early build/zeolite_imem/zeolite_imem.synth.v \
    -j $cores --out $out/signoff/zeolite_imem.early
  wait
}

# Run the lanes side by side
function_lane &
source_lane &
eco_lane &
slice_lane &
adu_lane &
top_lane &
wait

# Count the verdicts in the order that the steps started
passed=0
failed=0
listed=0
missed=()
while read -r name; do
  case $(cat $out/$name.verdict 2> /dev/null) in
    pass) passed=$((passed + 1)) ;;
    listed) listed=$((listed + 1)) ;;
    *) failed=$((failed + 1)); missed+=("$name") ;;
  esac
done < $out/steps.txt

echo "CI took $((SECONDS - started)) s, step times in $out/times.txt"
if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
if [ $listed -gt 0 ]; then
  echo "listed misses (tests/pending): $(tr '\n' ' ' <<< "$listed_misses")"
fi
echo "$passed passed, $failed failed, $listed listed misses"
[ $failed -eq 0 ]
