#!/bin/sh
# builds the inverse-wavelet unit bench and runs the named vector sets (all by default)
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
work="$root/build/wavelet"
mkdir -p "$work"
cases="$*"
if [ -z "$cases" ]; then
  cases="w64_97 w64_53 w64_97_random w240_odd_97 w240_odd_53 w512_53 w48_odd_97 two_53 w480_97 w240_97 field_97"
fi
python3 "$root/tests/unit/gen_wavelet_vectors.py" --out "$work" $cases
kit="${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 4 --top-module wavelet_tb -Mdir "$work/obj" \
  "$root/rtl/htj2k_pkg.sv" "$root/rtl/clock_gate.sv" "$root/tests/unit/models/sg13g2_slgcp_1.sv" \
  "$root/rtl/sram_1p_512x64.sv" \
  "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/rtl/wavelet_scheduler.sv" "$root/rtl/dequantizer.sv" "$root/rtl/horizontal_lifting.sv" \
  "$root/rtl/vertical_lifting.sv" "$root/rtl/lifting_state.sv" "$root/rtl/inverse_wavelet.sv" \
  "$root/tests/unit/wavelet_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }
status=0
for name in $cases; do
  "$work/obj/Vwavelet_tb" +case="$work/$name" $WAVELET_TB_ARGS > "$work/$name.log" 2>&1 || status=1
  grep -E "^(PASS|FAIL|FIGURE|component)" "$work/$name.log" || tail -5 "$work/$name.log"
done
# back-pressure from the sample port, which the credits must absorb
if [ -z "$*" ]; then
  "$work/obj/Vwavelet_tb" +case="$work/w48_odd_97" +ready=70 +watchdog=100000 > "$work/w48_odd_97_stalled.log" 2>&1 \
    || status=1
  grep -E "^(PASS|FAIL)" "$work/w48_odd_97_stalled.log" || tail -5 "$work/w48_odd_97_stalled.log"
fi
exit $status
