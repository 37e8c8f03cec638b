#!/usr/bin/env bash
# Every full-size result of both images from a clean checkout of HEAD; usage: flow/release.sh OUTDIR
# [both|shipping|upgrade]. The shipping image (window 64) gets CI, model checks, place and route on
# four seeds with sign-off timing, census and crossings, its bitstream and identity, out-of-context
# timing, gate-level runs, coverage and the long top-level runs. The upgrade image (window 128) gets
# place and route on its own four seeds with the same timing, census and crossing checks, the pin
# and clock check against the shipping release on every seed, its bitstream, and its top-level,
# long and rate scenarios. Both bitstreams' sizes go into OUTDIR/bitstreams.txt.
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "$1" && cd "$1" && pwd)
image=${2:-both}
case $image in
  both|shipping|upgrade) ;;
  *) echo "release.sh: unknown image $image" >&2; exit 1 ;;
esac
commit=$(git -C "$root" rev-parse HEAD)

rm -rf "$out/src" "$out/summary.txt"
git clone -q "$root" "$out/src"
git -C "$out/src" checkout -q "$commit"
cd "$out/src"
echo "release run of $commit, $image image" > "$out/commit.txt"

status=0
step() {
  local name=$1
  shift
  if "$@" > "$out/$name.log" 2>&1; then
    echo "PASS $name" | tee -a "$out/summary.txt"
  else
    echo "FAIL $name (see $out/$name.log)" | tee -a "$out/summary.txt"
  fi
}

build=$out/build
# the committed seed first, then the others (Makefile)
seeds=$(make -s seeds)
committed=${seeds%% *}
[ -n "$committed" ] || { echo "release.sh: no seeds from make seeds" >&2; exit 1; }
# The shipping image's four streams run side by side (each sequential within itself), so that its
# place and route, which takes hours, overlaps with the simulations.
stream_checks() {
  step ci make ci BUILD="$build/ci"
  step sta-selftest make sta-selftest BUILD="$build"
}
# the shipping image on the committed seed and three others, setup and hold on every clock
stream_w64() {
  step pnr-w64 make pnr-seeds BUILD="$build" WINDOW=64
  # after synthesis of the same image, which a second make must not start beside the first
  step fourstate-image make fourstate-image BUILD="$build" WINDOW=64
  for seed in $seeds; do
    step "census-w64-$seed" make census BUILD="$build" WINDOW=64 SEED=$seed STA_DIR="$build/sta/w64_$seed"
    step "cdc-w64-$seed" make cdc BUILD="$build" WINDOW=64 SEED=$seed STA_DIR="$build/sta/w64_$seed"
    # the routed SPI figures for the budget, in the step's log
    step "spi-delays-w64-$seed" make spi-delays BUILD="$build" STA_DIR="$build/sta/w64_$seed"
  done
  step bitstream-w64 ecppack --compress "$build/synth/w64/tse_top_$committed.config" "$build/synth/w64/tse_top_$committed.bit"
  # the image against the committed identity of the shipping release (Makefile REFERENCE), and the
  # check against a planted change
  step identity-w64 make identity BUILD="$build" WINDOW=64 SEED=$committed
  step identity-check-w64 make identity-check BUILD="$build" WINDOW=64 SEED=$committed
  step identity-selftest make identity-selftest BUILD="$build" WINDOW=64 SEED=$committed
}
# the field-upgrade image on its committed seed and three others (Makefile SEEDS_W128), placed
# with its own floorplan file. Router1 finished it only on seed 2 of d46b83f, after 17,994 s
# (runs/pnr/run15.md), so each route is stopped after W128_LIMIT seconds, which leaves the stream
# its synthesis, timing and checks within the six hours that a release run may take.
W128_LIMIT=${W128_LIMIT:-18000}
seeds_w128=$(make -s seeds-w128)
committed_w128=${seeds_w128%% *}
[ -n "$committed_w128" ] || { echo "release.sh: no seeds from make seeds-w128" >&2; exit 1; }
stream_w128() {
  # a build folder of its own, so that its synthesis stage log is not the shipping image's
  local b=$build/w128
  # three placer threads as in run 15, whose seed-2 placement this reproduces (run 17q)
  step pnr-w128 env TIME_LIMIT=$W128_LIMIT THREADS=3 make pnr-seeds BUILD="$b" WINDOW=128 SEEDS="$seeds_w128"
  for seed in $seeds_w128; do
    step "census-w128-$seed" make census BUILD="$b" WINDOW=128 SEED=$seed STA_DIR="$b/sta/w128_$seed"
    step "cdc-w128-$seed" make cdc BUILD="$b" WINDOW=128 SEED=$seed STA_DIR="$b/sta/w128_$seed"
    step "spi-delays-w128-$seed" make spi-delays BUILD="$b" STA_DIR="$b/sta/w128_$seed"
    # same pins, I/O settings and clocks as the shipping release, on every seed
    step "identity-pins-w128-$seed" make identity-pins BUILD="$b" WINDOW=128 SEED=$seed IDENTITY="$b/identity/w128_$seed"
  done
  step bitstream-w128 ecppack --compress "$b/synth/w128/tse_top_$committed_w128.config" "$b/synth/w128/tse_top_$committed_w128.bit"
}
# the upgrade image's top-level, long and rate scenarios, after the shipping image's simulations
stream_sim_w128() {
  step test-top-w128 make test-top-w128 BUILD="$build"
  step signoff-scenarios-w128 make signoff-scenarios-w128 BUILD="$build"
  step rates-w128 make rates-w128 BUILD="$build"
}
# both bitstreams' sizes, for the board's flash layout
sizes() {
  local ship=$build/synth/w64/tse_top_$committed.bit up=$build/w128/synth/w128/tse_top_$committed_w128.bit
  for bit in $ship $up; do
    [ -f "$bit" ] || { echo "no bitstream $bit"; return 1; }
  done
  {
    echo "bitstream sizes of the release run of $commit (ecppack --compress)"
    echo "shipping image, window 64, seed $committed: $(stat -c %s "$ship") bytes, sha256 $(sha256sum "$ship" | cut -d' ' -f1)"
    echo "upgrade image, window 128, seed $committed_w128: $(stat -c %s "$up") bytes, sha256 $(sha256sum "$up" | cut -d' ' -f1)"
  } | tee "$out/bitstreams.txt"
}
stream_units() {
  step ooc make ooc BUILD="$build"
}
# sign-off simulations: coverage, gate level, four-state, the long scenarios and the rate runs
stream_sim() {
  step coverage make coverage BUILD="$build"
  step gatesim make gatesim BUILD="$build"
  step fourstate make fourstate BUILD="$build"
  step signoff-scenarios make signoff-scenarios BUILD="$build"
  step rates make rates BUILD="$build"
  # The message model needs most of its five minutes even on four threads, so it runs last,
  # when only the place and route shares the machine.
  step model make model BUILD="$build"
}
shipping_steps() {
  steps="$steps ci model sta-selftest pnr-w64 fourstate-image bitstream-w64 identity-w64 identity-check-w64 identity-selftest ooc coverage gatesim fourstate signoff-scenarios rates"
  for seed in $seeds; do
    steps="$steps census-w64-$seed cdc-w64-$seed spi-delays-w64-$seed"
  done
}
upgrade_steps() {
  steps="$steps pnr-w128 bitstream-w128 test-top-w128 signoff-scenarios-w128 rates-w128"
  for seed in $seeds_w128; do
    steps="$steps census-w128-$seed cdc-w128-$seed spi-delays-w128-$seed identity-pins-w128-$seed"
  done
}
steps=""
case $image in
  both)
    stream_checks & stream_w64 & stream_w128 & stream_units & { stream_sim; stream_sim_w128; } &
    wait
    step sizes sizes
    shipping_steps
    upgrade_steps
    steps="$steps sizes" ;;
  shipping)
    stream_checks & stream_w64 & stream_units & stream_sim &
    wait
    shipping_steps ;;
  upgrade)
    stream_w128 & stream_sim_w128 &
    wait
    upgrade_steps ;;
esac
grep -q '^FAIL' "$out/summary.txt" && status=1
# every step must have reported
for name in $steps; do
  grep -qE "^(PASS|FAIL) $name( |$)" "$out/summary.txt" || { echo "MISSING $name" | tee -a "$out/summary.txt"; status=1; }
done

echo "release of $commit: $(grep -c '^PASS' "$out/summary.txt") passed, $(grep -c '^FAIL' "$out/summary.txt") failed"
exit $status
