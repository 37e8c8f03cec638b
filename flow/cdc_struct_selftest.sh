#!/usr/bin/env bash
# Planted crossing faults that flow/cdc_struct.py must catch; usage: flow/cdc_struct_selftest.sh OUTDIR
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
cases=$root/tests/cases/cdc_struct
passed=0
failed=0

check() {
  local name=$1 want=$2 pattern=$3 log=$4
  if grep -qF -- "$pattern" "$log"; then found=yes; else found=no; fi
  if [ "$found" = "$want" ]; then
    passed=$((passed + 1))
    echo "ok   $name"
  else
    failed=$((failed + 1))
    echo "FAIL cdc_struct_selftest.$name: expected '$pattern' $([ "$want" = yes ] && echo present || echo absent) in $log"
  fi
}

# one netlist per case
for case in 0 1 2 3 4 5; do
  yosys -q -l "$out/case$case.yosys.log" -p "
    read_verilog -sv $root/rtl/common/sync.sv $cases/cases.sv;
    chparam -set CASE $case cases;
    synth_ecp5 -top cases -nowidelut -json $out/case$case.json" </dev/null
  python3 "$root/flow/cdc_struct.py" "$out/case$case.json" "$cases/cases.sdc" "case $case" > "$out/case$case.txt" 2>&1
  echo $? > "$out/case$case.status"
done

# registered request: only the entries that the small design lacks fail
check registered yes "FIFO flush hold and clear                  sync             1     0 PASS" "$out/case0.txt"
check registered_gray yes "FIFO write pointer                         gray             3     0 PASS" "$out/case0.txt"
check registered_only_missing no "FAIL crossings.u_" "$out/case0.txt"
check registered_reset yes "transmit domain reset                      reset            1     0 PASS" "$out/case0.txt"

check decoded_request yes "FAIL crossings.u_host_link.u_tx_flush_peer.u_hold: " "$out/case1.txt"
check decoded_request_driver yes "through LUT4 output Z" "$out/case1.txt"
check binary_to_gray yes "FAIL crossings.u_host_link.u_tx_fifo.g_sync[0].u_wr_ptr: " "$out/case2.txt"
check gated_clock yes "FAIL crossings.clock: " "$out/case3.txt"
check undocumented yes "FAIL crossings.u_host_link.g_bare.taken: " "$out/case4.txt"

# a reset request merged by logic is reported, not failed
check merged_reset no "FAIL crossings.u_host_link.u_tx_reset" "$out/case5.txt"
check merged_reset_listed yes "transmit domain reset: 1 inputs, from ref_clk, for example u_host_link.u_tx_reset.chain_TRELLIS_FF_Q" "$out/case5.txt"

# inputs that must fail rather than pass
python3 "$root/flow/cdc_struct.py" "$out/absent.json" "$cases/cases.sdc" > "$out/absent.txt" 2>&1
check missing_netlist yes "FAIL crossings.netlist: cannot read" "$out/absent.txt"
python3 "$root/flow/cdc_struct.py" "$out/case0.json" "$out/absent.sdc" > "$out/absent_sdc.txt" 2>&1
check missing_sdc yes "FAIL crossings.sdc: cannot read" "$out/absent_sdc.txt"
yosys -q -p "read_verilog -sv $cases/no_flops.sv; synth_ecp5 -top no_flops -json $out/no_flops.json" </dev/null
python3 "$root/flow/cdc_struct.py" "$out/no_flops.json" "$cases/cases.sdc" > "$out/no_flops.txt" 2>&1
check no_flops yes "FAIL crossings.netlist: no flip-flops" "$out/no_flops.txt"

for case in 0 1 2 3 4 5; do
  check "exit_case$case" yes 1 "$out/case$case.status"
done

echo "selftest: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
