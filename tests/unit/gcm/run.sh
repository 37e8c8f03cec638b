#!/usr/bin/env bash
# gcm_core, both directions: model on GCM cases 13-18, cryptography vectors, lengths, stalls, reset, back-to-back rate, tag latency; seal_pipe line rate; block-RAM and logic S-box netlists; the key expansion LUT4 instances; GHASH after synthesis against its RTL; gcm_bram_fifo against a queue model
set -u

build=${1:?usage: run.sh BUILD_DIR}
mkdir -p "$build"
build=$(cd "$build" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
rtl=${GCM_RTL:-$root/rtl/gcm}
status=0

# expected test names, so that a test that never reports is a failure
tests="reset_first_cycle reset_mid_traffic model_matches_cryptography cryptography_vectors length_0 length_1 length_15
length_16 length_17 length_174 length_4054 length_4096 random_stalls data_before_command back_to_back back_to_back_command_lead
burst_rate sustained_block_rate sustained_line_rate odd_even_line_rate every_block_count sustained_4k_rate"

fail() {
  echo "FAIL $1"
  status=1
}

# GCM_PARTS runs a subset of the sections (model cipher seal fifo sbox round_lut ghash_gate;
# netlist stands for the last three). Without it every section runs, side by side, each in a
# process of its own that builds into its own folders, and the results are printed in this order.
all_parts="model cipher seal fifo sbox round_lut ghash_gate"
if [ -z "${GCM_PARTS:-}" ]; then
  pids=()
  for p in $all_parts; do
    GCM_PARTS=$p "$here/run.sh" "$build" > "$build/part_$p.log" 2>&1 &
    pids+=($!)
  done
  i=0
  for p in $all_parts; do
    wait "${pids[$i]}" || status=1
    cat "$build/part_$p.log"
    i=$((i + 1))
  done
  exit $status
fi
parts=" ${GCM_PARTS/netlist/sbox round_lut ghash_gate} "
part() { [[ $parts == *" $1 "* ]]; }

if part model; then
  # reference model on the published cases
  if g++ -std=c++17 -O2 -Wall -I"$root/model/src" -o "$build/model_check" "$here/model_check.cpp" \
       "$root/model/src/aes.cpp" "$root/model/src/gcm.cpp" >"$build/model_check.log" 2>&1; then
    "$build/model_check" >"$build/model_check.out" 2>&1
    model_status=$?
    cat "$build/model_check.out"
    [ "$(grep -c '^PASS gcm_model_case_' "$build/model_check.out")" -eq 6 ] || fail "gcm_model_cases: not all six cases passed"
    [ $model_status -eq 0 ] || status=1
  else
    tail -n 20 "$build/model_check.log"
    fail "gcm_model_cases: model check does not build"
  fi
fi

if part cipher; then
  # vectors from the cryptography package
  if ! python3 "$here/make_vectors.py" "$build/vectors.txt" --seed 1 >"$build/vectors.log" 2>&1; then
    cat "$build/vectors.log"
    fail "gcm_vectors: make_vectors.py failed"
    exit 1
  fi

  # testbench
  # The simulation takes seconds and the unrolled cipher takes minutes to optimize, so both
  # Verilator and the C++ compiler run unoptimized.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O0 --build-jobs 2 --top-module gcm_tb \
       -CFLAGS "-I$root/model/src" -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
       -Mdir "$build/obj" -o Vgcm_tb \
       "$rtl/aes_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/aes_pkg\.sv$') "$root/rtl/common/ram.sv" "$here/gcm_tb.sv" "$root/tb/copy_checks.sv" "$here/gcm_model_dpi.cpp" \
       "$root/model/src/aes.cpp" "$root/model/src/gcm.cpp" >"$build/verilate.log" 2>&1; then
    tail -n 30 "$build/verilate.log"
    fail "gcm_tb: testbench does not build"
    exit 1
  fi

  timeout 900 "$build/obj/Vgcm_tb" +vectors="$build/vectors.txt" +verilator+seed+7 >"$build/sim.log" 2>&1
  sim_status=$?
  grep -E '^(PASS|FAIL)|^  gcm_' "$build/sim.log"
  [ $sim_status -eq 0 ] || fail "gcm_tb: simulator exit status $sim_status"
  grep -q '^gcm_tb: 0 failures$' "$build/sim.log" || status=1
  for side in gcm_seal gcm_open; do
    for name in $tests; do
      grep -qE "^(PASS|FAIL) ${side}_${name}( |:|$)" "$build/sim.log" || fail "${side}_${name}: no result"
    done
  done
  grep -qE '^(PASS|FAIL) gcm_open_tag_latency_fixed' "$build/sim.log" || fail "gcm_open_tag_latency_fixed: no result"
  grep -q '^FAIL' "$build/sim.log" && status=1
fi

if part seal; then
  # seal_pipe with its cipher at the line rate: 256-byte host frames into a transmit side that is
  # always ready, and 216-byte host frames (256-byte line frames, 41.25 cycles) through the line
  # path of tse_top
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -O0 --build-jobs 2 --top-module seal_rate_tb \
       -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Mdir "$build/seal_obj" -o Vseal_rate_tb \
       "$root/rtl/common/tse_pkg.sv" "$root/rtl/link/link_pkg.sv" "$root/rtl/classify/classify_queue.sv" \
       "$rtl/aes_pkg.sv" $(ls "$rtl"/*.sv | grep -v '/aes_pkg\.sv$') "$root/rtl/common/ram.sv" "${SEAL_PIPE:-$root/rtl/seal/seal_pipe.sv}" \
       "$root/rtl/top/bus_stage.sv" "$root/rtl/link/link_tx_core.sv" \
       "$here/seal_rate_tb.sv" "$root/tb/copy_checks.sv" >"$build/seal_verilate.log" 2>&1; then
    for run in "gcm_seal_pipe_line_rate|+frame_bytes=256 +limit_x100=4750" \
               "gcm_seal_pipe_line_full_256|+frame_bytes=216 +line=1 +frames=200"; do
      seal_name=${run%%|*}
      seal_log=$build/seal_sim_$seal_name.log
      timeout 120 "$build/seal_obj/Vseal_rate_tb" +name="$seal_name" ${run#*|} >"$seal_log" 2>&1
      seal_status=$?
      grep -E '^(PASS|FAIL)|^  ' "$seal_log"
      [ $seal_status -eq 0 ] || fail "$seal_name: simulator exit status $seal_status"
      grep -qE "^(PASS|FAIL) $seal_name( |:|$)" "$seal_log" || fail "$seal_name: no result"
      grep -q '^FAIL' "$seal_log" && status=1
    done
  else
    tail -n 30 "$build/seal_verilate.log"
    fail "gcm_seal_pipe_line_rate: testbench does not build"
  fi
fi

if part fifo; then
  # block-RAM FIFO of the keystream buffer and delay line
  if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bram_fifo_tb -Mdir "$build/fifo_obj" \
       "$root/rtl/common/ram.sv" "$rtl/gcm_fifo.sv" "$here/bram_fifo_tb.sv" >"$build/fifo_verilate.log" 2>&1; then
    timeout 120 "$build/fifo_obj/Vbram_fifo_tb" >"$build/fifo_sim.log" 2>&1
    fifo_status=$?
    grep -E '^(PASS|FAIL)' "$build/fifo_sim.log"
    [ $fifo_status -eq 0 ] || fail "gcm_bram_fifo: simulator exit status $fifo_status"
    grep -qE '^(PASS|FAIL) gcm_bram_fifo' "$build/fifo_sim.log" || fail "gcm_bram_fifo: no result"
    grep -q '^FAIL' "$build/fifo_sim.log" && status=1
  else
    tail -n 30 "$build/fifo_verilate.log"
    fail "gcm_bram_fifo: testbench does not build"
  fi
fi

if part sbox; then
  # the block-RAM S-box after synthesis against the logic S-box
  "$root/tests/gate/sbox_rom_check.sh" "$build/sbox_rom" || status=1

  # the logic S-box on every input, RTL and netlist
  "$here/sbox_check.sh" "$build/sbox_logic" || status=1
fi
if part round_lut; then
  "$here/round_lut_check.sh" "$build/round_lut" || status=1
fi
if part ghash_gate; then
  "$here/ghash_gate_check.sh" "$build/ghash_gate" || status=1
fi

exit $status
