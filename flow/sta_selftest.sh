#!/usr/bin/env bash
# Timing check self-test: the probe with a short path must fail hold, without it pass, and fail
# setup once its uncertainty exceeds the slack. The SPI probe must pass with the SPI delays of
# flow/tse.sdc and fail with either delay raised past its slack or the MISO delay dropped.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$root/build/sta/selftest
mkdir -p "$out"
export TMPDIR=/tmp

# OpenSTA and the report on the netlist files in DIR, or on those of FROM copied into DIR
time_probe() {
  local dir=$1 sdc=$2 log=$3 from=${4:-}
  if [ -n "$from" ]; then
    mkdir -p "$dir"
    cp "$from"/cells.lib "$from"/netlist.v "$from"/timing.sdf "$from"/arcs.json "$from"/cells.tsv "$dir/"
  fi
  STA_DIR=$dir SDC=$sdc sta -no_splash -exit "$root/flow/sta.tcl" \
    </dev/null > "$dir/sta.log" 2>&1 || { echo "selftest: OpenSTA failed, see $dir/sta.log" >&2; exit 1; }
  result=0
  python3 "$root/flow/sta_report.py" "$dir" "$log" "$sdc" "${from:-$dir}/routed_1.json" \
    > "$dir/report.out" || result=$?
  [ -s "$dir/report.txt" ] || { echo "selftest: no report in $dir" >&2; exit 1; }
}

status=0
for short in 1 0; do
  dir=$out/short$short
  mkdir -p "$dir"
  yosys -q -l "$dir/synth.log" -p "
    read_slang -D SYNTHESIS -G SHORT=$short --top hold_probe $root/flow/selftest/hold_probe.sv;
    synth_ecp5 -nowidelut -top hold_probe -json $dir/hold_probe.json" </dev/null
  echo "ctx.addClock('clk', 100)" > "$dir/clocks.py"
  nextpnr-ecp5 --85k --package CABGA554 --speed 8 --out-of-context \
    --json "$dir/hold_probe.json" --pre-pack "$dir/clocks.py" --placer static --seed 1 \
    --write "$dir/routed_1.json" --sdf "$dir/routed.sdf" --log "$dir/pnr_1.log" \
    </dev/null >/dev/null 2>&1 || { echo "selftest: nextpnr failed, see $dir/pnr_1.log" >&2; exit 1; }
  python3 "$root/flow/sta_netlist.py" "$dir/routed_1.json" "$dir/routed.sdf" "$dir"
  time_probe "$dir" "$root/flow/selftest/hold_probe.sdc" "$dir/pnr_1.log"
  failures=$(grep "^FAIL:" "$dir/report.txt" || true)
  if [ "$short" = 1 ]; then
    if [ "$result" = 0 ] || ! echo "$failures" | grep -qE "^FAIL: [0-9]+ hold violations$" \
       || [ "$(echo "$failures" | wc -l)" != 1 ]; then
      echo "selftest: the short path did not fail the hold check alone" >&2
      status=1
    else
      echo "short path: $(echo "$failures" | sed 's/^FAIL: //'), as required"
    fi
  else
    if [ "$result" != 0 ]; then
      echo "selftest: the probe without a short path failed" >&2
      status=1
    else
      echo "long path: hold met"
    fi
  fi
  grep -E "^clk " "$dir/report.txt"
done

# The long path again, with more setup uncertainty than its slack: the setup check must fail.
dir=$out/short0
sed 's/^set_propagated_clock.*/&\nset_clock_uncertainty -setup 6.000 [get_clocks {clk}]/' \
  "$root/flow/selftest/hold_probe.sdc" > "$dir/uncertain.sdc"
time_probe "$dir/uncertain" "$dir/uncertain.sdc" "$dir/pnr_1.log" "$dir"
if [ "$result" = 0 ] || ! grep -qE "^FAIL: [0-9]+ setup violations$" "$dir/uncertain/report.txt"; then
  echo "selftest: 6 ns of setup uncertainty did not fail the setup check" >&2
  status=1
else
  echo "setup uncertainty over the slack: $(grep -E "^FAIL: " "$dir/uncertain/report.txt" | sed 's/^FAIL: //' | paste -sd, -), as required"
fi
grep -E "^clk " "$dir/uncertain/report.txt"

# SPI probe on the engine's own pins
spi=$out/spi
mkdir -p "$spi"
grep -E '^(LOCATE COMP|IOBUF PORT|FREQUENCY PORT) "(ref_clk|rst_n|irq_n|spi_sck|spi_cs_n|spi_mosi|spi_miso)"' \
  "$root/constraints/tse.lpf" > "$spi/probe.lpf"
[ "$(grep -c '^LOCATE COMP' "$spi/probe.lpf")" = 7 ] || { echo "selftest: SPI probe pins not all in the LPF" >&2; exit 1; }
yosys -q -l "$spi/synth.log" -p "
  read_slang -D SYNTHESIS --top spi_probe $root/rtl/common/sync.sv $root/rtl/regs/spi_port.sv \
    $root/flow/selftest/spi_probe.sv;
  synth_ecp5 -nowidelut -top spi_probe -json $spi/spi_probe.json" </dev/null
nextpnr-ecp5 --85k --package CABGA554 --speed 8 --json "$spi/spi_probe.json" --lpf "$spi/probe.lpf" \
  --placer static --seed 1 --write "$spi/routed_1.json" --sdf "$spi/routed.sdf" --log "$spi/pnr_1.log" \
  </dev/null >/dev/null 2>&1 || { echo "selftest: nextpnr failed, see $spi/pnr_1.log" >&2; exit 1; }
python3 "$root/flow/sta_netlist.py" "$spi/routed_1.json" "$spi/routed.sdf" "$spi"

# the probe's clocks, then the SPI section of the engine's SDC as it stands
{ cat "$root/flow/selftest/spi_probe.sdc"; awk '/^# Management SPI/,0' "$root/flow/tse.sdc"; } > "$spi/probe.sdc"
for line in "input_delay .* -max .*spi_mosi" "input_delay .* -min .*spi_mosi" "input_delay .* -max .*spi_cs_n" \
            "output_delay .* -max .*spi_miso" "output_delay .* -min .*spi_miso"; do
  grep -qE "^set_$line\]$" "$spi/probe.sdc" || { echo "selftest: no set_$line in the SPI section of flow/tse.sdc" >&2; exit 1; }
done

time_probe "$spi" "$spi/probe.sdc" "$spi/pnr_1.log"
if [ "$result" != 0 ]; then
  echo "selftest: the SPI probe failed with the delays of flow/tse.sdc" >&2
  status=1
else
  echo "SPI probe: met with the delays of flow/tse.sdc"
fi
grep -E "^  spi_|^Timed ports" "$spi/report.txt"
python3 "$root/flow/spi_delays.py" "$spi" "$spi/probe.sdc" > "$spi/spi_delays.txt" \
  || { echo "selftest: spi_delays.py failed on the SPI probe" >&2; status=1; }

# Each plant raises one -max delay by its port's setup slack and 0.1 ns, so the port must fail
# by 0.1 ns and nothing else may fail beyond the spi_sck setup count.
plant() {
  local port=$1 name=$2 slack
  slack=$(awk -v port="$port" '$1 == port {print $3}' "$spi/report.txt")
  [ -n "$slack" ] || { echo "selftest: no setup slack for $port in the SPI probe" >&2; exit 1; }
  mkdir -p "$spi/$name"
  awk -v port="$port" -v add="$slack" '
    $NF == port "]" { for (i = 1; i < NF; i++) if ($i == "-max") { $(i + 1) = sprintf("%.3f", $(i + 1) + add + 0.1); planted++ } }
    { print }
    END { exit planted != 1 }' "$spi/probe.sdc" > "$spi/$name/planted.sdc" \
    || { echo "selftest: the $name plant found no -max delay for $port" >&2; exit 1; }
  time_probe "$spi/$name" "$spi/$name/planted.sdc" "$spi/pnr_1.log" "$spi"
  failures=$(grep "^FAIL:" "$spi/$name/report.txt" || true)
  if [ "$result" = 0 ] || ! echo "$failures" | grep -qE "^FAIL: port $port setup slack -0\.[0-9]+ ns$" \
     || echo "$failures" | grep -vqE "^FAIL: (port $port setup slack|[0-9]+ setup violations$)"; then
    echo "selftest: $port delay raised past its slack did not fail its port alone" >&2
    status=1
  else
    echo "$name: $(echo "$failures" | sed 's/^FAIL: //' | paste -sd, -), as required"
  fi
}
plant spi_miso miso_late
plant spi_mosi mosi_late

# without its output delay, MISO must be named as an untimed port
mkdir -p "$spi/miso_dropped"
grep -vE "^set_output_delay .*spi_miso\]$" "$spi/probe.sdc" > "$spi/miso_dropped/planted.sdc"
time_probe "$spi/miso_dropped" "$spi/miso_dropped/planted.sdc" "$spi/pnr_1.log" "$spi"
if [ "$result" = 0 ] || ! grep -qE "^FAIL: port spi_miso has no timed path" "$spi/miso_dropped/report.txt"; then
  echo "selftest: MISO without an output delay did not fail the port check" >&2
  status=1
else
  echo "miso_dropped: $(grep -E "^FAIL: " "$spi/miso_dropped/report.txt" | sed 's/^FAIL: //' | paste -sd, -), as required"
fi

[ $status = 0 ] && echo "STA SELFTEST PASS" || echo "STA SELFTEST FAIL"
exit $status
