#!/bin/bash
# every run of the proposed bench on the RTL with the kit's macro models; each run must print BENCH PASS, print no
# BENCH FAIL, error or failed assertion, and exit 0
set -euo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${PROPOSED_RTL:-$root/rtl}
bench=${PROPOSED_BENCH:-tb/proposed/tb_htj2k_decoder.sv}
work=${PROPOSED_OUT:-$root/build/bench_proposed}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$work"

cd "$root"
sources=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/", 1)[1] for f in json.load(open("design.json"))["files"]))' "$rtl")
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --x-assign unique -j 4 --top-module tb_htj2k_decoder -Mdir "$work/obj" -o bench \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_2P_512x32_c2_bm_bist.v" \
  "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$kit/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tests/proposed_bench/clock_gate_cell.sv $sources "$bench" > "$work/build.log" 2>&1 \
  || { tail -30 "$work/build.log"; echo "bench-proposed: FAIL, the bench did not build"; exit 1; }

# the runs of the locked bench, then the new ones
runs=$(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))')
runs+=$'\n+test=memory_test'
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

status=0
count=0
while read -r arguments; do
  name=$(echo "$arguments" | tr -d '+' | tr ' =' '_-')
  count=$((count + 1))
  run_status=0
  timeout 600 "$work/obj/bench" $arguments +period_ns=$period > "$work/$name.log" 2>&1 || run_status=$?
  if [ $run_status -eq 0 ] && grep -q -x 'BENCH PASS' "$work/$name.log" \
    && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$work/$name.log"; then
    echo "$arguments: BENCH PASS"
  else
    status=1
    echo "$arguments: FAIL, exit $run_status (see $work/$name.log)"
    grep -m 5 -E 'BENCH FAIL|%Error|Assertion' "$work/$name.log" || tail -n 5 "$work/$name.log"
  fi
done <<< "$runs"
echo "bench-proposed: $count runs of $bench"
exit $status
