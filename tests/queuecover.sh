#!/bin/bash
# The bench's random runs with monitors bound into the decoder, its job queue and the release queue.
# Usage: tests/queuecover.sh [-b build folder] [-r plusargs]... [-s rtl/file.sv=replacement.sv or .patch]... [project root].
# Each run must pass, fill both queues and, in section 0, raise hold for a third open lookup alone. -r
# replaces the random runs of design.json. Exits non-zero if a run fails or misses one of the three, or on a missing tool or file.
set -euo pipefail

build=""
runs=()
swaps=()
while getopts "b:r:s:" option; do
  case "$option" in
    b) build="$OPTARG" ;;
    r) runs+=("$OPTARG") ;;
    s) swaps+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
build=$(mkdir -p "${build:-$root/build/queuecover}" && cd "${build:-$root/build/queuecover}" && pwd)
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
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' \
  "$root/design.json")
[ "${#rtl[@]}" -gt 0 ] && [ "${#bench[@]}" -gt 0 ] || { echo "queuecover: no RTL or bench files in design.json" >&2; exit 1; }
rtl=("${rtl[@]/#/$root/}")
source "$root/tests/rtl_swap.sh"
swap_rtl queuecover "$build" ${swaps[@]+"${swaps[@]}"}
if [ "${#runs[@]}" -eq 0 ]; then
  mapfile -t runs < <(python3 -c 'import json, sys; print("\n".join(p for p in json.load(open(sys.argv[1]))["bench"]["plusargs"] if "test=random" in p))' \
    "$root/design.json")
fi
[ "${#runs[@]}" -gt 0 ] || { echo "queuecover: no random run in design.json" >&2; exit 1; }
sources=("${rtl[@]}" "${bench[@]/#/$root/}" "$root/tests/queuecover/aswan_queue_cover.sv")
for file in "${models[@]}" "${sources[@]}"; do
  [ -f "$file" ] || { echo "queuecover: missing $file" >&2; exit 1; }
done

# BUILD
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
  grep '^COVER [a-z ]* [0-9]* times, ' "$log" || true
  if ! tail -n 20 "$log" | grep -q '^BENCH PASS$'; then
    grep -m 1 -e '%Error' -e '^BENCH FAIL' "$log" || true
    echo "QUEUECOVER FAIL ${runs[$index]}: the run did not pass, see $log"
    status=1
  fi
  for queue in "job queue" "release queue"; do
    if ! grep -q "^COVER $queue full [0-9]* times, " "$log"; then
      echo "QUEUECOVER FAIL ${runs[$index]}: no count of the $queue"
      status=1
    elif ! grep -q "^COVER $queue full [1-9]" "$log"; then
      echo "QUEUECOVER FAIL ${runs[$index]}: the $queue was never full"
      status=1
    fi
  done

  # Section 0 sends its packets at fixed cycles for this hold, whatever the
  # seed, so it is counted there and not in the seeded sections after it.
  if ! grep -q '^section 0 at cycle ' "$log"; then
    echo "QUEUECOVER FAIL ${runs[$index]}: no section 0 in the run"
    status=1
  else
    held=$(awk '/^section 0 at cycle / { inside = 1; next }
                /^section [0-9a-f]+ at cycle / { inside = 0 }
                inside && /^COVER hold for a third lookup at cycle / { count++ }
                END { print count + 0 }' "$log")
    echo "COVER hold for a third lookup in section 0: $held times"
    if [ "$held" -eq 0 ]; then
      echo "QUEUECOVER FAIL ${runs[$index]}: hold never rose for a third lookup alone in section 0"
      status=1
    fi
  fi
done
[ "$status" -eq 0 ] && echo "QUEUECOVER PASS"
exit "$status"
