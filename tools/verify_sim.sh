#!/usr/bin/env bash
# ==========================================================================
# verify_sim.sh : one four-state run in the team simulator
# ==========================================================================

set -euo pipefail
list=$1
top=$2
shift 2

options=()
while [ $# -gt 0 ]; do
  case "$1" in
    --random-start) options+=(--two-state=random:"$2" --two-state-module "$3"); shift 2 ;;
    *)      options+=("$1") ;;
  esac
  shift
done

poppy sim -f "$list" --top "$top" --timescale 1ns/1ps -nospecify \
  --threads "${VERIFY_THREADS:-2}" "${options[@]}"
