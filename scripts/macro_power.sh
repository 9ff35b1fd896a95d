#!/usr/bin/env bash
# SRAM power charged in the IR analysis
#
# Usage: scripts/macro_power.sh [--budget MW] [--cell CELL] --signoff OUT
#        scripts/macro_power.sh [--budget MW] [--cell CELL] --table FILE
# --signoff reads the charge of each supply net's IR analysis in OUT/ir and
# the power run's power/instances.tsv of that sign-off run. --table takes
# the total_w column of a power table in the same format as the charge.
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "MACRO_POWER FAIL: $*"
  exit 1
}

budget=3.0
cell=fakeram7_64x256
table=""
run=""
while [ $# -gt 0 ]; do
  case $1 in
    --budget | --limit) budget=${2:?}; shift 2 ;;
    --cell) cell=${2:?}; shift 2 ;;
    --table) table=${2:?}; shift 2 ;;
    --signoff) run=${2:?}; table=$run/power/instances.tsv; shift 2 ;;
    *) fail "unknown option $1" ;;
  esac
done
[ -n "$table" ] || fail "give --signoff OUT or --table FILE"
[ -f "$table" ] || fail "no power table $table"
command -v python3 > /dev/null || fail "no python3 on the path"

echo "macro_power: power table $table"
[ -z "$run" ] || echo "macro_power: IR analysis in $run/ir"
python3 - "$table" "$run" "$cell" "$budget" <<'PYTHON'
import glob
import json
import os
import re
import sys

table, run, cell, budget = sys.argv[1], sys.argv[2], sys.argv[3], float(sys.argv[4])


def fail(message):
    print(f"MACRO_POWER FAIL: {message}")
    sys.exit(1)


def stopped(kind, error, trace):
    fail(f"stopped on {kind.__name__}: {error}")


sys.excepthook = stopped


# Power of each SRAM from the power table
columns = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
lines = [line for line in open(table).read().splitlines() if line and not line.startswith("#")]
if not lines:
    fail(f"{table} is empty")
header = lines[0].split("\t")
missing = [name for name in columns if name not in header]
if missing:
    fail(f"{table} has no column {', '.join(missing)}")
index = {name: header.index(name) for name in columns}
power = {}
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != len(header):
        fail(f"{table} line {number} has {len(fields)} fields, the header {len(header)}")
    if fields[index["cell"]] != cell:
        continue
    try:
        power[fields[index["instance"]]] = [float(fields[index[name]]) * 1e3 for name in columns[2:]]
    except ValueError:
        fail(f"{table} line {number} has a power that is not a number")
if not power:
    fail(f"{table} lists no {cell} instance")
print(f"macro_power: {len(power)} {cell} instances in the power table")

# Charge of each supply net's IR analysis. The sign-off run sets each
# instance's power in the solver from the list ::so::watts of its script
# ir/NET.tcl, which is the only record of it per instance.
charge = {}
drops = {}
if run:
    scripts = sorted(glob.glob(os.path.join(run, "ir", "*.tcl")))
    if not scripts:
        fail(f"no IR analysis in {run}/ir")
    report = os.path.join(run, "report.json")
    if not os.path.isfile(report):
        fail(f"no report {report}")
    items = {item["name"]: item for item in json.load(open(report)).get("checks", {}).get("ir", {}).get("items", [])}
    for script in scripts:
        net = os.path.basename(script)[:-len(".tcl")]
        print(f"macro_power: reading the charge of {net} from {script}")
        watts = None
        for line in open(script):
            if line.startswith("set ::so::watts [list "):
                watts = re.findall(r'"((?:[^"\\]|\\.)*)"', line)
                break
        if watts is None:
            fail(f"{script} sets no ::so::watts")
        if len(watts) % 2:
            fail(f"{script} gives ::so::watts an odd number of entries")
        try:
            charged = {re.sub(r"\\(.)", r"\1", name): float(value) * 1e3 for name, value in zip(watts[::2], watts[1::2])}
        except ValueError:
            fail(f"{script} charges a power that is not a number")
        voltages = os.path.join(run, "ir", f"{net}.voltage.csv")
        if not os.path.isfile(voltages) or os.path.getsize(voltages) == 0:
            fail(f"the IR analysis of {net} wrote no {voltages}")
        if f"drop/{net}" not in items:
            fail(f"{report} holds no IR drop of {net}")
        charge[net] = charged
        drops[net] = items[f"drop/{net}"].get("text", "")
else:
    charge["table"] = {name: values[3] for name, values in power.items()}

# Judge each SRAM against the budget
nets = sorted(charge)
print(f"  {'instance':40} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}"
      + "".join(f" {net:>9}" for net in nets) + "  mW")
under = []
lowest = None
for name in sorted(power):
    internal, switching, leakage, total = power[name]
    charged = [charge[net].get(name, 0.0) for net in nets]
    verdict = "ok" if min(charged) >= budget else "FAIL"
    if verdict == "FAIL":
        under.append(name)
    for net, value in zip(nets, charged):
        if lowest is None or value < lowest[0]:
            lowest = (value, name, net)
    print(f"  {name:40} {internal:9.3f} {switching:9.3f} {leakage:9.3f} {total:9.3f}"
          + "".join(f" {value:9.3f}" for value in charged) + f"  {verdict}")
for net in nets:
    if net in drops:
        print(f"macro_power: IR drop of {net}: {drops[net]}")

where = f"the IR analysis of {' and '.join(nets)}" if run else table
value, name, net = lowest
if under:
    print(f"MACRO_POWER FAIL: {len(under)} of {len(power)} SRAMs charged less than {budget:g} mW in {where}, "
          f"lowest {value:.3f} mW at {name} (budget {budget:g} mW)")
    sys.exit(1)
print(f"MACRO_POWER PASS: {len(power)} of {len(power)} SRAMs charged at least {budget:g} mW in {where}, "
      f"lowest {value:.3f} mW at {name} (budget {budget:g} mW)")
PYTHON
