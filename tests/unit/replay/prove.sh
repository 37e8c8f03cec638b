#!/bin/sh
# Equivalence proof of the replay tracker's split decision copies
# usage: tests/unit/replay/prove.sh BUILD [TASK...], tasks of replay_miter.sby
set -u
[ $# -ge 1 ] || { echo "usage: $0 BUILD [TASK...]" >&2; exit 2; }
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl/state}
build=$(mkdir -p "$1" && cd "$1" && pwd)
shift
tasks=${*:-bmc64 bmc128 pdr64 pdr128}

# sby takes its sources from the folder that it runs in
stage=$build/src
rm -rf "$stage"
mkdir -p "$stage"
cp "$root/rtl/common/tse_pkg.sv" "$root/rtl/common/secded.sv" "$rtl/secded_decode_split.sv" \
   "$rtl/replay_tracker.sv" "$root/tests/unit/replay/ram_free.sv" \
   "$root/tests/unit/replay/replay_miter.sv" "$root/tests/unit/replay/replay_miter.sby" "$stage/" || exit 1
cd "$stage" || exit 1

passed=0
failed=0
for task in $tasks; do
  start=$(date +%s)
  sby -f --prefix "$build/replay" replay_miter.sby "$task" > "$build/$task.log" 2>&1
  status=$?
  seconds=$(($(date +%s) - start))
  verdict=$(grep -m1 -o -E 'DONE \((PASS|FAIL|UNKNOWN|ERROR|TIMEOUT)' "$build/$task.log" | sed 's/DONE (//')
  if [ "$status" -eq 0 ] && [ "$verdict" = PASS ]; then
    echo "PASS $task: ${seconds} s, log $build/$task.log"
    passed=$((passed + 1))
  else
    echo "FAIL $task: ${verdict:-no verdict} (exit $status) after ${seconds} s, log $build/$task.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
