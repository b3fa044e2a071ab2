#!/usr/bin/env bash
# usage: tests/latency/run.sh [+threshold=N]
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=${LATENCY_RTL:-rtl}
out=${LATENCY_OUT:-build/latency}
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module latency_tb -Mdir "$out/obj" \
  "$rtl/htj2k_pkg.sv" $(ls "$rtl"/*.sv | grep -v htj2k_pkg) \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tests/latency/latency_tb.sv -o latency_tb > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

"$out/obj/latency_tb" +period_ns=8.474 "$@" | tee "$out/run.log"
tail -n 5 "$out/run.log" | grep -q '^LATENCY PASS$'
