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
verilator --binary --timing -Wno-fatal -Wno-WIDTH -Wno-UNUSED -j 4 --top-module wavelet_tb -Mdir "$work/obj" \
  "$work/htj2k_pkg.sv" "$work/sram_1p_512x64.sv" \
  "$root/rtl/wavelet_scheduler.sv" "$root/rtl/dequantizer.sv" "$root/rtl/horizontal_lifting.sv" \
  "$root/rtl/vertical_lifting.sv" "$root/rtl/lifting_state.sv" "$root/rtl/inverse_wavelet.sv" \
  "$root/tests/unit/wavelet_tb.sv" > "$work/build.log" 2>&1 || { tail -40 "$work/build.log"; exit 1; }
status=0
for name in $cases; do
  "$work/obj/Vwavelet_tb" +case="$work/$name" $WAVELET_TB_ARGS > "$work/$name.log" 2>&1 || status=1
  grep -E "^(PASS|FAIL|FIGURE|component)" "$work/$name.log" || tail -5 "$work/$name.log"
done
exit $status
