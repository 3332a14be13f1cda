#!/usr/bin/env bash
# ==========================================================================
# sim_models.sh : cell and SRAM models for netlist simulation
# ==========================================================================

set -euo pipefail
paths=()
if [ "${1:-}" = "--specify" ]; then
  paths=(--specify)
  shift
fi
out=$1
shift
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cells from the typical Liberty
# ----------------------------------------------------------------------------

# The scan flop and the gate are always written, since the RTL and a
# stitched netlist need them even where the given netlists do not.
python3 scripts/cell_models.py -o "$out/cells.v" "${paths[@]}" \
  --liberty "$platform"/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_TT_*.lib* \
  --cell ICGx1_ASAP7_75t_L SDFHx1_ASAP7_75t_R \
  --netlist "$@"

# ----------------------------------------------------------------------------
# SRAM
# ----------------------------------------------------------------------------

# The platform model ORs a write into the old word and prints a line for
# every unknown access. The copy writes the word and stays quiet. Its
# clock-to-output path and checks stay only where delays are annotated.
{
  echo '`timescale 1ns/1ps'
  sed -e 's/(wd_in) | (mem\[addr_in\]);/wd_in;/' -e '/\$display/d' "$platform/verilog/${SRAM_MACRO:?}.v" \
    | if [ ${#paths[@]} -eq 0 ]; then awk '/specify/ {skip = 1} !skip {print} /endspecify/ {skip = 0}'; else cat; fi
} > "$out/sram.v"

if grep -q 'mem\[addr_in\] *<= *(wd_in) *|' "$out/sram.v"; then
  echo "sim_models: the SRAM model still ORs its writes" >&2
  exit 1
fi
if [ ${#paths[@]} -gt 0 ] && ! grep -q '(posedge clk \*> rd_out)' "$out/sram.v"; then
  echo "sim_models: the SRAM model has no clock-to-output path" >&2
  exit 1
fi
