#!/usr/bin/env bash
# ==========================================================================
# power.sh : standard-cell power of the workload, single and idle runs
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

def=${POWER_DEF:-build/recanati_tr/place/placed.def}
spef=${POWER_SPEF:-}
sdf=${POWER_SDF:-}
out=${POWER_DIR:-build/verify/power}
figures=${POWER_FIGURES:-$(dirname "$out")/power.txt}
export PLATFORM_DIR=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
openroad="openroad -exit -no_init -no_splash -threads 1"

test -s "$def" || { echo "power: FAIL, no layout $def" >&2; exit 2; }
if [ -n "$sdf" ] && [ ! -s "$sdf" ]; then
  echo "power: FAIL, no SDF $sdf" >&2
  exit 2
fi
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Netlist of the layout and its models
# ----------------------------------------------------------------------------

POWER_DIR=$out POWER_DEF=$def $openroad scripts/power_netlist.tcl > "$out/netlist.log" 2>&1 \
  || { tail -20 "$out/netlist.log"; exit 1; }

# With an SDF the models carry a specify path for each Liberty arc, and
# the registers start at 0.
paths=()
start=(--random-start 1 recanati_tr)
if [ -n "$sdf" ]; then
  paths=(--specify)
  start=(--zero-start)
fi
scripts/sim_models.sh "${paths[@]}" "$out/models" "$out/netlist.v" > "$out/models.log"

# The bench comes from the checkout, or from a patched copy of it
sources=${POWER_SOURCES:-.}
list=$out/files.f
printf '%s\n' "$out/models/cells.v" "$out/models/sram.v" "$out/netlist.v" "$sources/rtl/rtr_interp_pkg.sv" \
  "$sources/model/rtr_model.sv" "$sources/tb/rtr_readback_pkg.sv" "$sources/tb/recanati_tr_tb.sv" \
  "$sources/tb/recanati_tr_power_tb.sv" > "$list"
design=${POWER_DESIGN:-design_1200.json}
limits=${POWER_LIMITS:-signoff/recanati_tr_1200.limits.toml}
export POWER_SDC=${POWER_SDC:-constraints/func_1200.sdc}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# ----------------------------------------------------------------------------
# Activity and power of each run
# ----------------------------------------------------------------------------

scope=recanati_tr_power_tb/bench/dut
spef_name=${spef#"$PWD"/}
jobs=()

# Every cell of the SDF must be found, and every path of the models must
# get a delay.
landed() {
  awk '$1 == "cells" && $2 != $3 { bad = 1 } $1 == "paths" && $3 == 0 { bad = 1 }
       $1 == "unset" && $2 != 0 { bad = 1 } END { exit bad }' "$1"
}

for run in workload single idle; do
  work=$out/$run
  mkdir -p "$work"
  plusargs="+test=$run +period_ns=$period"
  delays=()
  if [ -n "$sdf" ]; then
    delays=(--sdf "$sdf" "${scope//\//.}" "$work/annotation.txt")
  fi
  tools/verify_sim.sh "$list" recanati_tr_power_tb "${start[@]}" "${delays[@]}" -DFUNCTIONAL \
    $plusargs +dump="$work/activity.vcd" > "$work/sim.log" 2>&1 || true
  if [ -n "$sdf" ] && ! { test -s "$work/annotation.txt" && landed "$work/annotation.txt"; }; then
    echo "power: FAIL, the SDF did not land on the netlist of the $run run ($work/sim.log)"
    exit 1
  fi
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$work/sim.log" | tail -1)" != "BENCH PASS" ]; then
    echo "power: FAIL, the $run run does not pass on the netlist ($work/sim.log)"
    exit 1
  fi

  from=$(awk -v key="${run}_from_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$work/sim.log")
  to=$(awk -v key="${run}_to_ns" '$1 == "FIGURE" && $2 == key {print $3}' "$work/sim.log")
  test -n "$from" -a -n "$to" || { echo "power: FAIL, no window in $work/sim.log"; exit 1; }

  {
    echo "run         $run"
    echo "testbench   recanati_tr_power_tb around recanati_tr_tb, on the ${POWER_NETLIST:-routed netlist}"
    echo "plusargs    $plusargs +dump=FILE"
    echo "constraints $POWER_SDC"
    if [ -n "$sdf" ]; then
      echo "start       every register at 0"
      echo "delays      ${sdf#"$PWD"/}, late values at TT"
    else
      echo "start       random two-state start of recanati_tr, seed 1"
    fi
    echo "window_ns   $from $to"
    echo "scope       $scope"
    echo "layout      ${def#"$PWD"/}"
    echo "parasitics  ${spef_name:-placement estimate}"
  } > "$work/bench_run.txt"

  # The cut of a long dump takes minutes, so it runs beside the next
  # simulation.
  (
    python3 scripts/vcd_window.py "$work/activity.vcd" --from-ns "$from" --to-ns "$to" -o "$work/window.vcd" \
      > "$work/window.log" 2>&1
    rm -f "$work/activity.vcd"
    POWER_DEF=$def POWER_SPEF=$spef POWER_VCD=$work/window.vcd POWER_SCOPE=$scope \
      POWER_REPORT=$work/power.rpt $openroad scripts/power.tcl > "$work/power.log" 2>&1
  ) &
  jobs+=("$run:$!")
done

# A report job that fails is named here, ahead of the figures.
failed=0
for job in "${jobs[@]}"; do
  if ! wait "${job#*:}"; then
    echo "power: FAIL, the window or power report of the ${job%%:*} run failed ($out/${job%%:*})"
    failed=1
  fi
done
test $failed -eq 0 || exit 1

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

stem=${figures%.txt}
python3 scripts/power_breakdown.py --dir "$out" -o "${stem}_breakdown.txt" > /dev/null
python3 scripts/power_classes.py --dir "$out" -o "${stem}_classes.txt" > /dev/null
sram_mw=$(python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["power"]["macro_mw"][sys.argv[2]])' "$limits" "${SRAM_MACRO:?}")
reference=()
if [ -n "${POWER_REFERENCE:-}" ]; then
  reference=(--reference "$POWER_REFERENCE")
fi
python3 scripts/power_figures.py --dir "$out" --sram-mw "$sram_mw" "${reference[@]}" -o "$figures"
