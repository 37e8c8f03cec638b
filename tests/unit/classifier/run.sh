#!/usr/bin/env bash
# classifier, seal and open side: parser classes, checksums, sealed headers, both hash rows, masks, defaults, table read-back, stalls, back-to-back 256-byte frames, result back-pressure, reset in mid-traffic, good IPv4 frames straight after short ones
set -u

build=${1:?usage: run.sh BUILD_DIR}
mkdir -p "$build"
build=$(cd "$build" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${CLASSIFIER_RTL:-$root/rtl/classify}
status=0

phases="reset directed defaults defaults_clear mask_03 mask_10 mask_00 random_stalls back_to_back_256
result_backpressure reset_mid_traffic after_reset short_then_ipv4 table_readback"

fail() {
  echo "FAIL $1"
  status=1
}

for side in 0 1; do
  if ! python3 -B "$here/make_cases.py" "$build/cases_$side.txt" --open-side $side --seed 1 >"$build/cases_$side.log" 2>&1; then
    cat "$build/cases_$side.log"
    fail "classifier_cases: make_cases.py failed"
    exit 1
  fi
done

if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --build-jobs 2 --top-module classifier_tb \
     -Mdir "$build/obj" -o Vclassifier_tb \
     "$root/rtl/common/tse_pkg.sv" "$root/rtl/common/secded.sv" "$root/rtl/common/ram.sv" \
     "$rtl"/*.sv "$here/classifier_tb.sv" >"$build/verilate.log" 2>&1; then
  tail -n 30 "$build/verilate.log"
  fail "classifier_tb: testbench does not build"
  exit 1
fi

timeout 300 "$build/obj/Vclassifier_tb" +seal_cases="$build/cases_0.txt" +open_cases="$build/cases_1.txt" \
  +verilator+seed+3 >"$build/sim.log" 2>&1
sim_status=$?
grep -E '^(PASS|FAIL)|^  classifier_' "$build/sim.log"
[ $sim_status -eq 0 ] || fail "classifier_tb: simulator exit status $sim_status"
grep -q '^classifier_tb: 0 failures$' "$build/sim.log" || status=1
for side in classifier_seal classifier_open; do
  for name in $phases; do
    grep -qE "^(PASS|FAIL) ${side}_${name}( |:|$)" "$build/sim.log" || fail "${side}_${name}: no result"
  done
done
grep -q '^FAIL' "$build/sim.log" && status=1

exit $status
