#!/usr/bin/env bash
# ==========================================================================
# xcheck.sh : four-state reset check on the RTL or a netlist
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
netlist=
out=build/verify/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     rtl_dir=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --out)     out=$2; shift ;;
    *)         echo "xcheck: unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

if [ -n "$netlist" ]; then
  test -s "$netlist" || { echo "xcheck: no netlist $netlist" >&2; exit 2; }
  scripts/sim_models.sh "$out/models" "$netlist" > "$out/models.log"
  design=("$netlist")
else
  scripts/sim_models.sh "$out/models" > "$out/models.log"
  mapfile -t design < <(python3 -c '
import json, sys
for path in json.load(open("design.json"))["files"]:
    print(path.replace("rtl/", sys.argv[1] + "/", 1))' "$rtl_dir")
fi

list=$out/files.f
printf '%s\n' "$out/models/cells.v" "$out/models/sram.v" "${design[@]}" \
  tb/recanati_tr_xcheck_tb.sv > "$list"

# ----------------------------------------------------------------------------
# Run
# ----------------------------------------------------------------------------

log=$out/xcheck.log
status=0
tools/verify_sim.sh "$list" recanati_tr_xcheck_tb > "$log" 2>&1 || status=$?

grep -E '^XCHECK' "$log" | head -25 || true
if [ "$status" -ne 0 ] || [ "$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -1)" != "XCHECK PASS" ]; then
  echo "xcheck: FAIL ($log)"
  exit 1
fi
echo "xcheck: PASS ($log)"
