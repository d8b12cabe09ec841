#!/usr/bin/env bash
# Build the testbench and run some or all of its runs
set -euo pipefail
cd "$(dirname "$0")/.."

build=${BUILD_DIR:-build/bench/sim}
runs=(
  "+test=workload"
  "+test=resets +seed=3 +verilator+rand+reset+2 +verilator+seed+3"
  "+test=stall"
  "+test=short"
  "+test=bist"
  "+test=high_snr"
  "+test=edge"
  "+test=registers"
  "+test=flush"
  "+test=backpressure"
  "+test=resets +seed=8 +verilator+rand+reset+2 +verilator+seed+8"
  "+test=limits"
)
period_ns=6.45

# Take the RTL from design.json, or from the files given in RTL_FILES
if [[ -n "${RTL_FILES:-}" ]]; then
  read -r -a rtl <<< "$RTL_FILES"
elif [[ -f design.json ]]; then
  mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
else
  echo "no design.json and no RTL_FILES" >&2
  exit 2
fi

defines=()
if [[ -f design.json ]]; then
  mapfile -t defines < <(python3 -c 'import json; print("\n".join("+define+" + d for d in json.load(open("design.json")).get("defines", [])))')
fi

# Models: the kit's SRAM arrays, the project's two-port model with its collision check, and the kept kit cells
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
mkdir -p "$build"
models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
  tb/models/RM_IHPSG13_2P_256x32_c2_bm_bist.sv
  tb/models/sg13g2_slgcp_1.sv
  tb/models/sg13g2_mux2_1.sv
)
[[ "${KIT_MODELS:-1}" == 0 ]] && models=()

echo "building the testbench in $build"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 "${defines[@]}" \
  --top-module harbor_eq_tb -Mdir "$build" -o harbor_eq_tb \
  "${rtl[@]}" "${models[@]}" tb/harbor_eq_tb.sv > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }

# Select runs by name, or run them all
selected=()
if [[ $# -gt 0 ]]; then
  for name in "$@"; do
    for run in "${runs[@]}"; do
      [[ "$run" == "+test=$name"* ]] && selected+=("$run")
    done
  done
else
  selected=("${runs[@]}")
fi

status=0
total=0
for run in "${selected[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  short=$(echo "$name" | sed 's/^test=//; s/,verilator.*//; s/,/_/g')
  log="$build/$short.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/harbor_eq_tb" $run +period_ns=$period_ns > "$log" 2>&1 || true
  end=$(date +%s.%N)
  seconds=$(echo "$end - $start" | bc)
  total=$(echo "$total + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -1)
  if [[ "$last" == "BENCH PASS" ]] && ! grep -q "BENCH FAIL" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    status=1
  fi
  printf '%-14s %-5s %6.2f s  %s\n' "$short" "$verdict" "$seconds" "$log"
  grep '^FIGURE' "$log" | sed 's/^/           /' || true
  grep -m 5 'error:' "$log" | sed 's/^/           /' || true
done
printf 'total %.2f s\n' "$total"
exit $status
