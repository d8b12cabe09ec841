#!/usr/bin/env bash
# Run the workload with another SOLVER_LANES default and print its solve time
set -euo pipefail
cd "$(dirname "$0")/.."

lanes=${1:-5}
copy=build/bench/lanes_$lanes

# Copy the RTL and change the default of the lane count
echo "copying the RTL to $copy with SOLVER_LANES = $lanes"
rm -rf "$copy"
mkdir -p "$copy/rtl"
cp rtl/*.sv "$copy/rtl/"
sed -i -E "s/(parameter int SOLVER_LANES = )[0-9]+/\1$lanes/" "$copy/rtl/harbor_eq.sv"
if ! grep -q "parameter int SOLVER_LANES = $lanes\b" "$copy/rtl/harbor_eq.sv"; then
  echo "no SOLVER_LANES default in rtl/harbor_eq.sv" >&2
  exit 1
fi

# Build and run the workload on the copy
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
rtl=("${rtl[@]/#rtl\//$copy/rtl/}")
echo "running the workload at $lanes lanes"
BUILD_DIR=$copy/sim RTL_FILES="${rtl[*]}" tests/run_bench.sh workload || true
log=$copy/sim/workload.log
if ! grep -q "^FIGURE solver_lanes $lanes$" "$log"; then
  echo "STATUS.SOLVER_LANES does not show $lanes lanes"
  exit 1
fi
last=$(grep -v '^- ' "$log" | tail -1)
if [[ "$last" != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$log"; then
  echo "workload at $lanes lanes failed, see $log"
  exit 1
fi
grep "waited for the solver" "$log" || true

# Hold the worst tap latency to the bound at this lane count
solve=$(awk '$1 == "FIGURE" && $2 == "solve_cycles" {print $3}' "$log")
bound=$(( 18000 - 1600 * ( (lanes < 3 ? 3 : lanes > 8 ? 8 : lanes) - 3 ) ))
if [[ -z "$solve" ]] || (( solve > bound )); then
  echo "workload at $lanes lanes: solve_cycles ${solve:-missing} against a bound of $bound"
  exit 1
fi
echo "workload at $lanes lanes passed, solve_cycles $solve within $bound"
