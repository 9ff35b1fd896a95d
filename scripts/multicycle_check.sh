#!/usr/bin/env bash
# Access sequencer multicycle check in the bench
#
# Usage: scripts/multicycle_check.sh [PATCH]
# Builds the top's bench with tests/multicycle_tb.sv around it in Verilator,
# on MULTICYCLE_JOBS threads (4), and runs every plusarg set of
# designs/zeolite_imem.json at the sign-off period. With a patch, the RTL is
# copied, patched and checked instead; the check must then fail (see
# tests/cases/multicycle_early_use.patch).
set -uo pipefail
cd "$(dirname "$0")/.."

out=build/multicycle
jobs=${MULTICYCLE_JOBS:-4}
run_limit=600
started=$SECONDS

fail() {
  echo "MULTICYCLE FAIL: $*"
  exit 1
}

for tool in verilator python3 make timeout; do
  command -v $tool > /dev/null || fail "no $tool on the path"
done
mkdir -p $out
rm -rf $out/rtl $out/obj $out/runs
mkdir -p $out/runs

# Read the design's and the bench's file lists
json_list() {
  python3 - "$@" <<'LIST'
import json, sys
value = json.load(open("designs/zeolite_imem.json"))
for key in sys.argv[1:]:
    value = value[key]
print("\n".join(value))
LIST
}
rtl=$(json_list files) || fail "cannot read the file list of designs/zeolite_imem.json"
bench=$(json_list bench files) || fail "cannot read the bench files of designs/zeolite_imem.json"
mapfile -t plusargs < <(json_list bench plusargs)
[ ${#plusargs[@]} -gt 0 ] || fail "designs/zeolite_imem.json lists no bench runs"

# Patch a copy of the RTL if asked
if [ $# -gt 0 ]; then
  [ -f "$1" ] || fail "no patch $1"
  echo "multicycle_check: applying $1 to a copy of the RTL"
  patch_file=$(realpath "$1")
  mkdir -p $out/rtl
  cp -r rtl $out/rtl/
  (cd $out/rtl && patch -s -p1 < "$patch_file") || fail "$1 does not apply to rtl/"
  rtl=$(for file in $rtl; do echo $out/rtl/$file; done)
fi

# Model the clock gate, which the kit models only as RVT
cat > $out/icg_model.v <<'MODEL'
module ICGx2_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @(CLK or ENA or SE) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
MODEL

# Build the bench with the monitor as its top
echo "multicycle_check: building with Verilator on $jobs threads, log $out/build.log"
build_start=$SECONDS
timeout 1800 verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --output-groups 4 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -j $jobs \
  --Mdir $out/obj --top-module multicycle_tb -o multicycle_tb \
  $rtl tb/models/fakeram7_64x256.sv $out/icg_model.v $bench tests/multicycle_tb.sv > $out/build.log 2>&1 \
  || { tail -20 $out/build.log; fail "Verilator could not build the bench"; }
echo "multicycle_check: built in $((SECONDS - build_start)) s"

# Run every plusarg set and judge its summary
failed=()
total_perform=0
total_loads=0
total_captures=0
for args in "${plusargs[@]}"; do
  name=$(sed 's/+test=//; s/ +/,/g; s/+//g' <<< "$args")
  log=$out/runs/$name.log
  run_start=$SECONDS
  timeout $run_limit $out/obj/multicycle_tb +verilator+seed+1 $args +period_ns=0.888 > $log 2>&1
  status=$?
  seconds=$((SECONDS - run_start))
  summary=$(grep "^MULTICYCLE run " $log | tail -1)
  perform=$(sed -n 's/.* \([0-9]\+\) PERFORM cycles.*/\1/p' <<< "$summary")
  loads=$(sed -n 's/.*: [0-9]\+ clk edges, \([0-9]\+\) loads.*/\1/p' <<< "$summary")
  reset_loads=$(sed -n 's/.*, \([0-9]\+\) under the access reset).*/\1/p' <<< "$summary")
  captures=$(sed -n 's/.* \([0-9]\+\) captures$/\1/p' <<< "$summary")
  problem=""
  if [ $status -eq 124 ]; then
    problem="timed out after $run_limit s"
  elif [ $status -ne 0 ]; then
    problem="stopped with status $status"
  elif [ -z "$perform" ] || [ -z "$loads" ] || [ -z "$reset_loads" ] || [ -z "$captures" ]; then
    problem="no monitor summary"
  elif ! grep -q "^BENCH PASS" $log; then
    problem="the bench did not pass"
  elif ! grep -q "^MULTICYCLE RUN PASS" $log; then
    problem="$(grep "^MULTICYCLE RUN FAIL" $log | sed 's/^MULTICYCLE RUN FAIL: //')"
  elif [ "$perform" -eq 0 ]; then
    problem="no PERFORM cycle checked"
  fi
  counts="${perform:-?} PERFORM cycles, ${loads:-?} loads (${reset_loads:-?} under the access reset)"
  echo "multicycle_check: $args: $counts, ${captures:-?} captures, ${seconds} s: ${problem:-pass}"
  if [ -n "$problem" ]; then
    { grep "^MULTICYCLE errors:" $log; grep "^MULTICYCLE error:" $log | head -2; } | sed 's/^/  /'
    failed+=("$name")
  else
    total_perform=$((total_perform + perform))
    total_loads=$((total_loads + loads))
    total_captures=$((total_captures + captures))
  fi
done

echo "multicycle_check: ${#plusargs[@]} runs in $((SECONDS - started)) s, logs in $out/runs"
if [ ${#failed[@]} -gt 0 ]; then
  fail "${#failed[@]} of ${#plusargs[@]} runs failed ($(printf '%s; ' "${failed[@]}" | sed 's/; $//'))"
fi
echo "MULTICYCLE PASS: ${#plusargs[@]} runs, $total_perform PERFORM cycles, $total_loads loads," \
  "$total_captures captures"
