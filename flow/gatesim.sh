#!/usr/bin/env bash
# Top-level scenario on the synthesized netlist; usage: flow/gatesim.sh BUILD [SCENARIO]
# NETLIST_JSON names a netlist synthesized with LOCK_DWELL 16 to use instead of synthesizing one,
# GATESIM_NETLIST a simulation netlist ready made.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=$(mkdir -p "$1" && cd "$1" && pwd)
scenario=${2:-smoke}
window=64
dwell=16
cd "$root"

# netlist with the testbench's LOCK_DWELL
if [ -z "${GATESIM_NETLIST:-}" ]; then
  tests/gate/netlist.sh "$build/netlist" "$window" "$dwell" || { echo "FAIL $scenario on the netlist (no netlist)"; exit 1; }
fi
netlist=${GATESIM_NETLIST:-$build/netlist/tse_top_sim.v}
[ -s "$netlist" ] || { echo "FAIL $scenario on the netlist (missing $netlist)"; exit 1; }
for net in line_tx_lock host_tx_lock; do
  grep -qE "^ *wire .*\b$net;" "$netlist" || { echo "FAIL $scenario on the netlist (net $net is not in it)"; exit 1; }
done

# The testbench is built as tb/Makefile builds it, with the netlist, its
# cell models and tests/gate/tse_top.sv in place of the RTL. The netlist
# gives about 200 MB of C++, which is split into small files and compiled
# at -O1 to keep the build near ten minutes. Verilator's DFG optimizer is
# off because it miscompiles the netlist's AES rounds: with it, four blocks
# of the first sealed frame come out wrong while the cipher's inputs match
# the RTL run cycle for cycle.
mkdir -p "$build/logs" "$build/tb/obj"
make -C tb model BUILD="$build/tb" > "$build/logs/model.log" 2>&1 \
  || { tail -20 "$build/logs/model.log"; echo "FAIL $scenario on the netlist (model library)"; exit 1; }
build_limit=${BUILD_TIMEOUT:-2400}
timeout "$build_limit" verilator --binary --timing --timescale 1ps/1fs -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_top -GWINDOW="$window" -Imodel/dpi -Irtl/common \
  +define+NO_INCLUDES +define+GATE_WINDOW="$window" +define+GATE_LOCK_DWELL="$dwell" \
  +define+TSE_LINE_TX_LOCK=h.dut.netlist.line_tx_lock +define+TSE_HOST_TX_LOCK=h.dut.netlist.host_tx_lock \
  -fno-dfg --output-split 20000 -CFLAGS -O1 --verilate-jobs 1 --build-jobs "${JOBS:-2}" --Mdir "$build/tb/obj" -o Vtb_top \
  tb/tb_pkg.sv sim/primitives/*.v sim/gate/gate_flops.v sim/gate/TRELLIS_DPR16X4.v tests/gate/DP16KD.v \
  "$netlist" tests/gate/tse_top.sv tb/link_partner.sv tb/spi_master.sv tb/tb_harness.sv tb/scenarios.sv \
  "$build/model/libtse_model.a" > "$build/logs/build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -30 "$build/logs/build.log"
  [ $status -eq 124 ] && echo "FAIL $scenario on the netlist (build not finished within $build_limit s)" \
                      || echo "FAIL $scenario on the netlist (build failed, see $build/logs/build.log)"
  exit 1
fi

# same verdict rule as the RTL runs: the PASS line and a zero exit status
log=$build/logs/$scenario.log
limit=${SCENARIO_TIMEOUT:-1800}
timeout "$limit" "$build/tb/obj/Vtb_top" +scenario="$scenario" +heartbeat > "$log" 2>&1
status=$?
tail -4 "$log"
if [ $status -eq 0 ] && grep -qx "PASS $scenario" "$log"; then
  echo "PASS $scenario on the netlist"
elif [ $status -eq 124 ]; then
  echo "FAIL $scenario on the netlist (no verdict within $limit s)"; exit 1
elif grep -q "^FAIL $scenario" "$log"; then
  echo "FAIL $scenario on the netlist ($(grep -m1 "^FAIL $scenario" "$log"))"; exit 1
else
  echo "FAIL $scenario on the netlist (exit status $status, no verdict line)"; exit 1
fi
