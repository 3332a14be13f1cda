#!/usr/bin/env bash
# ==========================================================================
# bench_sim.sh : one testbench run in the team simulator
# ==========================================================================

set -euo pipefail
list=$1
seed=$2
shift 2
top=${BENCH_TOP:-recanati_tr_tb}
threads=${THREADS:-8}

# compile and run in one call, four states
poppy sim -f "$list" --top "$top" --seed "$seed" \
  --timescale 1ns/1ps -DFUNCTIONAL --threads "$threads" --build-threads "$threads" \
  --cache "build/bench/team/cache/$top" "$@"
