#!/usr/bin/env bash
# Add up the stage counts of a CI run. A missing stage, or a failure that
# tests/known_misses.txt does not list, fails the run.
set -uo pipefail
results=$1
root=$(cd "$(dirname "$0")/.." && pwd)
misses=$root/tests/known_misses.txt
passed=0
failed=0
missing=0
for stage in lint model unit top top_w128 images synth resets pins pack mutation; do
  file=$results/$stage.count
  if [ ! -f "$file" ]; then
    echo "stage $stage: did not run"
    missing=$((missing + 1))
    continue
  fi
  read -r p _ f _ < "$file"
  p=${p%,}
  passed=$((passed + p))
  failed=$((failed + f))
  echo "stage $stage: $(cat "$file")"
done

listed=$(grep -v '^#' "$misses" | cut -f1 | sort -u)
seen=$(cat "$results"/*.log 2>/dev/null | grep -E '^FAIL [^ :]+' | sed -E 's/^FAIL ([^ :]+).*/\1/' | sort -u)
unlisted=$(comm -13 <(echo "$listed") <(echo "$seen") | sed '/^$/d')
fixed=$(comm -23 <(echo "$listed") <(echo "$seen") | sed '/^$/d')
for name in $seen; do
  if echo "$listed" | grep -qx "$name"; then
    echo "listed miss: $name ($(grep -P "^$name\t" "$misses" | cut -f2))"
  fi
done
for name in $fixed; do echo "listed miss passed or did not run: $name"; done
for name in $unlisted; do echo "unlisted failure: $name"; done

# stages that failed without naming a test
stage_failures=0
for stage in lint synth resets pins pack; do
  [ -f "$results/$stage.count" ] && grep -q " [1-9][0-9]* failed" "$results/$stage.count" && stage_failures=$((stage_failures + 1))
done

# A top-level testbench that did not build fails its scenarios without
# naming them, so more failures than FAIL lines fail the run.
for stage in top top_w128; do
  [ -f "$results/$stage.count" ] || continue
  read -r _ _ f _ < "$results/$stage.count"
  named=$(grep -cE '^FAIL [^ :]+' "$results/$stage.log" 2>/dev/null)
  [ "$f" -gt "${named:-0}" ] && stage_failures=$((stage_failures + 1))
done

echo "$passed passed, $failed failed"
if [ "$missing" -gt 0 ] || [ -n "$unlisted" ] || [ "$stage_failures" -gt 0 ]; then
  echo "CI failed: $missing stages missing, $(echo "$unlisted" | sed '/^$/d' | wc -l) unlisted failures, $stage_failures failed build stages"
  exit 1
fi
echo "CI passed: every failure is a listed miss"
