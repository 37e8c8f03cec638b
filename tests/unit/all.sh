#!/bin/sh
# Every unit test; usage: tests/unit/all.sh BUILD
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
passed=0
failed=0

count() {
  name=$1
  log=$2
  status=$3
  p=$(grep -c "^PASS" "$log")
  f=$(grep -c "^FAIL" "$log")
  if [ "$status" -ne 0 ] && [ "$f" -eq 0 ]; then
    echo "FAIL $name: exit $status with no verdict, see $log"
    f=1
  fi
  if [ "$p" -eq 0 ] && [ "$f" -eq 0 ]; then
    echo "FAIL $name: ran no test, see $log"
    f=1
  fi
  passed=$((passed + p))
  failed=$((failed + f))
}

# The units build into folders of their own and run side by side; each is counted from its own
# log and exit status once all have ended.
BUILD=$build/state "$root/tests/unit/run.sh" > "$build/state.log" 2>&1 &
pid_state=$!
for unit in gcm classifier link seal top; do
  "$root/tests/unit/$unit/run.sh" "$build/$unit" > "$build/$unit.log" 2>&1 &
  eval "pid_$unit=\$!"
done
for unit in state gcm classifier link seal top; do
  eval "pid=\$pid_$unit"
  wait "$pid"
  count "$unit" "$build/$unit.log" $?
done

grep -h -E "^(PASS|FAIL)" "$build"/*.log
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
