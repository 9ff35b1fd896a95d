#!/usr/bin/env bash
# Database check runner
#
# Usage: scripts/odb_check.sh CHECK ODB [NAME=VALUE ...]
# Runs scripts/CHECK.tcl on ODB (slvt_share also reads a DEF) in a fresh
# OpenROAD session. Each NAME=VALUE reaches the script as an environment
# variable in capitals (for example tolerance=1 as TOLERANCE), and timeout
# sets the session's limit in seconds (1800 by default). The last line is
# the check's verdict.
set -uo pipefail
cd "$(dirname "$0")/.."

label=${1:-check}
label=${label^^}
fail() {
  echo "$label FAIL: $*"
  exit 1
}

[ $# -ge 2 ] || fail "usage: scripts/odb_check.sh CHECK ODB [NAME=VALUE ...]"
check=$1
odb=$2
shift 2
script=scripts/$check.tcl
[ -f "$script" ] || fail "no script $script"
[ -f "$odb" ] || fail "no database $odb"
command -v openroad > /dev/null || fail "no openroad on the path"
for setting in "$@"; do
  [[ $setting == *=* ]] || fail "setting $setting is not NAME=VALUE"
  name=${setting%%=*}
  export "${name^^}=${setting#*=}"
done

out=build/checks
mkdir -p $out
log=$out/$check.$(realpath -s --relative-to=. "$odb" | sed "s|^\(\.\./\)*||; s|/|.|g").log
echo "$check: $odb, log $log"

# Run the check, then make sure that it gave its verdict
ODB=$(realpath "$odb") FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow} timeout ${TIMEOUT:-1800} \
  openroad -no_init -no_splash -threads 4 -exit $script 2>&1 | tee $log
status=${PIPESTATUS[0]}
verdict=$(grep -E "^$label (PASS|FAIL)" $log | tail -1)
if [ $status -eq 0 ] && [[ $verdict == "$label PASS"* ]]; then
  exit 0
fi
[[ $verdict == "$label FAIL"* ]] || echo "$label FAIL: openroad stopped with status $status, see $log"
exit 1
