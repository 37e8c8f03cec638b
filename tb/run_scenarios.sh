#!/usr/bin/env bash
# Builds the testbench once and runs a list of scenarios, one process each
# usage: tb/run_scenarios.sh [BUILD_DIR] [SCENARIO... | signoff]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=${1:-$root/build/tb}
shift || true
scenarios=("$@")
if [ ${#scenarios[@]} -eq 0 ]; then
  scenarios=(smoke seal_sizes open_sizes bit_flips replay key_roll min_frames classify xoff
             reset_core reset_tx reset_rx lost_clock spi_timing sender_id oversize
             reset_core_alone reset_board reset_spi lost_clock_sealed ecc_state ecc_buffers counters
             min_back_to_back read_lag staging table_reload split_sender
             open_total_length seal_total_length open_total_length_rule open_total_length_early open_runt
             open_checksum_after_short short_frames_xoff)
elif [ "${scenarios[*]}" = signoff ]; then
  # longer scenarios, run by make signoff-scenarios outside CI; the core reset sweeps take a few minutes each
  scenarios=(reset_tx_access overflow registers reset_sweep_min reset_sweep_256)
  default_limit=900
  default_args=+limit_us=20000
fi
limit=${SCENARIO_TIMEOUT:-${default_limit:-300}}
jobs=${SCENARIO_JOBS:-2}

mkdir -p "$build/logs"
if ! make -C "$root/tb" BUILD="$build" ${MAKEFLAGS_TB:-} >"$build/logs/build.log" 2>&1; then
  tail -30 "$build/logs/build.log"
  echo "testbench build failed, see $build/logs/build.log"
  echo "0 passed, ${#scenarios[@]} failed"
  exit 1
fi

# A scenario passes only on its own PASS line and a zero exit status.
run_one() {
  local name=$1 log=$build/logs/$1.log status
  timeout "$limit" "$build/obj/Vtb_top" +scenario="$name" ${SCENARIO_ARGS:-${default_args:-}} >"$log" 2>&1
  status=$?
  if [ $status -eq 0 ] && grep -qx "PASS $name" "$log"; then
    echo "PASS $name"
  elif [ $status -eq 124 ]; then
    echo "FAIL $name (no verdict within ${limit} s)"
  elif ! grep -q "^FAIL $name" "$log"; then
    # a failed assertion (a unique case matching twice, $fatal) stops the simulator before its verdict
    local stopped
    stopped=$(grep -m1 -o -E '%(Error|Fatal): .*' "$log")
    echo "FAIL $name (exit status $status, no verdict line${stopped:+: $stopped})"
  else
    echo "$(grep -m1 "^FAIL $name" "$log")"
  fi
}

export -f run_one
export build limit default_args
printf '%s\n' "${scenarios[@]}" | xargs -P "$jobs" -I{} bash -c 'run_one {}' | tee "$build/logs/summary.txt"

passed=$(grep -c '^PASS' "$build/logs/summary.txt")
failed=$(( ${#scenarios[@]} - passed ))
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
