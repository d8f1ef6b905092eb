#!/bin/sh
# Unit benches of svr_regs, svr_mbist and svr_clocks; build output goes to $SCRATCH
set -e
ROOT=$(cd "$(dirname "$0")/../.." && pwd)
SCRATCH=${SCRATCH:-/var/cache/houstonia-svr/scratch/topctl/unit}
RTL=${RTL:-$ROOT/rtl}
BENCHES=${*:-"svr_regs svr_mbist"}
mkdir -p "$SCRATCH"
status=0

control="$RTL/svr_regs.sv $RTL/svr_regs_front.sv $RTL/svr_regs_core.sv $RTL/svr_clocks.sv $RTL/svr_mbist.sv"
shared="$ROOT/rtl/svr_sync.sv $ROOT/rtl/svr_clock_gate.sv $ROOT/tb/models/ICGx1_ASAP7_75t_R.sv"
memories="$ROOT/tests/unit/svr_mbist_stub_part.sv $ROOT/rtl/svr_sram_256x128.sv $ROOT/rtl/svr_sram_256x64.sv"
memories="$memories $ROOT/tb/models/fakeram_256x128.sv $ROOT/tb/models/fakeram_256x64.sv"

for bench in $BENCHES; do
  work="$SCRATCH/$bench"
  rm -rf "$work"
  mkdir -p "$work"
  sources="$control $shared"
  if [ "$bench" = svr_mbist ]; then
    sources="$sources $memories"
  fi
  verilator --binary --timing -j 2 -Wno-INITIALDLY -Wno-MULTIDRIVEN \
    --top-module "${bench}_tb" -Mdir "$work/obj" \
    "$ROOT/tests/unit/${bench}_tb.sv" $sources > "$work/build.log" 2>&1 || {
      echo "FAIL $bench: build, see $work/build.log"
      status=1
      continue
    }
  "$work/obj/V${bench}_tb" > "$work/run.log" 2>&1 || true
  grep -E "ERROR|PASS|Fatal" "$work/run.log" | head -20
  grep -q "^${bench}_tb PASS" "$work/run.log" || status=1
done

exit $status
