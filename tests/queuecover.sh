#!/bin/bash
# The bench's random runs with a monitor bound into the decoder's job queue and the release queue; each must fill both.
# Usage: tests/queuecover.sh [project root]. Exits non-zero if a run fails or leaves a queue never full.
set -euo pipefail

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
build="$root/build/queuecover"
sram="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"

for tool in verilator python3; do
  command -v "$tool" > /dev/null || { echo "queuecover: $tool not found" >&2; exit 1; }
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
mapfile -t sources < <(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print("\n".join(d["files"] + d["bench"]["files"]))' \
  "$root/design.json")
mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=random" in p))' \
  "$root/design.json")
[ "${#runs[@]}" -gt 0 ] || { echo "queuecover: no random run in design.json" >&2; exit 1; }
sources=("${sources[@]/#/$root/}" "$root/tests/queuecover/aswan_queue_cover.sv")
for file in "${models[@]}" "${sources[@]}"; do
  [ -f "$file" ] || { echo "queuecover: missing $file" >&2; exit 1; }
done

# BUILD
mkdir -p "$build"
rm -rf "$build/obj"
verilator --binary --timing -j 2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module aswan_rohcd_tb -Mdir "$build/obj" -o bench "${models[@]}" "${sources[@]}" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; echo "queuecover: build failed, see $build/build.log" >&2; exit 1; }

# RUNS
status=0
for index in "${!runs[@]}"; do
  log="$build/run$index.log"
  read -r -a args <<< "${runs[$index]}"
  (cd "$root" && "$build/obj/bench" "${args[@]}" > "$log" 2>&1) || true
  echo "${runs[$index]}:"
  grep '^COVER' "$log" || true
  if ! tail -n 20 "$log" | grep -q '^BENCH PASS$'; then
    echo "QUEUECOVER FAIL ${runs[$index]}: the run did not pass, see $log"
    status=1
  fi
  for queue in "job queue" "release queue"; do
    if ! grep -q "^COVER $queue full [1-9]" "$log"; then
      echo "QUEUECOVER FAIL ${runs[$index]}: the $queue was never full"
      status=1
    fi
  done
done
[ "$status" -eq 0 ] && echo "QUEUECOVER PASS"
exit "$status"
