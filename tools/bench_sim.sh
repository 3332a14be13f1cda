#!/usr/bin/env bash
# ==========================================================================
# bench_sim.sh : one testbench run in the team simulator
# ==========================================================================

set -euo pipefail
list=$1
seed=$2
shift 2

# compile and run in one call, four states
poppy sim -f "$list" --top recanati_tr_tb --seed "$seed" \
  --timescale 1ns/1ps -DFUNCTIONAL --cache build/bench/team/cache "$@"
