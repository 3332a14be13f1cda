#!/usr/bin/env bash
# ==============================================================================
# equiv_check.sh                One eqcheck proof with its verdict
# ==============================================================================
# equiv_check.sh --out DIR --top MODULE --golden FILE.. --candidate-top MODULE
#   --candidate FILE.. [--param NAME=VALUE].. [--clock PORT].. [--lib FILE]..
#   [--hints DIR] [--threads N]
# writes DIR/verdict.txt as "VERDICT POINTS SECONDS" and exits 0 on a pass alone.

set -uo pipefail

out= top= candidate_top= hints= threads=2 budget=900
golden=() candidate=() params=() clocks=() libs=()
while [ $# -gt 0 ]; do
  case "$1" in
    --out)           out=$2 ;;
    --top)           top=$2 ;;
    --candidate-top) candidate_top=$2 ;;
    --golden)        golden+=("$2") ;;
    --candidate)     candidate+=("$2") ;;
    --param)         params+=(-G "$2") ;;
    --clock)         clocks+=("$2") ;;
    --lib)           libs+=("$2") ;;
    --hints)         hints=$2 ;;
    --threads)       threads=$2 ;;
    *) echo "equiv_check: unknown option $1" >&2; exit 2 ;;
  esac
  shift 2
done

start=$(date +%s)

verdict() {
  echo "$1 ${2:--} $(( $(date +%s) - start ))" > "$out/verdict.txt"
  echo "equiv_check: $top against $candidate_top: $1"
  test "$1" = pass
}

rm -rf "$out"
mkdir -p "$out/in"

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------
# eqcheck refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the real folder with the inputs one folder below.
names=()
for file in "${candidate[@]}"; do
  cp "$file" "$out/in/" || { verdict error; exit; }
  names+=("'in/$(basename "$file")'")
done
if [ -n "$hints" ]; then
  cp -r "$hints" "$out/in/hints" || { verdict error; exit; }
fi

gatesyn ref --top "$top" "${params[@]}" $(printf -- '--lib %s ' "${libs[@]}") \
  --threads "$threads" --findings "$out/in/ref.findings" -o "$out/in/ref.v" "${golden[@]}" \
  > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; verdict error; exit; }

# ------------------------------------------------------------------------------
# Job
# ------------------------------------------------------------------------------
# Two clocks need control_rule off, which leaves glitches and crossings
# unchecked here. The sign-off crossing check covers the crossings.
join() { local IFS=,; echo "$*"; }
quoted() { printf "'%s'\n" "$@"; }
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - [$(join "${names[@]}"), 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$candidate_top'"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  [ ${#clocks[@]} -gt 0 ] && echo "clock: [$(join $(quoted "${clocks[@]}"))]"
  [ ${#clocks[@]} -gt 1 ] && echo "control_rule: off"
  [ -n "$hints" ] && echo "hints: ['in/hints']"
  echo "liberty_files: [$(join $(quoted "${libs[@]}"))]"
  echo "threads: $threads"
  echo "budget_wall_s: $budget"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

# ------------------------------------------------------------------------------
# Proof
# ------------------------------------------------------------------------------
# Only exit 0 passes. 1 is a difference, 2 no answer, and the outer limit
# catches a run that overstays its own budget.
(cd "$(realpath "$out")" && timeout $(( budget + 120 )) eqcheck --config job.yaml > run.log 2>&1)
status=$?
grep -h 'Verdict:' "$out/run.log" | sed 's/^.*Verdict: /equiv_check: /' | cut -c1-400

points=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["comparison"]["compare_points_compared"])' \
         "$out/report.json" 2>/dev/null)
case $status in
  0)   verdict pass "$points" ;;
  1)   verdict differs "$points" ;;
  2)   verdict undecided "$points" ;;
  124) verdict timeout ;;
  *)   verdict "refused:$status" "$points" ;;
esac
