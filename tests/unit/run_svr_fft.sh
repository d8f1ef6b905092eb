#!/bin/sh
# svr_fft unit testbench, two-state in Verilator and four-state in Icarus; the output folder is the first argument
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/unit/svr_fft}
mkdir -p "$out"

python3 "$root/tests/unit/svr_fft_reference.py" "$out/svr_fft_input.hex" "$out/svr_fft_expect.hex"

sources="$root/tests/unit/svr_fft_tb.sv $root/rtl/svr_fft.sv $root/rtl/svr_fft_bank_map.sv
  $root/rtl/svr_fft_butterfly.sv $root/rtl/svr_fft_twiddle.sv $root/rtl/svr_fft_twiddle_rom.sv
  $root/rtl/svr_multiplier.sv $root/rtl/svr_compress.sv $root/rtl/svr_adder.sv
  $root/rtl/svr_sram_256x128.sv $root/rtl/svr_clock_gate.sv $root/tb/models/fakeram_256x128.sv
  $root/tb/models/ICGx1_ASAP7_75t_R.sv"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module svr_fft_tb -Mdir "$out/obj_dir" -o svr_fft_tb \
  $sources > "$out/build.log" 2>&1 || { tail -30 "$out/build.log"; exit 1; }
"$out/obj_dir/svr_fft_tb" +vectors="$out"

iverilog -g2012 -s svr_fft_tb -o "$out/svr_fft_tb.vvp" $sources 2> "$out/icarus.log" || { cat "$out/icarus.log"; exit 1; }
vvp -n "$out/svr_fft_tb.vvp" +vectors="$out"
