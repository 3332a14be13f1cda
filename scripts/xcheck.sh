#!/usr/bin/env bash
# ==========================================================================
# xcheck.sh : four-state reset check on the RTL or a netlist
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_dir=rtl
netlist=
design_list=design.json
out=build/verify/xcheck
while [ $# -gt 0 ]; do
  case "$1" in
    --rtl)     rtl_dir=$2; shift ;;
    --netlist) netlist=$2; shift ;;
    --design)  design_list=$2; shift ;;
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
for path in json.load(open(sys.argv[2]))["files"]:
    print(path.replace("rtl/", sys.argv[1] + "/", 1))' "$rtl_dir" "$design_list")
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# The reset bench, then a store write cut by a two-cycle core reset.
status=0
for bench in recanati_tr_xcheck_tb recanati_tr_xcheck_store_tb; do
  list=$out/$bench.f
  printf '%s\n' "$out/models/cells.v" "$out/models/sram.v" "${design[@]}" "tb/$bench.sv" > "$list"
  log=$out/$bench.log
  run_status=0
  tools/verify_sim.sh "$list" "$bench" > "$log" 2>&1 || run_status=$?
  grep -E '^XCHECK' "$log" | head -25 || true
  if [ "$run_status" -ne 0 ] || [ "$(grep -E '^XCHECK (PASS|FAIL)' "$log" | tail -1)" != "XCHECK PASS" ]; then
    echo "xcheck: $bench FAIL ($log)"
    status=1
  fi
done
if [ "$status" -ne 0 ]; then
  echo "xcheck: FAIL ($out)"
  exit 1
fi
echo "xcheck: PASS ($out)"
