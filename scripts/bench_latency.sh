#!/usr/bin/env bash
# Latency and bypass figures of the bench
#
# Usage: scripts/bench_latency.sh [--log FILE]
# Builds the bench with Verilator, runs +test=workload and checks the
# figures that it prints. With --log, the figures of an earlier run are
# checked instead (see tests/cases/bench_latency_slow.log).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH_LATENCY FAIL: $*"
  exit 1
}

out=build/bench_latency
log=""
if [ "${1:-}" = "--log" ]; then
  log=${2:-}
  [ -f "$log" ] || fail "no log $log"
fi

if [ -z "$log" ]; then
  for tool in verilator python3 make; do
    command -v $tool > /dev/null || fail "no $tool on the path"
  done
  mkdir -p $out
  log=$out/workload.log

  # Model the clock gate, which the kit models only as RVT
  cat > $out/icg_model.v <<'MODEL'
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

  echo "bench_latency: building the bench with Verilator, log $out/build.log"
  rtl=$(python3 -c 'import json; print(" ".join(json.load(open("designs/zeolite_imem.json"))["files"]))') \
    || fail "cannot read the file list of designs/zeolite_imem.json"
  timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module zeolite_imem_tb -j 4 --Mdir $out/obj -o zeolite_imem_tb \
    $rtl tb/models/fakeram7_64x256.sv $out/icg_model.v tb/imem_tb_pkg.sv tb/imem_model.sv tb/zeolite_imem_tb.sv \
    > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "Verilator could not build the bench"; }

  echo "bench_latency: running +test=workload, log $log"
  timeout 1800 $out/obj/zeolite_imem_tb +test=workload +period_ns=0.888 > $log 2>&1
  status=$?
  grep "FIGURE\|BENCH" $log
  [ $status -eq 0 ] || fail "the bench stopped with status $status, see $log"
fi

# Read and judge the figures
echo "bench_latency: reading $log"
latency=$(sed -n 's/^FIGURE latency_cycles \(-\?[0-9]\+\)$/\1/p' "$log" | tail -1)
bypass=$(sed -n 's/^FIGURE bypass_cycles \(-\?[0-9]\+\)$/\1/p' "$log" | tail -1)
[ -n "$latency" ] || fail "$log has no line FIGURE latency_cycles"
[ -n "$bypass" ] || fail "$log has no line FIGURE bypass_cycles"
grep -q "^BENCH PASS" "$log" || fail "the run did not pass (no BENCH PASS in $log); latency $latency, bypass $bypass cycles"
failed=()
[ "$latency" -ge 1 ] && [ "$latency" -le 6 ] || failed+=("latency $latency cycles (limit 6)")
[ "$bypass" -eq 2 ] || failed+=("bypass $bypass cycles (limit exactly 2)")
[ ${#failed[@]} -eq 0 ] || fail "$(IFS=,; echo "${failed[*]}" | sed 's/,/, /g')"
echo "BENCH_LATENCY PASS: latency $latency cycles (limit 6), bypass $bypass cycles (limit exactly 2)"
