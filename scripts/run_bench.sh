#!/usr/bin/env bash
# ==========================================================================
# run_bench.sh : build the testbench and run its runs
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

simulator=verilator
seed=1
top=recanati_tr_tb
design_list=design.json
runs=()
# arguments: [--team] [--seed N] [--top BENCH] [--design LIST] [RUN ...], default every run of the bench
while [ $# -gt 0 ]; do
  case "$1" in
    --team)   simulator=team ;;
    --seed)   seed=$2; shift ;;
    --top)    top=$2; shift ;;
    --design) design_list=$2; shift ;;
    *)      runs+=("$1") ;;
  esac
  shift
done

work=build/bench/$simulator/$(basename "$design_list" .json)/$top
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Sources from the design list, or from an extra bench of a sign-off file
# ----------------------------------------------------------------------------

read_design() {
  python3 - "$1" "$top" "$design_list" <<'EOF'
import glob
import json
import sys
import tomllib
design = json.load(open(sys.argv[3]))
benches = [design["bench"]] + [bench for path in sorted(glob.glob("signoff/*.toml"))
                               for bench in tomllib.load(open(path, "rb")).get("extra_bench", [])]
found = [bench for bench in benches if bench["top"] == sys.argv[2]]
if not found:
    sys.exit(f"run_bench: no bench with the top {sys.argv[2]}")
bench = found[0]
if sys.argv[1] == "files":
    print("\n".join(design["files"] + bench["files"]))
elif sys.argv[1] == "runs":
    for entry in bench["plusargs"]:
        print(entry)
elif sys.argv[1] == "period":
    print(design["clocks"][0]["period_ns"])
EOF
}

period=$(read_design period)
if [ ${#runs[@]} -eq 0 ]; then
  mapfile -t plusargs < <(read_design runs)
else
  plusargs=()
  for run in "${runs[@]}"; do
    plusargs+=("+test=$run")
  done
fi

# ----------------------------------------------------------------------------
# Models of the kit cells and the SRAM macro
# ----------------------------------------------------------------------------

# The sign-off command builds the ICG from the kit's Liberty and takes the
# platform's SRAM model with its ORed write corrected. These copies do the
# same for runs outside it, and are written to the build folder only.
models=$work/kit_models.sv
sram_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/${SRAM_MACRO:?}.v
{
  echo '`timescale 1ns/1ps'
  sed -e 's/(wd_in) | (mem\[addr_in\]);/wd_in;/' -e '/\$display/d' "$sram_model" \
    | awk '/specify/ {skip = 1} !skip {print} /endspecify/ {skip = 0}'
  cat <<'EOF'

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input  ENA;
  input  SE;
  input  CLK;
  reg    enable_latch;

  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      enable_latch = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latch;
endmodule
EOF
} > "$models"

if grep -q 'mem\[addr_in\] *<= *(wd_in) *|' "$models"; then
  echo "run_bench: the SRAM model still ORs its writes" >&2
  exit 1
fi

list=$work/files.f
{
  echo "$models"
  read_design files
} > "$list"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

if [ "$simulator" = verilator ]; then
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY \
    -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
    --top-module "$top" -Mdir "$work/obj" -o bench --build-jobs "${THREADS:-8}" \
    -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OPT_SLOW=-O1" \
    -f "$list" > "$work/build.log" 2>&1 || { grep -m 20 '%Error' "$work/build.log"; exit 1; }
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

failed=0
total_start=$(date +%s.%N)
for entry in "${plusargs[@]}"; do
  name=$(echo "$entry" | tr -d '+' | tr ' ' ',')
  log=$work/${name//=/_}.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  if [ "$simulator" = verilator ]; then
    "$work/obj/bench" +verilator+rand+reset+2 +verilator+seed+"$seed" $entry +period_ns="$period" > "$log" 2>&1 || true
  else
    BENCH_TOP=$top tools/bench_sim.sh "$list" "$seed" $entry +period_ns="$period" > "$log" 2>&1 || true
  fi
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  printf '%-24s %6.2f s  %s\n' "$name" "$seconds" "${verdict:-no verdict}"
  grep '^FIGURE' "$log" | sed 's/^/    /' || true
  if [ "$verdict" != "BENCH PASS" ]; then
    failed=$((failed + 1))
  fi
done
total=$(echo "$(date +%s.%N) - $total_start" | bc)
printf 'all runs %.2f s, %d failed\n' "$total" "$failed"
[ "$failed" -eq 0 ]
