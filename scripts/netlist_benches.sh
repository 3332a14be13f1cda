#!/usr/bin/env bash
# ==========================================================================
# netlist_benches.sh : extra testbenches on a routed netlist
# ==========================================================================

set -euo pipefail
cd "$(dirname "$0")/.."

netlist=
design=
out=
limit=900
benches=()
extra=()
while [ $# -gt 0 ]; do
  case "$1" in
    --netlist) netlist=$2; shift ;;
    --design)  design=$2; shift ;;
    --out)     out=$2; shift ;;
    --timeout) limit=$2; shift ;;
    --plusarg) extra+=("$2"); shift ;;
    -*)        echo "netlist_benches: unknown argument $1" >&2; exit 2 ;;
    *)         benches+=("$1") ;;
  esac
  shift
done
for input in "$netlist" "$design"; do
  test -s "$input" || { echo "netlist_benches: FAIL, no file '$input'" >&2; exit 2; }
done
test -n "$out" && [ ${#benches[@]} -gt 0 ] || { echo "netlist_benches: FAIL, no --out or no bench" >&2; exit 2; }
rm -rf "$out"
mkdir -p "$out"

# ----------------------------------------------------------------------------
# Cell and SRAM models
# ----------------------------------------------------------------------------

scripts/sim_models.sh "$out/models" "$netlist" > "$out/models.log"

# ----------------------------------------------------------------------------
# Bench sources and runs
# ----------------------------------------------------------------------------

# The benches are those of the sign-off configurations. The model reads the
# RTL's packages, and the netlist stands in for every RTL module.
bench_field() {
  python3 - "$1" "$2" "$design" <<'EOF'
import glob
import json
import sys
import tomllib

field, top, design = sys.argv[1:]
found = [bench for path in sorted(glob.glob("signoff/*.toml"))
         for bench in tomllib.load(open(path, "rb")).get("extra_bench", []) if bench["top"] == top]
if not found:
    sys.exit(f"netlist_benches: no sign-off configuration has the bench {top}")
if field == "files":
    packages = [path for path in json.load(open(design))["files"] if path.endswith("_pkg.sv")]
    print("\n".join(packages + found[0]["files"]))
elif field == "runs":
    print("\n".join(found[0]["plusargs"]))
elif field == "period":
    print(json.load(open(design))["clocks"][0]["period_ns"])
EOF
}

period=$(bench_field period "${benches[0]}")
failed=0
total=0
for top in "${benches[@]}"; do
  list=$out/$top.f
  {
    printf '%s\n' "$out/models/cells.v" "$out/models/sram.v" "$netlist"
    bench_field files "$top"
  } > "$list"
  mapfile -t runs < <(bench_field runs "$top")
  test ${#runs[@]} -gt 0 || { echo "netlist_benches: $top lists no run" >&2; exit 2; }

  for run in "${runs[@]}"; do
    name=$top.$(echo "$run" | tr -d '+' | tr '=' '_')
    log=$out/$name.log
    start=$(date +%s)
    status=0
    # shellcheck disable=SC2086
    timeout "$limit" tools/verify_sim.sh "$list" "$top" $run "${extra[@]}" +period_ns="$period" > "$log" 2>&1 || status=$?
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
    if [ "$status" -eq 124 ]; then
      verdict="time-out after $limit s"
    elif [ "$status" -ne 0 ] && [ "$verdict" = "BENCH PASS" ]; then
      verdict="exit $status after BENCH PASS"
    elif grep -q '^BENCH FAIL' "$log"; then
      verdict="BENCH FAIL"
    fi
    total=$((total + 1))
    printf '%-48s %4d s  %s\n' "$name" "$(( $(date +%s) - start ))" "${verdict:-no verdict, exit $status}"
    if [ "$verdict" != "BENCH PASS" ]; then
      failed=$((failed + 1))
      grep -m 5 -E 'FAIL|[Ee]rror' "$log" | sed 's/^/    /' || true
    fi
  done
done

echo "netlist_benches: $total runs at $period ns on $netlist, $failed failed"
[ "$failed" -eq 0 ]
