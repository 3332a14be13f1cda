#!/usr/bin/env bash
# ==========================================================================
# verify_sim.sh : one four-state run in the team simulator
# ==========================================================================

set -euo pipefail
list=$1
top=$2
shift 2

options=()
sdf=
while [ $# -gt 0 ]; do
  case "$1" in
    --random-start) options+=(--two-state=random:"$2" --two-state-module "$3"); shift 2 ;;
    --zero-start)   options+=(--x-initial 0) ;;
    --sdf)          sdf=$2; scope=$3; summary=$4; shift 3 ;;
    *)      options+=("$1") ;;
  esac
  shift
done

if [ -z "$sdf" ]; then
  exec poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify \
    --threads "${VERIFY_THREADS:-2}" "${options[@]}"
fi

# ----------------------------------------------------------------------------
# Run with the layout's delays
# ----------------------------------------------------------------------------

# The late (max) values are annotated. INTERCONNECT rows act at the load
# pins, and timing checks only report.
test -s "$sdf" || { echo "verify_sim: no SDF $sdf" >&2; exit 2; }
log=$(mktemp)
trap 'rm -f "$log"' EXIT
status=0
poppy sim -f "$list" --top "$top" --timescale 1ns/1ps \
  --threads "${VERIFY_THREADS:-2}" -sdf "max:$scope=$sdf" -sdf_port_wires \
  -tchk_report "$summary.checks" "${options[@]}" 2>&1 | tee "$log" || status=$?

# ----------------------------------------------------------------------------
# Annotation summary, in the project's own terms
# ----------------------------------------------------------------------------

line=$(grep -m1 '^\[sdf\] ' "$log" || true)
if [ -z "$line" ]; then
  echo "verify_sim: the simulator reported no annotation of $sdf" >&2
  exit 1
fi
# counts from the annotation line
field() {
  printf '%s\n' "$line" | sed -nE "s#.*$1.*#$2#p"
}
{
  echo "sdf         $sdf"
  echo "cells       $(field 'cells ([0-9]+)/([0-9]+) matched' '\2 \1') total matched"
  echo "paths       $(field 'IOPATH ([0-9]+) \(([0-9]+) applied' '\1 \2') total annotated"
  echo "wires       $(field 'INTERCONNECT/PORT ([0-9]+) \(([0-9]+) applied' '\1 \2') total annotated"
  echo "checks      $(field 'TIMINGCHECK ([0-9]+) \(([0-9]+) applied' '\1 \2') total annotated"
  echo "unset       $(field '[(, ]([0-9]+) path rows at default' '\1') model paths without a delay"
  macros=$(field 'macro shells: ([0-9]+)/([0-9]+) matched' '\2 \1')
  echo "macros      ${macros:-0 0} total matched"
  violations=$(sed -nE 's/^\[tchk\] .*: ([0-9]+) violation.*/\1/p' "$log" | tail -1)
  echo "violations  ${violations:-0} timing check violations"
} > "$summary"
if awk '$1 != "sdf" && $2 !~ /^[0-9]+$/ { bad = 1 } END { exit !bad }' "$summary"; then
  echo "verify_sim: annotation figures missing in $summary" >&2
  exit 1
fi
exit "$status"
