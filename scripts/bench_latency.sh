#!/usr/bin/env bash
# Latency and bypass figures of the bench
#
# Usage: scripts/bench_latency.sh [--log FILE] [--src DIR] [--out DIR] [--jobs N]
# Builds the bench with Verilator, runs +test=workload and checks the
# figures that it prints. With --log, the figures of an earlier run are
# checked instead (see tests/cases/bench_latency_slow.log). --src takes the
# RTL, the bench and designs/zeolite_imem.json from another tree, such as
# the parity-squash copy in build/eco/src, and --out names the build folder
# (build/bench_latency by default). --jobs sets Verilator's threads (4).
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH_LATENCY FAIL: $*"
  exit 1
}

out=build/bench_latency
src=.
jobs=4
log=""
while [ $# -gt 0 ]; do
  value=${2:-}
  case "$1" in
    --log) log=$value; [ -f "$log" ] || fail "no log $log" ;;
    --src) src=$value; [ -f "$src/designs/zeolite_imem.json" ] || fail "no designs/zeolite_imem.json in '$src'" ;;
    --out) out=$value; [ -n "$out" ] || fail "--out needs a folder" ;;
    --jobs) jobs=$value; [[ "$jobs" =~ ^[1-9][0-9]*$ ]] || fail "--jobs needs a positive number" ;;
    *) fail "unknown option $1" ;;
  esac
  shift 2
done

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

  echo "bench_latency: building the bench from $src with Verilator, log $out/build.log"
  rtl=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + name for name in json.load(open(sys.argv[1] + "/designs/zeolite_imem.json"))["files"]))' "$src") \
    || fail "cannot read the file list of $src/designs/zeolite_imem.json"
  timeout 1800 verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
    --top-module zeolite_imem_tb -j $jobs --Mdir $out/obj -o zeolite_imem_tb \
    $rtl $src/tb/models/fakeram7_64x256.sv $out/icg_model.v $src/tb/imem_tb_pkg.sv $src/tb/imem_model.sv \
    $src/tb/zeolite_imem_tb.sv > $out/build.log 2>&1 || { tail -20 $out/build.log; fail "Verilator could not build the bench"; }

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
