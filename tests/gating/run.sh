#!/bin/bash
# the testbench's runs with every RTL clock gate held open, under a monitor that fails on any register behind a
# gate that changes in a cycle whose enable is low
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${GATING_RTL:-$root/rtl}
work=${GATING_OUT:-$root/build/gating}
bench=${GATING_BENCH:-tb/tb_htj2k_decoder.sv}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

cd "$root"
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))' "$rtl")
python3 tests/gating/monitor.py --top htj2k_decoder --work "$work" --out "$work/gating_monitor.sv" $sources

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j 4 --top-module tb_htj2k_decoder -Mdir "$work/obj" -o bench \
  tests/gating/open_gate.sv "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  $sources "$bench" "$work/gating_monitor.sv" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "gating: FAIL, the bench did not build"; exit 1; }

status=0
while read -r arguments; do
  name=$(echo "$arguments" | tr -d '+' | tr ' =' '_-')
  timeout 1200 "$work/obj/bench" $arguments +period_ns=8.474 > "$work/$name.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$work/$name.log" && grep -q '^GATING PASS' "$work/$name.log"; then
    echo "$arguments: BENCH PASS, GATING PASS"
  else
    status=1
    echo "$arguments: FAIL (see $work/$name.log)"
    grep -m 5 -E '^(BENCH FAIL|GATING)' "$work/$name.log" || tail -5 "$work/$name.log"
  fi
  grep '^gating:' "$work/$name.log" | sed 's/^/  /' || true
done < <(if [ -n "${GATING_TESTS:-}" ]; then echo "$GATING_TESTS"; else
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))'; fi)
exit $status
