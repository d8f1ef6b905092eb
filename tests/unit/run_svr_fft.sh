#!/bin/sh
# Build and run the svr_fft unit testbench; the output folder is the first argument
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/svr_fft}
mkdir -p "$out"

python3 "$root/tests/unit/svr_fft_reference.py" "$out/svr_fft_input.hex" "$out/svr_fft_expect.hex"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module svr_fft_tb -Mdir "$out/obj_dir" -o svr_fft_tb \
  "$root/tests/unit/svr_fft_tb.sv" \
  "$root"/rtl/svr_fft*.sv \
  "$root/rtl/svr_sram_256x128.sv" \
  "$root/rtl/svr_clock_gate.sv" \
  "$root"/tb/models/*.sv > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }

"$out/obj_dir/svr_fft_tb" +vectors="$out"
