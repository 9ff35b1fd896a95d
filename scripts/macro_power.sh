#!/usr/bin/env bash
# SRAM power per instance against the macro budget
#
# Usage: scripts/macro_power.sh [--limit MW] --table FILE
#        scripts/macro_power.sh [--limit MW] --signoff OUT
#        scripts/macro_power.sh [--limit MW] --odb ODB [--spef FILE]
# --table reads a power table by instance (instance, cell, internal,
# switching, leakage and total power in W, lines starting with # left out),
# such as power/instances.tsv of a sign-off run, which --signoff finds under
# its output folder. --odb times
# the database at TT in OpenROAD with the level's functional SDC and default
# activity, with its routed SPEF or else with placement parasitics.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "MACRO_POWER FAIL: $*"
  exit 1
}

limit=3.0
table=""
odb=""
spef=""
while [ $# -gt 0 ]; do
  case $1 in
    --limit) limit=${2:?}; shift 2 ;;
    --table) table=${2:?}; shift 2 ;;
    --signoff) table=${2:?}/power/instances.tsv; shift 2 ;;
    --odb) odb=${2:?}; shift 2 ;;
    --spef) spef=${2:?}; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
out=build/macro_power
mkdir -p $out

# Measure the database at TT when no table is given
if [ -n "$odb" ]; then
  [ -f "$odb" ] || fail "no database $odb"
  [ -z "$spef" ] || [ -f "$spef" ] || fail "no SPEF $spef"
  command -v openroad > /dev/null || fail "no openroad on the path"
  table=$out/$(basename "$odb" .odb).tsv
  rm -f $table
  echo "macro_power: $odb at TT, log $out/power.log"
  ODB=$(realpath "$odb") SPEF=${spef:+$(realpath "$spef")} TABLE=$PWD/$table REPOSITORY=$PWD \
    FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} timeout 1800 \
    openroad -no_init -no_splash -threads 4 -exit scripts/macro_power.tcl > $out/power.log 2>&1 \
    || { tail -5 $out/power.log; fail "openroad stopped, see $out/power.log"; }
  sed -n '/^Group/,/^Total/p' $out/power.log
fi
[ -n "$table" ] || fail "give --table, --signoff or --odb"
[ -f "$table" ] || fail "no power table $table"

# Judge each SRAM instance
echo "macro_power: $table"
python3 - "$table" "$limit" <<'PYTHON'
import sys
path, limit = sys.argv[1], float(sys.argv[2])
lines = [line for line in open(path).read().splitlines() if not line.startswith("#")]
if not lines or lines[0].split("\t")[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
    sys.exit(f"MACRO_POWER FAIL: {path} has no header of instance, cell, internal_w, switching_w, leakage_w and total_w")
rows = []
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) < 6:
        sys.exit(f"MACRO_POWER FAIL: {path} line {number} has {len(fields)} fields")
    if fields[1] != "fakeram7_64x256":
        continue
    try:
        rows.append((fields[0], *[float(value) * 1e3 for value in fields[2:6]]))
    except ValueError:
        sys.exit(f"MACRO_POWER FAIL: {path} line {number} has a power that is not a number")
if not rows:
    sys.exit(f"MACRO_POWER FAIL: {path} lists no fakeram7_64x256 instance")
print(f"  {'instance':56} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  mW")
over = []
for name, internal, switching, leakage, total in sorted(rows):
    print(f"  {name:56} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}  {'ok' if total <= limit else 'FAIL'}")
    if total > limit:
        over.append(name)
worst = max(rows, key=lambda row: row[4])
verdict = "FAIL" if over else "PASS"
print(f"MACRO_POWER {verdict}: {len(over)} of {len(rows)} SRAMs over {limit:g} mW, highest {worst[4]:.3f} mW at {worst[0]} (limit {limit:g} mW)")
sys.exit(1 if over else 0)
PYTHON
