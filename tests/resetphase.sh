#!/bin/bash
# Core and fabric resets at random phases of core_clk (Verilator), and the reset structure of the RTL (Yosys).
# Usage: tests/resetphase.sh [-b build folder] [-s rtl/file.sv=replacement.sv or .patch]... [project root].
# Exits non-zero on any failure, a missing tool or a missing file.
set -euo pipefail

build=""
swaps=()
while getopts "b:s:" option; do
  case "$option" in
    b) build="$OPTARG" ;;
    s) swaps+=("$OPTARG") ;;
    *) exit 2 ;;
  esac
done
shift $((OPTIND - 1))

root=$(cd "${1:-$(dirname "$0")/..}" && pwd)
build=$(mkdir -p "${build:-$root/build/resetphase}" && cd "${build:-$root/build/resetphase}" && pwd)
kit="${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref"
seed="${RESETPHASE_SEED:-1}"

for tool in verilator yosys python3; do
  command -v "$tool" > /dev/null || { echo "resetphase: $tool not found" >&2; exit 1; }
done

# RTL FILES
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
  "$root/design.json")
[ "${#rtl[@]}" -gt 0 ] || { echo "resetphase: no RTL files in design.json" >&2; exit 1; }
rtl=("${rtl[@]/#/$root/}")
source "$root/tests/rtl_swap.sh"
swap_rtl resetphase "$build" ${swaps[@]+"${swaps[@]}"}

models=(
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x16_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  "$root/tests/xcheck/sg13g2_slgcp_1.v"
)
bench=(
  "$root/tb/aswan_axi_dram.sv"
  "$root/tb/aswan_ahb_master.sv"
  "$root/tests/resetphase/aswan_resetphase_tb.sv"
)
liberty=("$kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib")
for macro in 512x64 256x16 256x48 256x32; do
  liberty+=("$kit/sg13g2_sram/lib/RM_IHPSG13_1P_${macro}_c2_bm_bist_typ_1p20V_25C.lib")
done
for file in "${models[@]}" "${bench[@]}" "${rtl[@]}" "${liberty[@]}" "$root/tests/resetphase/structure.ys"; do
  [ -f "$file" ] || { echo "resetphase: missing $file" >&2; exit 1; }
done

# SIMULATION
status=0
rm -rf "$build/obj"
if verilator --binary --timing -j 4 -O2 -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
     --top-module aswan_resetphase_tb -Mdir "$build/obj" -o resetphase \
     "${models[@]}" "${rtl[@]}" "${bench[@]}" > "$build/build.log" 2>&1; then
  "$build/obj/resetphase" +seed="$seed" +verilator+seed+"$seed" > "$build/resetphase.log" 2>&1 || status=1
  grep '^RESETPHASE' "$build/resetphase.log" || true
  if [ "$(grep -c '^RESETPHASE PASS$' "$build/resetphase.log")" -ne 1 ] \
     || grep -q '^RESETPHASE FAIL' "$build/resetphase.log"; then
    status=1
  fi
else
  tail -n 20 "$build/build.log"
  echo "RESETPHASE FAIL build: see $build/build.log"
  status=1
fi

# STRUCTURE
reads="read_liberty -lib ${liberty[0]}"
for file in "${liberty[@]:1}"; do
  reads="$reads; read_liberty -lib $file"
done
if yosys -q -l "$build/structure.log" -p "$reads; read_slang ${rtl[*]} --top aswan_rohcd; script $root/tests/resetphase/structure.ys" \
     > /dev/null 2>&1 && grep -q '^RESETPHASE STRUCTURE PASS' "$build/structure.log"; then
  echo "RESETPHASE STRUCTURE PASS"
else
  grep -A 3 '^RESETPHASE STRUCTURE' "$build/structure.log" | grep -v '^--$' | head -n 24 || true
  grep '^ERROR' "$build/structure.log" || true
  echo "RESETPHASE STRUCTURE FAIL: see $build/structure.log"
  status=1
fi

[ "$status" -eq 0 ] || { echo "resetphase: failed" >&2; exit 1; }
