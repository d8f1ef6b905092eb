#!/bin/sh
# Unit benches of svr_front, svr_dealer and svr_merge; build output goes to $SCRATCH
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SCRATCH=${SCRATCH:-/var/cache/houstonia-svr/scratch/topdata/unit}
UNITS=${*:-"svr_multiplier svr_front svr_dealer svr_merge"}
mkdir -p "$SCRATCH"
status=0

for unit in $UNITS; do
  work="$SCRATCH/$unit"
  rm -rf "$work"
  mkdir -p "$work"
  sources="$ROOT/rtl/$unit.sv $(ls $ROOT/rtl/${unit}_*.sv 2>/dev/null | tr "\n" " ") $ROOT/rtl/svr_clock_gate.sv $ROOT/tb/models/ICGx1_ASAP7_75t_R.sv"
  plusargs=""
  case $unit in
    svr_multiplier)
      sources="$ROOT/rtl/svr_multiplier.sv $ROOT/rtl/svr_compress.sv $ROOT/rtl/svr_adder.sv"
      ;;
    svr_front)
      sources="$sources $ROOT/rtl/svr_multiplier.sv $ROOT/rtl/svr_compress.sv $ROOT/rtl/svr_adder.sv"
      python3 "$ROOT/tests/unit/svr_front_reference.py" "$work/vectors"
      plusargs="+vectors=$work/vectors"
      ;;
    svr_merge)
      sources="$sources $ROOT/rtl/svr_sram_256x64.sv $ROOT/tb/models/fakeram_256x64.sv"
      ;;
  esac
  verilator --binary --timing -j 2 -Wno-fatal -Wno-WIDTHEXPAND -Wno-WIDTHTRUNC \
    --top-module "${unit}_tb" -Mdir "$work/obj" \
    "$ROOT/tests/unit/${unit}_tb.sv" $sources > "$work/build.log" 2>&1 || {
      echo "FAIL $unit: build, see $work/build.log"
      status=1
      continue
    }
  "$work/obj/V${unit}_tb" $plusargs | tee "$work/run.log"
  grep -q "^PASS" "$work/run.log" || status=1
done

exit $status
