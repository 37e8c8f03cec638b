#!/usr/bin/env bash
# Line coverage of the RTL by every top-level scenario; usage: flow/coverage.sh BUILD [THRESHOLD [WINDOW]]
set -uo pipefail
# physical path, as make and Verilator write it into the coverage data
root=$(cd "$(dirname "$0")/.." && pwd -P)
build=$(mkdir -p "$1" && cd "$1" && pwd)
threshold=${2:-90}
window=${3:-64}
cd "$root"

# scenario list of the testbench driver, unless given
read -r -a scenarios <<< "${SCENARIOS:-$(sed -n '/^  scenarios=(/,/)/{p;/)/q}' tb/run_scenarios.sh | tr -d '()\n' | sed 's/scenarios=//')}"
[ ${#scenarios[@]} -gt 0 ] || { echo "no scenario list found in tb/run_scenarios.sh" >&2; exit 1; }

# COVERAGE_MERGE_ONLY=1 counts the data of the last run again.
if [ -z "${COVERAGE_MERGE_ONLY:-}" ]; then

# build with line coverage
mkdir -p "$build/logs" "$build/data"
rm -f "$build"/data/*.dat "$build"/logs/*.log
if ! VERILATOR="verilator --coverage-line" make -C tb BUILD="$build" WINDOW="$window" >"$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "coverage build failed, see $build/logs/build.log" >&2
  exit 1
fi
grep -q -- "--coverage-line" "$build/logs/build.log" || { echo "build did not use --coverage-line" >&2; exit 1; }
grep -q -- "-GWINDOW=$window " "$build/logs/build.log" || { echo "build did not use WINDOW=$window" >&2; exit 1; }

# scenarios, two at a time, one coverage file each
run_one() {
  local name=$1 log=$build/logs/$1.log status
  timeout "$limit" "$build/obj/Vtb_top" +scenario="$name" \
    +verilator+coverage+file+"$build/data/$name.dat" >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "PASS $name" "$log"; then
    echo "PASS $name"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name (no verdict within $limit s)"
  elif grep -q "^FAIL $name" "$log"; then
    grep -m1 "^FAIL $name" "$log"
  else
    echo "FAIL $name (exit status $status, no verdict line)"
  fi
}
export -f run_one
export build
export limit=${SCENARIO_TIMEOUT:-900}
printf '%s\n' "${scenarios[@]}" | xargs -P "${SCENARIO_JOBS:-2}" -I{} bash -c 'run_one {}' \
  | tee "$build/logs/scenarios.txt"

fi

missing=0
for name in "${scenarios[@]}"; do
  [ -s "$build/data/$name.dat" ] || { echo "no coverage data from $name" >&2; missing=1; }
done
[ $missing -eq 0 ] || exit 1

# merge and count lines per RTL file
verilator_coverage --write "$build/merged.dat" "$build"/data/*.dat || exit 1
verilator_coverage --write-info "$build/merged.info" "$build/merged.dat" || exit 1

# A line counts once however many points it holds, and is covered when any of
# them was hit. Only files of rtl/files.f count. Verilator places no point in
# a block that calls $stop or $fatal, nor in code that the build does not
# elaborate (SYNTHESIS branches, generate branches of other parameters), and
# none on continuous assignments. The uncovered lines are listed in
# uncovered.txt.
awk -v threshold="$threshold" -v root="$root/" -v uncovered="$build/uncovered.txt" '
  FNR == NR { design[root $1] = 1; next }
  /^SF:/ { file = substr($0, 4); next }
  /^DA:/ {
    if (!(file in design)) next
    split(substr($0, 4), field, ",")
    key = file SUBSEP field[1]
    if (!(key in seen)) { seen[key] = 1; lines[file]++ }
    if (field[2] > 0 && !(key in hit)) { hit[key] = 1; covered[file]++ }
  }
  END {
    printf "%-36s %7s %7s %8s\n", "file", "lines", "covered", "percent"
    for (file in design) {
      name = substr(file, length(root) + 1)
      if (!(file in lines)) { printf "%-36s %7s %7s %8s\n", name, "-", "-", "no lines" | "sort"; continue }
      printf "%-36s %7d %7d %7.1f %%\n", name, lines[file], covered[file], 100 * covered[file] / lines[file] | "sort"
      total += lines[file]; done += covered[file]
    }
    close("sort")
    for (key in seen) {
      if (key in hit) continue
      split(key, part, SUBSEP)
      printf "%s:%d\n", substr(part[1], length(root) + 1), part[2] | "sort -t: -k1,1 -k2,2n > " uncovered
    }
    close("sort -t: -k1,1 -k2,2n > " uncovered)
    if (total == 0) { print "no RTL lines in the coverage data"; exit 1 }
    percent = 100 * done / total
    printf "%-36s %7d %7d %7.1f %%\n", "total", total, done, percent
    if (percent < threshold) { printf "line coverage %.1f %% is under %s %%\n", percent, threshold; exit 1 }
    printf "line coverage %.1f %% meets %s %%\n", percent, threshold
  }' rtl/files.f "$build/merged.info" | tee "$build/coverage.txt"
status=${PIPESTATUS[0]}

# A scenario that fails fails the run unless tests/known_misses.txt lists it,
# as in CI; a listed one still counts its lines and is named here.
listed=$(grep -v '^#' tests/known_misses.txt | cut -f1)
while read -r name; do
  if echo "$listed" | grep -qx "$name"; then
    echo "listed miss: $name"
  else
    echo "unlisted failure: $name" >&2
    status=1
  fi
done < <(grep -E '^FAIL [^ :]+' "$build/logs/scenarios.txt" | sed -E 's/^FAIL ([^ :]+).*/\1/')
exit $status
