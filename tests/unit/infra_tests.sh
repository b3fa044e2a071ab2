#!/bin/bash
# unit tests of ingest, block order, register crossing and output stage (Verilator)
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/infra
rtl=$root/rtl
unit=$root/tests/unit
mkdir -p "$build"
passed=0
failed=0

run() {
  local name=$1
  shift
  if timeout 900 "$@" > "$build/$name.log" 2>&1 && grep -q '^PASS' "$build/$name.log"; then
    passed=$((passed + 1))
    echo "PASS $name: $(grep -E '^[a-z_]+:|^reg_crossing' "$build/$name.log" | tail -1)"
  else
    failed=$((failed + 1))
    echo "FAIL $name (see $build/$name.log)"
  fi
}

compile() {
  local name=$1
  local top=$2
  shift 2
  mkdir -p "$build/$name"
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique \
    --x-assign unique -j 4 --top-module "$top" -Mdir "$build/$name/obj" "$@" > "$build/$name/build.log" 2>&1
}

compile block_order block_order_tb $rtl/htj2k_pkg.sv $rtl/block_order.sv $unit/block_order_tb.sv &&
  python3 $unit/gen_block_order_cases.py "$build/block_order/cases.txt" 12 1
run block_order "$build/block_order/obj/Vblock_order_tb" +cases="$build/block_order/cases.txt"

compile ingest segment_ingest_tb $rtl/htj2k_pkg.sv $rtl/block_order.sv $rtl/clock_gate.sv \
  $unit/models/sg13g2_slgcp_1.sv $rtl/segment_ingest.sv $unit/segment_ingest_tb.sv &&
  python3 $unit/gen_ingest_cases.py "$build/ingest/cases.txt" 1
run ingest "$build/ingest/obj/Vsegment_ingest_tb" +cases="$build/ingest/cases.txt"

compile output output_stage_tb $rtl/htj2k_pkg.sv $rtl/clock_gate.sv $unit/models/sg13g2_slgcp_1.sv $rtl/output_stage.sv \
  $unit/output_stage_tb.sv && python3 $unit/gen_output_cases.py "$build/output/cases.txt" 1
run output "$build/output/obj/Voutput_stage_tb" +cases="$build/output/cases.txt"

compile reg_crossing reg_crossing_tb $rtl/htj2k_pkg.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv $rtl/reg_port.sv \
  $rtl/reg_bridge.sv $rtl/reg_file.sv $unit/reg_crossing_tb.sv
for phase in 0 3 7 11 15 19; do
  run reg_crossing_phase$phase "$build/reg_crossing/obj/Vreg_crossing_tb" +phase=$phase \
    +verilator+rand+reset+2 +verilator+seed+$((phase + 1))
  run reg_crossing_slow_main_phase$phase "$build/reg_crossing/obj/Vreg_crossing_tb" +phase=$phase +slow_main \
    +verilator+rand+reset+2 +verilator+seed+$((phase + 11))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
