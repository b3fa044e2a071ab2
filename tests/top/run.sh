#!/usr/bin/env bash
# usage: tests/top/run.sh [RUN_LIST], one run a line: a name, then the testbench's plusargs
set -euo pipefail
cd "$(dirname "$0")/../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
rtl=${TOP_RTL:-rtl}
out=${TOP_OUT:-build/top}
runs=${1:-tests/cases/top/runs.txt}
test -f "$runs" || { echo "top: no run list $runs"; exit 1; }
mkdir -p "$out"

verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module top_tb -Mdir "$out/obj" \
  "$rtl/htj2k_pkg.sv" $(ls "$rtl"/*.sv | grep -v htj2k_pkg) \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
  tests/top/top_tb.sv -o top_tb > "$out/build.log" 2>&1 || { tail -20 "$out/build.log"; exit 1; }

period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
passed=0
failed=0
while read -r name arguments; do
  case "$name" in ''|'#'*) continue ;; esac
  status=0
  "$out/obj/top_tb" +period_ns="$period" $arguments < /dev/null > "$out/$name.log" 2>&1 || status=$?
  if [ $status -eq 0 ] && grep -q '^TOP PASS$' "$out/$name.log" && ! grep -q '^TOP FAIL' "$out/$name.log"; then
    passed=$((passed + 1))
    result=PASS
  else
    failed=$((failed + 1))
    result=FAIL
  fi
  echo "$name: $result ($out/$name.log)"
  grep -E '^(gap|component|ERROR_COUNT|BLOCK_COUNT|LINE_COUNT|FIGURE|TOP FAIL)' "$out/$name.log" | sed 's/^/  /'
done < "$runs"
echo "top: $passed passed, $failed failed"
test $failed -eq 0 && test $passed -gt 0
