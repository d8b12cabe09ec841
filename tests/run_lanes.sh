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

# Build from the file list and defines of design.json
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t defines < <(python3 -c 'import json; print("\n".join("+define+" + d for d in json.load(open("design.json")).get("defines", [])))')
rtl=("${rtl[@]/#rtl\//$copy/rtl/}")
echo "building the testbench in $copy/sim"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${defines[@]}" \
  --top-module harbor_eq_tb -Mdir "$copy/sim" -o harbor_eq_tb \
  "${rtl[@]}" tb/harbor_eq_tb.sv > "$copy/build.log" 2>&1 || { tail -40 "$copy/build.log"; exit 1; }

# Run the workload
echo "running the workload at $lanes lanes"
"$copy/sim/harbor_eq_tb" +test=workload +period_ns=6.45 > "$copy/workload.log" 2>&1 || true
grep -E "^FIGURE|error:|waited" "$copy/workload.log" || true
last=$(grep -v '^- ' "$copy/workload.log" | tail -1)
if ! grep -q "^FIGURE solver_lanes $lanes$" "$copy/workload.log"; then
  echo "STATUS.SOLVER_LANES does not show $lanes lanes"
  exit 1
fi
if [[ "$last" != "BENCH PASS" ]] || grep -q "BENCH FAIL" "$copy/workload.log"; then
  echo "workload at $lanes lanes failed, see $copy/workload.log"
  exit 1
fi
echo "workload at $lanes lanes passed"
