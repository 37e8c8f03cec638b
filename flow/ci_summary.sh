#!/usr/bin/env bash
# Add up the stage counts of a CI run; usage: flow/ci_summary.sh RESULTS
set -uo pipefail
results=${1:?usage: flow/ci_summary.sh RESULTS}
root=$(cd "$(dirname "$0")/.." && pwd)
misses=$root/tests/known_misses.txt
failures=()

# a count file's text on one line, for messages
show() {
  head -c 80 "$1" | tr '\n' ' ' | sed 's/ *$//'
}

[ -d "$results" ] || failures+=("no results folder $results")

# The stages are the flow/stage.sh calls in the Makefile, so a stage is
# expected here as soon as its recipe is written, and one that never ran fails.
stages=()
while read -r name; do
  if [[ ! $name =~ ^[A-Za-z0-9_]+$ ]]; then
    failures+=("stage name '$name' in the Makefile not parsed")
  elif [[ " ${stages[*]} " == *" $name "* ]]; then
    failures+=("stage $name written by two recipes")
  else
    stages+=("$name")
  fi
done < <(grep -v '^[[:space:]]*#' "$root/Makefile" 2>/dev/null | grep -oE 'flow/stage\.sh[[:space:]]+[^[:space:]]+' | awk '{ print $2 }')
[ ${#stages[@]} -gt 0 ] || failures+=("no flow/stage.sh call found in $root/Makefile")

# known misses, one a line: name, a tab, the reason
declare -A reason
if [ -f "$misses" ]; then
  entry_pattern=$'^([^[:space:]:]+)\t+([^[:space:]].*)$'
  number=0
  while IFS= read -r entry || [ -n "$entry" ]; do
    number=$((number + 1))
    case $entry in '' | '#'*) continue ;; esac
    if [[ $entry =~ $entry_pattern ]]; then
      reason[${BASH_REMATCH[1]}]=${BASH_REMATCH[2]}
    else
      failures+=("tests/known_misses.txt line $number not parsed")
    fi
  done < "$misses"
else
  failures+=("tests/known_misses.txt not found")
fi

# Every failure in a count must be named by a FAIL line of the same stage
# whose name is listed. Anything else fails the run.
passed=0
failed=0
declare -A named
for stage in "${stages[@]}"; do
  file=$results/$stage.count
  if [ ! -f "$file" ]; then
    echo "stage $stage: did not run"
    failures+=("$stage did not run")
    continue
  fi
  count=$(cat "$file")
  if [[ ! $count =~ ^([0-9]+)\ passed,\ ([0-9]+)\ failed$ ]]; then
    echo "stage $stage: count not parsed: '$(show "$file")'"
    failures+=("$stage count not parsed")
    continue
  fi
  stage_passed=$((10#${BASH_REMATCH[1]}))
  stage_failed=$((10#${BASH_REMATCH[2]}))
  passed=$((passed + stage_passed))
  failed=$((failed + stage_failed))
  echo "stage $stage: $count"

  if [ $((stage_passed + stage_failed)) -eq 0 ]; then
    echo "  ran no test"
    failures+=("$stage ran no test")
    continue
  fi

  excused=0
  unlisted=0
  while read -r name; do
    named[$name]=1
    if [ -n "${reason[$name]+set}" ]; then
      echo "  listed miss: $name (${reason[$name]})"
      excused=$((excused + 1))
    else
      echo "  unlisted failure: $name"
      unlisted=$((unlisted + 1))
    fi
  done < <(grep -E '^FAIL [^ :]+' "$results/$stage.log" 2>/dev/null | sed -E 's/^FAIL ([^ :]+).*/\1/' | sort -u)
  if [ $unlisted -gt 0 ] || [ $stage_failed -gt $excused ]; then
    [ $stage_failed -gt $excused ] && echo "  $((stage_failed - excused)) of $stage_failed failures not a listed miss"
    failures+=("$stage")
  fi
done

# A count that no recipe writes means the Makefile and this folder disagree.
for file in "$results"/*.count; do
  [ -f "$file" ] || continue
  stage=$(basename "$file" .count)
  if [[ " ${stages[*]} " != *" $stage "* ]]; then
    echo "stage $stage: $(show "$file"), but no flow/stage.sh call in the Makefile writes it"
    failures+=("$stage unknown")
  fi
done

for name in "${!reason[@]}"; do
  [ -n "${named[$name]+set}" ] || echo "listed miss passed or did not run: $name"
done

echo "$passed passed, $failed failed"
if [ ${#failures[@]} -gt 0 ]; then
  echo "CI failed: $(printf '%s, ' "${failures[@]}" | sed 's/, $//')"
  exit 1
fi
echo "CI passed: every failure is a listed miss"
