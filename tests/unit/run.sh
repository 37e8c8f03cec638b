#!/bin/sh
# Unit testbenches of the replay tracker, send counters and key epoch control
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${RTL:-$root/rtl/state}
build=${BUILD:-$root/build/murphi/unit}
seed=${SEED:-1}
# UNIT_STUB=1 runs the benches against behavioural stand-ins, which have no
# ECC, so the cases that inject errors are left out.
stub=${UNIT_STUB:-0}
mkdir -p "$build"

passed=0
failed=0

# run NAME TOP CASE-PREFIX [VERILATOR-OPTION...]
run() {
  name=$1
  top=$2
  prefix=$3
  shift 3
  defines=
  if [ "$stub" = 1 ]; then
    ls "$root"/tests/cases/"$prefix"_*.txt 2>/dev/null | grep -v '_ecc\.txt$' > "$build/$name.cases"
    defines=+define+UNIT_STUB
  else
    ls "$root"/tests/cases/"$prefix"_*.txt > "$build/$name.cases" 2>/dev/null
  fi
  if [ ! -s "$build/$name.cases" ]; then
    echo "FAIL $name: no cases ${prefix}_*"
    failed=$((failed + 1))
    return
  fi
  if ! timeout 600 verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style \
       --top-module "$top" -Mdir "$build/$name" $defines "$@" \
       "$root"/rtl/common/tse_pkg.sv "$root"/rtl/common/secded.sv "$root"/rtl/common/ram.sv \
       "$root"/rtl/common/sync.sv "$rtl"/*.sv "$root/tests/unit/$top.sv" \
       > "$build/$name.build.log" 2>&1; then
    echo "FAIL $name: does not build, see $build/$name.build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$build/$name/V$top" +cases="$build/$name.cases" +seed="$seed" > "$build/$name.log" 2>&1
  status=$?
  summary=$(grep -E "^$top: " "$build/$name.log" | tail -1)
  if [ "$status" -eq 0 ] && grep -q "^PASS $top" "$build/$name.log"; then
    echo "PASS $name: $summary"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $(grep -m1 -E 'ERROR|%Error' "$build/$name.log")"
    echo "     $summary, log $build/$name.log"
    failed=$((failed + 1))
  fi
}

run replay_tracker replay_tracker_tb replay
run replay_tracker_128 replay_tracker_tb replay -GWINDOW=128
run send_counters send_counters_tb counter
run key_epoch key_epoch_tb epoch

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
