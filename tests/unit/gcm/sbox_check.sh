#!/usr/bin/env bash
# Logic S-box on every input byte, RTL and netlist, both input bases; usage: sbox_check.sh OUTDIR [SBOX_SOURCE]
set -uo pipefail
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
source=${2:-$root/rtl/gcm/aes_sbox.sv}
max_levels=7
cells=/usr/local/share/yosys/ecp5
cd "$root"
status=0
fail() { echo "FAIL $1"; status=1; }

# the file holds what the generator writes
if [ "$source" = "$root/rtl/gcm/aes_sbox.sv" ]; then
  python3 flow/gen_sbox.py --check >"$out/generator.log" 2>&1 && echo "PASS sbox_logic_generated: $(tail -n 1 "$out/generator.log")" \
    || { cat "$out/generator.log"; fail "sbox_logic_generated: see $out/generator.log"; }
fi

simulate() {
  local level=$1; shift
  if ! iverilog -g2012 -o "$out/sim_$level.vvp" "$@" >"$out/build_$level.log" 2>&1; then
    fail "sbox_logic_${level}: build, see $out/build_$level.log"
    return
  fi
  vvp -n "$out/sim_$level.vvp" >"$out/sim_$level.log" 2>&1
  grep -E "^ERROR" "$out/sim_$level.log" | head -8
  grep -E "^(PASS|FAIL)" "$out/sim_$level.log"
  for side in standard tower; do
    grep -q "^PASS sbox_logic_${level}_$side" "$out/sim_$level.log" || {
      grep -q "^FAIL sbox_logic_${level}_$side" "$out/sim_$level.log" || echo "FAIL sbox_logic_${level}_$side: no result"
      status=1; }
  done
}

simulate rtl rtl/gcm/aes_pkg.sv "$source" tests/unit/gcm/sbox_tb.sv

# synthesis as in the full flow, one netlist per input basis
netlists=()
for variant in 0:standard 1:tower; do
  tower=${variant%%:*} name=${variant##*:}
  if ! yosys -q -l "$out/synth_$name.log" -p "
      read_slang -D SYNTHESIS --empty-blackboxes $cells/cells_bb.v rtl/gcm/aes_pkg.sv $source --top aes_sbox -G TOWER_INPUT=$tower;
      synth_ecp5 -top aes_sbox -nowidelut;
      select -assert-none t:* t:LUT4 %d;
      tee -o $out/stat_$name.txt stat;
      tee -o $out/levels_$name.txt ltp -noff;
      rename aes_sbox sbox_gate_$name;
      write_verilog -noattr $out/sbox_gate_$name.v" </dev/null >"$out/synth_$name.out" 2>&1; then
    fail "sbox_logic_synth_$name: see $out/synth_$name.log"
    continue
  fi
  luts=$(grep -c "LUT4 " "$out/sbox_gate_$name.v")
  levels=$(sed -nE 's/.*Longest topological path.*length=([0-9]+).*/\1/p' "$out/levels_$name.txt")
  if [ -z "$levels" ]; then
    fail "sbox_logic_synth_$name: no level count in $out/levels_$name.txt"
  elif [ "$levels" -gt $max_levels ]; then
    fail "sbox_logic_synth_$name: $levels LUT levels, more than $max_levels"
  else
    echo "PASS sbox_logic_synth_$name: $luts LUT4, $levels levels"
  fi
  netlists+=("$out/sbox_gate_$name.v")
done

if [ ${#netlists[@]} -eq 2 ]; then
  simulate gate -DGATE -DNO_INCLUDES -I $cells $cells/common_sim.vh rtl/gcm/aes_pkg.sv "${netlists[@]}" tests/unit/gcm/sbox_tb.sv
else
  fail "sbox_logic_gate: no netlist to simulate"
fi

exit $status
