#!/usr/bin/env bash
# CI summary fed with results folders whose verdict is known; usage: flow/selftest/summary.sh WORK [SUMMARY]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
work=${1:?usage: flow/selftest/summary.sh WORK [SUMMARY]}
summary=${2:-$root/flow/ci_summary.sh}
if [ ! -f "$summary" ]; then
  echo "FAIL summary: $summary not found"
  echo "0 passed, 1 failed"
  exit 1
fi

# The summary under test finds the Makefile and the known misses beside
# itself, so it runs from a scratch tree with one planted listed miss.
rm -rf "$work"
mkdir -p "$work/root/flow" "$work/root/tests"
cp "$root/Makefile" "$work/root/Makefile"
cp "$summary" "$work/root/flow/ci_summary.sh"
chmod +x "$work/root/flow/ci_summary.sh"
printf '# planted for the summary self-test\nspi_timing\tSPI write lost at the shortest CS_n hold\n' \
  > "$work/root/tests/known_misses.txt"

# The stage list is read here on its own, so a summary that reads it
# wrongly is caught below.
mapfile -t stages < <(grep -v '^[[:space:]]*#' "$root/Makefile" | grep -oE 'flow/stage\.sh[[:space:]]+[^[:space:]]+' | awk '{ print $2 }')
for stage in top top_w128 images mutation pintable; do
  if [[ " ${stages[*]} " != *" $stage "* ]]; then
    echo "FAIL stages: no flow/stage.sh call for $stage in the Makefile, which the cases below use"
    echo "0 passed, 1 failed"
    exit 1
  fi
done

clean() {
  local folder=$work/$1 stage
  rm -rf "$folder"
  mkdir -p "$folder"
  for stage in "${stages[@]}"; do
    echo "1 passed, 0 failed" > "$folder/$stage.count"
    echo "stage $stage finished" > "$folder/$stage.log"
  done
}

# set_stage CASE STAGE COUNT [LOG LINE...]
set_stage() {
  local folder=$work/$1 stage=$2 count=$3
  shift 3
  echo "$count" > "$folder/$stage.count"
  printf '%s\n' "$@" >> "$folder/$stage.log"
}

passed=0
failed=0

# expect CASE pass|fail [LINE...], the lines compared without their indent
expect() {
  local name=$1 verdict=$2 output=$work/$1.out status problem= line
  shift 2
  timeout 60 "$work/root/flow/ci_summary.sh" "$work/$name" > "$output" 2>&1
  status=$?
  if [ "$verdict" = pass ]; then
    if [ $status -ne 0 ] || ! grep -qx "CI passed: every failure is a listed miss" "$output"; then
      problem="summary exited $status, expected a pass"
    fi
  elif [ $status -eq 0 ]; then
    problem="summary passed the run, expected a failure"
  elif ! grep -q "^CI failed: " "$output"; then
    problem="summary exited $status with no verdict line"
  fi
  for line in "$@"; do
    [ -z "$problem" ] && ! sed 's/^[[:space:]]*//' "$output" | grep -qxF -- "$line" && problem="no line '$line'"
  done
  if [ -z "$problem" ]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name: $problem"
    sed 's/^/  | /' "$output"
    failed=$((failed + 1))
  fi
}

total=${#stages[@]}

# every stage passes
clean clean
expect clean pass "$total passed, 0 failed"

# only a listed miss fails, and it still counts as failed
clean listed_miss
set_stage listed_miss top "27 passed, 1 failed" "FAIL spi_timing: ERROR staging word read back as zero"
expect listed_miss pass "listed miss: spi_timing (SPI write lost at the shortest CS_n hold)" \
  "$((total - 1 + 27)) passed, 1 failed"

# a surviving planted fault and a stale pin table
clean fault_report
set_stage fault_report mutation "8 passed, 1 failed" \
  "fault 3 constraints/tse.lpf:53 drop-site: SURVIVED, check passed with the fault in place"
set_stage fault_report pintable "0 passed, 1 failed"
expect fault_report fail

# the images testbench did not build and names no phase
clean images_build
set_stage images_build images "0 passed, 3 failed" "testbench build failed, see build/tb/logs/build.log"
expect images_build fail

# a listed miss excuses one failure of its own stage only
clean listed_and_unnamed
set_stage listed_and_unnamed top "26 passed, 2 failed" "FAIL spi_timing: ERROR staging word read back as zero"
expect listed_and_unnamed fail
clean listed_elsewhere
set_stage listed_elsewhere top "27 passed, 1 failed" "FAIL spi_timing: ERROR staging word read back as zero"
set_stage listed_elsewhere top_w128 "3 passed, 1 failed"
expect listed_elsewhere fail

clean unlisted_name
set_stage unlisted_name top "27 passed, 1 failed" "FAIL smoke: ERROR frame 3 payload differs from the model"
expect unlisted_name fail

# each stage missing, and each failing without a name
for stage in "${stages[@]}"; do
  clean "missing_$stage"
  rm "$work/missing_$stage/$stage.count"
  expect "missing_$stage" fail "stage $stage: did not run"
  clean "unnamed_$stage"
  set_stage "unnamed_$stage" "$stage" "0 passed, 1 failed"
  expect "unnamed_$stage" fail
done

# a count that no stage of the Makefile writes
clean unknown_stage
set_stage unknown_stage planted_unknown "1 passed, 0 failed"
expect unknown_stage fail

# counts that cannot be read, and one that ran nothing
clean count_garbled
set_stage count_garbled "${stages[0]}" "passed"
expect count_garbled fail
clean count_empty
: > "$work/count_empty/${stages[0]}.count"
expect count_empty fail
clean count_two_lines
printf '1 passed, 0 failed\n0 passed, 1 failed\n' > "$work/count_two_lines/${stages[0]}.count"
expect count_two_lines fail
clean count_zero
set_stage count_zero "${stages[0]}" "0 passed, 0 failed"
expect count_zero fail

# a known miss without its reason, and a stage name that cannot be read
clean misses_garbled
cp "$work/root/tests/known_misses.txt" "$work/known_misses.txt"
printf 'reset_sweep_min\n' >> "$work/root/tests/known_misses.txt"
expect misses_garbled fail
cp "$work/known_misses.txt" "$work/root/tests/known_misses.txt"
clean stage_name_garbled
printf '\nplanted:\n\tflow/stage.sh $(PLANTED) $(RESULTS) true\n' >> "$work/root/Makefile"
expect stage_name_garbled fail
cp "$root/Makefile" "$work/root/Makefile"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
