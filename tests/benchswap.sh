#!/bin/bash
# One run of the top-level bench (Verilator) with RTL files of design.json replaced by copies.
# Usage: tests/benchswap.sh -b build folder [-s rtl/file.sv=replacement.sv or .patch]... [-p plusargs] [project root].
# Prints the run's BENCH lines and exits non-zero unless the run ends with BENCH PASS.
set -euo pipefail

build=""
plusargs="+test=registers"
swaps=()
while getopts "b:p:s:" option; do
  case "$option" in
    b) build="$OPTARG" ;;
    p) plusargs="$OPTARG" ;;
    s) swaps+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))
[ -n "$build" ] || { echo "benchswap: no build folder given" >&2; exit 2; }

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
build=$(mkdir -p "$build" && cd "$build" && pwd)
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "benchswap: $tool not found" >&2; exit 1; }
done

# FILES
models=(
  "$sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$sram/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$sram/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$root/tests/xcheck/sg13g2_slgcp_1.v"
)
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$root/design.json")
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || { echo "benchswap: no files in design.json" >&2; exit 1; }
rtl=("${rtl[@]/#/$root/}")
bench=("${bench[@]/#/$root/}")
source "$root/tests/rtl_swap.sh"
swap_rtl benchswap "$build" ${swaps[@]+"${swaps[@]}"}
for file in "${models[@]}" "${rtl[@]}" "${bench[@]}"; do
  [ -f "$file" ] || { echo "benchswap: missing $file" >&2; exit 1; }
done

# BUILD
rm -rf "$build/obj"
verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module aswan_rohcd_tb -Mdir "$build/obj" -o bench "${models[@]}" "${rtl[@]}" "${bench[@]}" \
  > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; echo "benchswap: build failed, see $build/build.log" >&2; exit 1; }

# RUN
read -r -a args <<< "$plusargs"
status=0
(cd "$root" && "$build/obj/bench" "${args[@]}" > "$build/run.log" 2>&1) || status=1
grep '^BENCH' "$build/run.log" || true
if ! grep -q '^BENCH PASS$' "$build/run.log" || grep -q '^BENCH FAIL' "$build/run.log"; then
  status=1
fi
exit "$status"
