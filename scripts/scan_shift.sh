#!/usr/bin/env bash
# ==========================================================================
# scan_shift.sh : shift a pattern through every scan chain
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=
chains=
out=build/verify/scan_shift
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift ;;
    --chains)  chains=$2; shift ;;
    --out)     out=$2; shift ;;
    *)         echo "scan_shift: unknown argument $1" >&2; exit 2 ;;
  esac
  shift
done
for input in "$netlist" "$chains"; do
  test -s "$input" || { echo "scan_shift: FAIL, no file '$input'" >&2; exit 2; }
done
mkdir -p "$out"

scripts/sim_models.sh "$out/models" "$netlist" > "$out/models.log"
python3 scripts/scan_shift.py --chains "$chains" --netlist "$netlist" --out "$out/scan_tb.sv"

list=$out/files.f
printf '%s\n' "$out/models/cells.v" "$out/models/sram.v" "$netlist" "$out/scan_tb.sv" > "$list"

log=$out/scan_shift.log
status=0
tools/verify_sim.sh "$list" recanati_tr_scan_tb > "$log" 2>&1 || status=$?

grep -E '^SCAN' "$log" | head -25 || true
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$log"; then
  echo "scan_shift: FAIL ($log)"
  exit 1
fi
echo "scan_shift: PASS ($log)"
