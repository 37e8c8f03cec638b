#!/usr/bin/env bash
# ghash_core's digit bits as LUT4 and PFUMX instances (the SYNTHESIS branch) against its RTL branch,
# and its blk_data check on a breaking input; usage: ghash_lut_check.sh OUTDIR
set -u
out=$(mkdir -p "$1" && cd "$1" && pwd)
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
cells=/usr/local/share/yosys/ecp5
name=ghash_lut
cd "$root"
sed 's/^module ghash_core\b/module ghash_rtl/' rtl/gcm/ghash_core.sv > "$out/ghash_rtl.sv"

if ! yosys -q -l "$out/$name.log" -p "
    read_slang -D SYNTHESIS --empty-blackboxes $cells/cells_bb.v rtl/gcm/aes_sbox.sv rtl/gcm/ghash_core.sv --top ghash_core;
    hierarchy -top ghash_core; proc; flatten; opt_clean;
    select -assert-count 58 t:LUT4 n:*g_digit.u_digit* %i;
    select -assert-count 6 t:LUT4 n:*g_digit_fold.u_plain* %i;
    select -assert-count 6 t:LUT4 n:*g_digit_fold.u_folded* %i;
    select -assert-count 6 t:PFUMX;
    write_verilog -noattr $out/$name.v" </dev/null >"$out/$name.out" 2>&1; then
  echo "FAIL $name: netlist not written or instances missing, see $out/$name.log"
  exit 1
fi
# the RTL copy keeps its own PFUMX declaration out (no SYNTHESIS), the netlist uses lut4_model.v
if ! iverilog -g2012 -o "$out/$name.vvp" "$out/ghash_rtl.sv" tests/unit/gcm/ghash_lut_tb.sv "$out/$name.v" \
     tests/unit/gcm/lut4_model.v >"$out/$name.iverilog" 2>&1; then
  echo "FAIL $name: does not compile, see $out/$name.iverilog"
  exit 1
fi
timeout 900 vvp -n "$out/$name.vvp" >"$out/$name.sim" 2>&1
if grep -q "^PASS" "$out/$name.sim"; then
  grep "^PASS" "$out/$name.sim"
else
  echo "FAIL $name: $(grep -m1 -E 'FAIL|mismatch' "$out/$name.sim" || echo no verdict)"
  exit 1
fi

# the input-contract check must stop a simulation that breaks it
if ! iverilog -g2012 -o "$out/ghash_idle.vvp" "$out/ghash_rtl.sv" tests/unit/gcm/ghash_idle_tb.sv \
     >"$out/ghash_idle.iverilog" 2>&1; then
  echo "FAIL ghash_idle_check: does not compile, see $out/ghash_idle.iverilog"
  exit 1
fi
timeout 60 vvp -n "$out/ghash_idle.vvp" >"$out/ghash_idle.sim" 2>&1
if grep -q "blk_data not zero while blk_valid is low" "$out/ghash_idle.sim" && ! grep -q "NOT STOPPED" "$out/ghash_idle.sim"; then
  echo "PASS ghash_idle_check: non-zero blk_data while blk_valid is low stops the simulation"
else
  echo "FAIL ghash_idle_check: $(grep -m1 -E 'NOT STOPPED' "$out/ghash_idle.sim" || echo no stop)"
  exit 1
fi
