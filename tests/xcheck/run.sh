#!/bin/bash
# Four-state check (Icarus) that no control output is unknown after reset
#   run.sh [--files LIST] [--partition-files LIST]
# A LIST names, one a line, the files to simulate instead of the design's RTL
# (a netlist and its cell models, for example), as paths from the repository or
# absolute. The kit macro and clock gate models in tb/models are always added.
set -u

repository=$(cd "$(dirname "$0")/../.." && pwd)
work=${BUILD:-$repository/build}/xcheck
# seconds for each compile and run, four in all
limit=${XCHECK_TIMEOUT:-30}
cd "$repository"

fail() {
  echo "XCHECK FAIL: $1"
  exit 1
}

top_list=""
partition_list=""
while [ $# -gt 0 ]; do
  case "$1" in
    --files|--partition-files)
      [ $# -ge 2 ] || fail "$1 needs a file list"
      [ "$1" = --files ] && top_list=$2 || partition_list=$2
      shift 2
      ;;
    *) fail "unknown option $1" ;;
  esac
done

# file lists
read_list() {
  sed -e 's/#.*//' -e '/^[[:space:]]*$/d' "$1"
}

for list in $top_list $partition_list; do
  [ -f "$list" ] || fail "file list $list is missing"
done

if [ -n "$top_list" ]; then
  top_files=$(read_list "$top_list")
else
  top_files=$(python3 flow/scripts/rtl_files.py design.json) || fail "design.json unreadable"
fi
if [ -n "$partition_list" ]; then
  partition_files=$(read_list "$partition_list")
else
  partition_files=$(python3 flow/scripts/rtl_files.py designs/svr_partition.json) || fail "designs/svr_partition.json unreadable"
fi
models=$(ls tb/models/*.sv 2>/dev/null)
[ -n "$models" ] || fail "no models in tb/models"

for file in $top_files $partition_files $models tests/xcheck/xcheck_tb.sv tests/xcheck/xcheck_partition_tb.sv; do
  [ -f "$file" ] || fail "$file is missing"
done

rm -rf "$work"
mkdir -p "$work"
start=$(date +%s%N)

# One harness: unroll for Icarus, compile, run, keep the PASS or FAIL line.
# Icarus warns about constant selects in always_comb for every instance, so
# those lines stay in the log only.
simulate() {
  local name=$1
  local harness=$2
  local files=$3
  local sources
  local status

  sources=$(python3 tests/xcheck/unroll_arrays.py "$work/$name/unrolled" $files 2> "$work/$name.unroll.log") \
    || fail "$name: unrolling failed, see $work/$name.unroll.log"
  grep "^note" "$work/$name.unroll.log" | sed "s|^|$name: |" >&2

  timeout "$limit" iverilog -g2012 -o "$work/$name.vvp" -s "$harness" \
    "tests/xcheck/$harness.sv" $sources $models > "$work/$name.compile.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$name: compile timed out after $limit s"
  if [ $status -ne 0 ]; then
    grep -v "sorry: constant selects" "$work/$name.compile.log" | head -20 >&2
    fail "$name: compile error, see $work/$name.compile.log"
  fi

  timeout "$limit" vvp -n "$work/$name.vvp" > "$work/$name.log" 2>&1
  status=$?
  [ $status -eq 124 ] && fail "$name: simulation timed out after $limit s"
  grep -E "^(ERROR|note)" "$work/$name.log" | head -20 >&2
  [ $status -eq 0 ] || fail "$name: vvp exit status $status, see $work/$name.log"
  grep -q "^ERROR" "$work/$name.log" && fail "$(grep -m1 '^FAIL' "$work/$name.log" | sed 's/^FAIL //' | grep . || echo "$name: unknown outputs")"
  grep -q "^PASS" "$work/$name.log" || fail "$name: no verdict, see $work/$name.log"
  grep -m1 "^PASS" "$work/$name.log" | sed 's/^PASS //'
}

# Both harnesses run even when the first fails.
top_result=$(simulate top xcheck_tb "$top_files")
top_status=$?
partition_result=$(simulate partition xcheck_partition_tb "$partition_files")
partition_status=$?
tenths=$(( ($(date +%s%N) - start) / 100000000 ))
seconds="$((tenths / 10)).$((tenths % 10)) s"

if [ $top_status -eq 0 ] && [ $partition_status -eq 0 ]; then
  echo "XCHECK PASS: $top_result; $partition_result ($seconds)"
  exit 0
fi
echo "XCHECK FAIL: ${top_result#XCHECK FAIL: }; ${partition_result#XCHECK FAIL: } ($seconds)"
exit 1
