#!/bin/bash
# Build and run the partition unit bench; fails on any failing or missing run
set -u

repository=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD:-/var/cache/houstonia-svr/scratch/${USER:-unit}/svr_partition_tb}
cd "$repository"

engine=$(ls rtl/svr_fft*.sv 2>/dev/null | grep -v svr_fft_bank_map.sv)
if [ -z "$engine" ] || [ ! -f rtl/svr_fft.sv ]; then
  echo "FAIL: rtl/svr_fft.sv is missing"
  exit 1
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module svr_partition_tb -Mdir "$build" \
  tests/unit/svr_partition_tb.sv \
  rtl/svr_partition.sv rtl/svr_part_ctl.sv rtl/svr_part_fifo.sv \
  rtl/svr_adder.sv rtl/svr_compress.sv rtl/svr_multiplier.sv rtl/svr_bin.sv \
  rtl/svr_fft_bank_map.sv $engine \
  rtl/svr_sram_256x128.sv rtl/svr_clock_gate.sv \
  tb/models/ICGx1_ASAP7_75t_R.sv tb/models/fakeram_256x128.sv > "$build.log" 2>&1
if [ $? -ne 0 ]; then
  tail -20 "$build.log"
  echo "FAIL: build"
  exit 1
fi

# one lane at the front end's rate, four lanes back to back (alone, with a tap update
# every 4,400 and every 2,200 cycles), four lanes paced to 1,100 cycles a block,
# result back-pressure, a reset in mid-traffic, and BIST with stuck read bits
runs=(
  "+test=one_lane +case=tests/cases/partition_basic"
  "+test=one_lane +case=tests/cases/partition_disp"
  "+test=four_lane +blocks=48"
  "+test=four_lane +blocks=48 +update=4400"
  "+test=four_lane +blocks=48 +update=2200"
  "+test=four_lane +blocks=32 +segment=275 +update=4400"
  "+test=one_lane +ready_drop=70 +update=1000"
  "+test=one_lane +reset_at=6000"
  "+test=bist"
)

status=0
for arguments in "${runs[@]}"; do
  echo "== $arguments"
  output=$("$build/Vsvr_partition_tb" $arguments 2>&1)
  echo "$output" | grep -E "^(ERROR|FIGURE|PASS|FAIL)"
  if ! echo "$output" | grep -q "^PASS"; then
    status=1
  fi
done

if [ $status -eq 0 ]; then
  echo "ALL PASS"
else
  echo "FAIL"
fi
exit $status
