#!/usr/bin/env bash
# Order of the flow's views (tests/flow_order.py) in the plan of `make signoff`,
# from two build folders that hold no real database:
#   empty      nothing built;
#   part_done  the partition built to GDS with its hand-off views (the slow
#              view session has written the final abstract svr_partition.lef)
#              and the top level's netlist, as when the top level is built
#              after the partition.
# Every file that a planned command reads through EXTRA_LIBS, EXTRA_LIBS_SLOW,
# _FAST, _TYPICAL, PARTITION_LEF or ADDITIONAL_GDS must be on disk or made by
# a rule before it. The check is first seen to fail on a case whose view is
# written only as a side effect (tests/cases/flow/order_bad.mk).
set -euo pipefail
out=${1:?usage: flow_order.sh OUTPUT_FOLDER}
project=$(cd "$(dirname "$0")/.." && pwd)
cases=$project/tests/cases/flow
vars=(--var EXTRA_LIBS --var EXTRA_LIBS_SLOW --var EXTRA_LIBS_FAST --var EXTRA_LIBS_TYPICAL
      --var PARTITION_LEF --var ADDITIONAL_GDS)
rm -rf "$out"
mkdir -p "$out"
# make's own flags of a calling make would join these plans
unset MAKEFLAGS MFLAGS MAKELEVEL MAKEOVERRIDES

plan() {  # plan FILE MAKE-ARGUMENTS...: make's plan, which must end well
  local file=$1; shift
  if ! make --no-print-directory -n --debug=b "$@" > "$file" 2>&1; then
    echo "flow_order: make -n $* failed"; tail -5 "$file"; exit 1
  fi
}

# Bad and good cases
for kind in bad good; do
  plan "$out/case_$kind.txt" -f "$cases/order_$kind.mk" OUT="$out/case_$kind"
done
status=0
python3 "$project/tests/flow_order.py" "$out/case_bad.txt" "${vars[@]}" || status=$?
if [ $status -ne 1 ]; then
  echo "flow_order: the bad case gave status $status, expected 1"; exit 1
fi
python3 "$project/tests/flow_order.py" "$out/case_good.txt" "${vars[@]}"

# The flow from an empty build folder
cd "$project"
plan "$out/empty.txt" BUILD="$out/empty" signoff
python3 tests/flow_order.py "$out/empty.txt" "${vars[@]}"

# The flow after the partition: its stage files, then its views, each newer
# than the one before and than every source
build=$out/part_done
part=$build/svr_partition
top=$build/houstonia_svr
mkdir -p "$part" "$top"
now=$(date +%s)
n=0
for file in synth.odb synth.v floorplan.odb pdn.odb scan.odb global_place.odb stitched.odb \
    placed.odb cts.odb global_route.odb route.odb eco.odb eco.spef eco2.odb eco2.spef eco3.odb \
    final.odb final.def final.v final.spef final.gds \
    svr_partition_slow.lib svr_partition_slow_early.lib svr_partition_slow.insertion svr_partition.lef \
    svr_partition_fast.lib svr_partition_fast_early.lib svr_partition_fast.insertion \
    svr_partition_typical.lib svr_partition_typical_early.lib svr_partition_typical.insertion; do
  n=$((n + 1))
  touch -d "@$((now + n))" "$part/$file"
done
touch -d "@$((now + n + 1))" "$top/synth.v"
plan "$out/part_done.txt" BUILD="$build" signoff
python3 tests/flow_order.py "$out/part_done.txt" "${vars[@]}"
echo "flow_order PASS: the bad case fails; the plans from an empty build and after the partition read only views made before them"
