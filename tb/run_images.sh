#!/usr/bin/env bash
# Shipping image, upgrade and fallback in turn, one state file carried between them
# usage: tb/run_images.sh BUILD64 BUILD128 [--plant NAME | --plant all]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -lt 2 ]; then
  echo "usage: $0 BUILD64 BUILD128 [--plant NAME | --plant all]" >&2
  exit 2
fi
build64=$(mkdir -p "$1" && cd "$1" && pwd)
build128=$(mkdir -p "$2" && cd "$2" && pwd)
shift 2
plant=
if [ $# -gt 0 ]; then
  [ "$1" = --plant ] && [ $# -eq 2 ] || { echo "unknown arguments: $*" >&2; exit 2; }
  plant=$2
fi
limit=${SCENARIO_TIMEOUT:-300}

# Each plant spoils one input and names the message that must stop it.
declare -A plant_message=(
  [counter]="key and nonce repeated"
  [mark]="accepted again"
  [window]="accepted again"
  [missing_state]="state file .* missing"
  [corrupt_state]="does not match the"
  [truncated_state]="has no valid end line"
)
if [ -n "$plant" ] && [ "$plant" != all ] && [ -z "${plant_message[$plant]:-}" ]; then
  echo "unknown plant $plant (${!plant_message[*]} or all)" >&2
  exit 2
fi

# builds, one at a time
for pair in "$build64:" "$build128:WINDOW=128"; do
  dir=${pair%%:*}
  mkdir -p "$dir/logs"
  if ! make -C "$root/tb" BUILD="$dir" ${MAKEFLAGS_TB:-} ${pair#*:} >"$dir/logs/build.log" 2>&1; then
    tail -30 "$dir/logs/build.log"
    echo "testbench build failed, see $dir/logs/build.log"
    echo "0 passed, 3 failed"
    exit 1
  fi
done

# The file must end in a line with the count of the lines before it and
# their CRC-32, which the scenario checks again when it loads the file.
state_ok() {
  python3 - "$1" <<'EOF'
import re, sys, zlib
try:
    text = open(sys.argv[1], encoding="ascii").read()
except (OSError, UnicodeDecodeError) as error:
    sys.exit(f"state file unreadable: {error}")
lines = text.split("\n")
if lines[-1] != "" or len(lines) < 3:
    sys.exit("state file does not end in a whole line")
body, last = lines[:-2], lines[-2]
known = ("tse-images", "phase", "next_tag", "installed", "sent", "peer", "kept", "pair", "accepted")
for number, line in enumerate(body, 1):
    if line.split(" ")[0] not in known:
        sys.exit(f"state file line {number} not parsed: {line[:80]}")
match = re.fullmatch(r"end (\d+) ([0-9a-f]{8})", last)
crc = zlib.crc32("".join(line + "\n" for line in body).encode())
if not match or int(match[1]) != len(body) or int(match[2], 16) != crc:
    sys.exit(f"state file end line '{last[:40]}' does not match {len(body)} lines, CRC {crc:08x}")
EOF
}

# One configuration: its own process and build. It passes on its PASS line,
# a zero exit status and a state file that it wrote whole.
run_phase() {
  local phase=$1 binary=$2 work=$3 args=$4 log=$3/$1.log status problem
  timeout "$limit" "$binary" +scenario=images +images_phase="$phase" +images_state="$work/state.txt" \
    $args ${SCENARIO_ARGS:-} >"$log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "FAIL $phase (no verdict within $limit s)"
  elif [ $status -ne 0 ] || ! grep -qx "PASS images" "$log"; then
    if grep -q "^FAIL images" "$log"; then
      echo "FAIL $phase: $(grep -m1 '^ERROR' "$log" || grep -m1 '^FAIL images' "$log")"
    else
      echo "FAIL $phase (exit status $status, no verdict line)"
    fi
  elif ! problem=$(state_ok "$work/state.txt" 2>&1); then
    echo "FAIL $phase ($problem)"
  else
    echo "PASS $phase"
  fi
}

# shipping, upgrade, fallback; a state plant spoils the file that the upgrade reads
run_images() {
  local work=$1 name=${2:-} args=""
  rm -rf "$work"
  mkdir -p "$work"
  case "$name" in
    counter|mark|window) args="+plant=images_$name" ;;
  esac
  run_phase shipping "$build64/obj/Vtb_top" "$work" "$args"
  case "$name" in
    missing_state) rm -f "$work/state.txt" ;;
    corrupt_state)
      # the last digit of the first counter record, changed, which leaves the line well formed
      awk '/^sent / && !done { last = substr($0, length($0)); $0 = substr($0, 1, length($0) - 1) (last == "0" ? "1" : "0"); done = 1 } { print }' \
        "$work/state.txt" >"$work/state.new" && mv "$work/state.new" "$work/state.txt" ;;
    truncated_state) sed -i '$d' "$work/state.txt" ;;
  esac
  run_phase upgrade "$build128/obj/Vtb_top" "$work" "$args"
  run_phase fallback "$build64/obj/Vtb_top" "$work" "$args"
}

if [ -z "$plant" ]; then
  work=$build64/images
  run_images "$work" | tee "$work.summary"
  passed=$(grep -c '^PASS' "$work.summary")
  echo "$passed passed, $(( 3 - passed )) failed"
  [ "$passed" -eq 3 ]
  exit
fi

# A plant is caught when a phase fails with the plant's own message.
caught=0
names=$plant
[ "$plant" = all ] && names="counter mark window missing_state corrupt_state truncated_state"
for name in $names; do
  work=$build64/images_plant_$name
  run_images "$work" "$name" | tee "$work.summary"
  passed=$(grep -c '^PASS' "$work.summary")
  echo "$passed passed, $(( 3 - passed )) failed"
  hit=$(cd "$work" && grep -h -m1 -E "${plant_message[$name]}" shipping.log upgrade.log fallback.log 2>/dev/null | head -1)
  if [ "$passed" -lt 3 ] && [ -n "$hit" ]; then
    echo "plant $name caught: $hit"
    caught=$(( caught + 1 ))
  else
    echo "plant $name not caught"
  fi
done
total=$(wc -w <<<"$names")
echo "$caught of $total plants caught"
[ "$caught" -eq "$total" ]
