#!/bin/sh
# Builds the svr_train unit bench and runs it on own vectors of two settings, the model's case and five blocks in a row
set -e
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
work=${1:-$root/build/unit/svr_train}
mkdir -p "$work"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 2 --top-module svr_train_tb -Mdir "$work/obj" \
  "$root"/tb/models/fakeram_256x128.sv "$root"/tb/models/fakeram_256x64.sv \
  "$root"/rtl/svr_sram_256x128.sv "$root"/rtl/svr_sram_256x64.sv \
  "$root"/rtl/svr_adder.sv "$root"/rtl/svr_compress.sv "$root"/rtl/svr_multiplier.sv \
  "$root"/rtl/svr_train_twiddle.sv "$root"/rtl/svr_train_arith.sv "$root"/rtl/svr_train_frame.sv \
  "$root"/rtl/svr_train_transform.sv "$root"/rtl/svr_train_slicer.sv "$root"/rtl/svr_train.sv \
  "$here"/svr_train_tb.sv > "$work/build.log"

status=0
for setting in "1 14 4096 1" "2 20 40000 0"; do
  set -- $setting
  python3 "$here/svr_train_ref.py" "$work/vectors$1" --seed "$1" --step "$2" --spacing "$3" --qam16 "$4"
  "$work/obj/Vsvr_train_tb" "+vectors=$work/vectors$1" | tee "$work/run$1.log"
  grep -q "^PASS svr_train" "$work/run$1.log" || status=1
done
"$work/obj/Vsvr_train_tb" "+model=$root/tests/cases/train_update" | tee "$work/run_model.log"
grep -q "^PASS svr_train" "$work/run_model.log" || status=1
python3 "$here/svr_train_ref.py" "$work/chain" --chain --seed 3 --step 14 --spacing 4096 --qam16 1
"$work/obj/Vsvr_train_tb" "+chain=$work/chain" | tee "$work/run_chain.log"
grep -q "^PASS svr_train" "$work/run_chain.log" || status=1
exit $status
